# -----------------------------------------------------------------------------
# check_cells.py : SLVT share, hold buffers and utilization of a database
# -----------------------------------------------------------------------------
# Run as: openroad -python -exit tools/check_cells.py LEVEL DATABASE
# LEVEL is lane or top.
import re
import sys
from collections import Counter
from pathlib import Path

import odb

TARGETS = {
    "lane": {"slvt_limit": 25.0, "hold_limit": 8.0, "utilization": 60.0, "required": 56.0,
             "placed_utilization": (57.0, 70.0)},
    "top":  {"slvt_limit": 25.0, "hold_limit": 8.0, "utilization": None, "required": None,
             "placed_utilization": None},
}

# Master types: counted as standard cells, or left out of every share
COUNTED_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL"}
FILL_TYPES = {"CORE_SPACER"}
TAP_TYPES = {"CORE_WELLTAP"}

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
HOLD_NAME = re.compile(r"^hold(\d+|_scan_in_\d+_\d+|_tap_hop_\d+_\d+|_feeder_\d+)$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
TREE_NAME = re.compile(r"^(clkbuf|clkload)")

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


def check(condition, text):
    if condition:
        print(f"PASS  {text}")
    else:
        fail(text)


# =============================================================================
# Inputs
# =============================================================================
if len(sys.argv) != 3 or sys.argv[1] not in TARGETS:
    sys.exit("usage: check_cells.py lane|top DATABASE")
level = sys.argv[1]
target = TARGETS[level]
database = Path(sys.argv[2])
if not database.is_file():
    sys.exit(f"check_cells: {database} not found")

db = odb.dbDatabase.create()
odb.read_db(db, str(database))
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"check_cells: {database} holds no design")
block = chip.getBlock()
microns = block.getDbUnitsPerMicron()
print(f"check_cells: {level} {block.getName()} from {database}")

# =============================================================================
# Cell census
# =============================================================================
# Fill and tap cells are left out of every count and area. Macros are not
# standard cells.
counted = 0
counted_area = 0.0
tap_area = 0.0
vt_count = {"R": 0, "L": 0, "SL": 0}
hold_count = 0
hold_area = 0.0
tree_buffers = 0
unexpected = Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    kind = master.getType()
    area = master.getWidth() * master.getHeight() / microns ** 2
    if master.isBlock():
        continue
    if master.isFiller() or kind in FILL_TYPES:
        continue
    if kind in TAP_TYPES:
        tap_area += area
        continue
    vt = VT_SUFFIX.search(master.getName())
    if kind not in COUNTED_TYPES or vt is None:
        unexpected[(master.getName(), kind)] += 1
        continue
    counted += 1
    counted_area += area
    vt_count[vt.group(1)] += 1

    # Hold repair names its buffers holdN, inside a kept module too (u_lms/hold12),
    # and the top route stage its scan input delay buffers hold_scan_in_CHAIN_N
    # and those of scan hops between clock taps hold_tap_hop_HOP_N and of
    # the FFE inputs hold_feeder_N.
    leaf = name.split("/")[-1]
    if TREE_NAME.match(leaf):
        tree_buffers += 1
    if leaf.startswith("hold"):
        if not HOLD_NAME.match(leaf) or not BUFFER_MASTER.match(master.getName()):
            fail(f"{name} ({master.getName()}) is named like a hold buffer but is not one")
            continue
        hold_count += 1
        hold_area += area

for (master_name, kind), count in sorted(unexpected.items()):
    fail(f"{count} instances of {master_name} ({kind}), neither a counted type nor a known Vt")
if counted == 0 or counted_area <= 0.0:
    sys.exit(f"check_cells: no standard cells counted in {database}")

# =============================================================================
# SLVT share
# =============================================================================
slvt_share = 100.0 * vt_count["SL"] / counted
print(f"      cells without fill and taps  {counted:8d}  {counted_area:10.1f} um2")
print(f"      RVT / LVT / SLVT             {vt_count['R']:8d} / {vt_count['L']} / {vt_count['SL']}")
check(slvt_share <= target["slvt_limit"],
      f"SLVT share {slvt_share:.2f}% of cells, limit {target['slvt_limit']:.0f}%")

# =============================================================================
# Hold buffers
# =============================================================================
# A tree without a single hold buffer means hold repair did not run or named
# its buffers differently, and the share would read 0 for the wrong reason.
hold_share = 100.0 * hold_area / counted_area
print(f"      clock tree buffers           {tree_buffers:8d}")
print(f"      hold buffers                 {hold_count:8d}  {hold_area:10.1f} um2")
if tree_buffers and not hold_count:
    fail("clock tree built but no hold buffer found")
check(hold_share < target["hold_limit"],
      f"hold buffers {hold_share:.2f}% of cell area, limit under {target['hold_limit']:.0f}%")

# =============================================================================
# Utilization
# =============================================================================
# As in check_floorplan.py: every instance but fill and macros, taps included
core = block.getCoreArea()
core_area = core.dx() * core.dy() / microns ** 2
if core_area <= 0.0:
    sys.exit(f"check_cells: {database} has no core area")
utilization = 100.0 * (counted_area + tap_area) / core_area
print(f"      core area                    {core_area:10.1f} um2, taps {tap_area:.1f} um2")
if target["placed_utilization"] is not None:
    low, high = target["placed_utilization"]
    check(low <= utilization <= high,
          f"utilization {utilization:.1f}% (planned {target['utilization']:.0f}%) "
          f"within {low:.0f} to {high:.0f}%")
    if utilization > target["required"]:
        print(f"      utilization                  above the requirement's {target['required']:.0f}%, "
              "which the frozen outline cannot meet")
else:
    print(f"      utilization                  not checked at the {level} level, which holds macros")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
