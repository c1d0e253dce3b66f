#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : gate-level scan shift simulation of one level
# =============================================================================
import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HARNESS = Path(__file__).resolve().parent / "scan_shift_tb.sv"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
STOCK_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

# The kit's models have no delays, so a flop behind a deeper clock path
# would see its neighbour's new value. Every flop output is delayed instead.
CLOCK_TO_OUTPUT_NS = 0.05
EXTRA_CYCLES = 128

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)\w*_ASAP7_75t_R$")
DRIVEN = {"rx_clk", "hclk", "scan_en", "test_mode", "scan_in", "scan_out"}


class ScanShiftError(Exception):
    pass


# -----------------------------------------------------------------------------
# Chain report
# -----------------------------------------------------------------------------
def read_report(path):
    design = None
    chains = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "design" and len(fields) == 2:
                design = fields[1]
            elif fields[0] == "chain" and fields[1:] == [
                    "domain", "length", "inversions", "first", "last"]:
                continue
            elif fields[0] == "excluded" and len(fields) >= 3:
                continue
            elif (len(fields) == 6 and fields[0].isdigit() and fields[2].isdigit()
                  and fields[3].isdigit()):
                chain = int(fields[0])
                if chain in chains:
                    raise ScanShiftError(f"{path}:{number}: chain {chain} listed twice")
                chains[chain] = {"domain": fields[1], "length": int(fields[2]),
                                 "inversions": int(fields[3]),
                                 "first": fields[4], "last": fields[5]}
            else:
                raise ScanShiftError(f"{path}:{number}: cannot parse '{line.strip()}'")
    if design is None:
        raise ScanShiftError(f"{path}: no design line")
    if not chains:
        raise ScanShiftError(f"{path}: no chains")
    for chain, row in chains.items():
        if row["length"] < 1:
            raise ScanShiftError(f"{path}: chain {chain} is empty")
    return design, chains


# -----------------------------------------------------------------------------
# Netlists and models
# -----------------------------------------------------------------------------
def module_ports(netlists, top):
    header = re.compile(r"^\s*module\s+" + re.escape(top) + r"\b")
    declaration = re.compile(
        r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?"
        r"(\\?[\w$]+)(?:\[(\d+)\])?\s*;")
    for netlist in netlists:
        ports = {}
        inside = False
        with open(netlist) as source:
            for line in source:
                if not inside:
                    inside = bool(header.match(line))
                    continue
                if re.match(r"^\s*endmodule\b", line):
                    return ports
                match = declaration.match(line)
                if not match:
                    continue
                direction, msb, lsb, name, bit = match.groups()
                if bit is not None:
                    # A bus split into escaped single bits
                    port = ports.setdefault(name.lstrip("\\"), {
                        "direction": direction, "width": 0, "split": True})
                    port["width"] = max(port["width"], int(bit) + 1)
                else:
                    width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                    ports[name] = {"direction": direction, "width": width,
                                   "split": False}
    raise ScanShiftError(f"module {top} not found in {', '.join(map(str, netlists))}")


def copy_netlist(source, target, used):
    text = Path(source).read_text()
    text = re.sub(r"^(\s*)(\w+_ASAP7_75t)_(?:L|SL)(\s)", r"\1\2_R\3", text,
                  flags=re.MULTILINE)

    def rename(match):
        cell = match.group(2)
        if SEQUENTIAL.match(cell):
            used.add(cell)
            return f"{match.group(1)}{cell}_shift{match.group(3)}"
        return match.group(0)

    text = re.sub(r"^(\s*)(\w+_ASAP7_75t_R)(\s)", rename, text, flags=re.MULTILINE)
    target.write_text(text)


