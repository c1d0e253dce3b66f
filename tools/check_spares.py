# -----------------------------------------------------------------------------
# check_spares.py : spare sets of a database against their record
# -----------------------------------------------------------------------------
# Run as: openroad -python -exit tools/check_spares.py DATABASE RECORD
import os
import re
import sys
from collections import Counter, defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_cells  # noqa: E402

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$")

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


# =============================================================================
# Inputs
# =============================================================================
if len(sys.argv) != 3:
    sys.exit("usage: check_spares.py DATABASE RECORD")
database, record_path = sys.argv[1], sys.argv[2]
for path in (database, record_path):
    if not os.path.isfile(path):
        sys.exit(f"check_spares: {path} not found")
try:
    design, radius, rows = spare_cells.read_record(record_path)
except (OSError, ValueError, spare_cells.RecordError) as error:
    sys.exit(f"check_spares: {error}")

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    sys.exit(f"check_spares: {database} holds no design")
microns = block.getDbUnitsPerMicron()
print(f"check_spares: {block.getName()} from {database}, record {record_path}")
check(block.getName() == design, f"record is for {design}")

# =============================================================================
# Sets and placement
# =============================================================================
sets = defaultdict(list)
for row in rows:
    sets[row["set"]].append(row)
recorded = {row["instance"] for row in rows}
extra = sorted(inst.getName() for inst in block.getInsts()
               if inst.getName().startswith("spare_") and inst.getName() not in recorded)
check(not extra, f"no spare outside the record ({len(extra)} found{': ' + extra[0] if extra else ''})")

# A cell taken into use by a metal-only change is marked used in the record.
# Its set must stay in place but no longer counts as complete.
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
    if any(row["tie"] == "used" for row in members):
        used += 1
        continue
    complete[name] = cells
check(len(complete) + used == len(sets),
      f"{len(complete)} of {len(sets)} sets complete, {used} partly used, all unmoved and unresized")

# =============================================================================
# Connections
# =============================================================================
wrong = []
for name, cells in sorted(complete.items()):
    ties = {}
    for row, inst in cells.values():
        for side, master in spare_cells.TIE_MASTERS.items():
            if row["master"] == master:
                ties[side] = inst.getFirstOutput().getNet() if inst.getFirstOutput() else None
    for side, net in ties.items():
        if net is None:
            wrong.append(f"{name}: tie {side} drives no net")
            continue
        if not net.getName().startswith("spare_") or not net.isDoNotTouch():
            wrong.append(f"{name}: tie net {net.getName()} not a dont_touch spare_ net")
        strangers = [pin(iterm) for iterm in net.getITerms()
                     if iterm.isInputSignal() and iterm.getInst().getName() not in cells]
        if strangers or net.getBTerms():
            wrong.append(f"{name}: tie net {net.getName()} reaches {(strangers or ['a port'])[0]}")

    for row, inst in cells.values():
        master = row["master"]
        if master in spare_cells.TIE_MASTERS.values():
            if not inst.isDoNotTouch():
                wrong.append(f"{row['instance']} is not dont_touch")
            continue
        if master == spare_cells.FLOP_MASTER:
            clock = source_port(inst.findITerm("CLK").getNet())
            if clock is None or clock != row["clock"]:
                wrong.append(f"{row['instance']}/CLK reaches {clock or 'a clock gate or no port'}, "
                             f"not {row['clock']} through buffers alone")
            if inst.findITerm("D").getNet() != ties.get("lo"):
                wrong.append(f"{row['instance']}/D not on its set's low tie")
            if source_port(inst.findITerm("SE").getNet()) != "scan_en":
                wrong.append(f"{row['instance']}/SE not driven by scan_en")
            if inst.findITerm("SI").getNet() is None:
                wrong.append(f"{row['instance']}/SI open")
            output = inst.findITerm("QN").getNet()
            if output is not None:
                loads = loads_through_buffers(output)
                if loads and (len(loads) != 1 or loads[0] == "port"
                              or loads[0].getMTerm().getName() != "SI"
                              or not SCAN_FLOP.match(loads[0].getInst().getMaster().getName())):
                    wrong.append(f"{row['instance']}/QN drives more than a chain successor")
            continue
        if not inst.isDoNotTouch():
            wrong.append(f"{row['instance']} is not dont_touch")
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                if ties.get(row["tie"]) is None or iterm.getNet() != ties[row["tie"]]:
                    wrong.append(f"{pin(iterm)} not on its set's {row['tie']} tie")
            elif iterm.isOutputSignal() and iterm.getNet() is not None:
                others = [other for other in iterm.getNet().getITerms() if other != iterm]
                if others or iterm.getNet().getBTerms():
                    wrong.append(f"{pin(iterm)} is not open")
for text in wrong[:20]:
    print(f"      {text}")
check(not wrong, f"spare connections ({len(wrong)} wrong)")

# =============================================================================
# Coverage
# =============================================================================
set_points = {name: [spare_cells.centre(inst, microns) for _, inst in cells.values()]
              for name, cells in complete.items()}
worst = (0.0, None)
for inst, point in ((inst, spare_cells.centre(inst, microns)) for inst in spare_cells.registers(block)):
    distance = spare_cells.reach(point, set_points) if set_points else None
    if distance is None or distance > worst[0]:
        worst = (distance if distance is not None else float("inf"), inst.getName())
check(worst[0] <= radius,
      f"every register within {radius:g} um of a complete set (worst {worst[0]:.1f} um, {worst[1]})")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
