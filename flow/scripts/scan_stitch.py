#!/usr/bin/env python3
# =============================================================================
# scan_stitch.py : stitch scan chains by placement
# =============================================================================
import argparse
import fnmatch
import math
import os
import re
import sys

import odb

SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^DFFHQNx[1-4]_ASAP7_75t_")
ASYNC_FLOP = re.compile(r"^DFFASRHQNx1_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE_CELL = re.compile(r"^TIE(LO|HI)x1_ASAP7_75t_")
SYNC_FIRST_STAGE = re.compile(r"(^|[./])meta(_reg)?(\$\S*)?$")

CHAINS = {
    "dfe_lane": {"rx_clk": list(range(0, 8))},
    "veranda_dfe": {"rx_clk": list(range(64, 71)), "hclk": [71]},
}

FANIN_DEPTH = 4


class ScanStitchError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist helpers
# -----------------------------------------------------------------------------
def master_name(inst):
    return inst.getMaster().getName()


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_port(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getSigType() == "SIGNAL"]


def is_repeater(inst):
    master = master_name(inst)
    return (len(signal_inputs(inst)) == 1 and not inst.getMaster().isBlock()
            and not SCAN_FLOP.match(master) and not ASYNC_FLOP.match(master)
            and not CLOCK_GATE.match(master) and not TIE_CELL.match(master))


def is_buffer(inst):
    return is_repeater(inst) and not INVERTER.match(master_name(inst))


def port_bit(block, base, index):
    for name in (f"{base}[{index}]", f"{base}\\[{index}\\]"):
        bterm = block.findBTerm(name)
        if bterm is not None:
            return bterm
    raise ScanStitchError(f"port {base}[{index}] missing")


def bus_index(name, base):
    match = re.match(r"^" + base + r"\\?\[(\d+)\\?\]$", name)
    return int(match.group(1)) if match else None


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# -----------------------------------------------------------------------------
# Clock domains
# -----------------------------------------------------------------------------
def clock_domain(net, cache):
    visited = []
    inversions = 0
    while True:
        if net.getId() in cache:
            domain, tail_inversions = cache[net.getId()]
            inversions += tail_inversions
            break
        port = input_port(net)
        if port is not None:
            domain = port.getName()
            break
        visited.append((net.getId(), inversions))
        driver = driver_of(net)
        if driver is None:
            raise ScanStitchError(f"clock net {net.getName()} has no driver")
        cell = driver.getInst()
        if CLOCK_GATE.match(master_name(cell)):
            upstream = cell.findITerm("CLK")
        elif is_repeater(cell):
            upstream = signal_inputs(cell)[0]
            if INVERTER.match(master_name(cell)):
                inversions += 1
        else:
            raise ScanStitchError(
                f"clock net {net.getName()} is driven by {cell.getName()} "
                f"({master_name(cell)}), which is neither buffer nor clock gate")
        net = upstream.getNet()
        if net is None:
            raise ScanStitchError(f"{cell.getName()} has no clock input")
    for net_id, inversions_before in visited:
        cache[net_id] = (domain, inversions - inversions_before)
    return domain, inversions


# -----------------------------------------------------------------------------
# Synchronizers
# -----------------------------------------------------------------------------
def fanin_flops(net, depth):
    found = set()
    frontier = [net]
    seen = set()
    for _ in range(depth):
        next_frontier = []
        for current in frontier:
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            driver = driver_of(current)
            if driver is None:
                continue
            cell = driver.getInst()
            master = master_name(cell)
            if SCAN_FLOP.match(master) or ASYNC_FLOP.match(master):
                found.add(cell.getName())
            elif not cell.getMaster().isBlock():
                next_frontier += [iterm.getNet() for iterm in signal_inputs(cell)]
        frontier = next_frontier
    return found


def fanout_flops(net, depth):
    found = set()
    frontier = [net]
    seen = set()
    for _ in range(depth):
        next_frontier = []
        for current in frontier:
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            if current.getBTerms():
                found.add(None)
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                cell = iterm.getInst()
                master = master_name(cell)
                if SCAN_FLOP.match(master):
                    if iterm.getMTerm().getName() == "D":
                        found.add(cell.getName())
                elif cell.getMaster().isBlock():
                    found.add(None)
                else:
                    output = cell.getFirstOutput()
                    if output is not None:
                        next_frontier.append(output.getNet())
        frontier = next_frontier
    return found


def synchronizer_links(flops, domains):
    # A first stage takes a signal from another clock, or is the meta flop of
    # sync_2ff. It is kept directly ahead of its second stage, so that its
    # output feeds nothing but that stage and never a scan output.
    first_stages = set()
    for name, flop in flops.items():
        if SYNC_FIRST_STAGE.search(name):
            first_stages.add(name)
            continue
        sources = fanin_flops(flop.findITerm("D").getNet(), FANIN_DEPTH)
        if any(domains.get(source) != domains[name] for source in sources):
            first_stages.add(name)

    successor = {}
    for name in first_stages:
        output = flops[name].findITerm("QN").getNet()
        loads = fanout_flops(output, 2)
        loads.discard(name)
        if len(loads) == 1:
            load = loads.pop()
            if load is not None and domains[load] == domains[name]:
                successor[name] = load
    return first_stages, successor


def build_units(names, successor):
    predecessor = {}
    for first, second in successor.items():
        if second in predecessor:
            continue
        predecessor[second] = first
    units = []
    placed = set()
    for name in names:
        if name in placed or name in predecessor and predecessor[name] in names:
            continue
        unit = [name]
        placed.add(name)
        while unit[-1] in successor and successor[unit[-1]] in names \
                and successor[unit[-1]] not in placed \
                and predecessor.get(successor[unit[-1]]) == unit[-1]:
            unit.append(successor[unit[-1]])
            placed.add(unit[-1])
        units.append(unit)
    for name in names:
        if name not in placed:
            units.append([name])
            placed.add(name)
    return units


# -----------------------------------------------------------------------------
# Partition and order
# -----------------------------------------------------------------------------
def pin_edge(block, pins):
    die = block.getDieArea()
    distances = {"west": [], "east": [], "south": [], "north": []}
    for bterm in pins:
        placed, x, y = bterm.getFirstPinLocation()
        if not placed:
            return None
        distances["west"].append(x - die.xMin())
        distances["east"].append(die.xMax() - x)
        distances["south"].append(y - die.yMin())
        distances["north"].append(die.yMax() - y)
    return min(distances, key=lambda edge: sum(distances[edge]))


def along_and_travel(edge, point):
    x, y = point
    if edge == "west":
        return y, x
    if edge == "east":
        return y, -x
    if edge == "south":
        return x, y
    return x, -y


def balanced_cuts(units, count):
    total = sum(len(unit) for unit in units)
    groups = [[] for _ in range(count)]
    done = 0
    index = 0
    for unit in units:
        while index < count - 1 and done >= round(total * (index + 1) / count):
            index += 1
        groups[index].append(unit)
        done += len(unit)
    return groups


def serpentine(units, position, start_along):
    if len(units) < 2:
        return units
    alongs = [position[id(unit)][0] for unit in units]
    travels = [position[id(unit)][1] for unit in units]
    height = max(alongs) - min(alongs)
    width = max(travels) - min(travels)
    if width <= 0:
        lanes = 2
    else:
        lanes = 2 * max(1, round(math.sqrt(len(units) * height / (3 * width)) / 2))
    lanes = min(lanes, max(2, len(units) // 2))

    ordered = sorted(units, key=lambda unit: position[id(unit)][0])
    if abs(start_along - max(alongs)) < abs(start_along - min(alongs)):
        ordered.reverse()
    path = []
    for lane, group in enumerate(balanced_cuts(ordered, lanes)):
        group.sort(key=lambda unit: position[id(unit)][1], reverse=lane % 2 == 1)
        path += group
    return path


def plan_domain(block, units, flops, chain_ids):
    position = {}
    for unit in units:
        points = [center(flops[name]) for name in unit]
        position[id(unit)] = (sum(p[0] for p in points) / len(points),
                              sum(p[1] for p in points) / len(points))

    scan_inputs = [port_bit(block, "scan_in", chain) for chain in chain_ids]
    edge = pin_edge(block, scan_inputs)
    pins_placed = edge is not None
    pin_along = {}
    if not pins_placed:
        die = block.getDieArea()
        edge = "south" if die.dx() >= die.dy() else "west"
        pin_along = {chain: rank for rank, chain in enumerate(chain_ids)}
    else:
        for chain, bterm in zip(chain_ids, scan_inputs):
            _, x, y = bterm.getFirstPinLocation()
            pin_along[chain] = along_and_travel(edge, (x, y))[0]

    oriented = {key: along_and_travel(edge, point) for key, point in position.items()}
    units = sorted(units, key=lambda unit: oriented[id(unit)])
    groups = balanced_cuts(units, len(chain_ids))
    chains_by_pin = sorted(chain_ids, key=lambda chain: (pin_along[chain], chain))

    plan = {}
    for chain, group in zip(chains_by_pin, groups):
        alongs = [oriented[id(unit)][0] for unit in group]
        start = pin_along[chain] if pins_placed else min(alongs, default=0)
        path = serpentine(group, oriented, start)
        plan[chain] = [name for unit in path for name in unit]
    return edge, plan


# -----------------------------------------------------------------------------
# Clock taps
# -----------------------------------------------------------------------------
# The top's clock stage hangs each register on a tap: the nearest tile clock
# pin's lane, on its side of the tile row (south, north, or west of the row),
# with the feeder registers of a south side on a tap of their own. The same
# rule is applied here to the placed registers.
class ClockTaps:
    def __init__(self, block, feeder_pattern=None):
        self.pins = {}
        self.feeder_pattern = feeder_pattern
        boxes = []
        for inst in block.getInsts():
            match = re.search(r"(?:^|[./])u_lane(\d+)(?:$|[./])", inst.getName())
            clock = inst.findITerm("rx_clk")
            if not inst.getMaster().isBlock() or match is None or clock is None:
                continue
            found, x, _ = clock.getAvgXY()
            if not found:
                raise ScanStitchError(f"{inst.getName()}/rx_clk has no pin shape")
            self.pins[int(match.group(1))] = x
            boxes.append(inst.getBBox())
        if boxes:
            self.middle = (max(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2
            self.west = min(box.xMin() for box in boxes)
            self.west_lane = min(self.pins)
        self.domain = None
        if self.pins:
            inst = [inst for inst in block.getInsts()
                    if inst.getMaster().isBlock() and inst.findITerm("rx_clk")][0]
            self.domain = clock_domain(inst.findITerm("rx_clk").getNet(), {})[0]

    def group(self, inst):
        x, y = inst.getLocation()
        best = None
        for lane in sorted(self.pins):
            distance = abs(x - self.pins[lane])
            if best is None or distance < best[0]:
                best = (distance, lane)
        lane = best[1]
        side = "south" if y < self.middle else "north"
        if x < self.west:
            lane, side = self.west_lane, "west"
        if side == "south" and self.feeder_pattern \
                and fnmatch.fnmatchcase(inst.getName(), self.feeder_pattern):
            side = "feed"
        return lane, side


def hops_between_taps(order, flops, taps):
    groups = [taps.group(flops[name]) for name in order]
    return sum(1 for first, second in zip(groups, groups[1:]) if first != second)


def plan_by_taps(units, flops, chain_ids, taps):
    # Lanes are cut into chains from west to east. Inside a chain the north
    # and west registers come first (west to east), then the south ones (east
    # to west) and the feeder registers last (west to east), so that a hop
    # between taps never leaves the feeder tap, whose clock leads the others.
    group_of = {id(unit): taps.group(flops[unit[0]]) for unit in units}
    position = {id(unit): center(flops[unit[0]]) for unit in units}
    side_rank = {"west": 0, "north": 1, "south": 2, "feed": 3}
    ordered = sorted(units, key=lambda unit: (group_of[id(unit)][0],
                                              side_rank[group_of[id(unit)][1]],
                                              position[id(unit)][0]))
    plan = {}
    for chain, group in zip(chain_ids, balanced_cuts(ordered, len(chain_ids))):
        parts = {side: [] for side in side_rank}
        for unit in group:
            parts[group_of[id(unit)][1]].append(unit)
        path = []
        for side, reverse in (("west", False), ("north", False), ("south", True), ("feed", False)):
            members = sorted(parts[side], key=lambda unit: (group_of[id(unit)][0] * (-1 if reverse else 1),
                                                             position[id(unit)][0] * (-1 if reverse else 1)))
            path += members
        plan[chain] = [name for unit in path for name in unit]
    return plan


def fix_chain_end(order, first_stages):
    # A first stage left without its second stage moves to the chain's head.
    for _ in range(len(order)):
        if order[-1] not in first_stages:
            return order
        order.insert(0, order.pop())
    raise ScanStitchError(f"chain of {order[0]} has only synchronizer first stages")


# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------
def buffered_input(net):
    while True:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) != 1 or not is_buffer(loads[0].getInst()):
            return net
        output = loads[0].getInst().getFirstOutput()
        if output is None or output.getNet() is None:
            return net
        net = output.getNet()


def connect_scan_output(block, chain, last_flop):
    bterm = port_bit(block, "scan_out", chain)
    net = bterm.getNet()
    if net is None:
        raise ScanStitchError(f"scan_out[{chain}] is unconnected")
    buffer_input = None
    while True:
        driver = driver_of(net)
        if driver is None or not is_buffer(driver.getInst()):
            break
        buffer_input = signal_inputs(driver.getInst())[0]
        net = buffer_input.getNet()
    if driver is not None and not TIE_CELL.match(master_name(driver.getInst())):
        raise ScanStitchError(f"scan_out[{chain}] is driven by "
                              f"{driver.getInst().getName()}, not a tie cell")

    # Feed the port's own buffer path from the last flop. A port tied
    # directly gets a new buffer.
    scan_data = last_flop.findITerm("QN").getNet()
    if buffer_input is not None:
        buffer_input.disconnect()
        buffer_input.connect(scan_data)
    else:
        if driver is not None:
            driver.disconnect()
        vt = SCAN_FLOP.match(master_name(last_flop)).group(1)
        buffer_master = block.getDb().findMaster(f"BUFx2_ASAP7_75t_{vt}")
        if buffer_master is None:
            raise ScanStitchError(f"master BUFx2_ASAP7_75t_{vt} is not loaded")
        buffer = odb.dbInst_create(block, buffer_master, f"scan_out_buf_{chain}")
        buffer.findITerm("A").connect(scan_data)
        buffer.findITerm("Y").connect(net)
        buffer.setLocation(*last_flop.getLocation())
        buffer.setPlacementStatus("PLACED")

    # Remove the tie cell once nothing is left on it
    if driver is not None:
        tie = driver.getInst()
        tie_net = driver.getNet()
        if tie_net is None:
            odb.dbInst_destroy(tie)
        elif not tie_net.getBTerms() and not any(
                iterm.isInputSignal() for iterm in tie_net.getITerms()):
            odb.dbInst_destroy(tie)
            odb.dbNet_destroy(tie_net)


def wire_chain(block, chain, order, flops):
    scan_in = port_bit(block, "scan_in", chain).getNet()
    if scan_in is None:
        raise ScanStitchError(f"scan_in[{chain}] is unconnected")
    previous = buffered_input(scan_in)
    for name in order:
        scan_input = flops[name].findITerm("SI")
        scan_input.disconnect()
        scan_input.connect(previous)
        previous = flops[name].findITerm("QN").getNet()
    connect_scan_output(block, chain, flops[order[-1]])


def trace_chain(block, chain):
    net = buffered_input(port_bit(block, "scan_in", chain).getNet())
    order = []
    seen = set()
    while True:
        scan_inputs = [iterm for iterm in net.getITerms()
                       if iterm.getMTerm().getName() == "SI"
                       and SCAN_FLOP.match(master_name(iterm.getInst()))]
        if len(scan_inputs) > 1:
            raise ScanStitchError(f"chain {chain} forks at net {net.getName()}")
        if not scan_inputs:
            break
        flop = scan_inputs[0].getInst()
        if flop.getName() in seen:
            raise ScanStitchError(f"chain {chain} loops at {flop.getName()}")
        seen.add(flop.getName())
        order.append(flop.getName())
        net = flop.findITerm("QN").getNet()

    frontier = [net]
    while frontier:
        current = frontier.pop()
        if any(bus_index(bterm.getName(), "scan_out") == chain
               for bterm in current.getBTerms()):
            return order
        for iterm in current.getITerms():
            if iterm.isInputSignal() and is_buffer(iterm.getInst()):
                frontier.append(iterm.getInst().getFirstOutput().getNet())
    raise ScanStitchError(f"chain {chain} does not reach scan_out[{chain}]")


def wire_length(order, flops, microns):
    points = [center(flops[name]) for name in order]
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1])
               for a, b in zip(points, points[1:])) / microns


def check_scan_enable(block, flops, port_name):
    port = block.findBTerm(port_name)
    if port is None or port.getNet() is None:
        raise ScanStitchError(f"port {port_name} missing or unconnected")
    for name, flop in flops.items():
        net = flop.findITerm("SE").getNet()
        while net is not None and input_port(net) is None:
            driver = driver_of(net)
            if driver is None or not is_buffer(driver.getInst()):
                net = None
                break
            net = signal_inputs(driver.getInst())[0].getNet()
        if net is None or input_port(net).getName() != port_name:
            raise ScanStitchError(f"{name}/SE is not driven by {port_name}")


# -----------------------------------------------------------------------------
# Chains through hardened blocks
# -----------------------------------------------------------------------------
def read_chain_report(path):
    chains = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] in (
                    "design", "chain", "excluded"):
                continue
            if len(fields) != 6 or not fields[0].isdigit():
                raise ScanStitchError(f"{path}: cannot parse '{line.strip()}'")
            chains[int(fields[0])] = {
                "domain": fields[1], "length": int(fields[2]),
                "inversions": int(fields[3]), "first": fields[4], "last": fields[5]}
    if not chains:
        raise ScanStitchError(f"{path}: no chains")
    return chains


