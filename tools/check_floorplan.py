# -----------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# -----------------------------------------------------------------------------
# Run as: openroad -python -exit tools/check_floorplan.py LEVEL DATABASE
# LEVEL is lane, top or top-place. Settings are read from flow/lane.mk or
# flow/top.mk. top-place leaves out the scan chain section, whose chain report
# and flop count only hold on the final database.
import re
import sys
from pathlib import Path

import odb

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

TARGETS = {
    "lane": {
        "level": "lane",
        "final": True,
        "settings": Path("flow/lane.mk"),
        "outline": {"CORE_ROWS": "317", "CORE_SITES": "1582"},
        "placed_utilization": (57.0, 70.0),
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
        "level": "top",
        "final": True,
        "settings": Path("flow/top.mk"),
        "outline": None,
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
        "flop_masters": ("SDFH", "DFF"),
        "config_per_lane": 13,
        "stray_lines": 4,
    },
}
TARGETS["top-place"] = dict(TARGETS["top"], final=False)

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
    sys.exit("usage: check_floorplan.py lane|top|top-place DATABASE")
target = TARGETS[sys.argv[1]]
level = target["level"]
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
if target["outline"] is not None:
    for key, frozen in target["outline"].items():
        value = setting(key)
        check(value == frozen, f"{key} {value} is the frozen outline's {frozen}")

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
# Lane slices
# =============================================================================
if level == "top":
    lanes = target["tiles"]
    lane_tiles = [block.findInst(f"u_lane{lane}") for lane in range(lanes)]
    missing = [f"u_lane{lane}" for lane, tile in enumerate(lane_tiles) if tile is None]
    edges = []
    if missing:
        fail(f"lane slices need {' '.join(missing)}, not in the database")
    else:
        # Slices meet in the middle of each channel. The first starts at the
        # west block and the last runs to the core's east edge.
        tile_boxes = [tile.getBBox() for tile in lane_tiles]
        edges = [tile_boxes[0].xMin()]
        edges += [(tile_boxes[lane].xMax() + tile_boxes[lane + 1].xMin()) / 2 for lane in range(lanes - 1)]
        edges.append(core.xMax())
        if not all(edges[lane] < edges[lane + 1] for lane in range(lanes)):
            fail("lane slices out of order, tiles not west to east")
            edges = []

    # Lane registers
    owner_name = re.compile(r"^u_(?:out|feed)(\d+)[./]")
    config_name = re.compile(r"^(?:u_master[./])?"
                             r"(?:(erase_back|erase_fwd)\[(\d+)\]|lane_erase\[(\d+)\]|u_out(\d+)[./]lane_erase)_reg$")
    mark_name = re.compile(r"^u_out(\d+)[./]u_erasure[./]marks\[\d+\]_reg$")
    registers = [{} for _ in range(lanes)]
    config = [{} for _ in range(lanes)]
    marks = [[] for _ in range(lanes)]
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith(target["flop_masters"]):
            continue
        name = inst.getName().replace("\\", "")
        box = inst.getBBox()
        owner = owner_name.match(name)
        if owner:
            lane = int(owner.group(1))
            if lane >= lanes:
                fail(f"register {name} names no lane")
                continue
            registers[lane][name] = box
        mark = mark_name.match(name)
        if mark:
            marks[int(mark.group(1))].append(box)
        match = config_name.match(name)
        if match:
            bits, bit, lane_bit, out_lane = match.groups()
            if bits:
                lane = int(bit) // 6
                key = (bits, int(bit))
            else:
                lane = int(lane_bit or out_lane)
                key = ("lane_erase", lane)
            if lane >= lanes:
                fail(f"configuration register {name} names no lane")
                continue
            config[lane].setdefault(key, []).append(name)
            registers[lane][name] = box

    # Configuration register count
    per_lane = target["config_per_lane"]
    found = [sum(len(names) for names in config[lane].values()) for lane in range(lanes)]
    check(sum(found) == lanes * per_lane,
          f"{sum(found)} configuration registers found, {lanes * per_lane} expected")
    for lane in range(lanes):
        if found[lane] != per_lane or len(config[lane]) != per_lane:
            fail(f"lane {lane} has {found[lane]} configuration registers "
                 f"({len(config[lane])} distinct), {per_lane} expected")
    counted = sum(found) == lanes * per_lane and all(count == per_lane for count in found)

    # Registers against slices
    if edges and counted:
        for lane in range(lanes):
            low, high = edges[lane], edges[lane + 1]
            outside = []
            for name, box in registers[lane].items():
                distance = max(low - box.xMin(), box.xMax() - high)
                if distance > 0:
                    outside.append((distance, name, box.xMin()))
            outside.sort(reverse=True)
            stray_config = sum(1 for _, name, _ in outside if config_name.match(name))
            inside = len(registers[lane]) - len(outside)
            check(registers[lane] and not outside,
                  f"lane {lane} slice {low / microns:.2f} to {high / microns:.2f} um: {inside} registers inside, "
                  f"{len(outside)} outside ({stray_config} configuration)")
            for _, name, x in outside[:target["stray_lines"]]:
                print(f"      {name} at x {x / microns:.2f} um")
            if len(outside) > target["stray_lines"]:
                print(f"      and {len(outside) - target['stray_lines']} more")

            # Erasure marks extent
            boxes = marks[lane]
            extent = (f", x {min(box.xMin() for box in boxes) / microns:.2f} to "
                      f"{max(box.xMax() for box in boxes) / microns:.2f} um") if boxes else ""
            check(boxes, f"lane {lane} erasure marks: {len(boxes)} found{extent}")

    # Registers of every owner in each slice, by strip
    if edges:
        row_low = min(box.yMin() for box in tile_boxes)
        row_high = max(box.yMax() for box in tile_boxes)
        held = [[0, 0] for _ in range(lanes)]
        west = 0
        for inst in block.getInsts():
            if not inst.getMaster().getName().startswith(target["flop_masters"]):
                continue
            box = inst.getBBox()
            x = (box.xMin() + box.xMax()) / 2
            y = (box.yMin() + box.yMax()) / 2
            if x < edges[0]:
                west += 1
                continue
            lane = next(lane for lane in range(lanes) if x < edges[lane + 1] or lane == lanes - 1)
            if y > row_high:
                held[lane][0] += 1
            elif y < row_low:
                held[lane][1] += 1
        print("      registers of every owner per slice, output strip / feeder strip: "
              + ", ".join(f"{lane}: {out} / {feed}" for lane, (out, feed) in enumerate(held))
              + f"; west block {west}")

# =============================================================================
# Scan chains
# =============================================================================
if target["final"]:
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
