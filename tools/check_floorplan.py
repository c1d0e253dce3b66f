# -----------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# -----------------------------------------------------------------------------
# Run as: openroad -python -exit tools/check_floorplan.py LEVEL DATABASE
# LEVEL is lane or top. Settings are read from flow/LEVEL.mk.
import re
import sys
from pathlib import Path

import odb

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

TARGETS = {
    "lane": {
        "settings": Path("flow/lane.mk"),
        "utilization": 56.0,
        "placed_utilization": (52.0, 62.0),
        "top_signal_layer": "M5",
        "chains": {"rx_clk": 8},
        "chain_report": Path("build/dfe_lane/reports/scan_chains.rpt"),
        "sides": {
            "smp_data": "S", "smp_valid": "S", "err_sign": "S", "rx_clk": "S",
            "lane_rst_n": "S", "scan_en": "S", "test_mode": "S", "scan_in": "S",
            "scan_out": "S", "res_decision": "N", "res_reliability": "N",
            "res_burst": "N", "res_valid": "N", "cfg_in": "W", "cfg_out": "E",
        },
    },
    "top": {
        "settings": Path("flow/top.mk"),
        "utilization": None,
        "placed_utilization": None,
        "top_signal_layer": "M7",
        "chains": {"rx_clk": 7, "hclk": 1},
        "chain_report": Path("build/veranda_dfe/reports/scan_chains.rpt"),
        "sides": {
            "ffe_sample": "S", "ffe_valid": "S", "ffe_err_sign": "S",
            "ffe_err_valid": "S", "fec_symbol": "N", "fec_erase": "N",
            "fec_valid": "N", "rx_clk": "W", "rx_rst_n": "W", "hclk": "W",
            "hresetn": "W", "hsel": "W", "haddr": "W", "htrans": "W",
            "hwrite": "W", "hsize": "W", "hready": "W", "hwdata": "W",
            "hrdata": "W", "hreadyout": "W", "hresp": "W", "scan_en": "W",
            "test_mode": "W", "scan_in": "W", "scan_out": "W",
        },
        "tiles": 8,
        "tile_master": "dfe_lane",
        "sram_master": "fakeregfile_64x64",
        "channel_um": 12.0,
    },
}

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


def passed(text):
    print(f"PASS  {text}")


def check(condition, text):
    if condition:
        passed(text)
    else:
        fail(text)


# =============================================================================
# Inputs
# =============================================================================
if len(sys.argv) != 3 or sys.argv[1] not in TARGETS:
    sys.exit("usage: check_floorplan.py lane|top DATABASE")
level = sys.argv[1]
target = TARGETS[level]
database = Path(sys.argv[2])
if not database.is_file():
    sys.exit(f"check_floorplan: {database} not found")
if not target["settings"].is_file():
    sys.exit(f"check_floorplan: {target['settings']} not found")

db = odb.dbDatabase.create()
odb.read_db(db, str(database))
block = db.getChip().getBlock()
microns = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

