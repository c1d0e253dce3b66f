#!/usr/bin/env python3
# =============================================================================
# eco_resub.py : smallest patch as gates on a few start nets
# =============================================================================
# eco_plan.py copies the new synthesis's cones where they part from the start
# netlist, which suits a change with room for new cells. On spare gates the
# patch must be a handful of gates. This planner looks for start nets whose
# every load can take a new function of the old net and one divisor (a start
# net, or a net of the new synthesis built from a few gates), so that every
# endpoint equals the new synthesis. Its plan has eco_plan.py's format.
import argparse
import json
import pathlib
import sys

import eco_plan
from eco_plan import PlanError

# Functions of the old net o and the divisor d
OPERATIONS = (
    ("or",      "OR2x2_ASAP7_75t_R",  False, lambda o, d, M: o | d),
    ("and",     "AND2x2_ASAP7_75t_R", False, lambda o, d, M: o & d),
    ("or_not",  "OR2x2_ASAP7_75t_R",  True,  lambda o, d, M: o | (M ^ d)),
    ("and_not", "AND2x2_ASAP7_75t_R", True,  lambda o, d, M: o & (M ^ d)),
)


class Overlay(dict):
    """Net values that differ from a base, read through to it."""

    def __init__(self, base):
        super().__init__()
        self.base = base

    def __missing__(self, key):
        return self.base[key]

    def __contains__(self, key):
        return dict.__contains__(self, key) or key in self.base


def fanin_nets(netlist, bits, depth):
    """Nets driven by gates within some levels behind the given nets."""
    seen = {}
    frontier = [(bit, 0) for bit in bits]
    while frontier:
        bit, level = frontier.pop()
        if not isinstance(bit, int) or (bit in seen and seen[bit] <= level):
            continue
        source = netlist.driver.get(bit)
        if source is None or netlist.kind(source[0]) != "gate":
            continue
        seen[bit] = level
        if level >= depth:
            continue
        cell = netlist.cells[source[0]]
        frontier += [(b, level + 1) for p, b in cell["pins"].items() if cell["dir"][p] == "input"]
    return seen


