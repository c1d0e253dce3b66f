#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_sdc_check.py : hand-off SDC against the sign-off reading
# -----------------------------------------------------------------------------
"""Compare the port slacks of each hand-off SDC with those of sign-off's SDC.

For each mode and corner, one openroad session reads the sign-off SDC with
the helper on the final database, as sign-off does. A second session, in
plain sta, reads the hand-off netlist, the SPEF and the written SDC alone,
without the helper. Setup and hold slack, rising and falling, must agree at
every input and output port within the tolerance.
"""

import argparse
import sys

from handoff_sdc import MODES, libraries, problems, session, signoff_session
from timing_common import (ROLES, ROOT, SRAM_LIB, TOP, CheckFailed, Verdict, flat_spef, need_file,
                           read_table, run_checked)

COLUMNS = ["port", "direction", "setup_rise", "setup_fall", "hold_rise", "hold_fall"]
SLACKS  = COLUMNS[2:]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--odb", default="build/veranda_dfe/6_final.odb")
    parser.add_argument("--netlist", default="build/handoff/veranda_dfe.v")
    parser.add_argument("--spef", default="build/handoff/veranda_dfe_{corner}.spef")
    parser.add_argument("--macro-lib", nargs="*", default=[str(SRAM_LIB), "build/handoff/dfe_lane_{corner}.lib"])
    parser.add_argument("--sdc", nargs="+", default=["constraints/veranda_dfe.sdc"])
    parser.add_argument("--handoff-sdc", default="build/handoff/veranda_dfe_{mode}_{corner}.sdc")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(ROLES))
    parser.add_argument("--tolerance", type=float, default=0.1, help="largest slack difference, ps")
    parser.add_argument("--work", default="build/timing/handoff_sdc")
    parser.add_argument("--report", default="build/timing/handoff_sdc.rpt")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    return parser.parse_args()


def port_slacks(path):
    found = {}
    for row in read_table(path, "ports", COLUMNS):
        if row["port"] in found:
            raise CheckFailed(f"{path}: {row['port']} listed twice")
        values = {}
        for name in SLACKS:
            if row[name] != "none":
                try:
                    values[name] = float(row[name])
                except ValueError:
                    raise CheckFailed(f"{path}: unparsed slack {row[name]!r} at {row['port']}") from None
        found[row["port"]] = (row["direction"], values)
    if not found:
        raise CheckFailed(f"{path}: no port")
    return found


def compare(verdict, label, signoff, handoff, tolerance):
    """Every port and slack of one run against the other; the worst difference in ps."""
    missing = sorted(set(signoff) ^ set(handoff))
    if missing:
        verdict.failed(f"{label} ports", f"{len(missing)} ports in one run only, first {missing[0]}")
    worst = (0.0, "-")
    apart = []
    counts = {"input": 0, "output": 0}
    timed = 0
    for port in sorted(set(signoff) & set(handoff)):
        direction, expected = signoff[port]
        found = handoff[port][1]
        counts[direction] = counts.get(direction, 0) + 1
        for name in SLACKS:
            if (name in expected) != (name in found):
                apart.append(f"{port} {name}: {expected.get(name, 'none')} against {found.get(name, 'none')}")
                continue
            if name not in expected:
                continue
            timed += 1
            difference = abs(expected[name] - found[name])
            if difference > worst[0]:
                worst = (difference, f"{port} {name}")
            if difference > tolerance:
                apart.append(f"{port} {name}: {expected[name]:.4f} against {found[name]:.4f} ps")
    detail = (f"{counts['input']} inputs, {counts['output']} outputs, {timed} slacks, "
              f"worst difference {worst[0]:.4f} ps at {worst[1]}")
    verdict.check(not apart and timed > 0, f"{label} port slacks", detail)
    for line in apart[:10]:
        verdict.text(f"      {line}")
    if len(apart) > 10:
        verdict.text(f"      and {len(apart) - 10} more")
    return worst[0], timed


def main():
    options = arguments()
    work = (ROOT / options.work).resolve()
    verdict = Verdict("hand-off SDC", ROOT / options.report)

    def body():
        netlist = need_file(options.netlist, "hand-off netlist").resolve()
        verdict.text(f"database {options.odb}, netlist {options.netlist}, SPEF {options.spef}")
        verdict.text(f"sign-off SDC {' '.join(options.sdc)}, hand-off SDC {options.handoff_sdc}")
        table = []
        for mode in options.modes:
            for corner in options.corners:
                label = f"{mode} {corner}"
                handoff = need_file(options.handoff_sdc.replace("{mode}", mode).replace("{corner}", corner),
                                    f"hand-off SDC of {label}")
                found = problems(handoff.read_text())
                verdict.check(not found, f"{label} stands alone", "; ".join(found[:5]) or
                              f"{handoff.name} holds SDC commands alone, names no path of this machine, "
                              f"and every port delay has a -reference_pin")

                spef = options.spef.replace("{corner}", corner)
                try:
                    seconds = signoff_session(work / f"{mode}_{corner}_signoff", options, work,
                                              mode, corner, spef)
                    seconds += session(work / f"{mode}_{corner}_handoff", {
                        "reader": "netlist", "netlist": str(netlist), "top": options.top,
                        "libs": libraries(work, corner, options.macro_lib),
                        "spef": str(flat_spef(spef, work).resolve()),
                        "sdc": [str(handoff.resolve())], "mode": mode, "corner": corner, "role": ROLES[corner],
                    }, options.timeout)
                except CheckFailed as error:
                    verdict.failed(f"{label} run", str(error))
                    continue
                worst, timed = compare(verdict, label,
                                       port_slacks(work / f"{mode}_{corner}_signoff" / "ports.tsv"),
                                       port_slacks(work / f"{mode}_{corner}_handoff" / "ports.tsv"),
                                       options.tolerance)
                table.append(f"{mode:<6} {corner:<3} {timed:>7} {worst:>11.4f} {seconds:>7.0f}")

        verdict.text("")
        verdict.text("mode   cor  slacks  worst (ps)  run (s)")
        for line in table:
            verdict.text(line)

    return run_checked(verdict, body)


if __name__ == "__main__":
    sys.exit(main())
