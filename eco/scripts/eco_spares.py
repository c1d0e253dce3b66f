#!/usr/bin/env python3
# =============================================================================
# eco_spares.py : a patch plan mapped onto spare gates
# =============================================================================
# Run as: openroad -python -exit eco/scripts/eco_spares.py ARGUMENTS
import argparse
import json
import math
import os
import pathlib
import subprocess
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tools"))
import eco_plan  # noqa: E402
import spare_cells  # noqa: E402
from eco_plan import PlanError  # noqa: E402

# ABC's gate types and the spare gate of each, pin for pin
SPARE_GATES = {
    "$_NOT_":  ("INVx1_ASAP7_75t_R",   {"A": "A"}),
    "$_NAND_": ("NAND2x1_ASAP7_75t_R", {"A": "A", "B": "B"}),
    "$_NOR_":  ("NOR2x1_ASAP7_75t_R",  {"A": "A", "B": "B"}),
    "$_XOR_":  ("XOR2x1_ASAP7_75t_R",  {"A": "A", "B": "B"}),
    "$_AOI4_": ("AOI22x1_ASAP7_75t_R", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}),
    "$_OAI4_": ("OAI22x1_ASAP7_75t_R", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}),
}
SPARE_OUTPUT = "Y"


def say(report, text):
    print(text)
    print(text, file=report)


# =============================================================================
# Patch network
# =============================================================================
def patch_network(plan):
    """The plan's new cells as a module: start nets in, moved-to nets out."""
    inputs = {}
    outputs = {}
    for entry in plan["cells"]:
        if entry.get("register"):
            raise PlanError(f"the plan adds register {entry['name']}; this mapper takes gates only")
        for reference in entry["pins"].values():
            if "new" not in reference:
                inputs.setdefault(json.dumps(reference, sort_keys=True), f"in_{len(inputs)}")
    for move in plan["moves"]:
        target = move["to"]
        if "new" in target:
            outputs.setdefault(target["new"], f"out_{len(outputs)}")
    return inputs, outputs


