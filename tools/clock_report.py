#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_report.py : rx_clk insertion, root to sink and skew
# -----------------------------------------------------------------------------
"""Report the rx_clk tree of the tile and of the whole block against the budgets.

The tile's insertion is measured alone, on its netlist and SPEF with its own
sign-off SDC, from the rx_clk pin to every flop. The whole block is read from
the functional sessions of tools/flat_timing.py: the root is the rx_clk port,
and the sinks are every tile flop through the flat netlist, the top's own
flops and every SRAM clock pin. Flat, a tile's clock pin has no timing node,
so its arrival is taken at the cell input right behind it inside the tile.
Each latency is the mean of the early and the late arrival, as the sign-off
helper measures it, and counts from the port or pin, without the driving
cell's own delay. The earliest and the latest sink of each corner are named
by instance and pin.
"""

import argparse
import statistics
import sys

from timing_common import (ROLES, ROOT, SDC_HELPER, SESSION_TCL, TILE_MASTER, CheckFailed,
                           Verdict, cell_libraries, check_manifest, corner_path, flat_spef,
                           fresh_folder, need_file, read_table, run_checked, run_session, write_job)

COLUMNS    = ["kind", "instance", "pin", "latency"]
SINK_KINDS = {"tile_flop": "tile flop", "top_flop": "top flop", "sram_clock": "SRAM clock pin"}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--tile-netlist", default="build/signoff/dfe_lane/layout/final.v")
    parser.add_argument("--tile-spef", default="build/signoff/dfe_lane/parasitics/{corner}.spef")
    parser.add_argument("--top-netlist", default="build/signoff/veranda_dfe/layout/final.v")
    parser.add_argument("--top-spef", default="build/signoff/veranda_dfe/parasitics/{corner}.spef")
    parser.add_argument("--tile-sdc", nargs="+", default=["constraints/dfe_lane.sdc"])
    parser.add_argument("--top-sdc", nargs="+", default=["constraints/veranda_dfe.sdc"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(ROLES))
    parser.add_argument("--insertion", nargs=2, type=float, default=[250, 330],
                        help="required tile insertion at SS, ps")
    parser.add_argument("--window", nargs=2, type=float, default=[250, 265],
                        help="target window of the tile insertion at SS, ps")
    parser.add_argument("--root-to-pin", type=float, default=320, help="root to tile pin, ps")
    parser.add_argument("--root-to-flop", type=float, default=600, help="root to any sink, ps")
    parser.add_argument("--skew", type=float, default=100, help="skew over the rx_clk domain, ps")
    parser.add_argument("--flat", default="build/timing/flat", help="work folder of flat_timing.py")
    parser.add_argument("--work", default="build/timing/clock")
    parser.add_argument("--report", default="build/timing/clock_report.rpt")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta session")
    return parser.parse_args()


def latencies(path):
    rows = read_table(path, "latency", COLUMNS)
    for row in rows:
        if row["latency"] == "none":
            raise CheckFailed(f"{path}: rx_clk does not reach {row['pin']}")
        try:
            row["latency"] = float(row["latency"])
        except ValueError:
            raise CheckFailed(f"{path}: unparsed latency {row['latency']!r} at {row['pin']}") from None
    roots = [row for row in rows if row["kind"] == "root"]
    if len(roots) != 1:
        raise CheckFailed(f"{path}: {len(roots)} root rows, not one")
    return roots[0]["latency"], rows


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def tile_alone(options, verdict, corner, work):
    folder = fresh_folder(work / f"tile_{corner}")
    spef = flat_spef(corner_path(options.tile_spef, corner, "tile SPEF"), work)
    job = write_job(folder / "job.tcl", {
        "kind": "tile", "corner": corner, "role": ROLES[corner], "mode": "func",
        "libs": [str(path) for path in cell_libraries(work, corner)],
        "netlists": [str(need_file(options.tile_netlist, "tile netlist").resolve())],
        "top": TILE_MASTER, "spefs": ["-", str(spef)], "helper": str(need_file(SDC_HELPER, "sign-off SDC helper")),
        "sdc": [str(need_file(ROOT / sdc, "tile SDC")) for sdc in options.tile_sdc], "vars": [],
        "tiles": [], "sram": "", "paths": "0", "latency": "1", "arcs": "0", "out": str(folder.resolve()),
    })
    run_session(job, SESSION_TCL, folder / "sta.log", options.timeout)
    root, rows = latencies(folder / "latency.tsv")
    flops = [row["latency"] - root for row in rows if row["kind"] == "flop"]
    if not flops:
        raise CheckFailed(f"tile {corner}: no flop on rx_clk")
    low, mean, high = spread(flops)
    detail = f"min {low:.1f} mean {mean:.1f} max {high:.1f} ps, skew {high - low:.1f} ps, {len(flops)} flops"
    if corner == "SS":
        bottom, top = options.insertion
        verdict.check(bottom <= low and high <= top, f"tile alone {corner} insertion",
                      f"{detail}, required {bottom:.0f} to {top:.0f} ps")
        outside = [f"{name} {value:.1f}" for name, value in (("min", low), ("mean", mean), ("max", high))
                   if not options.window[0] <= value <= options.window[1]]
        if outside:
            verdict.note(f"tile alone {corner} window",
                         f"{', '.join(outside)} ps outside the target {options.window[0]:.0f} to "
                         f"{options.window[1]:.0f} ps")
    else:
        verdict.note(f"tile alone {corner} insertion", detail)
    return low, mean, high


def sink_name(path, full_name):
    instance, _, pin = full_name.rpartition("/")
    if not instance or not pin:
        raise CheckFailed(f"{path}: sink {full_name!r} names no instance and pin")
    return instance, pin


def describe(sink):
    value, kind, instance, pin = sink
    return f"{value:.1f} ps at {instance} pin {pin} ({SINK_KINDS.get(kind, kind)})"


def whole_block(options, verdict, corner, folder):
    root, rows = latencies(folder / "latency.tsv")
    groups = {}
    tile_pins = {}
    sinks = []
    for row in rows:
        value = row["latency"] - root
        if row["kind"] == "tile_pin":
            tile_pins.setdefault(row["instance"], []).append(value)
        elif row["kind"] != "root":
            groups.setdefault(row["kind"], {}).setdefault(row["instance"], []).append(value)
            sinks.append((value, row["kind"], *sink_name(folder / "latency.tsv", row["pin"])))
    tiles = sorted(groups.get("tile_flop", {}))
    if not tiles or sorted(tile_pins) != tiles:
        raise CheckFailed(f"{folder}: tile flops in {tiles}, tile pins in {sorted(tile_pins)}")
    for kind in ("top_flop", "sram_clock"):
        if kind not in groups:
            raise CheckFailed(f"{folder}: no {kind.replace('_', ' ')} on rx_clk")

    verdict.text(f"{corner}: copy      pin (ps)   insertion min  mean   max (ps)")
    pin_worst = max(max(values) for values in tile_pins.values())
    for tile in tiles:
        pin = statistics.fmean(tile_pins[tile])
        low, mean, high = spread([value - pin for value in groups["tile_flop"][tile]])
        verdict.text(f"      {tile:<9} {pin:8.1f}   {low:13.1f} {mean:6.1f} {high:6.1f}")
        if corner == "SS":
            bottom, top = options.insertion
            verdict.check(bottom <= low and high <= top, f"{tile} {corner} insertion in place",
                          f"min {low:.1f} mean {mean:.1f} max {high:.1f} ps, required {bottom:.0f} to {top:.0f} ps")
    worst_tile = max(tile_pins, key=lambda tile: max(tile_pins[tile]))
    verdict.check(pin_worst <= options.root_to_pin, f"{corner} root to tile pin",
                  f"latest {pin_worst:.1f} ps at {worst_tile}, limit {options.root_to_pin:.0f} ps")

    for kind, title in (("tile_flop", "tile flops"), ("top_flop", "top flops"), ("sram_clock", "SRAM clock pins")):
        values = [value for instance in groups[kind].values() for value in instance]
        low, mean, high = spread(values)
        verdict.text(f"      {title:<16} {len(values):>6}  min {low:6.1f} mean {mean:6.1f} max {high:6.1f} ps")
    earliest = min(sinks)
    latest = max(sinks)
    verdict.text(f"      earliest sink  {describe(earliest)}")
    verdict.text(f"      latest sink    {describe(latest)}")
    verdict.check(latest[0] <= options.root_to_flop, f"{corner} root to any sink",
                  f"latest {describe(latest)}, limit {options.root_to_flop:.0f} ps")
    verdict.check(latest[0] - earliest[0] <= options.skew, f"{corner} rx_clk skew",
                  f"{latest[0] - earliest[0]:.1f} ps from {describe(earliest)} to {describe(latest)}, "
                  f"limit {options.skew:.0f} ps")


def main():
    options = arguments()
    work = (ROOT / options.work).resolve()
    flat_work = (ROOT / options.flat).resolve()
    verdict = Verdict("clock report", ROOT / options.report)

    def body():
        verdict.text(f"tile {options.tile_netlist} with {' '.join(options.tile_sdc)}; flat run {flat_work}")
        for corner in options.corners:
            try:
                tile_alone(options, verdict, corner, work)
            except CheckFailed as error:
                verdict.failed(f"tile alone {corner} run", str(error))

        inputs = [need_file(options.tile_netlist, "tile netlist"), need_file(options.top_netlist, "top netlist")]
        inputs += [ROOT / sdc for sdc in options.top_sdc]
        for corner in options.corners:
            inputs += [corner_path(options.tile_spef, corner, "tile SPEF"),
                       corner_path(options.top_spef, corner, "top SPEF")]
        manifest = check_manifest(flat_work, inputs)
        for corner in options.corners:
            try:
                if f"func_{corner}" not in manifest.get("sessions", []):
                    raise CheckFailed(f"the flat run has no finished func_{corner} session")
                whole_block(options, verdict, corner, flat_work / f"func_{corner}")
            except CheckFailed as error:
                verdict.failed(f"whole block {corner} run", str(error))

    return run_checked(verdict, body)


if __name__ == "__main__":
    sys.exit(main())
