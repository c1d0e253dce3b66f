#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# model_match.py : the top on tile models against flat timing
# -----------------------------------------------------------------------------
"""Time veranda_dfe on the tile's Liberty views and compare it with flat timing.

Each mode and corner is one sta session on the top netlist and SPEF, with the
tile as its Liberty view of that corner, beside the flat run of
tools/flat_timing.py on the same files. Setup and hold slack are compared at
every endpoint that both runs time: the top's own registers and clock gates,
the SRAM pins, the output ports and the tile's input pins. Flat, a tile input
pin takes the worst slack of the leaf pins right behind it inside the tile,
which is the worst slack of every path through that pin.
"""

import argparse
import sys

from timing_common import (ROLES, ROOT, SDC_HELPER, SESSION_TCL, SRAM_LIB, SRAM_MASTER,
                           TOP, CheckFailed, Verdict, cell_libraries, check_manifest, corner_path,
                           flat_spef, fresh_folder, need_file, number, read_summary, read_table,
                           run_checked, run_session, write_job)

COLUMNS = ["kind", "pin", "setup", "hold"]
KINDS = ["cell", "sram", "output", "tile_input"]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--tile-lib", default="build/dfe_lane/views/dfe_lane_{corner}.lib")
    parser.add_argument("--tile-netlist", default="build/signoff/dfe_lane/layout/final.v")
    parser.add_argument("--tile-spef", default="build/signoff/dfe_lane/parasitics/{corner}.spef")
    parser.add_argument("--top-netlist", default="build/signoff/veranda_dfe/layout/final.v")
    parser.add_argument("--top-spef", default="build/signoff/veranda_dfe/parasitics/{corner}.spef")
    parser.add_argument("--sdc", nargs="+", default=["constraints/veranda_dfe.sdc"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(ROLES))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--limit", type=float, default=15.0, help="largest slack difference, ps")
    parser.add_argument("--flat", default="build/timing/flat", help="work folder of flat_timing.py")
    parser.add_argument("--work", default="build/timing/model")
    parser.add_argument("--report", default="build/timing/model_match.rpt")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta session")
    return parser.parse_args()


def slacks(path):
    found = {}
    for row in read_table(path, "endpoints", COLUMNS):
        if row["kind"] not in KINDS:
            raise CheckFailed(f"{path}: unknown endpoint kind {row['kind']}")
        values = {}
        for check in ("setup", "hold"):
            if row[check] != "none":
                try:
                    values[check] = float(row[check])
                except ValueError:
                    raise CheckFailed(f"{path}: unparsed slack {row[check]!r} at {row['pin']}") from None
        if row["pin"] in found:
            raise CheckFailed(f"{path}: {row['pin']} listed twice")
        found[row["pin"]] = (row["kind"], values)
    return found


def model_session(options, corner, mode, work, tiles):
    folder = fresh_folder(work / f"{mode}_{corner}")
    libraries = cell_libraries(work, corner) + [corner_path(options.tile_lib, corner, "tile Liberty view"),
                                                need_file(SRAM_LIB, "SRAM Liberty")]
    top_spef = flat_spef(corner_path(options.top_spef, corner, "top SPEF"), work)
    job = write_job(folder / "job.tcl", {
        "kind": "model", "corner": corner, "role": ROLES[corner], "mode": mode,
        "libs": [str(path) for path in libraries], "netlists": [str(need_file(options.top_netlist, "top netlist").resolve())],
        "top": TOP, "spefs": ["-", str(top_spef)], "helper": str(need_file(SDC_HELPER, "sign-off SDC helper")),
        "sdc": [str(need_file(ROOT / sdc, "top SDC")) for sdc in options.sdc], "vars": [],
        "tiles": tiles, "sram": SRAM_MASTER, "paths": "10", "latency": "0", "arcs": "0",
        "out": str(folder.resolve()),
    })
    seconds = run_session(job, SESSION_TCL, folder / "sta.log", options.timeout)
    return folder, seconds


def compare(options, verdict, corner, mode, flat_folder, model_folder):
    flat = slacks(flat_folder / "endpoints.tsv")
    model = slacks(model_folder / "endpoints.tsv")
    label = f"{mode} {corner}"
    for name, folder in (("flat", flat_folder), ("on models", model_folder)):
        summary = read_summary(folder / "summary.tsv")
        mean = number(summary, "rx_clk_mean_ps", folder / "summary.tsv")
        verdict.text(f"      port budgets {name:<9} from the mean rx_clk register arrival {mean:7.1f} ps, "
                     f"reference {summary.get('rx_clk_reference', 'none')}")
    lines = ["# pin, kind, check, flat ps, model ps, model - flat ps"]
    for check in ("setup", "hold"):
        compared = {kind: [] for kind in KINDS}
        flat_only = 0
        model_only = 0
        for pin in sorted(set(flat) | set(model)):
            in_flat = pin in flat and check in flat[pin][1]
            in_model = pin in model and check in model[pin][1]
            if in_flat and in_model:
                kind = flat[pin][0]
                if model[pin][0] != kind:
                    raise CheckFailed(f"{pin} is {kind} flat and {model[pin][0]} on models")
                difference = model[pin][1][check] - flat[pin][1][check]
                compared[kind].append((abs(difference), difference, pin))
                lines.append(f"{pin}\t{kind}\t{check}\t{flat[pin][1][check]:.2f}\t"
                             f"{model[pin][1][check]:.2f}\t{difference:+.2f}")
            elif in_flat:
                flat_only += 1
            elif in_model:
                model_only += 1
        everything = sorted((item for items in compared.values() for item in items), reverse=True)
        if not everything:
            verdict.failed(f"{label} {check}", "no endpoint timed by both runs")
            continue
        worst = everything[0]
        over = sum(1 for item in everything if item[0] > options.limit)
        verdict.check(over == 0, f"{label} {check}",
                      f"{len(everything)} endpoints, {over} over {options.limit:.0f} ps, "
                      f"worst {worst[1]:+.1f} ps at {worst[2]}")
        for kind in KINDS:
            items = sorted(compared[kind], reverse=True)
            if items:
                verdict.text(f"      {kind:<11} {len(items):>6} endpoints, worst {items[0][1]:+7.1f} ps at {items[0][2]}")
        if flat_only or model_only:
            verdict.note(f"{label} {check} one-sided",
                         f"{flat_only} endpoints timed flat only, {model_only} on models only")
    (model_folder / "comparison.tsv").write_text("\n".join(lines) + "\n")


def main():
    options = arguments()
    work = (ROOT / options.work).resolve()
    flat_work = (ROOT / options.flat).resolve()
    verdict = Verdict("model match", ROOT / options.report)

    def body():
        inputs = [need_file(options.tile_netlist, "tile netlist"), need_file(options.top_netlist, "top netlist")]
        inputs += [ROOT / sdc for sdc in options.sdc]
        for corner in options.corners:
            inputs += [corner_path(options.tile_spef, corner, "tile SPEF"),
                       corner_path(options.top_spef, corner, "top SPEF")]
        manifest = check_manifest(flat_work, inputs)
        tiles = manifest.get("tiles") or []
        verdict.text(f"top {options.top_netlist} on views {options.tile_lib}, flat run {flat_work}")
        for corner in options.corners:
            for mode in options.modes:
                session = f"{mode}_{corner}"
                try:
                    if session not in manifest.get("sessions", []):
                        raise CheckFailed(f"the flat run has no finished {session} session")
                    folder, seconds = model_session(options, corner, mode, work, tiles)
                    verdict.text(f"{mode} {corner}: sta {seconds:.0f} s")
                    compare(options, verdict, corner, mode, flat_work / session, folder)
                except CheckFailed as error:
                    verdict.failed(f"{mode} {corner} run", str(error))

    return run_checked(verdict, body)


if __name__ == "__main__":
    sys.exit(main())