def patch_verilog(plan, inputs, outputs):
    lines = ["module patch ("]
    ports = [f"  input  {name}" for name in inputs.values()] + [f"  output {name}" for name in outputs.values()]
    lines.append(",\n".join(ports))
    lines.append(");")
    wires = sorted({entry["net"] for entry in plan["cells"]})
    for net in wires:
        lines.append(f"  wire {net};")
    for net, port in outputs.items():
        lines.append(f"  assign {port} = {net};")
    for index, entry in enumerate(plan["cells"]):
        connections = []
        for pin, reference in sorted(entry["pins"].items()):
            if "new" in reference:
                signal = reference["new"]
            elif "constant" in reference:
                signal = f"1'b{reference['constant']}"
            else:
                signal = inputs[json.dumps(reference, sort_keys=True)]
            connections.append(f".{pin}({signal})")
        connections.append(f".{entry['output']}({entry['net']})")
        lines.append(f"  {entry['master']} cell_{index} ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def map_onto_spares(plan, inputs, outputs, liberty, work):
    """Yosys and ABC with the spare gates' functions as the only gate types."""
    verilog = work / "patch.v"
    verilog.write_text(patch_verilog(plan, inputs, outputs))
    mapped = work / "patch_mapped.json"
    reads = "\n".join(f"read_liberty -ignore_miss_func {path}" for path in liberty)
    script = work / "patch_map.ys"
    script.write_text(f"""{reads}
read_verilog {verilog}
hierarchy -top patch
flatten
opt_clean
techmap
opt -full
abc -g NAND,NOR,XOR,AOI4,OAI4
opt_clean -purge
write_json {mapped}
write_verilog -noattr {work / 'patch_mapped.v'}
""")
    run = subprocess.run(["yosys", "-q", "-l", str(work / "patch_map.log"), "-s", str(script)],
                         capture_output=True, text=True)
    if run.returncode != 0:
        raise PlanError(f"patch mapping failed: {run.stderr.strip()[-400:]}")
    with open(mapped) as handle:
        module = json.load(handle)["modules"]["patch"]
    return module


# =============================================================================
# Spare choice
# =============================================================================
def spare_sets(block, rows, microns):
    sets = {}
    for row in rows:
        inst = block.findInst(row["instance"])
        if inst is None:
            raise PlanError(f"spare {row['instance']} of the record is not in the start layout")
        entry = sets.setdefault(row["set"], {"cells": [], "points": []})
        entry["cells"].append(row)
        entry["points"].append(spare_cells.centre(inst, microns))
    for entry in sets.values():
        xs = [point[0] for point in entry["points"]]
        ys = [point[1] for point in entry["points"]]
        entry["centre"] = (sum(xs) / len(xs), sum(ys) / len(ys))
    return sets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="patch plan of eco_plan.py")
    parser.add_argument("--start", required=True, help="start netlist as Yosys JSON")
    parser.add_argument("--new", required=True, help="new synthesis as Yosys JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--seed", required=True)
    parser.add_argument("--places", required=True, help="JSON of start cell centres in um")
    parser.add_argument("--database", required=True, help="start layout")
    parser.add_argument("--record", required=True, help="spare record of the start layout")
    parser.add_argument("--name", required=True, help="prefix of new nets")
    parser.add_argument("--out", required=True, help="spare plan (JSON)")
    parser.add_argument("--used", required=True, help="used spare cells, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    work = pathlib.Path(args.report).with_suffix("")
    work.mkdir(parents=True, exist_ok=True)

    with open(args.plan) as handle:
        plan = json.load(handle)
    with open(args.places) as handle:
        places = {name: tuple(point) for name, point in json.load(handle).items()}
    report = open(args.report, "w")

    # -------------------------------------------------------------------------
    # Mapping
    # -------------------------------------------------------------------------
    inputs, outputs = patch_network(plan)
    say(report, f"plan cells               {len(plan['cells'])}, {len(inputs)} start nets in, "
                f"{len(outputs)} nets out")
    module = map_onto_spares(plan, inputs, outputs, args.liberty, work)
    port_bits = {}
    for name, port in module["ports"].items():
        port_bits[name] = port["bits"][0]
    bit_input = {bit: name for name, bit in port_bits.items() if name.startswith("in_")}
    gates = []
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] not in SPARE_GATES:
            raise PlanError(f"mapped cell {name} is {cell['type']}, not a spare gate")
        master, pins = SPARE_GATES[cell["type"]]
        connections = {pins.get(pin, SPARE_OUTPUT): bits[0] for pin, bits in cell["connections"].items()}
        gates.append({"origin": name, "master": master, "pins": connections})
    demand = {}
    for gate in gates:
        demand[gate["master"]] = demand.get(gate["master"], 0) + 1
    say(report, "mapped gates             " + ", ".join(f"{count} {master}" for master, count in sorted(demand.items())))

    # -------------------------------------------------------------------------
    # Anchors
    # -------------------------------------------------------------------------
    input_reference = {port: json.loads(key) for key, port in inputs.items()}
    output_net = {port: net for net, port in outputs.items()}
    reference_of_bit = {}
    for port, bit in port_bits.items():
        if port.startswith("in_"):
            reference_of_bit[bit] = input_reference[port]

    def reference_place(reference):
        if "driver" in reference:
            return places.get(reference["driver"].rsplit("/", 1)[0])
        return None

    load_points = {}
    for move in plan["moves"]:
        if "new" in move["to"] and not move["pin"].startswith("port/"):
            point = places.get(move["pin"].rsplit("/", 1)[0])
            if point is not None:
                load_points.setdefault(move["to"]["new"], []).append(point)
    bit_points = {}
    for bit, reference in reference_of_bit.items():
        point = reference_place(reference)
        if point is not None:
            bit_points.setdefault(bit, []).append(point)
    for port, bit in port_bits.items():
        if port.startswith("out_"):
            bit_points.setdefault(bit, []).extend(load_points.get(output_net[port], []))
    for _ in range(6):
        for gate in gates:
            points = [p for bit in gate["pins"].values() for p in bit_points.get(bit, [])]
            if points:
                gate["anchor"] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        for gate in gates:
            if "anchor" in gate:
                output = SPARE_OUTPUT
                bit = gate["pins"][output]
                if bit not in reference_of_bit:
                    bit_points.setdefault(bit, []).append(gate["anchor"])
    if any("anchor" not in gate for gate in gates):
        raise PlanError("a mapped gate has no placed neighbour")

    # -------------------------------------------------------------------------
    # Choice of spares
    # -------------------------------------------------------------------------
    # Nearest free cell of the master whose loss still leaves every register
    # within the record's radius of a whole set, by the check's own rule
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()
    design, radius, rows = spare_cells.read_record(args.record)
    if design != block.getName():
        raise PlanError(f"record is for {design}, layout is {block.getName()}")
    sets = spare_sets(block, rows, microns)
    used = set()
    start_reach = spare_cells.whole_set_reach(block, rows, used)
    say(report, f"whole-set reach at start {start_reach[0]:.1f} um ({start_reach[1]}), radius {radius:g} um")
    refused = {}
    for gate in sorted(gates, key=lambda gate: gate["origin"]):
        anchor = gate["anchor"]
        order = sorted(sets, key=lambda name: (math.dist(sets[name]["centre"], anchor), name))
        for name in order:
            free = [row["instance"] for row in sets[name]["cells"]
                    if row["master"] == gate["master"] and row["instance"] not in used and row["tie"] != "used"]
            if not free:
                continue
            candidate = free[0]
            worst, register = spare_cells.whole_set_reach(block, rows, used | {candidate})
            if worst > radius:
                refused.setdefault(name, (worst, register))
                continue
            used.add(candidate)
            gate["spare"] = candidate
            gate["set"] = name
            gate["distance"] = math.dist(sets[name]["centre"], anchor)
            break
        else:
            raise PlanError(f"no spare {gate['master']} can be given up for {gate['origin']}")
    for name, (worst, register) in sorted(refused.items()):
        say(report, f"set kept whole           {name}: its loss leaves {register} {worst:.1f} um from a whole set")
    final_reach = spare_cells.whole_set_reach(block, rows, used)
    say(report, f"whole-set reach after    {final_reach[0]:.1f} um ({final_reach[1]})")

    # -------------------------------------------------------------------------
    # Spare plan
    # -------------------------------------------------------------------------
    net_of_bit = {}
    for port, bit in port_bits.items():
        if port.startswith("out_"):
            net_of_bit.setdefault(bit, f"{args.name}_net_{len(net_of_bit)}")
    for gate in gates:
        output = SPARE_OUTPUT
        bit = gate["pins"][output]
        if bit in reference_of_bit:
            raise PlanError(f"mapped gate {gate['origin']} drives a start net")
        net_of_bit.setdefault(bit, f"{args.name}_net_{len(net_of_bit)}")
    driven = {gate["pins"][SPARE_OUTPUT] for gate in gates}

    def reference(bit):
        if bit in ("0", "1"):
            raise PlanError("the mapped patch needs a constant")
        if bit in reference_of_bit:
            return reference_of_bit[bit]
        if bit in driven:
            return {"new": net_of_bit[bit]}
        raise PlanError(f"mapped bit {bit} has no source")

    cells = []
    for gate in gates:
        output = SPARE_OUTPUT
        cells.append({"name": gate["spare"], "set": gate["set"], "master": gate["master"], "origin": gate["origin"],
                      "pins": {pin: reference(bit) for pin, bit in gate["pins"].items() if pin != output},
                      "output": output, "net": net_of_bit[gate["pins"][output]],
                      "distance_um": round(gate["distance"], 1)})

    # Moves onto nets that now come from spares, or straight onto start nets
    moves = []
    for move in plan["moves"]:
        target = move["to"]
        if "new" in target:
            bit = port_bits[outputs[target["new"]]]
            target = reference(bit)
        moves.append({"pin": move["pin"], "to": target, "what": move["what"]})
    spare_plan = {"cells": cells, "moves": moves, "removed": [], "dead": plan["removed"],
                  "changed": plan["changed"], "added": plan["added"], "renamed": plan["renamed"]}

    # -------------------------------------------------------------------------
    # Proof of the spare plan
    # -------------------------------------------------------------------------
    library = eco_plan.read_liberty(args.liberty)
    used_types = set()
    for path in (args.start, args.new):
        with open(path) as handle:
            used_types |= {cell["type"] for cell in json.load(handle)["modules"][args.top]["cells"].values()}
    models = {}
    for name in sorted(used_types & set(library)):
        cell = library[name]
        if (cell["outputs"] or cell["ff"]) and not cell["latch"] and not name.startswith("ICG"):
            models[name] = eco_plan.CellModel(name, cell)
    stimulus = eco_plan.Stimulus(args.seed)
    start = eco_plan.Netlist(args.start, args.top, models, set(args.hold))
    new = eco_plan.Netlist(args.new, args.top, models, set(args.hold))
    stimulus.uniform = {f"reg:{name}" for name in new.cells
                        if new.kind(name) == "register" and name not in start.cells}
    start.simulate(stimulus)
    new.simulate(stimulus)
    renamed = eco_plan.match_renamed(start, new, stimulus)
    if renamed:
        raise PlanError(f"registers renamed by the new synthesis: {renamed[:3]}")
    patched = patched_netlist(args, models, spare_plan)
    patched.simulate(stimulus)
    new.simulate(stimulus)
    got = patched.endpoints(patched.value)
    want = new.endpoints(new.value)
    keys = sorted(key for key in want if not key.startswith("port:scan_out"))
    wrong = [key for key in keys if got.get(key) != want[key]]
    say(report, f"simulated endpoints      {len(keys)}, {len(wrong)} differ")
    if wrong:
        raise PlanError(f"the spare plan differs at {wrong[:5]}")
    result = eco_plan.prove(patched, new, keys, str(work / "spares_proof"), 120000)
    found = [key for key, value in result.items() if isinstance(value, dict)]
    unknown = [key for key, value in result.items() if value == "unknown"]
    say(report, f"spare plan proved equal  at {len(keys) - len(found) - len(unknown)} of {len(keys)} endpoints, "
                f"{len(found)} counterexamples, {len(unknown)} undecided")
    if found or unknown:
        raise PlanError(f"the spare plan is not proved: {(found + unknown)[:5]}")

    # -------------------------------------------------------------------------
    # Estimate of the layout change
    # -------------------------------------------------------------------------
    changed_nets = set()
    start_names = {}
    for bit, name in start.names.items():
        start_names.setdefault(bit, name)

    def start_net(reference):
        if "driver" in reference:
            cell, pin = reference["driver"].rsplit("/", 1)
            return start_names.get(start.cells[cell]["pins"][pin])
        if "port" in reference:
            return reference["port"]
        return None

    for cell in cells:
        changed_nets.add(cell["net"])
        for reference_entry in cell["pins"].values():
            if "new" not in reference_entry:
                changed_nets.add(start_net(reference_entry))
        start_cell = start.cells[cell["name"]]
        for pin, bit in start_cell["pins"].items():
            if start_cell["dir"][pin] == "input":
                changed_nets.add(start_names.get(bit))
    emptied = {}
    for move in moves:
        cell, pin = move["pin"].rsplit("/", 1)
        if cell != "port":
            bit = start.cells[cell]["pins"][pin]
            changed_nets.add(start_names.get(bit))
            emptied.setdefault(bit, []).append(move["pin"])
        if "new" not in move["to"]:
            changed_nets.add(start_net(move["to"]))
    changed_nets.discard(None)
    dead_roots = []
    for bit in emptied:
        driver = start.driver.get(bit)
        if driver is not None and not patched.loads.get(bit):
            dead_roots.append(driver[0])
    spare_plan["dead_roots"] = sorted(dead_roots)
    spare_plan["changed_nets"] = sorted(changed_nets)
    say(report, f"estimate                 {len(cells)} spare cells used in {len({c['set'] for c in cells})} sets, "
                f"{len(changed_nets)} nets changed, {len(dead_roots)} old cones left without loads")
    for cell in cells:
        say(report, f"  used     {cell['name']:28s} {cell['master']:22s} {cell['distance_um']:6.1f} um from its place, "
                    f"drives {cell['net']}")
    for name in spare_plan["dead_roots"]:
        say(report, f"  root off {name}")
    for name in spare_plan["changed_nets"]:
        say(report, f"  net      {name}")
    with open(args.out, "w") as handle:
        json.dump(spare_plan, handle, indent=1, sort_keys=True)
    with open(args.used, "w") as handle:
        handle.write("# spare cells that the ECO takes into use\n")
        for cell in sorted(cells, key=lambda cell: cell["name"]):
            handle.write(cell["name"] + "\n")
    report.close()


