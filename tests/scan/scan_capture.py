#!/usr/bin/env python3
# =============================================================================
# scan_capture.py : capture check of the test-mode reset bypass
# =============================================================================
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from scan_shift import (CELL_MODELS, STOCK_MODELS, ScanShiftError, module_ports,
                        read_report, write_netlist)
from scan_func import (ScanFuncError, check_ports, copy_netlist, run_tool,
                       write_cell_models)

ROOT = Path(__file__).resolve().parents[2]
HARNESS = Path(__file__).resolve().parent / "scan_capture_tb.sv"
BENCH_TOP = "scan_capture_tb"
TOP = "veranda_dfe"
BROKEN_TOP = "veranda_dfe_broken"

BUILD_SECONDS = 3000
RUN_SECONDS = 1200

CAPTURE_EDGES = 3
MODES = ("reference", "free", "bypass")
DUTS = ("normal", "broken")

# Pins the bench holds, every other input of the top gets random values
HELD = {"rx_clk", "hclk", "rx_rst_n", "hresetn", "scan_en", "test_mode", "scan_in"}

# Least share of a region's flops (those its reset reaches through logic) that
# the reference must clear. Some of them, such as the configuration chain, end
# at their reset value in the captures without reset too.
MIN_CLEARED = 0.5

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)\w*_ASAP7_75t_R$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_R$")
CELL_OUTPUTS = ("Y", "CON", "SN")


class ScanCaptureError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist connectivity
# -----------------------------------------------------------------------------
def net_name(token):
    token = token.strip()
    return "\\" + token[1:].strip() if token.startswith("\\") else token


def passes_through(cell):
    # Inversion of a buffer or an inverter, None for any other cell
    if cell.startswith(("BUF", "HB")):
        return 0
    if cell.startswith("INV"):
        return 1
    return None


def kit_outputs():
    outputs = {}
    for name in STOCK_MODELS:
        text = (CELL_MODELS / name).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\([^)]*\);(.*?)^endmodule", text,
                                 flags=re.MULTILINE | re.DOTALL):
            pins = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]+);", match.group(2),
                                           re.MULTILINE):
                pins.update(pin.strip() for pin in declaration.group(1).split(","))
            outputs[match.group(1)] = pins
    if not outputs:
        raise ScanCaptureError(f"no cell models in {CELL_MODELS}")
    return outputs


