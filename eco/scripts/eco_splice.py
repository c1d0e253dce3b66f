#!/usr/bin/env python3
# =============================================================================
# eco_splice.py : routed wiring of changed nets into the patched database
# =============================================================================
# Run as: openroad -python -exit eco/scripts/eco_splice.py PATCHED WIRES OUTPUT
import json
import sys

import odb

if len(sys.argv) != 4:
    sys.exit("usage: eco_splice.py PATCHED WIRES OUTPUT")
patched, wires_path, output = sys.argv[1:]


def stop(text):
    print(f"eco_splice: {text}")
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, patched)
block = db.getChip().getBlock()
tech = db.getTech()
with open(wires_path) as handle:
    wires = json.load(handle)


def layer(name):
    found = tech.findLayer(name)
    if found is None:
        stop(f"layer {name} is not in the technology")
    return found


# =============================================================================
# Splice
# =============================================================================
# Each DEF path starts a new path of the encoder. A point may carry an
# extension, '*' repeats the last coordinate, a via name follows its point,
# and RECT gives a patch relative to the last point.
def encode(name, text):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens:
        return 0
    if tokens[:2] != ["+", "ROUTED"]:
        stop(f"net {name}: routing starts with {' '.join(tokens[:2])}")
    net = block.findNet(name)
    if net is None:
        stop(f"net {name} is not in the patched database")
    if net.getWire() is not None:
        stop(f"net {name} keeps a wire from the start layout")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    position = 1
    last = None
    paths = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "NEW"):
            position += 1
            encoder.newPath(layer(tokens[position]), "ROUTED")
            paths += 1
            position += 1
            last = None
        elif token == "(":
            end = tokens.index(")", position)
            fields = tokens[position + 1:end]
            x = int(fields[0]) if fields[0] != "*" else last[0]
            y = int(fields[1]) if fields[1] != "*" else last[1]
            if len(fields) == 3:
                encoder.addPoint(x, y, int(fields[2]))
            else:
                encoder.addPoint(x, y)
            last = (x, y)
            position = end + 1
        elif token == "RECT":
            fields = tokens[position + 2:position + 6]
            encoder.addRect(*(int(value) for value in fields))
            position += 7
        elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "+"):
            stop(f"net {name}: routing keyword {token} is not handled")
        else:
            via = tech.findVia(token)
            if via is not None:
                encoder.addTechVia(via)
            else:
                block_via = block.findVia(token)
                if block_via is None:
                    stop(f"net {name}: via {token} is in neither the technology nor the block")
                encoder.addVia(block_via)
            position += 1
    encoder.end()
    return paths


spliced = 0
for name, text in sorted(wires.items()):
    if encode(name, text):
        spliced += 1
print(f"nets spliced             {spliced}")

unrouted = sorted(net.getName() for net in block.getNets()
                  if not net.isSpecial() and net.getWire() is None
                  and len(list(net.getITerms())) + len(list(net.getBTerms())) > 1)
if unrouted:
    stop(f"{len(unrouted)} nets with two or more pins have no wire, {unrouted[:3]}")
odb.write_db(db, output)
