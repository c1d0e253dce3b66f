#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# view_match.py : tile Liberty views against the extracted tile
# -----------------------------------------------------------------------------
"""Compare every arc of the tile's Liberty views with sta on the extracted tile.

Each corner's view is read beside an sta session on the tile's netlist and
SPEF at that corner. The session reads the constraints that the views were
written from, with the driving cells and loads of the tile's own SDC, then
drops the uncertainty, which the views leave out as well. Setup and hold are
measured with the tile's derates, as the views carry them, and the delay arcs
without, since the top derates those.
Every time counts from the tile's pins, so the drivers' own delay is left
out too. A table is looked up at the slews that the driving cells give at the
pins and at the SDC's load, and a scalar stands for every slew and load. A
clock-to-output arc with an early twin (sdf_cond "early") is held against the
late path and the twin against the early one. An arc without a twin serves
both, and is held against both.
"""

import argparse
import sys

from liberty_tables import block_arcs
from timing_common import (CORNERS, ROLES, ROOT, SDC_HELPER, SESSION_TCL, TILE_MASTER,
                           CheckFailed, Verdict, cell_libraries, corner_path, flat_spef,
                           fresh_folder, need_file, read_table, run_checked, run_session,
                           write_job)

ARC_TITLES = {
    "setup": "setup",
    "hold": "hold",
    "clock_to_output_max": "clock to output, late",
    "clock_to_output_min": "clock to output, early",
    "clock_tree_max": "clock tree, latest sink",
    "clock_tree_min": "clock tree, earliest sink",
}
COLUMNS = ["pin", "arc", "edge", "value_ps", "clock_slew_ps", "pin_slew_ps", "load_ff"]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lib", default="build/dfe_lane/views/dfe_lane_{corner}.lib")
    parser.add_argument("--netlist", default="build/dfe_lane/views/dfe_lane.v")
    parser.add_argument("--spef", default="build/dfe_lane/views/dfe_lane_{corner}.spef")
    parser.add_argument("--sdc", nargs="+", default=["constraints/dfe_lane_flow.sdc"])
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference per arc, ps")
    parser.add_argument("--work", default="build/timing/view_match")
    parser.add_argument("--report", default="build/timing/view_match.rpt")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta session")
    return parser.parse_args()


def measure(options, corner, work):
    folder = fresh_folder(work / corner)
    libraries = cell_libraries(work, corner)
    spef = flat_spef(corner_path(options.spef, corner, "tile SPEF"), work)
    job = write_job(folder / "job.tcl", {
        "kind": "tile", "corner": corner, "role": ROLES[corner], "mode": "func",
        "libs": [str(path) for path in libraries],
        "netlists": [str(need_file(options.netlist, "tile netlist").resolve())],
        "top": TILE_MASTER, "spefs": ["-", str(spef)],
        "helper": str(need_file(SDC_HELPER, "sign-off SDC helper")),
        "sdc": [str(need_file(ROOT / sdc, "tile SDC")) for sdc in options.sdc],
        "vars": ["sdc_port_drivers", "1"], "tiles": [], "sram": "", "paths": "0",
        "latency": "0", "arcs": "1", "out": str(folder.resolve()),
    })
    seconds = run_session(job, SESSION_TCL, folder / "sta.log", options.timeout)
    rows = read_table(folder / "arcs.tsv", "arcs", COLUMNS)
    if not rows:
        raise CheckFailed(f"{corner}: the session measured no arc")
    return rows, seconds


def compare(options, verdict, corner, work):
    library = corner_path(options.lib, corner, "tile Liberty view")
    arcs = block_arcs(library, TILE_MASTER, "rx_clk")
    rows, seconds = measure(options, corner, work)
    measured = {}
    for row in rows:
        key = (row["pin"], row["arc"], row["edge"])
        if key in measured:
            raise CheckFailed(f"{corner}: the session measured {key} twice")
        measured[key] = row

    # Each view arc against the session's value, a clock-to-output arc
    # against both the late and the early path
    results = {arc: [] for arc in ARC_TITLES}
    missing = []
    for (pin, arc, edge), table in sorted(arcs.items()):
        names = [arc]
        if arc == "clock_to_output":
            early = (pin, "clock_to_output_min", edge) in arcs
            names = ["clock_to_output_max"] if early else ["clock_to_output_max", "clock_to_output_min"]
        for name in names:
            row = measured.pop((pin, name, edge), None)
            if row is None:
                missing.append(f"{pin} {name} {edge} (in the view, not measured)")
                continue
            point = {"total_output_net_capacitance": row["load_ff"],
                     "input_net_transition": row["clock_slew_ps"],
                     "related_pin_transition": row["clock_slew_ps"],
                     "constrained_pin_transition": row["pin_slew_ps"]}
            value = table.lookup(point)
            results[name].append((abs(value - row["value_ps"]), pin, edge, value, row["value_ps"]))
    for pin, name, edge in sorted(measured):
        missing.append(f"{pin} {name} {edge} (measured, not in the view)")

    verdict.text(f"{corner}: {library}, {len(rows)} measured arcs, sta {seconds:.0f} s")
    verdict.check(not missing, f"{corner} arcs present", f"{len(missing)} unmatched" if missing else
                  f"{len(arcs)} view tables, each measured")
    for line in missing[:20]:
        verdict.text(f"      {line}")

    table_lines = [f"# {corner}: pin, arc, edge, view ps, sta ps, difference ps"]
    for name, title in ARC_TITLES.items():
        found = sorted(results[name], reverse=True)
        for difference, pin, edge, value, reference in found:
            table_lines.append(f"{pin}\t{name}\t{edge}\t{value:.2f}\t{reference:.2f}\t{value - reference:+.2f}")
        if not found:
            verdict.failed(f"{corner} {title}", "no arc compared")
            continue
        worst = found[0]
        verdict.check(worst[0] <= options.limit, f"{corner} {title}",
                      f"{len(found)} arcs, worst {worst[3] - worst[4]:+.1f} ps at {worst[1]} {worst[2]} "
                      f"(view {worst[3]:.1f}, sta {worst[4]:.1f}), limit {options.limit:.0f} ps")
        over = [item for item in found if item[0] > options.limit]
        for difference, pin, edge, value, reference in over[:5]:
            verdict.text(f"      {pin} {edge}: view {value:.1f} ps, sta {reference:.1f} ps")
        if len(over) > 5:
            verdict.text(f"      and {len(over) - 5} more over the limit")
    (work / corner / "comparison.tsv").write_text("\n".join(table_lines) + "\n")


def main():
    options = arguments()
    work = (ROOT / options.work).resolve()
    verdict = Verdict("view match", ROOT / options.report)

    def body():
        verdict.text(f"tile views {options.lib}, netlist {options.netlist}, SPEF {options.spef}")
        verdict.text(f"constraints {' '.join(options.sdc)} with driving cells and no uncertainty; "
                     "checks with the tile's derates, delay arcs without")
        for corner in options.corners:
            try:
                compare(options, verdict, corner, work)
            except CheckFailed as error:
                verdict.failed(f"{corner} run", str(error))

    return run_checked(verdict, body)


if __name__ == "__main__":
    sys.exit(main())