class Module:
    def __init__(self, path, name):
        text = Path(path).read_text()
        match = re.search(r"^module\s+" + re.escape(name) + r"\b.*?^endmodule", text,
                          flags=re.MULTILINE | re.DOTALL)
        if match is None:
            raise ScanCaptureError(f"module {name} not found in {path}")
        self.name = name
        self.path = Path(path)
        self.ports = {}
        self.port_nets = {}
        self.cells = {}
        self.raw_names = {}
        for statement in match.group(0).split(";")[1:-1]:
            statement = statement.strip()
            keyword = statement.split(None, 1)[0] if statement else ""
            if keyword in ("input", "output", "inout"):
                self.read_port(statement)
            elif keyword and keyword != "wire":
                self.read_cell(statement)

    def read_port(self, statement):
        match = re.match(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$",
                         statement, re.DOTALL)
        if match is None:
            raise ScanCaptureError(f"{self.path}: cannot parse '{statement[:80]}'")
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            split = re.match(r"^\\(\w+)\[(\d+)\]$", name)
            if split:
                self.ports[split.group(1)] = direction
                self.port_nets[(split.group(1), int(split.group(2)))] = net_name(name)
            elif msb is not None:
                self.ports[name] = direction
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    self.port_nets[(name, bit)] = f"{name}[{bit}]"
            else:
                self.ports[name] = direction
                self.port_nets[(name, 0)] = name

    def read_cell(self, statement):
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.DOTALL)
        if match is None:
            raise ScanCaptureError(f"{self.path}: cannot parse '{statement[:80]}'")
        cell, raw, body = match.groups()
        cell = re.sub(r"_ASAP7_75t_(?:L|SL)$", "_ASAP7_75t_R", cell)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            value = value.strip()
            if value.startswith("{"):
                pins[pin] = [net_name(item) for item in value.strip("{}").split(",")][::-1]
            else:
                pins[pin] = [net_name(value) if value else None]
        name = raw.lstrip("\\")
        self.cells[name] = (cell, pins)
        self.raw_names[name] = raw

    def port_net(self, port, bit=0):
        net = self.port_nets.get((port, bit))
        if net is None:
            raise ScanCaptureError(f"{self.name} has no port {port}[{bit}]")
        return net

    def connect(self, outputs, blocks):
        # A macro other than the tile has no pin list here, so all of its pins
        # are taken as loads
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            if cell in outputs:
                driving = outputs[cell]
            elif cell in blocks:
                driving = {port for port, direction in blocks[cell].ports.items()
                           if direction == "output"}
            else:
                driving = set()
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if net is None or net.startswith("1'"):
                        continue
                    if pin not in driving:
                        self.loads[net].append((name, pin, bit))
                    elif net in self.drivers:
                        raise ScanCaptureError(f"{self.name}: net {net} has two drivers")
                    else:
                        self.drivers[net] = (name, pin, bit)
        self.inputs = {net for (port, _), net in self.port_nets.items()
                       if self.ports[port] == "input"}

    def forward(self, net):
        # Loads behind buffers and inverters, with the inversions on the way
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin, _ in self.loads.get(net, []):
                cell, pins = self.cells[name]
                step = passes_through(cell)
                if step is None:
                    found.append((name, pin, inversions))
                else:
                    pending.append((pins["Y"][0], inversions + step))
        return found

    def backward(self, net):
        # Driver behind buffers and inverters, with the inversions on the way
        inversions = 0
        for _ in range(len(self.cells) + 1):
            driver = self.drivers.get(net)
            if driver is None:
                return None, net, inversions
            step = passes_through(self.cells[driver[0]][0])
            if step is None:
                return driver, net, inversions
            inversions += step
            net = self.cells[driver[0]][1]["A"][0]
        raise ScanCaptureError(f"{self.name}: buffer loop at {net}")


# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# A chain is a list of (flop, level, tile, inversions to scan_out), scan_out
# end first. Tile chains are traced once and spliced into the top's chains.
def trace_chain(module, net, tile_chains):
    elements = []
    inversions = 0
    for _ in range(len(module.cells) + 1):
        driver, net, steps = module.backward(net)
        inversions += steps
        if driver is None:
            if net in module.inputs:
                return elements, net, inversions
            raise ScanCaptureError(f"{module.name}: scan net {net} has no driver")
        name, pin, bit = driver
        cell, pins = module.cells[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            inversions += 1
            elements.append((name, module.name, None, inversions))
            net = pins["SI"][0]
        elif name in tile_chains and pin == "scan_out":
            chain, total = tile_chains[name][bit]
            elements += [(f"{name}/{flop}", level, name, offset + inversions)
                         for flop, level, _, offset in chain]
            inversions += total
            net = pins["scan_in"][bit]
        else:
            raise ScanCaptureError(f"{module.name}: scan path passes {cell} {name}.{pin}")
    raise ScanCaptureError(f"{module.name}: scan path loop at {net}")


def trace_level(module, report, tile_chains):
    design, rows = read_report(report)
    if design != module.name:
        raise ScanCaptureError(f"{report} is for {design}, not {module.name}")
    chains = {}
    for chain, row in sorted(rows.items()):
        elements, start, total = trace_chain(
            module, module.port_net("scan_out", chain), tile_chains)
        if start != module.port_net("scan_in", chain):
            raise ScanCaptureError(f"{module.name} chain {chain} starts at {start}")
        names = [flop for flop, *_ in elements] or [None]
        found = (len(elements), total, names[-1], names[0])
        expected = (row["length"], row["inversions"], row["first"].replace("\\", ""),
                    row["last"].replace("\\", ""))
        if found != expected:
            raise ScanCaptureError(
                f"{module.name} chain {chain}: the netlist gives length {found[0]}, "
                f"{found[1]} inversions, {found[2]} to {found[3]}, the report "
                f"{expected[0]}, {expected[1]}, {expected[2]} to {expected[3]}")
        chains[chain] = (elements, total)
    return chains


def check_coverage(top, chains, tiles):
    on_chains = [flop for elements, _ in chains.values() for flop, *_ in elements]
    if len(set(on_chains)) != len(on_chains):
        raise ScanCaptureError("a flop is on two chains")
    flops = {name for name, (cell, _) in top.cells.items() if SCAN_FLOP.match(cell)}
    flops |= {f"{tile}/{flop}" for tile, module in tiles.items()
              for flop, (cell, _) in module.cells.items() if SCAN_FLOP.match(cell)}
    missing = sorted(flops - set(on_chains))
    if missing:
        raise ScanCaptureError(f"{len(missing)} scan flops are on no chain, "
                               f"first {missing[0]}")


# -----------------------------------------------------------------------------
# Core reset
# -----------------------------------------------------------------------------
def bypass_gate(top, outputs):
    # The only cell that both rx_rst_n and test_mode reach through buffers
    # alone is the bypass side of the reset_sync output mux
    reset_loads = top.forward(top.port_net("rx_rst_n"))
    test_loads = {name for name, _, _ in top.forward(top.port_net("test_mode"))}
    candidates = [(name, pin, inversions) for name, pin, inversions in reset_loads
                  if name in test_loads and top.cells[name][0] in outputs
                  and not SEQUENTIAL.match(top.cells[name][0])]
    if len(candidates) != 1:
        names = ", ".join(f"{name}.{pin}" for name, pin, _ in candidates) or "none"
        raise ScanCaptureError(f"no single gate takes both rx_rst_n and test_mode "
                               f"({names})")
    return candidates[0]


def reset_registers(top, gate, tiles):
    # State of each fan-out and tile reset register that releases its loads
    output = top.cells[gate[0]][1]["Y"][0]
    fanout = {flop: 1 ^ (inversions & 1) for flop, pin, inversions in top.forward(output)
              if SCAN_FLOP.match(top.cells[flop][0]) and pin == "D"}
    if not fanout:
        raise ScanCaptureError(f"the output of {gate[0]} reaches no flop")

    released = dict(fanout)
    for tile in tiles:
        driver, _, inversions = top.backward(top.cells[tile][1]["lane_rst_n"][0])
        if driver is None or not SCAN_FLOP.match(top.cells[driver[0]][0]):
            raise ScanCaptureError(f"lane_rst_n of {tile} does not come from a flop")
        released[driver[0]] = inversions & 1
    return fanout, released


def reset_cone(module, net):
    # Flops whose D pin the net reaches through logic
    reached = set()
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin, _ in module.loads.get(net, []):
            cell, pins = module.cells[name]
            if SCAN_FLOP.match(cell):
                if pin == "D":
                    reached.add(name)
            elif cell.endswith("_ASAP7_75t_R") and not SEQUENTIAL.match(cell):
                pending += [nets[0] for output, nets in pins.items()
                            if output in CELL_OUTPUTS]
    return reached


def top_regions(top, fanout):
    regions = defaultdict(set)
    for register in fanout:
        region = register.rsplit(".", 1)[0]
        for flop in reset_cone(top, top.cells[register][1]["QN"][0]):
            regions[flop].add(region)
    return regions


# -----------------------------------------------------------------------------
# Generated testbench parts
# -----------------------------------------------------------------------------
def write_instances(ports, target):
    stimulus = 0
    connections = []
    for name, port in ports.items():
        if port["split"]:
            pins = [(f"\\{name}[{bit}] ", f"[{bit}]", 1) for bit in range(port["width"])]
        else:
            pins = [(name, "", port["width"])]
        for pin, select, width in pins:
            if name in HELD or name == "scan_out":
                value = name + select
            elif port["direction"] == "input":
                value = f"stimulus[{stimulus + width - 1}:{stimulus}]"
                stimulus += width
            else:
                value = ""
            connections.append((pin, value))

    lines = ["// Generated by tests/scan/scan_capture.py from the netlist ports"]
    for module, instance, prefix in ((TOP, "u_normal", ""),
                                     (BROKEN_TOP, "u_broken", "broken_")):
        lines.append(f"{module} {instance} (")
        lines.append(",\n".join(
            f"  .{pin} ({prefix + value if value.startswith('scan_out') else value})"
            for pin, value in connections))
        lines += [");", ""]
    target.write_text("\n".join(lines))
    return stimulus


def write_tables(chains, released, stimulus, target):
    # The fan-out and tile reset registers are loaded released, because a
    # random 0 there clears a region whatever the bypass does. A bit shifted
    # in at cycle c ends SHIFT_CYCLES - 1 - c flops from scan_in.
    shift_cycles = max(len(elements) for elements, _ in chains.values())
    forced = []
    for chain, (elements, total) in sorted(chains.items()):
        for end_index, (flop, _, _, inversions) in enumerate(elements):
            if flop in released:
                cycle = shift_cycles - len(elements) + end_index
                forced.append((chain, cycle, released[flop] ^ ((total - inversions) & 1)))
    if len(forced) != len(released):
        raise ScanCaptureError(f"{len(released) - len(forced)} reset registers are on "
                               f"no chain")
    lines = [
        "// Generated by tests/scan/scan_capture.py from the netlists",
        f"localparam int CHAINS        = {len(chains)};",
        f"localparam int SHIFT_CYCLES  = {shift_cycles};",
        f"localparam int STIMULUS_BITS = {stimulus};",
        "",
        "function automatic logic [1:0] forced_load(input int chain, input int cycle);",
    ]
    lines += [f"  if (chain == {chain} && cycle == {cycle}) return 2'b1{load};"
              for chain, cycle, load in forced]
    lines += ["  return 2'b00;", "endfunction", ""]
    target.write_text("\n".join(lines))
    return shift_cycles


def break_bypass(source, target, top, gate):
    # Tie the rx_rst_n pin of the gate at its released level
    name, pin, inversions = gate
    text = source.read_text()
    block = re.search(r"^\s*\w+\s+" + re.escape(top.raw_names[name]) + r"\s*\(.*?\);",
                      text, flags=re.MULTILINE | re.DOTALL)
    if block is None:
        raise ScanCaptureError(f"{name} not found in {source}")
    edited, count = re.subn(r"\." + pin + r"\s*\([^()]*\)",
                            f".{pin}(1'b{1 ^ (inversions & 1)})", block.group(0))
    if count != 1:
        raise ScanCaptureError(f"{name} has {count} {pin} pins")
    text = text[:block.start()] + edited + text[block.end():]
    text, count = re.subn(r"^(\s*module\s+)" + TOP + r"\b", r"\g<1>" + BROKEN_TOP, text,
                          flags=re.MULTILINE)
    if count != 1:
        raise ScanCaptureError(f"{source} defines {TOP} {count} times")
    target.write_text(text)


# -----------------------------------------------------------------------------
# Build and simulation
# -----------------------------------------------------------------------------
def build(work, netlists, models):
    binary = work / "obj" / f"V{BENCH_TOP}"
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", BENCH_TOP, "--Mdir", str(work / "obj"),
               "-I" + str(work), str(HARNESS), str(work / "flop_models.v")]
    command += [str(path) for path in netlists + models]
    command += [str(CELL_MODELS / name) for name in STOCK_MODELS]
    result, seconds = run_tool(command, work / "build.log", BUILD_SECONDS)
    if result.returncode != 0 or not binary.exists():
        tail = (result.stdout + result.stderr).splitlines()[-20:]
        raise ScanCaptureError(f"Verilator build failed, see {work / 'build.log'}:\n"
                               + "\n".join(tail))
    return binary, seconds