def block_chains(block, own_chains, block_reports):
    rows = {}
    for bterm in block.getBTerms():
        chain = bus_index(bterm.getName(), "scan_in")
        if chain is None or chain in own_chains:
            continue
        net = bterm.getNet()
        if net is None:
            raise ScanStitchError(f"scan_in[{chain}] is unconnected")
        load = None
        while load is None:
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            if len(loads) != 1:
                raise ScanStitchError(f"scan_in[{chain}] has {len(loads)} loads")
            cell = loads[0].getInst()
            if cell.getMaster().isBlock():
                load = loads[0]
            elif is_buffer(cell):
                net = cell.getFirstOutput().getNet()
            else:
                raise ScanStitchError(
                    f"scan_in[{chain}] reaches {cell.getName()}, not a block")
        cell = load.getInst()
        pin = load.getMTerm().getName()
        inner_chain = bus_index(pin, "scan_in")
        report = block_reports.get(master_name(cell))
        if inner_chain is None or report is None:
            raise ScanStitchError(
                f"scan_in[{chain}] reaches {cell.getName()}/{pin} without a chain report")
        inner = report.get(inner_chain)
        if inner is None:
            raise ScanStitchError(f"{cell.getName()} has no chain {inner_chain}")

        net = port_bit(block, "scan_out", chain).getNet()
        while True:
            driver = driver_of(net) if net is not None else None
            if driver is None or not is_buffer(driver.getInst()):
                break
            net = signal_inputs(driver.getInst())[0].getNet()
        if driver is None or driver.getInst().getName() != cell.getName() \
                or bus_index(driver.getMTerm().getName(), "scan_out") != inner_chain:
            raise ScanStitchError(
                f"scan_out[{chain}] is not driven by "
                f"{cell.getName()}/scan_out[{inner_chain}]")

        rows[chain] = {
            "domain": inner["domain"], "length": inner["length"],
            "inversions": inner["inversions"],
            "first": f"{cell.getName()}/{inner['first']}",
            "last": f"{cell.getName()}/{inner['last']}"}
    return rows


# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
def stitch_chains(block, chain_plan=None, report_path=None, block_reports=None,
                  scan_enable_port="scan_en", feeder_pattern=None):
    design = block.getName()
    # Scan wiring joins flat nets only and leaves the module nets of a
    # hierarchical database alone, so the result must be read flat.
    if chain_plan is None:
        if design not in CHAINS:
            raise ScanStitchError(f"no chain plan for {design}")
        chain_plan = CHAINS[design]

    flops = {}
    excluded = []
    for inst in block.getInsts():
        master = master_name(inst)
        if SCAN_FLOP.match(master):
            if not inst.isPlaced():
                raise ScanStitchError(f"{inst.getName()} is not placed")
            flops[inst.getName()] = inst
        elif PLAIN_FLOP.match(master):
            raise ScanStitchError(f"{inst.getName()} ({master}) was not swapped")
        elif ASYNC_FLOP.match(master):
            excluded.append((inst.getName(), master))
    check_scan_enable(block, flops, scan_enable_port)

    # Clock domains
    domains = {}
    cache = {}
    for name, flop in flops.items():
        net = flop.findITerm("CLK").getNet()
        if net is None:
            raise ScanStitchError(f"{name} has no clock")
        domain, inversions = clock_domain(net, cache)
        if inversions % 2:
            raise ScanStitchError(f"{name} is clocked on the falling edge of {domain}")
        domains[name] = domain
    for inst_name, _ in excluded:
        net = block.findInst(inst_name).findITerm("CLK").getNet()
        if net is not None:
            domains[inst_name] = clock_domain(net, cache)[0]

    population = {}
    for name in flops:
        population.setdefault(domains[name], []).append(name)
    for domain in population:
        if domain not in chain_plan:
            raise ScanStitchError(f"flops of clock {domain} have no chain")
    for domain, chain_ids in chain_plan.items():
        if len(population.get(domain, [])) < len(chain_ids):
            raise ScanStitchError(f"clock {domain} has too few flops for its chains")

    first_stages, successor = synchronizer_links(flops, domains)
    taps = ClockTaps(block, feeder_pattern)

    # Partition, order and wire
    rows = {}
    for domain, chain_ids in chain_plan.items():
        names = sorted(population[domain])
        units = build_units(names, successor)
        edge, plan = plan_domain(block, units, flops, chain_ids)
        if taps.domain == domain:
            plan = plan_by_taps(units, flops, chain_ids, taps)
        for chain in chain_ids:
            order = fix_chain_end(plan[chain], first_stages)
            wire_chain(block, chain, order, flops)
            if trace_chain(block, chain) != order:
                raise ScanStitchError(f"chain {chain} does not trace as planned")
            hops = hops_between_taps(order, flops, taps) if taps.domain == domain else 0
            print(f"scan_stitch: chain {chain}, {len(order)} flops, "
                  f"{wire_length(order, flops, block.getDbUnitsPerMicron()):.0f} um "
                  f"between flops, {hops} hops between clock taps")
            rows[chain] = {"domain": domain, "length": len(order),
                           "inversions": len(order), "first": order[0],
                           "last": order[-1]}
        print(f"scan_stitch: {domain}, {len(names)} flops in "
              f"{len(chain_ids)} chains from the {edge} edge")

    own = set(rows)
    reports = {name: read_chain_report(path)
               for name, path in (block_reports or {}).items()}
    rows.update(block_chains(block, own, reports))
    ports = {bus_index(bterm.getName(), "scan_in") for bterm in block.getBTerms()}
    ports.discard(None)
    if set(rows) != ports:
        raise ScanStitchError(f"chains {sorted(ports ^ set(rows))} are missing or extra")

    # Report
    lines = [
        f"# scan chains of {design}",
        "# Generated by flow/scripts/scan_stitch.py.",
        f"design  {design}",
        "",
        f"{'chain':>5s}  {'domain':8s}  {'length':>6s}  {'inversions':>10s}  first  last",
    ]
    for chain in sorted(rows):
        row = rows[chain]
        lines.append(f"{chain:5d}  {row['domain']:8s}  {row['length']:6d}  "
                     f"{row['inversions']:10d}  {row['first']}  {row['last']}")
    lines.append("")
    for name, master in sorted(excluded):
        lines.append(f"excluded  {name}  {master}  asynchronous reset")
    for name in sorted(successor):
        print(f"scan_stitch: synchronizer {name} followed by {successor[name]}")
    print(f"scan_stitch: {len(first_stages) - len(successor)} other flops take data "
          f"from another clock and end no chain")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if report_path:
        with open(report_path, "w") as report:
            report.write(text)
    return rows


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def parse_chains(specs):
    if not specs:
        return None
    plan = {}
    for spec in specs:
        domain, _, span = spec.partition("=")
        first, _, last = span.partition("-")
        plan[domain] = list(range(int(first), int(last or first) + 1))
    return plan