def write_delay_wrappers(cells, target):
    source = (CELL_MODELS / "asap7sc7p5t_SEQ_RVT_TT_220101.v").read_text()
    lines = [
        "// Generated by tests/scan/scan_shift.py: flop models with an output delay",
        "`timescale 1ns/1ps",
        "",
    ]
    for cell in sorted(cells):
        match = re.search(r"^module\s+" + cell + r"\s*\(([^)]*)\);(.*?)^endmodule",
                          source, flags=re.MULTILINE | re.DOTALL)
        if match is None:
            raise ScanShiftError(f"no model of {cell} in {CELL_MODELS}")
        pins = [pin.strip() for pin in match.group(1).split(",")]
        outputs = set()
        for decl in re.finditer(r"^\s*output\s+([^;]+);", match.group(2), re.MULTILINE):
            outputs.update(name.strip() for name in decl.group(1).split(","))
        lines.append(f"module {cell}_shift ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"  {'output' if pin in outputs else 'input '} {pin};")
        for pin in sorted(outputs):
            lines.append(f"  wire {pin}_model;")
        connections = ", ".join(
            f".{pin}({pin}_model)" if pin in outputs else f".{pin}({pin})" for pin in pins)
        lines.append(f"  {cell} u_model ({connections});")
        for pin in sorted(outputs):
            lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {pin} = {pin}_model;")
        lines.append("endmodule")
        lines.append("")
    target.write_text("\n".join(lines))


def write_netlist(database, work):
    # Every level's final database has the same stem, so the full path is
    # hashed into the name to keep one level from overwriting another.
    tag = hashlib.sha1(str(database.resolve()).encode()).hexdigest()[:10]
    netlist = work / f"{database.stem}_{tag}.v"
    script = work / f"write_{database.stem}_{tag}.tcl"
    netlist.unlink(missing_ok=True)
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1",
                             "-exit", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        raise ScanShiftError(f"cannot write a netlist from {database}:\n"
                             + (result.stdout + result.stderr)[-2000:])
    return netlist


# -----------------------------------------------------------------------------
# Generated testbench parts
# -----------------------------------------------------------------------------
def write_chain_table(chains, width, target):
    cycles = max(row["length"] for row in chains.values()) + EXTRA_CYCLES
    lines = [
        "// Generated by tests/scan/scan_shift.py from the chain report",
        f"localparam integer CHAINS = {width};",
        f"localparam integer CYCLES = {cycles};",
        "",
        "function automatic integer chain_length(input integer chain);",
        "  case (chain)",
    ]
    lines += [f"    {chain}: chain_length = {row['length']};"
              for chain, row in sorted(chains.items())]
    lines += ["    default: chain_length = 0;", "  endcase", "endfunction", "",
              "function automatic integer chain_inversions(input integer chain);",
              "  case (chain)"]
    lines += [f"    {chain}: chain_inversions = {row['inversions']};"
              for chain, row in sorted(chains.items())]
    lines += ["    default: chain_inversions = 0;", "  endcase", "endfunction", ""]
    target.write_text("\n".join(lines))


def write_dut(top, ports, target):
    connections = []
    for name, port in ports.items():
        if port["split"]:
            pins = [(f"\\{name}[{bit}] ", f"[{bit}]") for bit in range(port["width"])]
        else:
            pins = [(name, "")]
        for pin, select in pins:
            if name in DRIVEN:
                value = name + select
            elif port["direction"] == "input":
                value = f"{1 if select else port['width']}'b0"
            else:
                value = ""
            connections.append(f"    .{pin} ({value})")
    lines = [
        "// Generated by tests/scan/scan_shift.py from the netlist ports",
        f"{top} dut (",
        ",\n".join(connections),
        ");",
        "",
    ]
    target.write_text("\n".join(lines))


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
def run(args):
    design, chains = read_report(args.report)
    top = args.top or design
    if top != design:
        raise ScanShiftError(f"report is for {design}, netlist top is {top}")

    work = Path(args.work or ROOT / "build" / "scan" / top).resolve()
    work.mkdir(parents=True, exist_ok=True)
    sources = [write_netlist(Path(path), work) if path.endswith(".odb") else Path(path)
               for path in args.netlist]

    ports = module_ports(sources, top)
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            raise ScanShiftError(f"{top} has no port {name}")
    width = ports["scan_out"]["width"]
    if ports["scan_in"]["width"] != width:
        raise ScanShiftError("scan_in and scan_out differ in width")
    missing = sorted(set(range(width)) - set(chains))
    if missing:
        raise ScanShiftError(f"no chain in the report for scan_out {missing}")
    unknown = sorted(set(chains) - set(range(width)))
    if unknown:
        raise ScanShiftError(f"report chains {unknown} have no scan_out bit")

    used = set()
    netlists = []
    for index, netlist in enumerate(sources):
        copy = work / f"netlist_{index}_{Path(netlist).stem}.v"
        copy_netlist(netlist, copy, used)
        netlists.append(copy)
    write_delay_wrappers(used, work / "flop_delay.v")
    write_chain_table(chains, width, work / "scan_chains.svh")
    write_dut(top, ports, work / "scan_dut.svh")

    # Build
    binary = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb",
               "-I", str(work), str(HARNESS), str(work / "flop_delay.v")]
    command += [str(path) for path in netlists]
    command += [str(path) for path in args.model]
    command += [str(CELL_MODELS / name) for name in STOCK_MODELS]
    build = subprocess.run(command, capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        errors = [line for line in (build.stdout + build.stderr).splitlines()
                  if "sorry: ifnone" not in line]
        raise ScanShiftError("build failed:\n" + "\n".join(errors[-20:]))

    # Simulate
    simulation = subprocess.run(["vvp", "-n", str(binary)], capture_output=True,
                                text=True, cwd=work)
    (work / "simulation.log").write_text(simulation.stdout + simulation.stderr)
    if simulation.returncode != 0 or "scan_shift done" not in simulation.stdout:
        raise ScanShiftError(f"simulation did not finish, see {work / 'simulation.log'}")

    # Judge
    results = {}
    pattern = re.compile(r"^chain (\d+) length (\d+) checked (\d+) errors (\d+) "
                         r"first_error (-?\d+)$")
    for line in simulation.stdout.splitlines():
        match = pattern.match(line.strip())
        if match:
            chain, length, checked, errors, first = map(int, match.groups())
            results[chain] = (length, checked, errors, first)

    failures = 0
    print(f"scan shift of {top}: {len(chains)} chains, {sum(r['length'] for r in chains.values())} flops")
    print(f"{'chain':>5s}  {'domain':8s}  {'length':>6s}  {'checked':>7s}  "
          f"{'errors':>6s}  {'first':>5s}  result")
    for chain in range(width):
        row = chains[chain]
        result = results.get(chain)
        if result is None or result[0] != row["length"]:
            print(f"{chain:5d}  {row['domain']:8s}  {row['length']:6d}  no result  FAIL")
            failures += 1
            continue
        _, checked, errors, first = result
        verdict = "pass" if errors == 0 and checked > 0 else "FAIL"
        failures += verdict != "pass"
        print(f"{chain:5d}  {row['domain']:8s}  {row['length']:6d}  {checked:7d}  "
              f"{errors:6d}  {first if errors else '-':>5}  {verdict}")
    print(f"scan shift of {top}: {'FAIL' if failures else 'PASS'}"
          f" ({width - failures} of {width} chains pass)")
    return failures == 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="scan_shift.py")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist or database after stitching; repeat for "
                             "hardened blocks")
    parser.add_argument("--report", required=True, help="chain report of the level")
    parser.add_argument("--model", action="append", default=[],
                        help="simulation model of a macro")
    parser.add_argument("--top", help="top module, by default the report's design")
    parser.add_argument("--work", help="build folder, by default build/scan/TOP")
    args = parser.parse_args(argv)
    try:
        return 0 if run(args) else 1
    except (ScanShiftError, OSError) as error:
        print(f"scan_shift: FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