def attempt_plan(args, models, places, avoid, stimulus, start, new, report, work):
    """Rewrites proved at every endpoint, or the counterexamples found."""
    eco_plan.converge(start, new, stimulus, f"{work}_start", report)
    planner = eco_plan.Planner(args.name, start, new, places, avoid, report, False, args.spares)
    M = planner.M

    def say(text):
        print(text)
        planner.say(text)

    def ignored(key):
        return key.startswith("port:scan_out") or (args.spares and key.startswith(f"reg:{args.spares}"))

    # =========================================================================
    # Changed endpoints
    # =========================================================================
    new_end = new.endpoints(new.value)
    start_end = start.endpoints(start.value)
    missing = sorted(key for key in start_end if key not in new_end and not ignored(key)
                     and not key.startswith("macro:"))
    added = sorted(key for key in new_end if key not in start_end)
    if missing or added:
        raise PlanError(f"endpoints differ in kind: gone {missing[:3]}, added {added[:3]}")
    changed = sorted(key for key in new_end if not ignored(key) and start_end[key] != new_end[key])
    say(f"endpoints compared       {len(new_end)}")
    say(f"endpoints changed        {len(changed)}")
    for key in changed:
        say(f"  changed  {key}")

    # =========================================================================
    # Divisors
    # =========================================================================
    # Start nets behind the changed endpoints cost nothing. Nets of the new
    # synthesis without a start equal cost the gates that a copy needs.
    start_bits = [start.net_of(key) for key in changed]
    new_bits = [new.net_of(key) for key in changed]
    divisors = {}
    for bit in fanin_nets(start, start_bits, args.depth):
        if planner.spare_net(bit) or start.names.get(bit) in avoid:
            continue
        divisors.setdefault(start.value[bit], (0, "start", bit))
    for key, bit in start.ports.items():
        if start.port_direction[key] == "input" and isinstance(bit, int) and key not in start.held:
            divisors.setdefault(start.value[bit], (0, "port", bit))
    for bit in fanin_nets(new, new_bits, args.depth):
        signature = new.value[bit]
        if signature in divisors:
            continue
        cost = planner.copy_cost(bit)
        if cost <= 4:
            divisors[signature] = (cost, "new", bit)
    ranked = sorted(divisors.items(), key=lambda item: (item[1][0], str(item[1][2])))
    say(f"divisors                 {len(ranked)} ({sum(1 for _, d in ranked if d[1] == 'new')} to build)")

    # =========================================================================
    # Search
    # =========================================================================
    rewrites = []
    value = start.value
    remaining = list(changed)
    candidates = [bit for bit in fanin_nets(start, start_bits, args.depth)
                  if not planner.spare_net(bit) and start.names.get(bit) not in avoid
                  and not any(port_bit == bit for port_bit in start.ports.values())]
    gate_lists = {}
    for bit in candidates:
        gates = start.fanout_gates(bit, 3000)
        if gates is not None:
            gate_lists[bit] = gates
    say(f"start nets searched      {len(gate_lists)}")

    def trial(bit, signature, base):
        overlay = Overlay(base)
        overlay[bit] = signature
        for name in gate_lists[bit]:
            start.evaluate(name, overlay, M)
        touched = start.fanout_endpoints(bit, gate_lists[bit])
        result = {}
        for key in touched:
            kind, name = key.split(":", 1)
            if kind == "reg":
                result[key] = start.next_state(name, overlay, M)
            else:
                result[key] = overlay[start.net_of(key)]
        return result, overlay

    # For each start net, the patterns where every endpoint behind it wants
    # the net at 1, or at 0, follow from two trials with the net forced. A
    # divisor and operation then fit when they give those values, which is
    # one mask test instead of a simulation.
    for round_number in range(args.rounds):
        best = None
        for bit in sorted(gate_lists, key=lambda b: (len(gate_lists[b]), str(b))):
            touched = start.fanout_endpoints(bit, gate_lists[bit])
            reach = [key for key in remaining if key in touched]
            if not reach or (best is not None and len(reach) < best[0]):
                continue
            low, _ = trial(bit, 0, value)
            high, _ = trial(bit, M, value)
            hard_low = M
            hard_high = M
            wants = []
            for key in touched:
                fits_low = M ^ (low[key] ^ new_end[key])
                fits_high = M ^ (high[key] ^ new_end[key])
                if key in reach:
                    wants.append((key, M ^ fits_low, M ^ fits_high))
                else:
                    hard_low &= fits_low
                    hard_high &= fits_high
            if hard_low | hard_high != M:
                continue
            not_low = M ^ hard_low
            not_high = M ^ hard_high
            old = value[bit]
            for signature, (cost, kind, source) in ranked:
                for label, master, inverted, function in OPERATIONS:
                    target = function(old, signature, M)
                    if target == old or target & not_high or (M ^ target) & not_low:
                        continue
                    fixed = sum(1 for _, bad_low, bad_high in wants
                                if not (target & bad_high) and not ((M ^ target) & bad_low))
                    if not fixed:
                        continue
                    score = (fixed, cost + 1 + int(inverted))
                    if best is None or score[0] > best[0] or (score[0] == best[0] and score[1] < best[1]):
                        best = (score[0], score[1], bit, signature, kind, source, label, master, inverted, target)
                    break
        if best is None:
            raise PlanError(f"no start net takes the change; {len(remaining)} endpoints left, "
                            f"first {remaining[0]}")
        fixed, cost, bit, signature, kind, source, label, master, inverted, target = best
        result, overlay = trial(bit, target, value)
        touched = start.fanout_endpoints(bit, gate_lists[bit])
        if any(result[key] != new_end[key] for key in touched if key not in remaining) \
                or sum(1 for key in remaining if key in result and result[key] == new_end[key]) != fixed:
            raise PlanError(f"masks and trial disagree on {start.names.get(bit, bit)}")
        rewrites.append((bit, kind, source, label, master, inverted))
        value = dict(value)
        value.update(overlay)
        now = start.endpoints(value)
        remaining = [key for key in changed if now[key] != new_end[key]]
        say(f"rewrite {round_number}                {start.names.get(bit, bit)} becomes {label} with "
            f"{kind} net {(start if kind != 'new' else new).names.get(source, source)}, {cost} cells; "
            f"{len(remaining)} endpoints left")
        if not remaining:
            break
    else:
        raise PlanError(f"{len(remaining)} endpoints left after {args.rounds} rewrites")

    # =========================================================================
    # Plan
    # =========================================================================
    # The loads of each rewritten net move to a gate of the old net and the
    # divisor. The old net keeps its driver and that gate as its load.
    for bit, kind, source, label, master, inverted in rewrites:
        anchor = planner.anchor_of(bit)
        if kind == "new":
            divisor = planner.build(source, anchor)
        else:
            divisor = planner.start_ref(source)
        if inverted:
            net = f"{args.name}_net_{planner.new_nets}"
            planner.new_nets += 1
            planner.new_cells.append({"name": f"{args.name}_cell_{len(planner.new_cells)}", "origin": "rewrite",
                                      "master": "INVx1_ASAP7_75t_R", "pins": {"A": divisor},
                                      "output": "Y", "net": net})
            divisor = {"new": net}
        net = f"{args.name}_net_{planner.new_nets}"
        planner.new_nets += 1
        planner.new_cells.append({"name": f"{args.name}_cell_{len(planner.new_cells)}", "origin": "rewrite",
                                  "master": master, "pins": {"A": planner.start_ref(bit), "B": divisor},
                                  "output": "Y", "net": net})
        for cell, pin in sorted(start.loads.get(bit, [])):
            planner.moves.append({"pin": f"{cell}/{pin}", "to": {"new": net}, "what": "input"})
    start.simulate(stimulus)
    patched = eco_plan.check_plan(args, models, stimulus, planner, [])
    keys = sorted(key for key in new.endpoints(new.value) if not ignored(key))
    result = eco_plan.prove(patched, new, keys, f"{work}_patched", 120000)
    found = [key for key, verdict in result.items() if isinstance(verdict, dict)]
    unknown = [key for key, verdict in result.items() if verdict == "unknown"]
    say(f"patched netlist proved equal at {len(keys) - len(found) - len(unknown)} of {len(keys)} endpoints, "
        f"{len(found)} counterexamples, {len(unknown)} undecided")
    if unknown:
        raise PlanError(f"the rewrites are undecided at {unknown[:5]}")
    if found:
        patterns = {}
        for key in found:
            pattern = result[key]
            patterns.setdefault(tuple(sorted(pattern.items())), pattern)
        return list(patterns.values())
    return planner, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="start netlist as Yosys JSON")
    parser.add_argument("--new", required=True, help="new synthesis as Yosys JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--places", required=True, help="JSON of start cell centres in um")
    parser.add_argument("--avoid", required=True, help="start nets that take no new load, one a line")
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at 0")
    parser.add_argument("--name", required=True, help="prefix of new cells and nets")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--seed", required=True)
    parser.add_argument("--spares", help="name prefix of spare cells, whose flops the new synthesis lacks")
    parser.add_argument("--depth", type=int, default=10, help="levels searched behind the changed endpoints")
    parser.add_argument("--rounds", type=int, default=4, help="start nets changed at most")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = eco_plan.read_liberty(args.liberty)
    used = set()
    for path in (args.start, args.new):
        with open(path) as handle:
            used |= {cell["type"] for cell in json.load(handle)["modules"][args.top]["cells"].values()}
    used |= {master for _, master, _, _ in OPERATIONS} | {"INVx1_ASAP7_75t_R"}
    models = {}
    for name in sorted(used & set(library)):
        cell = library[name]
        if (cell["outputs"] or cell["ff"]) and not cell["latch"] and not name.startswith("ICG"):
            models[name] = eco_plan.CellModel(name, cell)
    with open(args.places) as handle:
        places = {name: tuple(point) for name, point in json.load(handle).items()}
    with open(args.avoid) as handle:
        avoid = {line.strip() for line in handle if line.strip() and not line.startswith("#")}

    stimulus = eco_plan.Stimulus(args.seed)
    start = eco_plan.Netlist(args.start, args.top, models, set(args.hold))
    new = eco_plan.Netlist(args.new, args.top, models, set(args.hold))
    stimulus.uniform = {f"reg:{name}" for name in new.cells
                        if new.kind(name) == "register" and name not in start.cells}
    start.simulate(stimulus)
    new.simulate(stimulus)
    renamed = eco_plan.match_renamed(start, new, stimulus)
    if renamed:
        raise PlanError(f"registers renamed by the new synthesis: {renamed[:3]}")
    report = open(args.report, "w")
    work = str(pathlib.Path(args.report).with_suffix(""))
    for attempt in range(4):
        outcome = attempt_plan(args, models, places, avoid, stimulus, start, new, report, f"{work}_{attempt}")
        if isinstance(outcome, tuple):
            planner, changed = outcome
            break
        for pattern in outcome:
            stimulus.add(pattern)
        start.simulate(stimulus)
        new.simulate(stimulus)
        print(f"attempt {attempt}: {len(outcome)} counterexamples taken into the patterns", file=report)
    else:
        raise PlanError("the rewrites still differ after four attempts")

    def say(text):
        print(text)
        planner.say(text)

    say(f"cells added              {len(planner.new_cells)}")
    for entry in planner.new_cells:
        say(f"  new      {entry['name']:24s} {entry['master']}")
    plan = {"cells": planner.new_cells, "moves": planner.moves, "removed": [],
            "changed": changed, "added": [], "renamed": []}
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    report.close()


if __name__ == "__main__":
    try:
        main()
    except PlanError as error:
        print(f"eco_resub: {error}", file=sys.stderr)
        sys.exit(1)
