# -----------------------------------------------------------------------------
# spoil.py : one fault in a copy of a database with spares
# -----------------------------------------------------------------------------
# Run as: openroad -python -exit tests/spares/spoil.py IN OUT moved|untied
import sys

import odb

if len(sys.argv) != 4 or sys.argv[3] not in ("moved", "untied"):
    sys.exit("usage: spoil.py IN OUT moved|untied")
source, target, fault = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
spares = sorted((inst for inst in block.getInsts() if inst.getName().endswith("_nand2_0")
                 and inst.getName().startswith("spare_")), key=lambda inst: inst.getName())
if not spares:
    sys.exit(f"spoil: no spare NAND2 in {source}")
gate = spares[0]

# One site east, or input A off its tie net
if fault == "moved":
    x, y = gate.getLocation()
    site = block.getRows()[0].getSite().getWidth()
    gate.setPlacementStatus("PLACED")
    gate.setLocation(x + site, y)
    gate.setPlacementStatus("FIRM")
else:
    gate.setDoNotTouch(False)
    pin = gate.findITerm("A")
    tie_net = pin.getNet()
    tie_net.setDoNotTouch(False)
    pin.disconnect()
    tie_net.setDoNotTouch(True)
    gate.setDoNotTouch(True)
print(f"spoil: {gate.getName()} {fault}")
odb.write_db(db, target)
