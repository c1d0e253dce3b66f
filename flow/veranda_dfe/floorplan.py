# -----------------------------------------------------------------------------
# floorplan.py : top die, tile row, SRAMs, rows and taps
# -----------------------------------------------------------------------------
import math
import os
import re
import sys

import odb
import openroad

env = os.environ
design_name = env["DESIGN"]
platform = env["PLATFORM_DIR"]
report = open(env["STAGE_REPORT"], "w")


def note(text):
    print(text)
    report.write(text + "\n")


def setting(key):
    return float(env[key])


# =============================================================================
# Netlist and views
# =============================================================================
tech = openroad.Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for vt in env["VT"].split():
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
for lef in env["MACRO_LEFS"].split():
    tech.readLef(lef)

design = openroad.Design(tech)
design.readVerilog(env["STAGE_INPUT"])
design.link(design_name)
db = tech.getDB()
block = design.getBlock()
microns = block.getDbUnitsPerMicron()


def dbu(value):
    return int(round(value * microns))


def um(value):
    return value / microns


# Macros by master, numbered by lane from their instance names
def lane_macros(master_name, pattern):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != master_name:
            continue
        match = re.search(pattern, inst.getName())
        if match is None:
            sys.exit(f"floorplan: {inst.getName()} ({master_name}) carries no lane number")
        lane = int(match.group(1))
        if lane in found:
            sys.exit(f"floorplan: lane {lane} has two {master_name} instances")
        found[lane] = inst
    return found


tiles = lane_macros(env["TILE_MASTER"], r"(?:^|[./])u_lane(\d+)(?:$|[./])")
srams = lane_macros(env["SRAM_MASTER"], r"(?:^|[./])u_out(\d+)(?:$|[./])")
lanes = len(tiles)
if sorted(tiles) != list(range(lanes)) or sorted(srams) != list(range(lanes)):
    sys.exit(f"floorplan: tiles {sorted(tiles)} and SRAMs {sorted(srams)} do not pair by lane")

tile_master = tiles[0].getMaster()
sram_master = srams[0].getMaster()
tile_width, tile_height = um(tile_master.getWidth()), um(tile_master.getHeight())
sram_width, sram_height = um(sram_master.getWidth()), um(sram_master.getHeight())

# =============================================================================
# Grids
# =============================================================================
# Tile origins sit on a common multiple of the site (0.054), the M4 and M5
# track pitch (0.048) and, vertically, the row (0.27), so that every tile pin
# lands on a track and every tile edge on a row boundary.
site = design.getFloorplan().findSite("asap7sc7p5t")
site_width = um(site.getWidth())
row_height = um(site.getHeight())
tile_grid_x = 0.432
tile_grid_y = 2.16
track_y = 0.048


def snap(value, grid, rounding=round):
    return rounding(round(value / grid, 6)) * grid


# =============================================================================
# Die and core
# =============================================================================
margin = snap(setting("CORE_MARGIN"), tile_grid_x)
west_target = setting("WEST_WIDTH")
channel_target = setting("CHANNEL_WIDTH")
feeder_target = setting("FEEDER_HEIGHT")
output_gap = setting("OUTPUT_GAP")

core_x0 = margin
core_y0 = snap(setting("CORE_MARGIN"), row_height)
tile_x0 = snap(core_x0 + west_target, tile_grid_x)
tile_pitch = snap(tile_width + channel_target, tile_grid_x)
tile_y = snap(core_y0 + feeder_target, tile_grid_y)

# The east tile and its SRAM end flush with the core, so that no short row
# is left beside them.
core_x1 = core_x0 + snap(tile_x0 + (lanes - 1) * tile_pitch + tile_width - core_x0,
                         site_width, math.ceil)
core_y1 = core_y0 + snap(tile_y + tile_height + output_gap + sram_height - core_y0,
                         row_height, math.ceil)
die_x1 = core_x1 + margin
die_y1 = core_y1 + core_y0

floorplan = design.getFloorplan()
floorplan.initFloorplan(odb.Rect(0, 0, dbu(die_x1), dbu(die_y1)),
                        odb.Rect(dbu(core_x0), dbu(core_y0), dbu(core_x1), dbu(core_y1)),
                        site)
design.evalTclString(f"source {platform}/openRoad/make_tracks.tcl")

signal_low, signal_high = env["SIGNAL_LAYERS"].split()
clock_low, clock_high = env["CLOCK_LAYERS"].split()
design.evalTclString(f"set_routing_layers -signal {signal_low}-{signal_high} "
                     f"-clock {clock_low}-{clock_high}")

