#!/usr/bin/env python3
# =============================================================================
# spare_chains.py : splice spare flops into the scan chains
# =============================================================================
import argparse
import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_stitch as stitch  # noqa: E402


class SpareChainError(Exception):
    pass


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def may_follow(first, second):
    # A synchronizer's first stage keeps its second stage as its successor.
    if stitch.SYNC_FIRST_STAGE.search(first.getName()):
        return False
    data = second.findITerm("D").getNet()
    return data is None or data != first.findITerm("QN").getNet()


# A splice that adds a hop between two clock taps costs as much as this much
# more wire, in um.
TAP_HOP_COST = 200


def best_splice(order, flops, spare, taps=None, microns=1000):
    point = stitch.center(spare)
    group = taps.group(spare) if taps else None
    best = None
    for index in range(len(order) - 1):
        first, second = flops[order[index]], flops[order[index + 1]]
        if not may_follow(first, second):
            continue
        a, b = stitch.center(first), stitch.center(second)
        cost = distance(a, point) + distance(point, b) - distance(a, b)
        if taps:
            before, after = taps.group(first), taps.group(second)
            hops = (before != group) + (group != after) - (before != after)
            cost += hops * TAP_HOP_COST * microns
        if best is None or cost < best[0]:
            best = (cost, index + 1)
    if best is None:
        raise SpareChainError(f"no place for {spare.getName()} in its chain")
    return best


def splice(block, spare, successor):
    scan_input = successor.findITerm("SI")
    net = scan_input.getNet()
    scan_input.disconnect()
    spare.findITerm("SI").connect(net)
    output = odb.dbNet_create(block, spare.getName() + "_qn")
    spare.findITerm("QN").connect(output)
    scan_input.connect(output)


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
# Placement repair may have buffered a link, so a trace looks through buffers.
def next_links(net, chain):
    found = []
    ends = False
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        if any(stitch.bus_index(bterm.getName(), "scan_out") == chain
               for bterm in current.getBTerms()):
            ends = True
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and stitch.SCAN_FLOP.match(stitch.master_name(inst)):
                found.append(inst)
            elif stitch.is_buffer(inst):
                frontier.append(inst.getFirstOutput().getNet())
    return found, ends


def trace(block, chain):
    net = stitch.port_bit(block, "scan_in", chain).getNet()
    order = []
    while True:
        found, ends = next_links(net, chain)
        if len(found) > 1:
            raise SpareChainError(f"chain {chain} forks after {order[-1] if order else 'scan_in'}")
        if not found:
            if not ends:
                raise SpareChainError(f"chain {chain} does not reach scan_out[{chain}]")
            return order
        flop = found[0]
        if flop.getName() in order:
            raise SpareChainError(f"chain {chain} loops at {flop.getName()}")
        order.append(flop.getName())
        net = flop.findITerm("QN").getNet()


# Chains end balanced, each at m or m + 1 flops. A chain below m must take
# m minus its length, and any chain may take one more while spares are left.
def chain_slots(lengths, count):
    base = (sum(lengths.values()) + count) // len(lengths)
    slots = []
    for chain in sorted(lengths):
        slots += [(chain, True)] * max(0, base - lengths[chain])
        if lengths[chain] <= base:
            slots.append((chain, False))
    if sum(1 for _, needed in slots if needed) > count or len(slots) < count:
        raise SpareChainError("spare flops cannot keep the chains balanced")
    return slots


# Least total cost of a square matrix (Hungarian method with potentials)
def assign(cost):
    size = len(cost)
    row_potential = [0.0] * (size + 1)
    column_potential = [0.0] * (size + 1)
    owner = [0] * (size + 1)
    way = [0] * (size + 1)
    for row in range(1, size + 1):
        owner[0] = row
        column = 0
        least = [math.inf] * (size + 1)
        used = [False] * (size + 1)
        while owner[column]:
            used[column] = True
            current = owner[column]
            delta = math.inf
            step = 0
            for other in range(1, size + 1):
                if used[other]:
                    continue
                value = cost[current - 1][other - 1] - row_potential[current] - column_potential[other]
                if value < least[other]:
                    least[other] = value
                    way[other] = column
                if least[other] < delta:
                    delta = least[other]
                    step = other
            for other in range(size + 1):
                if used[other]:
                    row_potential[owner[other]] += delta
                    column_potential[other] -= delta
                else:
                    least[other] -= delta
            column = step
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
    return {owner[column] - 1: column - 1 for column in range(1, size + 1)}