def patched_netlist(args, models, spare_plan):
    """The start netlist with the spare plan's connections."""
    patched = eco_plan.Netlist(args.start, args.top, models, set(args.hold))
    next_bit = [max([b for b in patched.driver] + [b for b in patched.loads] + [0]) + 1]
    bits = {}

    def fresh():
        next_bit[0] += 1
        return next_bit[0]

    def resolve(reference):
        if "port" in reference:
            return patched.ports[reference["port"]]
        if "driver" in reference:
            cell, pin = reference["driver"].rsplit("/", 1)
            return patched.cells[cell]["pins"][pin]
        if reference["new"] not in bits:
            bits[reference["new"]] = fresh()
        return bits[reference["new"]]

    for entry in spare_plan["cells"]:
        cell = patched.cells.get(entry["name"])
        if cell is None or cell["type"] != entry["master"]:
            raise PlanError(f"spare {entry['name']} is not a {entry['master']} in the start netlist")
        for pin, reference in entry["pins"].items():
            cell["pins"][pin] = resolve(reference)
            cell["dir"][pin] = "input"
        cell["pins"][entry["output"]] = resolve({"new": entry["net"]})
        cell["dir"][entry["output"]] = "output"
    moved = {}
    for move in spare_plan["moves"]:
        if move["what"] == "loads" or move["pin"].startswith("port/"):
            raise PlanError(f"move {move['pin']} ({move['what']}) is not a load pin")
        cell, pin = move["pin"].rsplit("/", 1)
        old = patched.cells[cell]["pins"][pin]
        moved.setdefault(old, 0)
        moved[old] += 1
        patched.cells[cell]["pins"][pin] = resolve(move["to"])

    # A net that lost every load leaves its driver: the old cone stays whole
    # behind an open output
    connect(patched)
    for bit in moved:
        if not patched.loads.get(bit) and bit in patched.driver:
            cell, pin = patched.driver[bit]
            patched.cells[cell]["pins"][pin] = fresh()
    connect(patched)
    return patched


def connect(netlist):
    netlist.driver = {}
    netlist.loads = {}
    for name, cell in netlist.cells.items():
        for pin, bit in cell["pins"].items():
            if not isinstance(bit, int):
                continue
            if cell["dir"][pin] == "output":
                if bit in netlist.driver:
                    raise PlanError(f"patched net {bit} has two drivers")
                netlist.driver[bit] = (name, pin)
            else:
                netlist.loads.setdefault(bit, []).append((name, pin))


if __name__ == "__main__":
    try:
        main()
    except PlanError as error:
        print(f"eco_spares: {error}", file=sys.stderr)
        sys.exit(1)