# =============================================================================
# Macros
# =============================================================================
def place(inst, x, y):
    design.evalTclString(f"place_macro -macro_name {{{inst.getName()}}} "
                         f"-location {{{x:.3f} {y:.3f}}} -orientation R0")
    inst.setPlacementStatus("FIRM")
    origin = inst.getLocation()
    return um(origin[0]), um(origin[1])


# Tiles west to east, each SRAM at the north-east corner of its lane with the
# pin edge facing west, towards the lane's delay-line logic.
tile_at = {}
sram_at = {}
sram_y = snap(core_y1 - sram_height, track_y, math.floor)
for lane in range(lanes):
    tile_at[lane] = place(tiles[lane], tile_x0 + lane * tile_pitch, tile_y)
    east = tile_at[lane][0] + tile_width
    sram_at[lane] = place(srams[lane], snap(east - sram_width, site_width), sram_y)

channels = [tile_at[lane + 1][0] - (tile_at[lane][0] + tile_width) for lane in range(lanes - 1)]
if max(channels) > setting("CHANNEL_LIMIT"):
    sys.exit(f"floorplan: channel of {max(channels):.3f} um exceeds {setting('CHANNEL_LIMIT')} um")

# =============================================================================
# Halos, blockages, rows and taps
# =============================================================================
# Row halos, the first two of pdngen's left, bottom, right and top
halo_x, halo_y = (float(value) for value in env["MACRO_HALO"].split()[:2])

# Channels carry the chain and the supply only. They are kept free of cells,
# and their rows, narrower than a tap pitch allows, are removed.
for lane in range(lanes - 1):
    west = tile_at[lane][0] + tile_width
    east = tile_at[lane + 1][0]
    odb.dbBlockage_create(block, dbu(west), dbu(tile_y), dbu(east), dbu(tile_y + tile_height))

tap = env["TAP_CELL"]
design.evalTclString(f"tapcell -distance {env['TAP_DISTANCE']} -tapcell_master {tap} "
                     f"-endcap_master {tap} -halo_width_x {halo_x} -halo_width_y {halo_y} "
                     f"-row_min_width {env['ROW_MIN_WIDTH']}")

design.evalTclString("add_global_connection -net VDD -pin_pattern {^VDD$} -power")
design.evalTclString("add_global_connection -net VSS -pin_pattern {^VSS$} -ground")
design.evalTclString("global_connect")

