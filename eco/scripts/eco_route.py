#!/usr/bin/env python3
# =============================================================================
# eco_route.py : detailed routing of an ECO's placed and globally routed patch
# =============================================================================
# The patch stage leaves the nets whose pins changed without wires and with
# new guides. The router reroutes them, and the neighbours that it must, on
# the guides that the database keeps for every net.
#
# On a routed block, the router can stop with DRT-1231 on a pin whose access
# point it lost, on a net that the patch did not touch. The caller then runs
# this stage again from the same database, and each pin that the router
# named (LOST_PINS) has its net's wire taken out as well, so that the router
# draws that net anew on its guide.
import os

import odb
import openroad

env = os.environ
tech = openroad.Tech()
design = openroad.Design(tech)


def tcl(command):
    """A Tcl command whose error stops the script; evalTclString only returns it."""
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_result]")
    result = design.evalTclString("set ::eco_result")
    if design.evalTclString("set ::eco_status") != "0":
        raise RuntimeError(f"Tcl error in '{command.strip()[:60]}': {result}")
    return result


def note(text):
    tcl("note {" + text + "}")


tcl(f"source {env['STAGE_COMMON']}")
tcl("source flow/scripts/measure.tcl")
tcl("read_clocked_stage")
block = design.getBlock()
with open(os.path.join(env["BUILD_DIR"], "reports", "eco_nets.txt")) as handle:
    changed = set(handle.read().split())

lost = []
if os.path.exists(env["LOST_PINS"]):
    with open(env["LOST_PINS"]) as handle:
        lost = handle.read().split()
for pin in lost:
    inst_name, term = pin.rsplit("/", 1)
    inst = block.findInst(inst_name)
    if inst is None or inst.findITerm(term) is None:
        raise RuntimeError(f"DRT-1231 named {pin}, which the database lacks")
    net = inst.findITerm(term).getNet()
    if net is None or net.getName() in changed:
        raise RuntimeError(f"DRT-1231 named {pin}, whose net the patch had unrouted already")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    changed.add(net.getName())
    note(f"pin without access      {pin}: net {net.getName()} routed again")
tcl(f"detailed_route -output_drc {env['BUILD_DIR']}/reports/eco_route_drc.rpt -verbose 1 "
    f"-droute_end_iter {env['ROUTE_END_ITER']}")

with open(os.path.join(env["BUILD_DIR"], "reports", "eco_routed_nets.txt"), "w") as handle:
    handle.write("\n".join(sorted(changed)) + "\n")
note(f"nets routed again       {len(changed)}")
tcl("global_connect")
tcl("check_supplies")
tcl("note_cells")
tcl("write_stage")
tcl("close $::report_file")
