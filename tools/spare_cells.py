# -----------------------------------------------------------------------------
# spare_cells.py : spare sets of a level and their insertion record
# -----------------------------------------------------------------------------
import math
import re
from collections import Counter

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