HEADER_LINE = re.compile(r"^SCAN_CAPTURE passes (\d+) shift_cycles (\d+) chains (\d+)$")
CAPTURE_LINE = re.compile(r"^CAPTURE (reference|free|bypass) (\d+) edges (\d+) "
                          r"reset_edges (\d+) hclk_edges (\d+)$")
UNLOAD_LINE = re.compile(r"^UNLOAD (normal|broken) (reference|free|bypass) (\d+) (\d+) "
                         r"([01]+)$")


def simulate(binary, work, passes, seed, chains, shift_cycles):
    log = work / "simulation.log"
    result, seconds = run_tool([str(binary), f"+passes={passes}", f"+seed={seed}"],
                               log, RUN_SECONDS, cwd=work)
    lines = (result.stdout + result.stderr).splitlines()
    if result.returncode != 0 or "SCAN_CAPTURE done" not in lines:
        raise ScanCaptureError(f"simulation did not finish, see {log}")
    errors = [line for line in lines if line.startswith(("%Error", "ERROR"))]
    if errors:
        raise ScanCaptureError(f"simulation reported '{errors[0]}', see {log}")

    header = None
    captures = {}
    unloads = {}
    for line in lines:
        if line.startswith("SCAN_CAPTURE passes"):
            header = HEADER_LINE.match(line)
        elif line.startswith("CAPTURE"):
            match = CAPTURE_LINE.match(line)
            if match is None:
                raise ScanCaptureError(f"cannot parse '{line[:80]}' in {log}")
            mode, number, *counts = match.groups()
            captures[(mode, int(number))] = tuple(map(int, counts))
        elif line.startswith("UNLOAD"):
            match = UNLOAD_LINE.match(line)
            if match is None:
                raise ScanCaptureError(f"cannot parse '{line[:80]}' in {log}")
            dut, mode, number, chain, bits = match.groups()
            key = (dut, mode, int(number), int(chain))
            if key in unloads or len(bits) != shift_cycles:
                raise ScanCaptureError(f"unload {key} repeated or cut short in {log}")
            unloads[key] = int(bits, 2)

    if header is None or tuple(map(int, header.groups())) != (passes, shift_cycles,
                                                              len(chains)):
        raise ScanCaptureError(f"the simulation header does not match the tables, "
                               f"see {log}")
    for number in range(passes):
        for mode in MODES:
            expected = (CAPTURE_EDGES, 0 if mode == "free" else CAPTURE_EDGES, 0)
            if captures.get((mode, number)) != expected:
                raise ScanCaptureError(
                    f"{mode} capture {number} counted {captures.get((mode, number))} "
                    f"rx_clk edges, rx_rst_n low edges and hclk edges, expected {expected}")
            missing = [chain for dut in DUTS for chain in chains
                       if (dut, mode, number, chain) not in unloads]
            if missing:
                raise ScanCaptureError(f"no unload of chain {missing[0]} after {mode} "
                                       f"capture {number}")
    return unloads, seconds


# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
def flop_states(unloads, chains, passes):
    # Unloaded bits turned into flop states, one integer per chain and capture
    states = {}
    for chain, (elements, _) in chains.items():
        mask = (1 << len(elements)) - 1
        parity = sum((inversions & 1) << index
                     for index, (_, _, _, inversions) in enumerate(elements))
        for key, bits in unloads.items():
            if key[3] == chain:
                states[key] = (bits & mask) ^ parity
    return states


def judge(states, chains, passes, regions, fanout, tile_region):
    # A register counts as cleared when every reference capture leaves it at
    # one value, taken as its reset value, and some capture without reset does
    # not. The reference goes through reset_sync and not through the bypass,
    # and registers that settle to a constant on their own (spares with a tied
    # D) drop out. The broken copy is compared on cleared registers only,
    # because each SRAM model instance starts from its own random words.
    rows = defaultdict(lambda: [0, 0, 0, 0])
    reset_values = {}
    free_values = defaultdict(set)
    broken_reference = 0
    for chain, (elements, _) in sorted(chains.items()):
        mask = (1 << len(elements)) - 1
        ones, zeros = mask, mask
        for number in range(passes):
            value = states[("normal", "reference", number, chain)]
            ones &= value
            zeros &= ~value & mask
        moved = 0
        for number in range(passes):
            moved |= states[("normal", "free", number, chain)] ^ ones
        cleared = (ones | zeros) & moved

        bypass_errors = 0
        control_errors = 0
        for number in range(passes):
            bypass_errors |= (states[("normal", "bypass", number, chain)] ^ ones) & cleared
            control_errors |= (states[("broken", "bypass", number, chain)] ^ ones) & cleared
            broken_reference += bin((states[("broken", "reference", number, chain)]
                                     ^ ones) & cleared).count("1")

        for index, (flop, level, tile, _) in enumerate(elements):
            if tile is not None:
                region = tile if flop.split("/", 1)[1] in tile_region else "other"
            elif flop in fanout:
                region = "reset fan-out"
            else:
                names = sorted(regions.get(flop, ()))
                region = names[0] if len(names) == 1 else (
                    "several regions" if names else "other")
            row = rows[(level, region)]
            row[0] += 1
            for number in range(passes):
                free_values[flop].add(states[("normal", "free", number, chain)]
                                      >> index & 1)
            if cleared >> index & 1:
                reset_values[flop] = ones >> index & 1
                row[1] += 1
                row[2] += bypass_errors >> index & 1
                row[3] += control_errors >> index & 1
    return rows, reset_values, free_values, broken_reference


