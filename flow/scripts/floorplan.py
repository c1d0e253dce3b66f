# -----------------------------------------------------------------------------
# floorplan.py : die, core, rows, tracks and taps from the netlist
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


# =============================================================================
# Netlist
# =============================================================================
tech = openroad.Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for vt in env["VT"].split():
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")

design = openroad.Design(tech)
design.readVerilog(env["STAGE_INPUT"])
design.link(design_name)
db = tech.getDB()
block = design.getBlock()
microns = block.getDbUnitsPerMicron()

# =============================================================================
# Cell area
# =============================================================================
def master_area(master):
    return master.getWidth() * master.getHeight() / microns**2


flop_name = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
cell_area = 0.0
cells = 0
flops = 0
scan_growth = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    cells += 1
    cell_area += master_area(master)
    match = flop_name.match(master.getName())
    if match:
        flops += 1
        scan = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if scan is None:
            sys.exit(f"floorplan: no scan flop for {master.getName()}")
        scan_growth += master_area(scan) - master_area(master)

# Scan flops replace the plain ones after this stage, so the core is sized for
# them from the start.
planned_area = cell_area + (scan_growth if env["SCAN_RESERVE"] == "1" else 0.0)

# =============================================================================
# Die and core
# =============================================================================
site = design.getFloorplan().findSite("asap7sc7p5t")
row_height = site.getHeight() / microns
site_width = site.getWidth() / microns

utilization = float(env["CORE_UTILIZATION"]) / 100.0
aspect = float(env["CORE_ASPECT"])
core_target = planned_area / utilization
rows = math.ceil(math.sqrt(core_target * aspect) / row_height)
sites = math.ceil(core_target / (rows * row_height) / site_width)

# An outline frozen at an earlier netlist keeps its rows and sites
if env.get("CORE_ROWS") and env.get("CORE_SITES"):
    rows = int(env["CORE_ROWS"])
    sites = int(env["CORE_SITES"])
core_height = rows * row_height
core_width = sites * site_width
margin = round(float(env["CORE_MARGIN"]) / row_height) * row_height
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin


def dbu(value):
    return int(round(value * microns))


floorplan = design.getFloorplan()
floorplan.initFloorplan(odb.Rect(0, 0, dbu(die_width), dbu(die_height)),
                        odb.Rect(dbu(margin), dbu(margin),
                                 dbu(margin + core_width), dbu(margin + core_height)),
                        site)
design.evalTclString(f"source {platform}/openRoad/make_tracks.tcl")

signal_low, signal_high = env["SIGNAL_LAYERS"].split()
clock_low, clock_high = env["CLOCK_LAYERS"].split()
design.evalTclString(f"set_routing_layers -signal {signal_low}-{signal_high} "
                     f"-clock {clock_low}-{clock_high}")

# =============================================================================
# Taps and supplies
# =============================================================================
tap = env["TAP_CELL"]
design.evalTclString(f"tapcell -distance {env['TAP_DISTANCE']} "
                     f"-tapcell_master {tap} -endcap_master {tap}")

design.evalTclString("add_global_connection -net VDD -pin_pattern {^VDD$} -power")
design.evalTclString("add_global_connection -net VSS -pin_pattern {^VSS$} -ground")
design.evalTclString("global_connect")

taps = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == tap)
tap_area = taps * master_area(db.findMaster(tap))
core_area = core_width * core_height

# =============================================================================
# Report
# =============================================================================
note(f"synthesized cell area   {cell_area:10.2f} um2 ({cells} cells, {flops} flops)")
note(f"scan flop growth        {scan_growth:10.2f} um2 ({'reserved' if planned_area > cell_area else 'not reserved'})")
note(f"planned cell area       {planned_area:10.2f} um2")
note(f"core target             {core_target:10.2f} um2 = {planned_area:.2f} / {utilization:.2f}")
note(f"core height             {core_height:10.3f} um  = {rows} rows x {row_height:.3f}"
     + (" (frozen outline)" if env.get("CORE_ROWS") else f" (sqrt of target x aspect {aspect})"))
note(f"core width              {core_width:10.3f} um  = {sites} sites x {site_width:.3f}")
note(f"core area               {core_area:10.2f} um2")
note(f"margin                  {margin:10.3f} um")
note(f"die                     {die_width:.3f} x {die_height:.3f} um")
note(f"taps                    {taps:10d} ({tap_area:.2f} um2)")
note(f"utilization             {100 * (cell_area + tap_area) / core_area:10.1f} % now, "
     f"{100 * (planned_area + tap_area) / core_area:.1f} % with scan flops")
note(f"routing layers          signal {signal_low}-{signal_high}, clock {clock_low}-{clock_high}")

odb.write_db(db, env["STAGE_OUTPUT"])
report.close()
