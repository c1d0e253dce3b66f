#!/usr/bin/env python3
# =============================================================================
# eco_connect.py : spare plan's connections on the start layout
# =============================================================================
# Run as: openroad -python -exit eco/scripts/eco_connect.py START PLAN OUTPUT NETS
# No cell is added, moved or resized. Used spares leave their tie nets and
# lose dont_touch, moved pins change nets, and a net left without loads
# loses its driver, so that the old cone stays whole behind an open output.
import json
import sys

import odb


def plain(name):
    return name.replace("\\", "").replace("/", ".")


if len(sys.argv) != 5:
    sys.exit("usage: eco_connect.py START PLAN OUTPUT NETS")
start, plan_path, output, nets_path = sys.argv[1:]
with open(plan_path) as handle:
    plan = json.load(handle)

db = odb.dbDatabase.create()
odb.read_db(db, start)
block = db.getChip().getBlock()
insts = {plain(inst.getName()): inst for inst in block.getInsts()}
cells_before = block.getInsts().__len__()
changed = set()
created = {}


def stop(text):
    print(f"eco_connect: {text}")
    sys.exit(1)


def net_of(reference):
    if "new" in reference:
        name = reference["new"]
        if name not in created:
            if block.findNet(name) is not None:
                stop(f"net {name} exists in the start layout")
            created[name] = odb.dbNet_create(block, name)
            created[name].setSigType("SIGNAL")
        return created[name]
    if "port" in reference:
        bterm = block.findBTerm(reference["port"])
        if bterm is None or bterm.getNet() is None:
            stop(f"port {reference['port']} has no net")
        return bterm.getNet()
    if "driver" in reference:
        cell, pin = reference["driver"].rsplit("/", 1)
        inst = insts.get(cell)
        iterm = inst.findITerm(pin) if inst else None
        if iterm is None or iterm.getNet() is None:
            stop(f"driver {reference['driver']} has no net")
        return iterm.getNet()
    stop(f"reference {reference} cannot be connected")


def reconnect(iterm, net):
    old = iterm.getNet()
    if old is not None:
        changed.add(old.getName())
        keep = old.isDoNotTouch()
        old.setDoNotTouch(False)
        iterm.disconnect()
        old.setDoNotTouch(keep)
    iterm.connect(net)
    changed.add(net.getName())


# =============================================================================
# Used spares
# =============================================================================
for entry in plan["cells"]:
    inst = insts.get(entry["name"])
    if inst is None or inst.getMaster().getName() != entry["master"]:
        stop(f"spare {entry['name']} is not a {entry['master']} in the start layout")
    output_term = inst.findITerm(entry["output"])
    if output_term.getNet() is not None:
        stop(f"spare {entry['name']} drives {output_term.getNet().getName()} already")
    inst.setDoNotTouch(False)
    for pin, reference in sorted(entry["pins"].items()):
        reconnect(inst.findITerm(pin), net_of(reference))
    reconnect(output_term, net_of({"new": entry["net"]}))
    tied = [iterm.getMTerm().getName() for iterm in inst.getITerms()
            if iterm.isInputSignal() and (iterm.getNet() is None or iterm.getNet().getName().startswith("spare_"))]
    if tied:
        stop(f"spare {entry['name']} keeps inputs {tied} on a tie net or open")

# =============================================================================
# Moved pins
# =============================================================================
emptied = set()
for move in plan["moves"]:
    cell, pin = move["pin"].rsplit("/", 1)
    inst = insts.get(cell)
    iterm = inst.findITerm(pin) if inst else None
    if iterm is None or iterm.getNet() is None:
        stop(f"moved pin {move['pin']} is not connected in the start layout")
    emptied.add(iterm.getNet().getName())
    reconnect(iterm, net_of(move["to"]))

# A net with no load left loses its driver and is removed
removed_nets = []
for name in sorted(emptied):
    net = block.findNet(name)
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads or net.getBTerms():
        continue
    for iterm in list(net.getITerms()):
        print(f"root off                 {plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()} "
              f"leaves {name}")
        iterm.disconnect()
    odb.dbNet_destroy(net)
    removed_nets.append(name)

# =============================================================================
# Wires of changed nets
# =============================================================================
routed = []
for name in sorted(changed):
    net = block.findNet(name)
    if net is None:
        continue
    if net.isSpecial():
        stop(f"changed net {name} is a special net")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    routed.append(name)
if block.getInsts().__len__() != cells_before:
    stop("the number of cells changed")

estimate = set(plan["changed_nets"])
names_now = {plain(name) for name in changed}
print(f"cells used               {len(plan['cells'])}")
print(f"pins moved               {len(plan['moves'])}")
print(f"nets created             {len(created)}")
print(f"nets removed             {len(removed_nets)}")
print(f"nets to route            {len(routed)}")
print(f"nets changed             {len(changed)}, plan estimate {len(estimate)}")
for name in sorted(names_now - estimate):
    print(f"  not in the estimate    {name}")
for name in sorted(estimate - names_now):
    print(f"  estimated, unchanged   {name}")
if names_now != estimate:
    stop("the changed nets differ from the plan's estimate")

with open(nets_path, "w") as handle:
    handle.write("\n".join(sorted(changed)) + "\n")
odb.write_db(db, output)