def main(argv=None):
    parser = argparse.ArgumentParser(prog="scan_stitch.py")
    parser.add_argument("input", nargs="?",
                        help="database to read; the open one if omitted")
    parser.add_argument("output", nargs="?", help="database to write")
    parser.add_argument("--report", help="by default BUILD_DIR/reports/scan_chains.rpt")
    parser.add_argument("--chains", action="append",
                        help="clock=first-last, for example rx_clk=64-70")
    parser.add_argument("--block-report", action="append", default=[],
                        help="master=chain report of a hardened block, by default "
                             "BUILD_DIR/../MASTER/reports/scan_chains.rpt")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--feeder-registers", default=os.environ.get("FEEDER_REGISTERS"),
                        help="pattern of the registers on the feeder clock taps")
    args = parser.parse_args(argv)
    build = os.environ.get("BUILD_DIR")
    if args.report is None:
        if not build:
            parser.error("--report is needed when BUILD_DIR is not set")
        args.report = os.path.join(build, "reports", "scan_chains.rpt")

    if args.input:
        db = odb.dbDatabase.create()
        db = odb.read_db(db, args.input)
    else:
        import openroad
        db = openroad.get_db()
    block = db.getChip().getBlock() if db and db.getChip() else None
    if block is None:
        print("scan_stitch: no design loaded", file=sys.stderr)
        return 1

    block_reports = {}
    if build:
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() and master.findMTerm("scan_in[0]") is not None:
                block_reports[master.getName()] = os.path.join(
                    build, os.pardir, master.getName(), "reports", "scan_chains.rpt")
    for entry in args.block_report:
        master, _, path = entry.partition("=")
        block_reports[master] = path
    try:
        stitch_chains(block, parse_chains(args.chains), args.report,
                      block_reports, args.scan_enable, args.feeder_registers)
    except ScanStitchError as error:
        print(f"scan_stitch: {error}", file=sys.stderr)
        return 1

    if args.output:
        odb.write_db(db, args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
