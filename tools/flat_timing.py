#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flat_timing.py : flat timing of the whole hierarchy in sta
# -----------------------------------------------------------------------------
"""Time veranda_dfe flat, with every tile copy's own parasitics.

Each mode and corner is one sta session on the top netlist and the tile
netlist, linked at the top. The top's SPEF is read first and then the tile's
SPEF once for each copy, under that copy's instance path. The top's sign-off
SDC is read as sign-off reads it, with SIGNOFF_MODE set as a Tcl and an
environment variable. The session also writes the tables that
tools/model_match.py and tools/clock_report.py read.
"""

import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from timing_common import (ROLES, ROOT, SDC_HELPER, SESSION_TCL, SRAM_LIB, SRAM_MASTER,
                           TILE_COUNT, TILE_MASTER, TOP, CheckFailed, Verdict, cell_libraries,
                           corner_path, flat_spef, fresh_folder, manifest_inputs, need_file,
                           number, read_summary, read_table, run_checked, run_session, write_job,
                           write_manifest)


def arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--tile-netlist", default="build/signoff/dfe_lane/layout/final.v")
    parser.add_argument("--tile-spef", default="build/signoff/dfe_lane/parasitics/{corner}.spef")
    parser.add_argument("--top-netlist", default="build/signoff/veranda_dfe/layout/final.v")
    parser.add_argument("--top-spef", default="build/signoff/veranda_dfe/parasitics/{corner}.spef")
    parser.add_argument("--sdc", nargs="+", default=["constraints/veranda_dfe.sdc"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(ROLES))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--paths", type=int, default=10, help="worst paths reported for each check")
    parser.add_argument("--work", default="build/timing/flat")
    parser.add_argument("--report", default="build/timing/flat_timing.rpt")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each sta session")
    parser.add_argument("--sessions", type=int, default=4, help="sta sessions side by side")
    return parser.parse_args()


def tile_instances(netlist):
    """Instance names of the tile in the top netlist, which must hold every copy."""
    names = []
    for match in re.finditer(rf"^\s*{TILE_MASTER}\s+(\\\S+|[\w$]+)\s*\(", Path(netlist).read_text(), re.M):
        names.append(match.group(1).lstrip("\\"))
    if len(names) != TILE_COUNT:
        raise CheckFailed(f"{netlist} holds {len(names)} instances of {TILE_MASTER}, not {TILE_COUNT}")
    return sorted(names)


def flat_job(options, corner, mode, work, tiles):
    folder = fresh_folder(work / f"{mode}_{corner}")
    top_spef = flat_spef(corner_path(options.top_spef, corner, "top SPEF"), work)
    tile_spef = flat_spef(corner_path(options.tile_spef, corner, "tile SPEF"), work)
    spefs = ["-", str(top_spef)]
    for tile in tiles:
        spefs += [tile, str(tile_spef)]
    libraries = cell_libraries(work, corner) + [need_file(SRAM_LIB, "SRAM Liberty")]
    return folder, write_job(folder / "job.tcl", {
        "kind": "flat", "corner": corner, "role": ROLES[corner], "mode": mode,
        "libs": [str(path) for path in libraries],
        "netlists": [str(need_file(options.tile_netlist, "tile netlist").resolve()),
                     str(need_file(options.top_netlist, "top netlist").resolve())],
        "top": TOP, "spefs": spefs, "helper": str(need_file(SDC_HELPER, "sign-off SDC helper")),
        "sdc": [str(need_file(ROOT / sdc, "top SDC")) for sdc in options.sdc], "vars": [],
        "tiles": tiles, "sram": SRAM_MASTER, "paths": str(options.paths),
        "latency": "1" if mode == "func" else "0", "arcs": "0", "out": str(folder.resolve()),
    })


def judge(verdict, corner, mode, folder, seconds):
    summary = read_summary(folder / "summary.tsv")
    source = folder / "summary.tsv"
    label = f"{mode} {corner}"
    unannotated = number(summary, "unannotated", source)
    partial = number(summary, "partially_unannotated", source)
    verdict.check(unannotated == 0 and partial == 0, f"{label} parasitics",
                  f"{unannotated:.0f} loaded drivers unannotated, {partial:.0f} partly "
                  f"(see {folder / 'annotation.rpt'})")
    problems = {key: value for key, value in summary.items() if key.startswith("check_setup ")}
    text = ", ".join(f"{value} {key[12:].replace('_', ' ')}" for key, value in problems.items()) or "clean"
    if mode == "func":
        verdict.check(not problems, f"{label} check_setup", text)
    else:
        # Holding scan_en at 1 leaves the functional D pins without a check.
        verdict.note(f"{label} check_setup", text)

    figures = {}
    for check in ("setup", "hold"):
        worst = read_table(folder / f"worst_{check}.tsv", "worst", ["endpoint", "startpoint", "slack"])
        if summary.get(f"{check}_wns_ps") == "none" or not worst:
            verdict.failed(f"{label} {check}", "no constrained path")
            continue
        wns = number(summary, f"{check}_wns_ps", source)
        tns = number(summary, f"{check}_tns_ps", source)
        figures[check] = (wns, tns)
        verdict.check(wns >= 0, f"{label} {check}",
                      f"WNS {wns:+.1f} ps, TNS {tns:.1f} ps, worst at {worst[0]['endpoint']}")
        for row in worst[:5]:
            verdict.text(f"      {row['slack']:>9} ps  {row['startpoint']} -> {row['endpoint']}")
    verdict.text(f"      paths: {folder / 'paths_setup.rpt'}, {folder / 'paths_hold.rpt'}; sta {seconds:.0f} s")
    return figures


def main():
    options = arguments()
    work = (ROOT / options.work).resolve()
    verdict = Verdict("flat timing", ROOT / options.report)

    def body():
        tile_netlist = need_file(options.tile_netlist, "tile netlist")
        top_netlist = need_file(options.top_netlist, "top netlist")
        tiles = tile_instances(top_netlist)
        verdict.text(f"top {top_netlist}, SPEF {options.top_spef}")
        verdict.text(f"tile {tile_netlist}, SPEF {options.tile_spef}, copies {' '.join(tiles)}")
        verdict.text(f"constraints {' '.join(options.sdc)}")
        inputs = [tile_netlist, top_netlist] + [ROOT / sdc for sdc in options.sdc]
        for corner in options.corners:
            inputs += [corner_path(options.tile_spef, corner, "tile SPEF"),
                       corner_path(options.top_spef, corner, "top SPEF")]
        digests = manifest_inputs(inputs)
        write_manifest(work, digests, {"tiles": tiles, "sessions": []})

        # The jobs and their shared SPEF copies are written one after the
        # other; the sessions then run side by side, and are judged in a
        # fixed order.
        runs = [(corner, mode) for corner in options.corners for mode in options.modes]
        jobs = {run: flat_job(options, *run, work, tiles) for run in runs}

        def session(run):
            folder, job = jobs[run]
            return run_session(job, SESSION_TCL, folder / "sta.log", options.timeout)

        with ThreadPoolExecutor(max_workers=options.sessions) as pool:
            futures = {run: pool.submit(session, run) for run in runs}
        table = []
        sessions = []
        for corner, mode in runs:
            folder = jobs[(corner, mode)][0]
            try:
                seconds = futures[(corner, mode)].result()
                figures = judge(verdict, corner, mode, folder, seconds)
                sessions.append(f"{mode}_{corner}")
            except CheckFailed as error:
                verdict.failed(f"{mode} {corner} run", str(error))
                continue
            for check, (wns, tns) in figures.items():
                table.append(f"{mode:<6} {corner:<3} {check:<6} {wns:>9.1f} {tns:>11.1f}")
        write_manifest(work, digests, {"tiles": tiles, "sessions": sessions})

        verdict.text("")
        verdict.text("mode   cor check   WNS (ps)    TNS (ps)")
        for line in table:
            verdict.text(line)

    return run_checked(verdict, body)


if __name__ == "__main__":
    sys.exit(main())
