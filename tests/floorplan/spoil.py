# -----------------------------------------------------------------------------
# spoil.py : one lane register moved out of its slice
# -----------------------------------------------------------------------------
# Run as: openroad -python -exit tests/floorplan/spoil.py IN OUT neighbour|west
import re
import sys

import odb

if len(sys.argv) != 4 or sys.argv[3] not in ("neighbour", "west"):
    sys.exit("usage: spoil.py IN OUT neighbour|west")
source, target, fault = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
microns = block.getDbUnitsPerMicron()


def plain(inst):
    return inst.getName().replace("\\", "")


flops = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("SDFH", "DFF"))),
               key=plain)
tiles = [block.findInst(f"u_lane{lane}") for lane in range(2)]
if None in tiles:
    sys.exit(f"spoil: u_lane0 or u_lane1 missing from {source}")

# A lane 0 output register to the middle of tile 1, or lane 0's first
# configuration register to the middle of the west block
if fault == "neighbour":
    chosen = [inst for inst in flops if re.match(r"u_out0[./]", plain(inst)) and "lane_erase" not in plain(inst)]
    box = tiles[1].getBBox()
    centre = (box.xMin() + box.xMax()) // 2
else:
    chosen = [inst for inst in flops if re.match(r"(u_master[./])?erase_(back|fwd)\[[0-5]\]_reg$", plain(inst))]
    centre = (block.getCoreArea().xMin() + tiles[0].getBBox().xMin()) // 2
if not chosen:
    sys.exit(f"spoil: no register for the {fault} fault in {source}")
register = chosen[0]

x, y = register.getLocation()
width = register.getMaster().getWidth()
register.setLocation(centre - width // 2, y)
print(f"spoil: {plain(register)} moved from x {x / microns:.2f} to {(centre - width // 2) / microns:.2f} um")
odb.write_db(db, target)
