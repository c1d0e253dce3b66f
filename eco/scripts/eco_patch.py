#!/usr/bin/env python3
# =============================================================================
# eco_patch.py : netlist patch, placement, scan and global routing of an ECO
# =============================================================================
import json
import math
import os
import re
import sys

import odb
import openroad

sys.path.insert(0, "flow/scripts")
import scan_stitch  # noqa: E402

env = os.environ
eco_name = env["ECO_NAME"]
tech = openroad.Tech()
design = openroad.Design(tech)
PLAIN_FLOP = re.compile(r"^DFFHQNx([1-4])_ASAP7_75t_(R|L|SL)$")


class PatchError(Exception):
    pass


def tcl(command):
    """A Tcl command whose error stops the script; evalTclString only returns it."""
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_result]")
    result = design.evalTclString("set ::eco_result")
    if design.evalTclString("set ::eco_status") != "0":
        raise RuntimeError(f"Tcl error in '{command.strip()[:60]}': {result}")
    return result


def note(text):
    tcl("note {" + text + "}")


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def escaped(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


# =============================================================================
# Start layout
# =============================================================================
tcl(f"source {env['STAGE_COMMON']}")
tcl("source flow/scripts/measure.tcl")
tcl("read_clocked_stage")
block = design.getBlock()
db = block.getDb()
microns = block.getDbUnitsPerMicron()
with open(env["PLAN"]) as handle:
    plan = json.load(handle)

insts = {plain(inst.getName()): inst for inst in block.getInsts()}
ports = {plain(bterm.getName()): bterm for bterm in block.getBTerms()}
start_names = set(insts)
start_net_names = {plain(net.getName()) for net in block.getNets()}
touched = set()


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def find_inst(name):
    inst = insts.get(plain(name))
    if inst is None:
        raise PatchError(f"no instance {name}")
    return inst


def iterm_of(reference):
    cell, pin = reference.rsplit("/", 1)
    iterm = find_inst(cell).findITerm(pin)
    if iterm is None:
        raise PatchError(f"no pin {reference}")
    return iterm


for layer, adjustment in zip(env["ROUTE_ADJUSTMENT"].split()[0::2], env["ROUTE_ADJUSTMENT"].split()[1::2]):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
tcl("global_route -start_incremental")

# =============================================================================
# New cells
# =============================================================================
nets = {}
new_cells = {}
ties = 0


def net_of(reference, near):
    global ties
    if "new" in reference:
        name = reference["new"]
        if name not in nets:
            nets[name] = odb.dbNet_create(block, name)
        return nets[name]
    if "driver" in reference:
        net = iterm_of(reference["driver"]).getNet()
    elif "port" in reference:
        net = ports[plain(reference["port"])].getNet()
    else:
        master = db.findMaster("TIEHIx1_ASAP7_75t_R" if reference["constant"] else "TIELOx1_ASAP7_75t_R")
        tie = odb.dbInst_create(block, master, f"{eco_name}_tie_{ties}")
        ties += 1
        net = odb.dbNet_create(block, f"{eco_name}_tie_net_{ties}")
        tie.findITerm("H" if reference["constant"] else "L").connect(net)
        new_cells[tie.getName()] = tie
        return net
    if net is None:
        raise PatchError(f"reference {reference} has no net")
    return net


for entry in plan["cells"]:
    master_name = entry["master"]
    if entry.get("register"):
        twin = PLAIN_FLOP.match(master_name)
        if twin is None:
            raise PatchError(f"register {entry['name']} is a {master_name}, which has no scan twin")
        master_name = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
    master = db.findMaster(master_name)
    if master is None:
        raise PatchError(f"master {master_name} is not loaded")
    name = escaped(entry["name"]) if entry.get("register") else entry["name"]
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        raise PatchError(f"cannot create {name}")
    new_cells[entry["name"]] = inst
    insts[plain(name)] = inst
for entry in plan["cells"]:
    inst = new_cells[entry["name"]]
    for pin, reference in entry["pins"].items():
        if "clock_port" in reference:
            continue
        net = net_of(reference, None)
        inst.findITerm(pin).connect(net)
        touched.add(net.getName())
    output = net_of({"new": entry["net"]}, None)
    inst.findITerm("QN" if entry.get("register") else entry["output"]).connect(output)
    touched.add(output.getName())

# =============================================================================
# Moved inputs and removed cells
# =============================================================================
for move in plan["moves"]:
    if move["what"] != "input" or move["pin"].startswith("port/"):
        raise PatchError(f"move {move} is not an input of a start cell")
    iterm = iterm_of(move["pin"])
    old = iterm.getNet()
    net = net_of(move["to"], None)
    iterm.disconnect()
    iterm.connect(net)
    touched.update({old.getName(), net.getName()} if old is not None else {net.getName()})
for old_name, new_name in plan["renamed"]:
    inst = find_inst(old_name)
    inst.rename(escaped(new_name))
    insts[plain(new_name)] = insts.pop(plain(old_name))
    start_names.discard(plain(old_name))
    start_names.add(plain(new_name))
    note(f"register renamed        {old_name} to {new_name}, the name that synthesis gives it")
for name in plan["removed"]:
    inst = find_inst(name)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getSigType() == "SIGNAL":
            touched.add(iterm.getNet().getName())
    odb.dbInst_destroy(inst)
    del insts[plain(name)]
note(f"eco cells added          {len(new_cells)}")
note(f"eco cells removed        {len(plan['removed'])}")
note(f"eco inputs moved         {len(plan['moves'])}")

# =============================================================================
# Places
# =============================================================================
# A register goes beside the logic of its data input, a gate at the centre
# of the start cells that it joins. Cells joined only to new cells follow
# them. Filler is taken out only where new cells go.
def pin_points(inst, data_only, start_only):
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() != "SIGNAL":
            continue
        if data_only and iterm.getMTerm().getName() != "D":
            continue
        if iterm.isInputSignal():
            others = [other for other in net.getITerms() if other.isOutputSignal()]
        else:
            others = [other for other in net.getITerms() if other.isInputSignal()]
        for other in others:
            other_inst = other.getInst()
            if other_inst.getName() == inst.getName() or other_inst.getPlacementStatus() == "NONE":
                continue
            if start_only and plain(other_inst.getName()) not in start_names:
                continue
            points.append(center(other_inst))
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    return points


# Free sites by row: intervals taken by cells other than filler. A new
# cell takes the nearest span of free or filled sites, and only the filler
# under it goes.
fill_masters = set(env["FILL_CELLS"].split())
fill_cleared = []
spans = {}
rows = sorted(block.getRows(), key=lambda row: (row.getOrigin()[1], row.getOrigin()[0]))
row_height = rows[0].getSite().getHeight()
site_width = rows[0].getSite().getWidth()
taken = {index: [] for index in range(len(rows))}
fillers = {}
rows_at = {}
for index, row in enumerate(rows):
    rows_at.setdefault(row.getOrigin()[1], []).append(index)
grid = rows[0].getOrigin()[1] % row_height
for inst in block.getInsts():
    if inst.getPlacementStatus() == "NONE":
        continue
    box = inst.getBBox()
    if inst.getMaster().getName() in fill_masters:
        fillers.setdefault(box.yMin(), []).append(inst)
        continue
    y = box.yMin() - (box.yMin() - grid) % row_height
    while y < box.yMax():
        for index in rows_at.get(y, []):
            taken[index].append((box.xMin(), box.xMax()))
        y += row_height
for index in taken:
    taken[index].sort()


def free_spans(index):
    row = rows[index]
    left = row.getOrigin()[0]
    right = left + row.getSiteCount() * site_width
    spans = []
    cursor = left
    for start, end in taken[index]:
        if start > cursor:
            spans.append((cursor, min(start, right)))
        cursor = max(cursor, end)
    if cursor < right:
        spans.append((cursor, right))
    return spans


def place_at(inst, x, y):
    width = inst.getMaster().getWidth()
    best = None
    for index, row in enumerate(rows):
        row_y = row.getOrigin()[1]
        if abs(row_y - y) > 40 * row_height:
            continue
        origin = row.getOrigin()[0]
        for start, end in free_spans(index):
            if end - start < width:
                continue
            low = origin + math.ceil((start - origin) / site_width) * site_width
            high = origin + math.floor((end - width - origin) / site_width) * site_width
            if high < low:
                continue
            spot = min(max(origin + round((x - origin) / site_width) * site_width, low), high)
            cost = abs(spot - x) + abs(row_y - y)
            if best is None or cost < best[0]:
                best = (cost, index, spot)
    if best is None:
        raise PatchError(f"no free sites near {inst.getName()}")
    _, index, spot = best
    row = rows[index]
    row_y = row.getOrigin()[1]
    kept = []
    for other in fillers.get(row_y, []):
        box = other.getBBox()
        if box.xMax() > spot and box.xMin() < spot + width:
            fill_cleared.append(plain(other.getName()))
            start_names.discard(plain(other.getName()))
            odb.dbInst_destroy(other)
        else:
            kept.append(other)
    fillers[row_y] = kept
    inst.setOrient(row.getOrient())
    inst.setLocation(spot, row_y)
    inst.setPlacementStatus("PLACED")
    taken[index].append((spot, spot + width))
    taken[index].sort()
    spans[inst.getName()] = (index, (spot, spot + width))


def release(inst):
    """Free the sites that a new cell took, before it is placed again."""
    index, span = spans.pop(inst.getName())
    taken[index].remove(span)


pending = dict(new_cells)
for start_only in (True, True, False, False, False, False):
    placed_now = {}
    for name, inst in sorted(pending.items()):
        is_register = scan_stitch.SCAN_FLOP.match(inst.getMaster().getName()) is not None
        points = pin_points(inst, is_register, start_only)
        if not points:
            continue
        place_at(inst, sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        placed_now[name] = inst
    for name in placed_now:
        del pending[name]
    if not pending:
        break
if pending:
    raise PatchError(f"no place found for {sorted(pending)[:5]}")
tcl("check_placement")

# =============================================================================
# Scan
# =============================================================================
# Each new register joins one of the SCAN_CHAINS where it adds the least
# scan wire, between two flops that stay in order, so the rest of the chain
# keeps its order. A chain takes a flop only while it stays within one flop
# of the longest chain's start length, so that the chains stay balanced.
def chain_order(chain):
    """Flops of a chain from its scan_in port, through any repeaters that
    placement and repair put on the scan wires."""
    def next_scan_input(net):
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                cell = iterm.getInst()
                if iterm.getMTerm().getName() == "SI" and scan_stitch.SCAN_FLOP.match(cell.getMaster().getName()):
                    found.append(cell)
                elif scan_stitch.is_repeater(cell):
                    frontier.append(cell.getFirstOutput().getNet())
        if len(found) > 1:
            raise PatchError(f"chain {chain} forks after net {net.getName()}")
        return found[0] if found else None

    order = []
    flop = next_scan_input(scan_stitch.port_bit(block, "scan_in", chain).getNet())
    while flop is not None:
        if flop.getName() in order:
            raise PatchError(f"chain {chain} loops at {flop.getName()}")
        order.append(flop.getName())
        flop = next_scan_input(flop.findITerm("QN").getNet())
    if not order:
        raise PatchError(f"chain {chain} has no flop")
    return order


chains = {chain: chain_order(chain) for chain in map(int, env["SCAN_CHAINS"].split())}
chain_limit = max(len(order) for order in chains.values()) + 1
scan_flops = [inst for inst in block.getInsts() if scan_stitch.SCAN_FLOP.match(inst.getMaster().getName())
              and plain(inst.getName()) in start_names]
domain_cache = {}
domains = {}
for flop in scan_flops:
    clock = flop.findITerm("CLK").getNet()
    if clock is not None:
        domains[flop.getName()] = scan_stitch.clock_domain(clock, domain_cache)
lengths = {}
for name, inst in sorted(new_cells.items()):
    if not scan_stitch.SCAN_FLOP.match(inst.getMaster().getName()):
        continue
    here = center(inst)
    best = None
    # Only where the next flop's scan input sits on this flop's output net
    for chain, order in chains.items():
        if len(order) >= chain_limit:
            continue
        for position, flop_name in enumerate(order[:-1]):
            flop = block.findInst(flop_name)
            successor_input = block.findInst(order[position + 1]).findITerm("SI").getNet()
            if successor_input is None or successor_input.getName() != flop.findITerm("QN").getNet().getName():
                continue
            after = center(block.findInst(order[position + 1]))
            before = center(flop)
            distance = (abs(before[0] - here[0]) + abs(before[1] - here[1])
                        + abs(after[0] - here[0]) + abs(after[1] - here[1])
                        - abs(after[0] - before[0]) - abs(after[1] - before[1]))
            if best is None or distance < best[0]:
                best = (distance, chain, position, flop)
    _, chain, position, flop = best
    successor = block.findInst(chains[chain][position + 1])
    previous_net = flop.findITerm("QN").getNet()
    scan_input = successor.findITerm("SI")
    if scan_input.getNet().getName() != previous_net.getName():
        raise PatchError(f"chain {chain} is not direct at {successor.getName()}")
    inst.findITerm("SI").connect(previous_net)
    scan_input.disconnect()
    scan_input.connect(inst.findITerm("QN").getNet())
    chains[chain].insert(position + 1, inst.getName())
    touched.update({previous_net.getName(), inst.findITerm("QN").getNet().getName()})

    # Scan enable and clock from the nearest flops of the same domain
    nearest_scan = min(scan_flops, key=lambda i: abs(center(i)[0] - here[0]) + abs(center(i)[1] - here[1]))
    inst.findITerm("SE").connect(nearest_scan.findITerm("SE").getNet())
    entry = next(e for e in plan["cells"] if e["name"] == plain(name))
    clock_port = next(r["clock_port"] for r in entry["pins"].values() if "clock_port" in r)
    same_domain = [other for other in scan_flops if domains.get(other.getName()) == (clock_port, 0)]
    if not same_domain:
        raise PatchError(f"no flop on {clock_port} near {name}")
    nearest_clocked = min(same_domain, key=lambda i: abs(center(i)[0] - here[0]) + abs(center(i)[1] - here[1]))
    inst.findITerm("CLK").connect(nearest_clocked.findITerm("CLK").getNet())
    touched.update({nearest_scan.findITerm("SE").getNet().getName(),
                    nearest_clocked.findITerm("CLK").getNet().getName()})
    lengths[chain] = len(chains[chain])
    note(f"scan                    {plain(name)} at ({here[0] / microns:.1f}, {here[1] / microns:.1f}) um "
         f"after {plain(flop.getName())} in chain {chain}, "
         f"clock {nearest_clocked.findITerm('CLK').getNet().getName()}")
# =============================================================================
# Buffers on long nets
# =============================================================================
# A new net that reaches loads further than REPEATER_REACH um from its
# driver gives those loads to a chain of repeaters every REPEATER_PITCH um
# towards them. Where a new flop drives, the chain starts with a buffer
# beside it, so that the long wire hangs on a cell that repair may size and
# not on the scan flop's weak QN. Gates get no such buffer, since repair
# sizes them and each added stage costs setup on their paths. The tiles
# and SRAMs leave no sites under most such lines, so a repeater whose nearest
# free site lies more than REPEATER_SLIP um off its point is left out: placed
# there, it would lengthen the wire that it was to cut.
reach = float(env["REPEATER_REACH"]) * microns
pitch = float(env["REPEATER_PITCH"]) * microns
slip = float(env["REPEATER_SLIP"]) * microns
repeater_master = db.findMaster(env["REPEATER"])
if repeater_master is None:
    raise PatchError(f"master {env['REPEATER']} is not loaded")
# Only nets that the ECO made are considered: a start net keeps its own
# buffering, and a start net that a patch gate taps is its nearest one.
repeaters = 0
dropped = 0
for net_name in sorted(net.getName() for net in nets.values()):
    net = block.findNet(net_name)
    if net is None or net.getSigType() != "SIGNAL":
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        continue
    origin = center(drivers[0].getInst())
    far = [iterm for iterm in net.getITerms() if iterm.isInputSignal()
           and abs(center(iterm.getInst())[0] - origin[0]) + abs(center(iterm.getInst())[1] - origin[1]) > reach]
    if not far:
        continue
    target = (sum(center(i.getInst())[0] for i in far) / len(far),
              sum(center(i.getInst())[1] for i in far) / len(far))
    length = abs(target[0] - origin[0]) + abs(target[1] - origin[1])
    count = max(1, math.ceil(length / pitch) - 1)
    shares = [(index + 1) / (count + 1) for index in range(count)]
    if scan_stitch.SCAN_FLOP.match(drivers[0].getInst().getMaster().getName()):
        shares = [0.0] + shares
    previous = net
    placed = 0
    for share in shares:
        buffer = odb.dbInst_create(block, repeater_master, f"{eco_name}_repeater_{repeaters}")
        x = origin[0] + (target[0] - origin[0]) * share
        y = origin[1] + (target[1] - origin[1]) * share
        place_at(buffer, x, y)
        here = center(buffer)
        if share > 0 and abs(here[0] - x) + abs(here[1] - y) > slip:
            release(buffer)
            odb.dbInst_destroy(buffer)
            dropped += 1
            continue
        output = odb.dbNet_create(block, f"{eco_name}_repeater_net_{repeaters}")
        repeaters += 1
        placed += 1
        buffer.findITerm("A").connect(previous)
        buffer.findITerm("Y").connect(output)
        new_cells[buffer.getName()] = buffer
        touched.add(output.getName())
        previous = output
    for iterm in far:
        iterm.disconnect()
        iterm.connect(previous)
    note(f"repeaters               {placed} on {net_name}, {length / microns:.0f} um")
note(f"repeaters left out      {dropped}, no free site within {slip / microns:.0f} um of their points")
if repeaters:
    tcl("check_placement")

# =============================================================================
# Repair of the new logic
# =============================================================================
# Cones copied from synthesis come unsized, as synthesis leaves them. Repair
# runs with every start net held but those that the ECO made or changed, so
# that it buffers only those, and its own buffers then take free sites like
# the other new cells. Holding start cells instead stops repair (RSZ-3006) on
# any new net that ends on a start cell. Timing repair is left to the eco
# stage's threshold swaps on the extracted layout: it stops on a held net
# (ODB-0372), and at placement it reads the routed start nets by estimate,
# so it would rework paths that sign-off passes.
#
# Repair puts its buffers where the wire runs, over tiles and SRAMs as well,
# and a buffer that takes the nearest free site may sit far from there. So
# repair runs again on the placed result until no pin of a new or changed
# net breaks its slew or capacitance limit by the placement estimate.
start_masters = {inst.getName(): inst.getMaster() for inst in block.getInsts()
                 if plain(inst.getName()) in start_names and inst.getMaster().getName() not in fill_masters}


def changed_net_names():
    return {net.getName() for net in nets.values()} | set(touched)


def place_new_cells():
    """Cells that repair or hold buffering added, and new cells that they
    resized, take free sites; their nets count as changed."""
    for key in list(new_cells):
        name = new_names[key]
        if block.findInst(name) is None:
            if name in spans:
                index, span = spans.pop(name)
                taken[index].remove(span)
            del new_cells[key]
    placed_cells = [inst for inst in block.getInsts()
                    if plain(inst.getName()) not in start_names and inst.getName() not in spans
                    and inst.getMaster().getName() not in fill_masters]
    for inst in list(new_cells.values()):
        if inst.getName() in spans:
            release(inst)
            placed_cells.append(inst)
    for inst in sorted(placed_cells, key=lambda i: i.getName()):
        new_cells.setdefault(plain(inst.getName()), inst)
        x, y = center(inst)
        place_at(inst, x - inst.getMaster().getWidth() / 2, y - row_height / 2)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() == "SIGNAL":
                touched.add(iterm.getNet().getName())
    for key, inst in new_cells.items():
        new_names[key] = inst.getName()
    return len(placed_cells)


def restore_start_cells():
    """A start cell that repair sized goes back to its own cell, so that no
    start cell grows into its neighbours."""
    restored = 0
    for name, master in start_masters.items():
        inst = block.findInst(name)
        if inst is None:
            raise PatchError(f"repair removed start cell {name}")
        if inst.getMaster().getName() != master.getName():
            inst.swapMaster(master)
            restored += 1
    return restored


def over_limits():
    """Pins of new or changed nets over their slew or capacitance limit."""
    report = os.path.join(env["BUILD_DIR"], "reports", "eco_limits.rpt")
    tcl("estimate_parasitics -placement")
    tcl(f"report_check_types -max_slew -max_capacitance -violators -digits 1 > {report}")
    changed = changed_net_names()
    found = set()
    with open(report) as handle:
        for line in handle:
            match = re.match(r"^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)", line)
            if match is None:
                continue
            inst = (block.findInst(match.group(1)) or block.findInst(escaped(match.group(1)))
                    or block.findInst(escaped(match.group(1)).replace("/", "\\/")))
            if inst is None:
                raise PatchError(f"no instance {match.group(1)} in the limit report")
            iterm = inst.findITerm(match.group(2))
            if iterm is not None and iterm.getNet() is not None and iterm.getNet().getName() in changed:
                found.add(f"{match.group(1)}/{match.group(2)}")
    return sorted(found)


# New nets are held to REPAIR_SLEW ps, below the library's 320 ps: a slow
# edge is a slow stage, and the copied cells come at the drive that
# synthesis gave them for its own placement. Held start nets keep their own
# limits.
tcl(f"set_max_transition {env['REPAIR_SLEW']} [current_design]")
new_names = {key: inst.getName() for key, inst in new_cells.items()}
tcl("estimate_parasitics -placement")
tcl("note_timing {before repair}")
left = []
for repair_pass in range(int(env["REPAIR_PASSES"])):
    changed = changed_net_names()
    held_nets = []
    for net in block.getNets():
        if net.getName() not in changed and not net.isDoNotTouch() and net.getSigType() == "SIGNAL":
            net.setDoNotTouch(True)
            held_nets.append(net)
    tcl("estimate_parasitics -placement")
    tcl("repair_design -slew_margin 20 -cap_margin 10")
    for net in held_nets:
        net.setDoNotTouch(False)
    restored = restore_start_cells()
    placed_count = place_new_cells()
    tcl("check_placement")
    left = over_limits()
    note(f"repair pass {repair_pass + 1}           {placed_count} cells placed, {restored} start cells restored, "
         f"{len(left)} pins of new nets over their limits")
    if not left:
        break
for pin in left:
    note(f"over its limit          {pin}")

# Hold. The copied cones replace start cones together with their hold
# buffers, so an endpoint that misses hold at FF by the estimate, by less
# than the margin, on a path through a new or changed net, gets a delay
# buffer at its pin, a pass at a time. The endpoint's own net may be a
# start net, since a copied cone often ends on start registers.
hold_list = os.path.join(env["BUILD_DIR"], "reports", "eco_hold_nets.txt")
tcl("set ::eco_hold_buffers 0")
for hold_pass in range(4):
    with open(hold_list, "w") as handle:
        handle.write("\n".join(sorted(changed_net_names())) + "\n")
    count = tcl(f"""
estimate_parasitics -placement
array unset ::eco_nets
set handle [open {hold_list}]
foreach name [split [read $handle] \\n] {{
    set ::eco_nets($name) 1
}}
close $handle
set count 0
foreach path_end [find_timing_paths -path_delay min -corner FF -slack_max {env['ECO_HOLD_MARGIN']} \\
                      -group_path_count 1000000 -endpoint_path_count 1] {{
    set pin [$path_end pin]
    set through 0
    foreach path_pin [[$path_end path] pins] {{
        set net [get_nets -quiet -of_objects $path_pin]
        if {{$net ne "" && $net ne "NULL" && [info exists ::eco_nets([get_full_name $net])]}} {{
            set through 1
            break
        }}
    }}
    if {{!$through}} continue
    insert_buffer -buffer_cell {env['HOLD_BUFFER']} -load_pins $pin \\
        -buffer_name {eco_name}_hold_$::eco_hold_buffers -net_name {eco_name}_hold_net_$::eco_hold_buffers
    incr ::eco_hold_buffers
    incr count
}}
set count
""")
    place_new_cells()
    if count == "0":
        break
hold_buffers = int(tcl("set ::eco_hold_buffers"))
note(f"hold buffers added      {hold_buffers}")
tcl("check_placement")
tcl("estimate_parasitics -placement")
tcl("note_timing {after repair}")
left = over_limits()
note(f"new-net pins over limits {len(left)} after hold buffering, by the estimate")

# =============================================================================
# Spacing of long new nets
# =============================================================================
# A long new net on the track beside a clock leaf wire couples into it and
# slows the edge at the clock pins. New nets whose loads spread over more
# than SPACED_REACH um therefore route at twice the minimum spacing, the
# rule that the top's clock trunk uses.
spaced_reach = float(env["SPACED_REACH"]) * microns
spacing_rule = block.findNonDefaultRule(f"{eco_name}_spacing")
if spacing_rule is None:
    spacing_rule = odb.dbTechNonDefaultRule_create(block, f"{eco_name}_spacing")
    for layer in db.getTech().getLayers():
        if layer.getType() != "ROUTING":
            continue
        layer_rule = odb.dbTechLayerRule_create(spacing_rule, layer)
        layer_rule.setWidth(layer.getWidth())
        layer_rule.setSpacing(2 * layer.getSpacing())
spaced = 0
for name in sorted(changed_net_names()):
    net = block.findNet(name)
    if net is None or net.getSigType() != "SIGNAL" or plain(name) in start_net_names:
        continue
    boxes = [center(iterm.getInst()) for iterm in net.getITerms()]
    if len(boxes) < 2:
        continue
    spread = (max(b[0] for b in boxes) - min(b[0] for b in boxes)) + (max(b[1] for b in boxes) - min(b[1] for b in boxes))
    if spread > spaced_reach:
        net.setNonDefaultRule(spacing_rule)
        spaced += 1
note(f"new nets at double spacing {spaced}, loads spread over {spaced_reach / microns:.0f} um or more")

for chain, order in chains.items():
    if chain_order(chain) != order:
        raise PatchError(f"chain {chain} does not trace as planned")

# Chain report, the start's with the changed rows
with open(env["START_CHAINS"]) as handle:
    report_lines = handle.read().split("\n")
out = []
for line in report_lines:
    fields = line.split()
    if len(fields) == 6 and fields[0].isdigit() and int(fields[0]) in lengths:
        chain = int(fields[0])
        order = chains[chain]
        line = (f"{chain:5d}  {fields[1]:8s}  {len(order):6d}  {len(order):10d}  "
                f"{order[0]}  {order[-1]}")
    elif line.startswith("# Generated by"):
        line = "# Generated by flow/scripts/scan_stitch.py, with the ECO's flops added by eco/scripts/eco_patch.py."
    out.append(line)
with open(os.path.join(env["BUILD_DIR"], "reports", "scan_chains.rpt"), "w") as handle:
    handle.write("\n".join(out))

# =============================================================================
# Routing
# =============================================================================
tcl(f"filler_placement -prefix {eco_name}_fill_ {{" + env["FILL_CELLS"] + "}")
tcl("global_connect")
tcl("check_supplies")
held = []
for name in sorted(touched):
    net = block.findNet(name)
    if net is None:
        continue
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    held.append(name)
with open(os.path.join(env["BUILD_DIR"], "reports", "eco_nets.txt"), "w") as handle:
    handle.write("\n".join(sorted(held)) + "\n")
note(f"nets with changed pins  {len(held)}")
note(f"filler taken out        {len(fill_cleared)}")
tcl("global_route -end_incremental")
# Detailed routing is a stage of its own (eco_route.py), on the guides that
# the database keeps, so that it can run again without the patch.
tcl("note_cells")
tcl("write_stage")
tcl("close $::report_file")