# =============================================================================
# Erasure configuration registers
# =============================================================================
# Each lane's erase_back, erase_fwd and lane_erase registers drive only that
# lane's window decode and erasure marks. Left to the placer, all 104 sit in
# the west block with cfg_master and draw every lane's marker west, so each
# lane's 13 are fixed in its output strip, halfway between the centre of its
# FEC pins (spread by the pins stage from the tile's west edge to the SRAM)
# and the SRAM's read data pins. The slots are wide enough for the widest
# scan flop, which replaces each register after this script.
config_names = [
    (re.compile(r"^(?:u_master[./])?erase_(?:back|fwd)\\?\[(\d+)\\?\]_reg$"), lambda index: index // 6),
    (re.compile(r"^(?:u_master[./])?lane_erase\\?\[(\d+)\\?\]_reg$"), lambda index: index),
    (re.compile(r"^u_out(\d+)[./]lane_erase_reg$"), lambda index: index),
]
config = {lane: [] for lane in range(lanes)}
for inst in block.getInsts():
    for pattern, lane_of in config_names:
        match = pattern.match(inst.getName())
        if match:
            lane = lane_of(int(match.group(1)))
            if lane not in config:
                sys.exit(f"floorplan: {inst.getName()} belongs to no lane")
            config[lane].append(inst)
            break
counts = [len(config[lane]) for lane in range(lanes)]
if counts != [13] * lanes:
    sys.exit(f"floorplan: erasure configuration registers per lane {counts}, not 13 each")

scan_width = max(um(master.getWidth()) for library in db.getLibs() for master in library.getMasters()
                 if re.match(r"^SDFHx\d_ASAP7_75t_", master.getName()))
slot_pitch = snap(scan_width + 0.4, site_width, math.ceil)
slot_columns = 4
rows_by_y = {}
for row in block.getRows():
    rows_by_y.setdefault(row.getBBox().yMin(), []).append(row)


def free_slot(x, y, width):
    occupied = [inst.getBBox() for inst in block.getInsts()
                if inst.isPlaced() and not inst.getMaster().isBlock()
                and inst.getBBox().yMin() == dbu(y)]
    for _ in range(200):
        box = (dbu(x), dbu(x + width))
        if not any(other.xMin() < box[1] and other.xMax() > box[0] for other in occupied):
            return x
        x += site_width
    sys.exit(f"floorplan: no free slot near ({x:.3f} {y:.3f})")


strip_low = tile_y + tile_height
config_at = {}
for lane in range(lanes):
    fec_centre = (tile_at[lane][0] + sram_at[lane][0]) / 2
    centre_x = (fec_centre + sram_at[lane][0]) / 2
    centre_y = (strip_low + sram_y + sram_height) / 2
    slot_rows = math.ceil(len(config[lane]) / slot_columns)
    first_x = snap(centre_x - slot_columns * slot_pitch / 2, site_width)
    first_y = snap(centre_y - slot_rows * row_height / 2, row_height)
    registers = sorted(config[lane], key=lambda inst: inst.getName())
    for number, inst in enumerate(registers):
        y = first_y + (number // slot_columns) * row_height
        rows_here = rows_by_y.get(dbu(y))
        if not rows_here:
            sys.exit(f"floorplan: no row at y = {y:.3f} for {inst.getName()}")
        x = free_slot(first_x + (number % slot_columns) * slot_pitch, y, slot_pitch)
        inst.setOrient(rows_here[0].getOrient())
        inst.setLocation(dbu(x), dbu(y))
        inst.setPlacementStatus("FIRM")
    config_at[lane] = (first_x, first_y, slot_rows)

# =============================================================================
# Report
# =============================================================================
rows = list(block.getRows())
short_rows = [row for row in rows if um(row.getBBox().dx()) < setting("ROW_MIN_WIDTH")]
if short_rows:
    sys.exit(f"floorplan: {len(short_rows)} rows are narrower than {env['ROW_MIN_WIDTH']} um")
taps = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == tap)

cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "CORE" or master.getType().startswith("CORE_"):
        cell_area += um(master.getWidth()) * um(master.getHeight())
core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
macro_area = lanes * (tile_width * tile_height + sram_width * sram_height)
row_area = sum(um(row.getBBox().dx()) * um(row.getBBox().dy()) for row in rows)

note(f"tile view               {tile_master.getName()} {tile_width:.3f} x {tile_height:.3f} um "
     f"(placed-tile abstract, an estimate)")
note(f"SRAM                    {sram_master.getName()} {sram_width:.3f} x {sram_height:.3f} um")
note(f"die                     {die_x1:.3f} x {die_y1:.3f} um")
note(f"core                    ({core_x0:.3f} {core_y0:.3f}) to ({core_x1:.3f} {core_y1:.3f}), "
     f"{core_x1 - core_x0:.3f} x {core_y1 - core_y0:.3f} um")
note(f"west block              {tile_at[0][0] - core_x0:.3f} um (target {west_target})")
note(f"feeder strip            {tile_y - core_y0:.3f} um (target {feeder_target})")
note(f"output strip            {core_y1 - tile_y - tile_height:.3f} um "
     f"(SRAM {sram_height} + gap {output_gap})")
note(f"tile pitch              {tile_pitch:.3f} um")
note("channels                " + " ".join(f"{width:.3f}" for width in channels)
     + f" um (limit {env['CHANNEL_LIMIT']})")
for lane in range(lanes):
    note(f"lane {lane}                  tile {tiles[lane].getName()} at "
         f"({tile_at[lane][0]:.3f} {tile_at[lane][1]:.3f}), SRAM {srams[lane].getName()} at "
         f"({sram_at[lane][0]:.3f} {sram_at[lane][1]:.3f})")
for lane in range(lanes):
    first_x, first_y, slot_rows = config_at[lane]
    note(f"lane {lane} configuration    13 registers fixed from ({first_x:.3f} {first_y:.3f}), "
         f"{slot_columns} slots of {slot_pitch:.3f} um in {slot_rows} rows")
note(f"rows                    {len(rows)} ({row_area:.1f} um2), none under {env['ROW_MIN_WIDTH']} um")
note(f"taps                    {taps}")
note(f"core area               {core_area:.1f} um2, macros {macro_area:.1f} um2")
note(f"cell area               {cell_area:.1f} um2, "
     f"{100 * (cell_area + macro_area) / core_area:.1f} % of the core with macros, "
     f"{100 * cell_area / row_area:.1f} % of the rows")
note(f"routing layers          signal {signal_low}-{signal_high}, clock {clock_low}-{clock_high}")

odb.write_db(db, env["STAGE_OUTPUT"])
report.close()
