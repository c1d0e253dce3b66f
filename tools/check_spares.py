# -----------------------------------------------------------------------------
# check_spares.py : spare sets of a database against their record
# -----------------------------------------------------------------------------
# Run as: openroad -python -exit tools/check_spares.py DATABASE RECORD [--used LIST]
import os
import re
import sys
from collections import Counter, defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_cells  # noqa: E402

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$")
TIE_CELL = re.compile(r"^TIE(HI|LO)x\w*_ASAP7_75t_(R|L|SL)$")

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


def check(condition, text):
    if condition:
        print(f"ok    {text}")
    else:
        fail(text)


def input_port(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    return None


# Port behind a net through buffers and inverters, or None past any other cell
def source_port(net):
    for _ in range(64):
        if net is None:
            return None
        port = input_port(net)
        if port is not None:
            return port
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not REPEATER.match(drivers[0].getInst().getMaster().getName()):
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return None


# Input pins behind a net, looking through buffers that feed nothing else
def loads_through_buffers(net):
    found = []
    frontier = [net]
    while frontier:
        current = frontier.pop()
        if current.getBTerms():
            found.append("port")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if REPEATER.match(master) and not master.startswith(("INV", "CKINV")):
                output = inst.getFirstOutput()
                if output is not None and output.getNet() is not None:
                    frontier.append(output.getNet())
                    continue
            found.append(iterm)
    return found


def pin(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# A net driven by a cell or an input port, but not by a tie cell or a supply
def live(net):
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        return False
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if any(TIE_CELL.match(iterm.getInst().getMaster().getName()) for iterm in drivers):
        return False
    return bool(drivers) or input_port(net) is not None


def loaded(iterm):
    net = iterm.getNet()
    if net is None:
        return False
    return bool(net.getBTerms()) or any(other.getId() != iterm.getId() for other in net.getITerms())


def beyond_chain(inst):
    output = inst.findITerm("QN").getNet()
    if output is None:
        return False
    loads = loads_through_buffers(output)
    return bool(loads) and (len(loads) != 1 or loads[0] == "port"
                            or loads[0].getMTerm().getName() != "SI"
                            or not SCAN_FLOP.match(loads[0].getInst().getMaster().getName()))


def read_used_list(path):
    names = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 1:
                raise ValueError(f"{path}:{number}: cannot parse '{line.strip()}'")
            if fields[0] in names:
                raise ValueError(f"{path}:{number}: {fields[0]} listed twice")
            names.append(fields[0])
    return names


# =============================================================================
# Rules per set and cell
# =============================================================================
def set_ties(cells):
    ties = {}
    for row, inst in cells.values():
        for side, master in spare_cells.TIE_MASTERS.items():
            if row["master"] == master:
                ties[side] = inst.getFirstOutput().getNet() if inst.getFirstOutput() else None
    return ties


# Tie nets may reach the named cells of their own set and nothing else
def tie_problems(name, ties, allowed):
    wrong = []
    for side, net in ties.items():
        if net is None:
            wrong.append(f"{name}: tie {side} drives no net")
            continue
        if not net.getName().startswith("spare_") or not net.isDoNotTouch():
            wrong.append(f"{name}: tie net {net.getName()} not a dont_touch spare_ net")
        strangers = [pin(iterm) for iterm in net.getITerms()
                     if iterm.isInputSignal() and iterm.getInst().getName() not in allowed]
        if strangers or net.getBTerms():
            wrong.append(f"{name}: tie net {net.getName()} reaches {(strangers or ['a port'])[0]}")
    return wrong


# With its tie net missing, a pin counts as off it only on a live net
def off_tie(net, tie):
    return live(net) if tie is None else net != tie


def in_use(row, inst, ties):
    master = row["master"]
    if master in spare_cells.TIE_MASTERS.values():
        return False
    if master == spare_cells.FLOP_MASTER:
        return off_tie(inst.findITerm("D").getNet(), ties.get("lo")) or beyond_chain(inst)
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and off_tie(iterm.getNet(), ties.get(row["tie"])):
            return True
        if iterm.isOutputSignal() and loaded(iterm):
            return True
    return False


def flop_problems(row, inst, ties, used):
    wrong = []
    clock = source_port(inst.findITerm("CLK").getNet())
    if clock is None or clock != row["clock"]:
        wrong.append(f"{row['instance']}/CLK reaches {clock or 'a clock gate or no port'}, "
                     f"not {row['clock']} through buffers alone")
    data = inst.findITerm("D").getNet()
    if used and not live(data):
        wrong.append(f"{row['instance']}/D is {'open' if data is None else 'on ' + data.getName()}, "
                     f"not on a live net")
    elif not used and data != ties.get("lo"):
        wrong.append(f"{row['instance']}/D not on its set's low tie")
    if source_port(inst.findITerm("SE").getNet()) != "scan_en":
        wrong.append(f"{row['instance']}/SE not driven by scan_en")
    if inst.findITerm("SI").getNet() is None:
        wrong.append(f"{row['instance']}/SI open")
    if not used and beyond_chain(inst):
        wrong.append(f"{row['instance']}/QN drives more than a chain successor")
    return wrong


def unused_problems(row, inst, ties):
    master = row["master"]
    if master == spare_cells.FLOP_MASTER:
        return flop_problems(row, inst, ties, False)
    wrong = []
    if not inst.isDoNotTouch():
        wrong.append(f"{row['instance']} is not dont_touch")
    if master in spare_cells.TIE_MASTERS.values():
        return wrong
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            if ties.get(row["tie"]) is None or iterm.getNet() != ties[row["tie"]]:
                wrong.append(f"{pin(iterm)} not on its set's {row['tie']} tie")
        elif iterm.isOutputSignal() and loaded(iterm):
            wrong.append(f"{pin(iterm)} is not open")
    return wrong


def used_problems(row, inst, ties):
    wrong = []
    if inst.isDoNotTouch():
        wrong.append(f"{row['instance']} is in use and still dont_touch")
    if row["master"] == spare_cells.FLOP_MASTER:
        return wrong + flop_problems(row, inst, ties, True)
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and not live(iterm.getNet()):
            net = iterm.getNet()
            wrong.append(f"{pin(iterm)} is {'open' if net is None else 'on ' + net.getName()}, "
                         f"not on a live net")
    return wrong


# =============================================================================
# Inputs
# =============================================================================
arguments = sys.argv[1:]
if len(arguments) not in (2, 4) or (len(arguments) == 4 and arguments[2] != "--used"):
    sys.exit("usage: check_spares.py DATABASE RECORD [--used LIST]")
database, record_path = arguments[:2]
list_path = arguments[3] if len(arguments) == 4 else None
for path in (database, record_path, list_path):
    if path is not None and not os.path.isfile(path):
        sys.exit(f"check_spares: {path} not found")
try:
    design, radius, rows = spare_cells.read_record(record_path)
    listed = read_used_list(list_path) if list_path else None
except (OSError, ValueError, spare_cells.RecordError) as error:
    sys.exit(f"check_spares: {error}")

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    sys.exit(f"check_spares: {database} holds no design")
print(f"check_spares: {block.getName()} from {database}, record {record_path}"
      + (f", cells in use from {list_path}" if list_path else ""))
check(block.getName() == design, f"record is for {design}")

# =============================================================================
# Sets and placement
# =============================================================================
sets = defaultdict(list)
for row in rows:
    sets[row["set"]].append(row)
recorded = {row["instance"] for row in rows}
earlier = {row["instance"] for row in rows if row["tie"] == "used"}
extra = sorted(inst.getName() for inst in block.getInsts()
               if inst.getName().startswith("spare_") and inst.getName() not in recorded)
check(not extra, f"no spare outside the record ({len(extra)} found{': ' + extra[0] if extra else ''})")

# A cell taken into use by a metal-only change is marked used in the record.
# Its set must stay in place but no longer counts as complete.
placed = {}
complete = {}
used = 0
for name, members in sorted(sets.items()):
    problems = []
    masters = Counter(row["master"] for row in members)
    if masters != spare_cells.SET_CONTENTS:
        problems.append(f"recorded contents {dict(masters)}")
    cells = {}
    for row in members:
        inst = block.findInst(row["instance"])
        if inst is None:
            problems.append(f"{row['instance']} missing")
            continue
        cells[row["instance"]] = (row, inst)
        if inst.getMaster().getName() != row["master"]:
            problems.append(f"{row['instance']} is {inst.getMaster().getName()}, recorded {row['master']}")
        if tuple(inst.getLocation()) != (row["x"], row["y"]) or inst.getOrient() != row["orient"]:
            problems.append(f"{row['instance']} at {tuple(inst.getLocation())} {inst.getOrient()}, "
                            f"recorded ({row['x']}, {row['y']}) {row['orient']}")
        if not inst.isFixed():
            problems.append(f"{row['instance']} is {inst.getPlacementStatus()}, not fixed")
    if problems:
        fail(f"set {name}: " + "; ".join(problems[:4]))
        continue
    placed[name] = cells
    if any(row["tie"] == "used" for row in members):
        used += 1
        continue
    complete[name] = cells
broken = {row["instance"] for row in rows if row["set"] not in placed}
if listed is None:
    check(len(complete) + used == len(sets),
          f"{len(complete)} of {len(sets)} sets complete, {used} partly used, all unmoved and unresized")
else:
    check(len(placed) == len(sets), f"{len(placed)} of {len(sets)} sets unmoved and unresized"
          + (f", {len(earlier)} cells marked used in the record" if earlier else ""))

# =============================================================================
# Connections
# =============================================================================
if listed is None:
    wrong = []
    for name, cells in sorted(complete.items()):
        ties = set_ties(cells)
        wrong += tie_problems(name, ties, cells)
        for row, inst in cells.values():
            wrong += unused_problems(row, inst, ties)
    for text in wrong[:20]:
        print(f"      {text}")
    check(not wrong, f"spare connections ({len(wrong)} wrong)")

# =============================================================================
# Cells in use against the list
# =============================================================================
# Cells marked used in the record belong to an earlier change, so the list
# does not name them, but they are held to the same rules as the listed ones.
if listed is not None:
    ties_of = {name: set_ties(cells) for name, cells in placed.items()}
    found = set()
    for name, cells in placed.items():
        for row, inst in cells.values():
            if row["instance"] not in earlier and in_use(row, inst, ties_of[name]):
                found.add(row["instance"])
    set_of = {row["instance"]: row["set"] for row in rows}

    mismatch = []
    for instance in listed:
        if instance not in recorded:
            mismatch.append(f"{instance} is listed but is no spare")
        elif instance in earlier:
            mismatch.append(f"{instance} is listed but already marked used in the record")
        elif instance not in found and set_of[instance] in placed:
            mismatch.append(f"{instance} is listed but not in use")
    for instance in sorted(found - set(listed)):
        mismatch.append(f"{instance} is in use but not listed")
    for text in mismatch[:20]:
        print(f"      {text}")
    check(not mismatch, f"cells in use as listed ({len(found)} in use, {len(listed)} listed)")

    wrong = []
    for name, cells in sorted(placed.items()):
        for row, inst in cells.values():
            if row["instance"] in found or row["instance"] in earlier:
                wrong += used_problems(row, inst, ties_of[name])
    for text in wrong[:20]:
        print(f"      {text}")
    check(not wrong, f"cells in use released from dont_touch, inputs on live nets ({len(wrong)} wrong)")

    wrong = []
    for name, cells in sorted(placed.items()):
        unused = {instance for instance in cells if instance not in found and instance not in earlier}
        wrong += tie_problems(name, ties_of[name], unused)
        for row, inst in cells.values():
            if row["instance"] in unused:
                wrong += unused_problems(row, inst, ties_of[name])
    for text in wrong[:20]:
        print(f"      {text}")
    check(not wrong, f"unused spare connections ({len(wrong)} wrong)")

# =============================================================================
# Coverage
# =============================================================================
# After a change the reach of the whole sets is reported, not held to the
# record's radius.
if listed is None:
    worst = spare_cells.whole_set_reach(block, rows, broken)
    check(worst[0] <= radius,
          f"every register within {radius:g} um of a complete set (worst {worst[0]:.1f} um, {worst[1]})")
else:
    taken = found | earlier | broken
    whole = sum(1 for members in sets.values() if not any(row["instance"] in taken for row in members))
    worst = spare_cells.whole_set_reach(block, rows, taken)
    print(f"info  {whole} of {len(sets)} sets whole, worst register {worst[0]:.1f} um from the nearest "
          f"({worst[1]}), record radius {radius:g} um")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