settings = {}
for line in target["settings"].read_text().splitlines():
    match = re.match(rf"^{level}_(\w+)\s*:?=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)


def setting(name):
    if name not in settings:
        fail(f"setting {level}_{name} missing from {target['settings']}")
        return ""
    return settings[name]


def layer_index(name):
    if name not in LAYER_ORDER:
        fail(f"unknown layer {name}")
        return 99
    return LAYER_ORDER.index(name)


# =============================================================================
# Settings
# =============================================================================
top_layer = layer_index(target["top_signal_layer"])
for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
    layers = setting(key).split()
    check(len(layers) == 2 and all(layer_index(layer) <= top_layer for layer in layers),
          f"{key} {' '.join(layers)} within M1 to {target['top_signal_layer']}")
if target["utilization"] is not None:
    value = setting("CORE_UTILIZATION")
    check(value != "" and float(value) == target["utilization"],
          f"CORE_UTILIZATION {value} is {target['utilization']:.0f}%")

# =============================================================================
# Utilization
# =============================================================================
core_area = core.dx() * core.dy() / microns ** 2
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller() or master.isBlock():
        continue
    cell_area += master.getWidth() * master.getHeight() / microns ** 2
if target["placed_utilization"] is not None:
    low, high = target["placed_utilization"]
    utilization = 100.0 * cell_area / core_area
    check(low <= utilization <= high,
          f"placed utilization {utilization:.1f}% within {low:.0f} to {high:.0f}%")

# =============================================================================
# Pins
# =============================================================================
bus_bit = re.compile(r"^(\w+?)(?:\[(\d+)\])?$")
sides = target["sides"]
pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    match = bus_bit.match(name)
    base = match.group(1)
    index = int(match.group(2)) if match.group(2) is not None else None
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        fail(f"port {name} has no pin")
        continue
    box = boxes[0]
    layer = box.getTechLayer().getName()
    if layer_index(layer) > top_layer:
        fail(f"port {name} on {layer}, above {target['top_signal_layer']}")
    centre_x = (box.xMin() + box.xMax()) // 2
    centre_y = (box.yMin() + box.yMax()) // 2
    if box.yMin() <= die.yMin():
        side = "S"
    elif box.yMax() >= die.yMax():
        side = "N"
    elif box.xMin() <= die.xMin():
        side = "W"
    elif box.xMax() >= die.xMax():
        side = "E"
    else:
        side = "inside"
    if base not in sides:
        fail(f"port {name} has no expected side")
    elif side != sides[base]:
        fail(f"port {name} on side {side}, expected {sides[base]}")
    pins[(base, index)] = (layer, centre_x, centre_y)
check(not [text for text in failures if text.startswith("port ")], "every port on its edge and layer")

if level == "lane":
    # Symbol columns run from west (symbol 0) to east (symbol 7).
    def column_order(base, bits_per_symbol):
        xs = []
        for symbol in range(8):
            bits = [pins[(base, bits_per_symbol * symbol + bit)][1]
                    for bit in range(bits_per_symbol) if (base, bits_per_symbol * symbol + bit) in pins]
            xs.append((min(bits), max(bits)))
        return all(xs[s][1] < xs[s + 1][0] for s in range(7))

    for base, bits in (("smp_data", 8), ("err_sign", 1), ("res_decision", 3),
                       ("res_reliability", 3), ("res_burst", 1)):
        check(column_order(base, bits), f"{base} in symbol columns west to east")
    for symbol in range(8):
        south = [pins[("smp_data", 8 * symbol + bit)][1] for bit in range(8)]
        north = [pins[("res_decision", 3 * symbol + bit)][1] for bit in range(3)]
        width = (core.dx() / 8)
        check(abs(sum(south) / 8 - sum(north) / 3) < width,
              f"symbol {symbol} south and north pins in one column")
    matched = all(pins.get(("cfg_in", bit), (None,))[0] == pins.get(("cfg_out", bit), (0,))[0]
                  and pins[("cfg_in", bit)][2] == pins[("cfg_out", bit)][2] for bit in range(32))
    check(matched, "cfg_out[i] on the layer and y of cfg_in[i] for all 32 bits")

# =============================================================================
# Macros
# =============================================================================
if level == "top":
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == target["tile_master"]),
                   key=lambda inst: inst.getBBox().xMin())
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == target["sram_master"]]
    check(len(tiles) == target["tiles"], f"{len(tiles)} tiles placed")
    check(len(srams) == target["tiles"], f"{len(srams)} SRAMs placed")
    check(len({inst.getBBox().yMin() for inst in tiles}) == 1, "tiles in one row")
    check(len({inst.getOrient() for inst in tiles}) == 1, "tiles in one orientation")
    names = [inst.getName() for inst in tiles]
    check(names == [f"u_lane{lane}" for lane in range(len(tiles))], "tiles u_lane0 to u_lane7 west to east")
    channels = [(tiles[i + 1].getBBox().xMin() - tiles[i].getBBox().xMax()) / microns
                for i in range(len(tiles) - 1)]
    check(channels and max(channels) <= target["channel_um"] and min(channels) >= 0,
          f"channels {min(channels, default=0):.2f} to {max(channels, default=0):.2f} um, limit {target['channel_um']}")
    for inst in tiles + srams:
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} fixed")
        check(inst.getHalo() is not None or block.getBlockages(), f"{inst.getName()} has a keep-out")
    for sram in srams:
        lane = re.search(r"u_out(\d)", sram.getName())
        if not lane:
            fail(f"SRAM {sram.getName()} names no lane")
            continue
        tile = tiles[int(lane.group(1))]
        box, tile_box = sram.getBBox(), tile.getBBox()
        above = box.yMin() >= tile_box.yMax()
        over = tile_box.xMin() <= (box.xMin() + box.xMax()) // 2 <= tile_box.xMax()
        check(above and over, f"{sram.getName()} north of {tile.getName()}")
        check(sram.getOrient() in ("R0", "MX", "MY", "R180"), f"{sram.getName()} orientation {sram.getOrient()}")

# =============================================================================
# Scan chains
# =============================================================================
# The chain report of the build that holds the database
report = database.parent / "reports" / target["chain_report"].name
chains = {}
if not report.is_file():
    fail(f"chain report {report} not found")
else:
    header = False
    for line in report.read_text().splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("design"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            header = True
            continue
        # Asynchronous-reset flops have no scan twin and stay off the chains.
        if fields[0] == "excluded":
            check(len(fields) >= 3 and fields[1].startswith("u_reset_sync.") and fields[2].startswith("DFFASRHQN"),
                  f"{fields[1] if len(fields) > 1 else line} excluded as a reset synchronizer flop")
            continue
        if not header or len(fields) != 6 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"unparsed chain report line: {line}")
            continue
        chains[int(fields[0])] = (fields[1], int(fields[2]))
    own = {number: value for number, value in chains.items() if level == "lane" or number >= 64}
    for domain, count in target["chains"].items():
        lengths = [length for name, length in own.values() if name == domain]
        check(len(lengths) == count, f"{count} {domain} chains (found {len(lengths)})")
        if lengths:
            check(max(lengths) - min(lengths) <= 1, f"{domain} chains balanced ({min(lengths)} to {max(lengths)})")
    if level == "top":
        check(sorted(number for number in chains if number < 64) == list(range(64)), "tile chains 0 to 63 reported")
    scan_flops = 0
    plain_flops = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            scan_flops += 1
        elif master.startswith("DFF") and not master.startswith("DFFASRHQN"):
            plain_flops.append(inst.getName())
    check(not plain_flops, f"no flop left outside the chains ({len(plain_flops)} found)")
    check(scan_flops == sum(length for _, length in own.values()),
          f"{scan_flops} scan flops, all on the level's own chains")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
