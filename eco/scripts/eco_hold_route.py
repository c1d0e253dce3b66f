#!/usr/bin/env python3
# =============================================================================
# eco_hold_route.py : changed nets routed with every other wire held
# =============================================================================
# The router reroutes neighbours and clock trunks of a changed net, and wire
# type FIXED does not stop it. In a scratch session read from the patched
# DEF, every other routed net is made special with its shapes as special
# wires, so the router sees them as fixed metal and routes only the nets
# left without wires. Their wiring is written out, op by op, for the splice
# into the patched database. Reading the database itself instead of the DEF
# crashes the router once nets are made special.
import json
import os
import sys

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


def stop(text):
    print(f"eco_hold_route: {text}")
    sys.exit(1)


# =============================================================================
# Scratch session
# =============================================================================
tcl(f"set_thread_count {env['FLOW_THREADS']}")
for lef in env["ECO_LEFS"].split():
    tcl(f"read_lef {lef}")
tcl(f"read_def {env['ECO_DEF']}")
block = design.getBlock()
with open(env["ECO_NETS"]) as handle:
    changed = set(handle.read().split())

# =============================================================================
# Held nets
# =============================================================================
held = 0
held_shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            held_shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"nets held                {held}, {held_shapes} shapes as special wires")

unrouted = sorted(net.getName() for net in block.getNets()
                  if not net.isSpecial() and net.getWire() is None and net.getName() not in changed
                  and len([iterm for iterm in net.getITerms()]) + len(list(net.getBTerms())) > 1)
if unrouted:
    stop(f"{len(unrouted)} nets outside the changed set have no wires, {unrouted[:3]}")
missing = sorted(name for name in changed if block.findNet(name) is None)
if missing:
    stop(f"changed nets missing from the DEF: {missing[:3]}")

# =============================================================================
# Routing
# =============================================================================
signal_low, signal_high = env["SIGNAL_LAYERS"].split()
clock_low, clock_high = env["CLOCK_LAYERS"].split()
tcl(f"set_routing_layers -signal {signal_low}-{signal_high} -clock {clock_low}-{clock_high}")
adjustment = env["ROUTE_ADJUSTMENT"].split()
for layer, value in zip(adjustment[0::2], adjustment[1::2]):
    tcl(f"set_global_routing_layer_adjustment {layer} {value}")
tcl("global_route -verbose")
markers_file = env["ECO_DRC"]
if os.path.exists(markers_file):
    os.remove(markers_file)
tcl(f"detailed_route -output_drc {markers_file} -verbose 1 -droute_end_iter {env['ROUTE_END_ITER']}")
markers = 0
if os.path.exists(markers_file):
    with open(markers_file) as handle:
        markers = sum(1 for line in handle if line.strip().startswith("violation type:"))
print(f"router DRC markers       {markers}")
if markers:
    stop(f"{markers} DRC markers left by the router, see {markers_file}")

# =============================================================================
# Wiring of the changed nets
# =============================================================================
# The DEF's routing statements of each changed net, which the splice encodes
# as the DEF reader would
scratch_def = env["ECO_WIRES"] + ".def"
tcl(f"write_def {scratch_def}")
plain_changed = {name.replace("\\", ""): name for name in changed}
wires = {}
current = None
inside = False
with open(scratch_def) as handle:
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("NETS "):
            inside = True
            continue
        if stripped.startswith("END NETS"):
            break
        if not inside:
            continue
        if stripped.startswith("- "):
            name = stripped.split()[1].replace("\\", "")
            current = plain_changed.get(name)
            if current is not None:
                wires[current] = []
        elif current is not None:
            wires[current].append(stripped)
        if stripped.endswith(";"):
            current = None
for name in sorted(changed):
    net = block.findNet(name)
    pins = len(list(net.getITerms())) + len(list(net.getBTerms()))
    text = " ".join(wires.get(name, []))
    if pins > 1 and "+ ROUTED" not in text:
        stop(f"changed net {name} has {pins} pins and no wire after routing")
    wires[name] = text[text.find("+ ROUTED"):].rstrip(" ;") if "+ ROUTED" in text else ""
os.remove(scratch_def)
print(f"nets routed              {sum(1 for text in wires.values() if text)}")
with open(env["ECO_WIRES"], "w") as handle:
    json.dump(wires, handle, indent=0, sort_keys=True)
