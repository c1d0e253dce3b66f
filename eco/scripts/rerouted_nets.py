#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rerouted_nets.py : nets whose wiring differs between two DEF files
# -----------------------------------------------------------------------------
"""Compare the routing of every net of two DEF files.

Nets are split into those whose pins the ECO changed (the list that the
patch stage writes) and neighbours that the router moved as well. For each
neighbour the distance from its wiring to the nearest changed net is given.
"""
import argparse
import re
import sys


def read_nets(path):
    """Net name -> (tuple of routing statements, bounding box of points)."""
    nets = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                inside = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not inside:
                continue
            if stripped.startswith("- "):
                current = stripped.split()[1]
                nets[current] = []
            elif current is not None:
                nets[current].append(stripped)
            if stripped.endswith(";"):
                current = None
    result = {}
    for name, lines in nets.items():
        text = " ".join(lines)
        routing = text[text.find("+ ROUTED"):] if "+ ROUTED" in text else ""
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", routing)]
        box = None
        if points:
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            box = (min(xs), min(ys), max(xs), max(ys))
        result[name] = (routing, box)
    if not result:
        raise ValueError(f"{path}: no NETS section")
    return result


def gap(first, second):
    if first is None or second is None:
        return float("inf")
    dx = max(0, max(first[0], second[0]) - min(first[2], second[2]))
    dy = max(0, max(first[1], second[1]) - min(first[3], second[3]))
    return dx + dy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the ECO's layout")
    parser.add_argument("--changed", required=True, help="nets whose pins the ECO changed")
    parser.add_argument("--units", type=float, default=1000.0, help="DEF units per um")
    parser.add_argument("--report", required=True)
    parser.add_argument("--strict", action="store_true",
                        help="fail when a net outside the changed set is rerouted, added or removed")
    args = parser.parse_args()
    start = read_nets(args.start)
    final = read_nets(args.final)
    with open(args.changed) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    changed = {name.replace("\\", "") for name in changed}

    def plain(name):
        return name.replace("\\", "")

    rerouted = sorted(name for name in final if name in start and final[name][0] != start[name][0])
    added = sorted(name for name in final if name not in start)
    removed = sorted(name for name in start if name not in final)
    own = [name for name in rerouted if plain(name) in changed]
    neighbours = [name for name in rerouted if plain(name) not in changed]
    changed_boxes = [final[name][1] for name in final if plain(name) in changed and final[name][1]]
    with open(args.report, "w") as report:
        report.write(f"nets in the final layout      {len(final)}\n")
        report.write(f"nets added                    {len(added)}\n")
        report.write(f"nets removed                  {len(removed)}\n")
        report.write(f"start nets rerouted           {len(rerouted)}\n")
        report.write(f"  with pins changed           {len(own)}\n")
        report.write(f"  neighbours                  {len(neighbours)}\n")
        report.write("\nneighbour                                      distance to a changed net (um)\n")
        for name in neighbours:
            distance = min((gap(final[name][1], box) for box in changed_boxes), default=float("inf"))
            report.write(f"{name:46s} {distance / args.units:8.1f}\n")
    print(open(args.report).read().split("\n\n")[0])
    if args.strict:
        strangers = neighbours + [name for name in added + removed if plain(name) not in changed]
        if strangers:
            sys.exit(f"rerouted_nets: {len(strangers)} nets outside the changed set differ, first {strangers[0]}")
        print("rerouted_nets: every net outside the changed set keeps its wiring")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        sys.exit(f"rerouted_nets: {error}")