def report(passes, seed, rows, build_seconds, run_seconds):
    print(f"scan capture of {TOP}: {passes} passes of {CAPTURE_EDGES} capture edges, "
          f"seed {seed}, build {build_seconds:.0f} s, run {run_seconds:.0f} s")
    print(f"{'level':12s}  {'region':16s}  {'flops':>6s}  {'cleared':>7s}  "
          f"{'bypass':>6s}  {'control':>7s}")
    totals = defaultdict(lambda: [0, 0, 0, 0])
    for (level, region), row in sorted(rows.items()):
        print(f"{level:12s}  {region:16s}  {row[0]:6d}  {row[1]:7d}  {row[2]:6d}  "
              f"{row[3]:7d}")
        totals[level] = [total + value for total, value in zip(totals[level], row)]
    for level, row in sorted(totals.items()):
        print(f"{level:12s}  {'total':16s}  {row[0]:6d}  {row[1]:7d}  {row[2]:6d}  "
              f"{row[3]:7d}")
    return totals


def verdict(rows, totals, gate, fanout, released, tiles, reset_values, free_values,
            broken_reference):
    problems = []

    # Reference
    regions = {key: row for key, row in rows.items()
               if key[1] not in ("other", "several regions")}
    if len(regions) != len(fanout) + tiles + 1:
        problems.append(f"{len(regions)} regions found, expected {len(fanout) + tiles + 1}")
    small = [f"{region} ({row[1]} of {row[0]})"
             for (_, region), row in sorted(regions.items())
             if row[1] < row[0] * MIN_CLEARED]
    if small:
        problems.append(f"too few cleared registers in {', '.join(small)}")
    for register, value in sorted(released.items()):
        if reset_values.get(register) != 1 - value or free_values[register] != {value}:
            problems.append(f"reset register {register} does not follow the reset")

    # Target
    count = sum(row[1] for row in totals.values())
    errors = sum(row[2] for row in totals.values())
    print(f"bypass run: {errors} of {count} cleared registers off their reset value: "
          f"{'FAIL' if errors else 'pass'}")
    if errors:
        problems.append("the bypass leaves cleared registers off their reset value")

    # Control
    name, pin, inversions = gate
    control = sum(row[3] for row in totals.values())
    caught = sum(1 for row in regions.values() if row[3])
    failed = control > 0 and caught == len(regions) and broken_reference == 0
    print(f"control run, {name}.{pin} tied {'low' if inversions % 2 else 'high'}: "
          f"{control} of {count} cleared registers off their reset value, in {caught} "
          f"of {len(regions)} regions: {'fails, as it must' if failed else 'FAIL'}")
    if broken_reference:
        problems.append(f"the broken copy misses its functional reset in "
                        f"{broken_reference} register captures")
    if not failed:
        problems.append("the control run is not caught in every region")

    for problem in problems:
        print(f"    {problem}")
    print(f"scan capture of {TOP}: {'FAIL' if problems else 'PASS'}")
    return not problems


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
def run(args):
    work = Path(args.work or ROOT / "build" / "scan_capture").resolve()
    work.mkdir(parents=True, exist_ok=True)
    sources = [write_netlist(Path(path), work) if path.endswith(".odb")
               else Path(path).resolve() for path in args.netlist]
    models = [Path(path).resolve() for path in args.model]
    for path in sources + models + [HARNESS]:
        if not path.is_file():
            raise ScanCaptureError(f"{path} not found")

    # Netlists
    tile_name, _ = read_report(args.lane_report)
    definitions = {}
    for path in sources:
        for module in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.MULTILINE):
            definitions.setdefault(module, path)
    if TOP not in definitions or tile_name not in definitions:
        raise ScanCaptureError(f"the netlists do not define both {TOP} and {tile_name}")
    ports = module_ports([definitions[TOP]], TOP)
    check_ports(ports, TOP)
    outputs = kit_outputs()
    tile = Module(definitions[tile_name], tile_name)
    tile.connect(outputs, {})
    top = Module(definitions[TOP], TOP)
    top.connect(outputs, {tile_name: tile})
    tiles = {name: tile for name, (cell, _) in top.cells.items() if cell == tile_name}
    if not tiles:
        raise ScanCaptureError(f"{TOP} holds no {tile_name}")

    # Chains of both levels
    tile_chains = trace_level(tile, args.lane_report, {})
    chains = trace_level(top, args.report, {name: tile_chains for name in tiles})
    check_coverage(top, chains, tiles)

    # Reset structure
    gate = bypass_gate(top, outputs)
    fanout, released = reset_registers(top, gate, tiles)
    regions = top_regions(top, fanout)
    tile_region = reset_cone(tile, tile.port_net("lane_rst_n"))
    print(f"bypass gate {top.cells[gate[0]][0]} {gate[0]}, rx_rst_n on pin {gate[1]}, "
          f"{len(fanout)} fan-out and {len(released) - len(fanout)} tile reset registers")

    # Simulation sources
    used = set()
    normal = work / "netlist_top.v"
    copy_netlist(definitions[TOP], normal, used)
    broken = work / "netlist_top_broken.v"
    break_bypass(normal, broken, top, gate)
    lane = work / "netlist_tile.v"
    copy_netlist(definitions[tile_name], lane, used)
    write_cell_models(used, work / "flop_models.v")
    stimulus = write_instances(ports, work / "scan_capture_dut.svh")
    shift_cycles = write_tables(chains, released, stimulus,
                                work / "scan_capture_tables.svh")

    binary, build_seconds = build(work, [normal, broken, lane], models)
    unloads, run_seconds = simulate(binary, work, args.passes, args.seed, chains,
                                    shift_cycles)

    states = flop_states(unloads, chains, args.passes)
    rows, reset_values, free_values, broken_reference = judge(
        states, chains, args.passes, regions, fanout, tile_region)
    totals = report(args.passes, args.seed, rows, build_seconds, run_seconds)
    return verdict(rows, totals, gate, fanout, released, len(tiles), reset_values,
                   free_values, broken_reference)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="scan_capture.py")
    parser.add_argument("--netlist", action="append", required=True,
                        help="final netlist or database of the top and of the tile")
    parser.add_argument("--model", action="append", default=[],
                        help="simulation model of a macro")
    parser.add_argument("--report", required=True, help="chain report of the top")
    parser.add_argument("--lane-report", required=True, help="chain report of the tile")
    parser.add_argument("--passes", type=int, default=24, help="loads captured")
    parser.add_argument("--seed", type=int, default=1, help="seed of loads and inputs")
    parser.add_argument("--work", help="build folder, by default build/scan_capture")
    args = parser.parse_args(argv)
    if args.passes < 4:
        parser.error("--passes must be 4 or more")
    try:
        return 0 if run(args) else 1
    except (ScanCaptureError, ScanFuncError, ScanShiftError, OSError) as error:
        print(f"scan_capture: FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