def add_spares(block, report_path, feeder_pattern=None):
    design = block.getName()
    plan = stitch.CHAINS.get(design)
    if plan is None:
        raise SpareChainError(f"no chain plan for {design}")
    rows = stitch.read_chain_report(report_path)

    spares = {}
    cache = {}
    for inst in block.getInsts():
        if not inst.getName().startswith("spare_"):
            continue
        if not stitch.SCAN_FLOP.match(stitch.master_name(inst)):
            continue
        clock = inst.findITerm("CLK").getNet()
        if clock is None:
            raise SpareChainError(f"{inst.getName()} has no clock")
        domain, inversions = stitch.clock_domain(clock, cache)
        if inversions % 2:
            raise SpareChainError(f"{inst.getName()} takes an inverted clock")
        if domain not in plan:
            raise SpareChainError(f"{inst.getName()} is clocked by {domain}, which has no chains")
        spares.setdefault(domain, []).append(inst)
    stitch.check_scan_enable(block, {inst.getName(): inst
                                     for found in spares.values() for inst in found}, "scan_en")

    flops = {inst.getName(): inst for inst in block.getInsts()
             if stitch.SCAN_FLOP.match(stitch.master_name(inst))}
    taps = stitch.ClockTaps(block, feeder_pattern)
    microns = block.getDbUnitsPerMicron()
    added = {}
    for domain, chain_ids in plan.items():
        domain_taps = taps if taps.domain == domain else None
        # Lengths come from the database, since a rerun of this stage finds the
        # report already counting its spares.
        orders = {}
        for chain in chain_ids:
            orders[chain] = trace(block, chain)
            if (orders[chain][0], orders[chain][-1]) != (rows[chain]["first"], rows[chain]["last"]):
                raise SpareChainError(f"chain {chain} runs from {orders[chain][0]} to "
                                      f"{orders[chain][-1]}, not as reported")
        found = sorted(spares.get(domain, []), key=lambda inst: inst.getName())
        slots = chain_slots({chain: len(orders[chain]) for chain in chain_ids}, len(found))

        # Squared wire added, so that no flop takes a long detour. Idle rows
        # may fill only the optional slots.
        offers = {(spare.getName(), chain):
                  (best_splice(orders[chain], flops, spare, domain_taps, microns)[0] / microns) ** 2
                  for spare in found for chain in chain_ids}
        matrix = [[offers[(spare.getName(), chain)] for chain, _ in slots] for spare in found]
        matrix += [[1e12 if needed else 0.0 for _, needed in slots]
                   for _ in range(len(slots) - len(found))]
        chosen = {}
        for row, column in assign(matrix).items():
            if row < len(found):
                chosen[found[row].getName()] = slots[column][0]

        for name in sorted(chosen):
            chain = chosen[name]
            spare = flops[name]
            cost, index = best_splice(orders[chain], flops, spare, domain_taps, microns)
            splice(block, spare, flops[orders[chain][index]])
            orders[chain].insert(index, name)
            added[chain] = added.get(chain, 0) + 1
            print(f"spare_chains: {name} into chain {chain} ahead of "
                  f"{orders[chain][index + 1]}, {cost / block.getDbUnitsPerMicron():.1f} um more wire")

        for chain in chain_ids:
            if trace(block, chain) != orders[chain]:
                raise SpareChainError(f"chain {chain} does not trace as spliced")
            rows[chain]["length"] = len(orders[chain])
            rows[chain]["inversions"] = len(orders[chain])
            hops = stitch.hops_between_taps(orders[chain], flops, domain_taps) if domain_taps else 0
            print(f"spare_chains: chain {chain}, {added.get(chain, 0)} spares, "
                  f"{len(orders[chain])} flops, {hops} hops between clock taps")
    return {chain: rows[chain] for chain_ids in plan.values() for chain in chain_ids}


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def rewrite_report(path, rows):
    lines = []
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 6 and fields[0].isdigit() and int(fields[0]) in rows:
                row = rows[int(fields[0])]
                line = (f"{int(fields[0]):5d}  {row['domain']:8s}  {row['length']:6d}  "
                        f"{row['inversions']:10d}  {row['first']}  {row['last']}\n")
            lines.append(line)
    with open(path + ".part", "w") as report:
        report.writelines(lines)
    os.replace(path + ".part", path)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="spare_chains.py")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--report", help="by default BUILD_DIR/reports/scan_chains.rpt")
    parser.add_argument("--feeder-registers", default=os.environ.get("FEEDER_REGISTERS"),
                        help="pattern of the registers on the feeder clock taps")
    args = parser.parse_args(argv)
    if args.report is None:
        if not os.environ.get("BUILD_DIR"):
            parser.error("--report is needed when BUILD_DIR is not set")
        args.report = os.path.join(os.environ["BUILD_DIR"], "reports", "scan_chains.rpt")

    db = odb.dbDatabase.create()
    db = odb.read_db(db, args.input)
    block = db.getChip().getBlock() if db and db.getChip() else None
    if block is None:
        print("spare_chains: no design loaded", file=sys.stderr)
        return 1
    try:
        rows = add_spares(block, args.report, args.feeder_registers)
    except (SpareChainError, stitch.ScanStitchError) as error:
        print(f"spare_chains: {error}", file=sys.stderr)
        return 1

    # The database goes first, so that a report never runs ahead of it.
    odb.write_db(db, args.output)
    rewrite_report(args.report, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
