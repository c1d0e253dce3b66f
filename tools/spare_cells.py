# -----------------------------------------------------------------------------
# spare_cells.py : spare sets of a level and their insertion record
# -----------------------------------------------------------------------------
import math
import re
from collections import Counter, defaultdict

SET_CONTENTS = Counter({
    "NAND2x1_ASAP7_75t_R": 2,
    "NOR2x1_ASAP7_75t_R":  2,
    "INVx1_ASAP7_75t_R":   2,
    "AOI22x1_ASAP7_75t_R": 1,
    "OAI22x1_ASAP7_75t_R": 1,
    "XOR2x1_ASAP7_75t_R":  1,
    "BUFx2_ASAP7_75t_R":   1,
    "SDFHx1_ASAP7_75t_R":  1,
    "TIELOx1_ASAP7_75t_R": 1,
    "TIEHIx1_ASAP7_75t_R": 1,
})
TIE_MASTERS = {"lo": "TIELOx1_ASAP7_75t_R", "hi": "TIEHIx1_ASAP7_75t_R"}
FLOP_MASTER = "SDFHx1_ASAP7_75t_R"
REGISTER = re.compile(r"^(SDF|DFF)")
COLUMNS = ["set", "region", "instance", "master", "x", "y", "orient", "tie", "clock"]


class RecordError(Exception):
    pass


def read_record(path):
    design = None
    radius = None
    rows = []
    header = False
    with open(path) as record:
        for number, line in enumerate(record, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "design" and len(fields) == 2:
                design = fields[1]
            elif fields[0] == "radius" and len(fields) == 2:
                radius = float(fields[1])
            elif fields == COLUMNS:
                header = True
            elif header and len(fields) == 9 and fields[4].lstrip("-").isdigit() \
                    and fields[5].lstrip("-").isdigit() and fields[7] in ("lo", "hi", "-", "used"):
                rows.append(dict(zip(COLUMNS, fields)))
                rows[-1]["x"] = int(fields[4])
                rows[-1]["y"] = int(fields[5])
            else:
                raise RecordError(f"{path}:{number}: cannot parse '{line.strip()}'")
    if design is None or radius is None or not rows:
        raise RecordError(f"{path}: design, radius or spare rows missing")
    return design, radius, rows


def centre(inst, microns):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / microns, (box.yMin() + box.yMax()) / 2 / microns)


def registers(block):
    return [inst for inst in block.getInsts()
            if REGISTER.match(inst.getMaster().getName()) and not inst.getName().startswith("spare_")]


def reach(point, set_points):
    best = None
    for points in set_points.values():
        far = max(math.hypot(point[0] - x, point[1] - y) for x, y in points)
        if best is None or far < best:
            best = far
    return best


# A set is whole while every cell of it is in the block and none is marked
# used, either in the record's tie column or in the names given. Returns the
# worst register's distance to its nearest whole set (farthest cell of that
# set, um) and the register's name.
def whole_set_reach(block, rows, used):
    microns = block.getDbUnitsPerMicron()
    members = defaultdict(list)
    for row in rows:
        members[row["set"]].append(row)
    set_points = {}
    for name, set_rows in members.items():
        if any(row["tie"] == "used" or row["instance"] in used for row in set_rows):
            continue
        cells = [block.findInst(row["instance"]) for row in set_rows]
        if None in cells:
            continue
        set_points[name] = [centre(inst, microns) for inst in cells]

    worst = (0.0, None)
    for inst in registers(block):
        distance = reach(centre(inst, microns), set_points) if set_points else math.inf
        if distance > worst[0]:
            worst = (distance, inst.getName())
    return worst
