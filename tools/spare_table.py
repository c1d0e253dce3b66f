# -----------------------------------------------------------------------------
# spare_table.py : spare cell table of a level for the hand-off
# -----------------------------------------------------------------------------
# Run as: openroad -python -exit tools/spare_table.py DATABASE RECORD TABLE
import csv
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_cells  # noqa: E402

if len(sys.argv) != 4:
    sys.exit("usage: spare_table.py DATABASE RECORD TABLE")
database, record_path, table_path = sys.argv[1:]
for path in (database, record_path):
    if not os.path.isfile(path):
        sys.exit(f"spare_table: {path} not found")
try:
    design, radius, rows = spare_cells.read_record(record_path)
except (OSError, ValueError, spare_cells.RecordError) as error:
    sys.exit(f"spare_table: {error}")

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock() if db.getChip() else None
if block is None or block.getName() != design:
    sys.exit(f"spare_table: {database} does not hold {design}")
microns = block.getDbUnitsPerMicron()

# Location and tie cell from the database, region and set from the record
lines = []
for row in sorted(rows, key=lambda row: row["instance"]):
    inst = block.findInst(row["instance"])
    if inst is None:
        sys.exit(f"spare_table: {row['instance']} is not in {database}")
    ties = set()
    for iterm in inst.getITerms():
        if not iterm.isInputSignal() or iterm.getNet() is None:
            continue
        for driver in iterm.getNet().getITerms():
            if driver.isOutputSignal() and driver.getInst().getMaster().getName() \
                    in spare_cells.TIE_MASTERS.values():
                ties.add(driver.getInst().getName())
    # A cell is in use once an input leaves its tie net or its output drives
    # a load. The flop's output always feeds its chain successor.
    output = inst.getFirstOutput()
    loads = [] if output is None or output.getNet() is None or row["master"] == spare_cells.FLOP_MASTER \
        else [other for other in output.getNet().getITerms() if other.isInputSignal()]
    state = "-" if row["master"] in spare_cells.TIE_MASTERS.values() \
        else ("used" if loads or not ties else "spare")
    x, y = inst.getLocation()
    lines.append([inst.getName(), inst.getMaster().getName(), f"{x / microns:.3f}",
                  f"{y / microns:.3f}", inst.getOrient(), row["region"], row["set"],
                  " ".join(sorted(ties)) or "-", row["clock"], state])

os.makedirs(os.path.dirname(os.path.abspath(table_path)), exist_ok=True)
with open(table_path + ".part", "w", newline="") as table:
    writer = csv.writer(table)
    writer.writerow(["instance", "cell", "x_um", "y_um", "orient", "region", "set",
                     "tie_cell", "clock", "use"])
    writer.writerows(lines)
os.replace(table_path + ".part", table_path)
print(f"spare_table: {len(lines)} spares of {design} in {table_path}")
