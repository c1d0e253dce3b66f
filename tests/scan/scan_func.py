#!/usr/bin/env python3
# =============================================================================
# scan_func.py : functional replay of the final netlists under scan data
# =============================================================================
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import (CELL_MODELS, STOCK_MODELS, ScanShiftError, module_ports,
                        write_netlist)

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tb/veranda_dfe_tb.sv"
HARNESS = Path(__file__).resolve().parent / "scan_func_tb.sv"
BENCH_TOP = "veranda_dfe_tb"
RENAMED_TOP = "veranda_dfe_final"
PERIOD_NS = "0.903"

BUILD_SECONDS = 3000
RUN_SECONDS = 1200

# Ports of the top as the bench and tests/scan/scan_func_tb.sv see them
PORTS = {
    "rx_clk": ("input", 1), "rx_rst_n": ("input", 1),
    "hclk": ("input", 1), "hresetn": ("input", 1),
    "ffe_sample": ("input", 512), "ffe_valid": ("input", 1),
    "ffe_err_sign": ("output", 64), "ffe_err_valid": ("output", 1),
    "fec_symbol": ("output", 240), "fec_erase": ("output", 24),
    "fec_valid": ("output", 24),
    "hsel": ("input", 1), "haddr": ("input", 12), "htrans": ("input", 2),
    "hwrite": ("input", 1), "hsize": ("input", 3), "hready": ("input", 1),
    "hwdata": ("input", 32), "hrdata": ("output", 32),
    "hreadyout": ("output", 1), "hresp": ("output", 1),
    "scan_en": ("input", 1), "test_mode": ("input", 1),
    "scan_in": ("input", 72), "scan_out": ("output", 72),
}

# Test pins are driven by the harness, not by the bench
HARNESS_NETS = {"scan_in": "scan_data", "scan_en": "scan_enable",
                "test_mode": "test_enable"}

# The kit's flop primitives update at once under Verilator, so a flop reads
# its neighbour's new value. Flops are therefore replaced by models with
# nonblocking updates, listed here by family. Clock gates keep the kit's model.
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)\w*_ASAP7_75t_R$")
FLOP_FAMILIES = [
    (re.compile(r"^DFFH"), "posedge CLK", "D"),
    (re.compile(r"^DFFL"), "negedge CLK", "D"),
    (re.compile(r"^SDFH"), "posedge CLK", "SE ? SI : D"),
    (re.compile(r"^SDFL"), "negedge CLK", "SE ? SI : D"),
]


class ScanFuncError(Exception):
    pass


# -----------------------------------------------------------------------------
# Case
# -----------------------------------------------------------------------------
def read_values(path):
    if not path.is_file():
        raise ScanFuncError(f"{path} not found")
    values = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            try:
                values.append(int(line, 16))
            except ValueError:
                raise ScanFuncError(f"{path}:{number}: not a hexadecimal value")
    return values


def traffic_middle(folder):
    meta = read_values(folder / "meta.hex")
    if len(meta) != 2:
        raise ScanFuncError(f"{folder / 'meta.hex'}: expected 2 values")
    stimulus = read_values(folder / "stim.hex")
    if len(stimulus) != meta[0]:
        raise ScanFuncError(f"{folder / 'stim.hex'}: {len(stimulus)} values, "
                            f"meta.hex gives {meta[0]}")

    best_first, best_length, first = 0, 0, None
    for cycle, word in enumerate(stimulus + [0]):
        if (word >> 512) & 1:
            if first is None:
                first = cycle
        elif first is not None:
            if cycle - first > best_length:
                best_first, best_length = first, cycle - first
            first = None
    if best_length < 2:
        raise ScanFuncError(f"{folder}: no traffic")
    return meta[0], best_first, best_length, best_first + best_length // 2


# -----------------------------------------------------------------------------
# Netlists and the generated instance
# -----------------------------------------------------------------------------
def check_ports(ports, top):
    problems = []
    for name, (direction, width) in PORTS.items():
        port = ports.get(name)
        if port is None:
            problems.append(f"no port {name}")
        elif port["direction"] != direction or port["width"] != width:
            problems.append(f"{name} is {port['direction']} [{port['width']}], "
                            f"expected {direction} [{width}]")
    problems += [f"unexpected port {name}" for name in ports if name not in PORTS]
    if problems:
        raise ScanFuncError(f"{top}: " + ", ".join(problems))


def copy_netlist(source, target, used):
    text = Path(source).read_text()
    text = re.sub(r"^(\s*)(\w+_ASAP7_75t)_(?:L|SL)(\s)", r"\1\2_R\3", text,
                  flags=re.MULTILINE)

    def rename(match):
        cell = match.group(2)
        if SEQUENTIAL.match(cell):
            used.add(cell)
            return f"{match.group(1)}{cell}_func{match.group(3)}"
        return match.group(0)

    text = re.sub(r"^(\s*)(\w+_ASAP7_75t_R)(\s)", rename, text, flags=re.MULTILINE)
    target.write_text(text)


def cell_pins(source, cell):
    match = re.search(r"^module\s+" + cell + r"\s*\(([^)]*)\);(.*?)^endmodule",
                      source, flags=re.MULTILINE | re.DOTALL)
    if match is None:
        raise ScanFuncError(f"no model of {cell} in {CELL_MODELS}")
    pins = [pin.strip() for pin in match.group(1).split(",")]
    outputs = set()
    for declaration in re.finditer(r"^\s*output\s+([^;]+);", match.group(2), re.MULTILINE):
        outputs.update(name.strip() for name in declaration.group(1).split(","))
    if len(outputs) != 1:
        raise ScanFuncError(f"{cell} has {len(outputs)} outputs")
    return pins, outputs.pop()


def cell_behaviour(cell):
    for family, edge, data in FLOP_FAMILIES:
        if family.match(cell):
            return [f"  always @({edge}) state <= {data};"]
    if cell.startswith("DFFASRHQN"):
        # The kit's model lets SETN win when both are low
        return ["  always @(posedge CLK or negedge RESETN or negedge SETN)",
                "    if (!SETN) state <= 1'b1;",
                "    else if (!RESETN) state <= 1'b0;",
                "    else state <= D;"]
    if cell.startswith("DHL"):
        return ["  always_latch if (CLK) state <= D;"]
    if cell.startswith("DLL"):
        return ["  always_latch if (!CLK) state <= D;"]
    raise ScanFuncError(f"no functional model for {cell}")


def write_cell_models(cells, target):
    source = (CELL_MODELS / "asap7sc7p5t_SEQ_RVT_TT_220101.v").read_text()
    lines = [
        "// Generated by tests/scan/scan_func.py: flops with nonblocking updates",
        "`timescale 1ns/1ps",
        "",
    ]
    for cell in sorted(cells):
        pins, output = cell_pins(source, cell)
        lines.append(f"module {cell}_func ({', '.join(pins)});")
        lines += [f"  {'output' if pin == output else 'input '} {pin};" for pin in pins]
        lines.append("  reg state;")
        lines += cell_behaviour(cell)
        inverted = output.endswith("N")
        lines.append(f"  assign {output} = {'~' if inverted else ''}state;")
        lines += ["endmodule", ""]
    target.write_text("\n".join(lines))


def rename_top(netlists, top):
    header = re.compile(r"^(\s*module\s+)" + re.escape(top) + r"\b", re.MULTILINE)
    renamed = 0
    for netlist in netlists:
        text = netlist.read_text()
        text, count = header.subn(r"\g<1>" + RENAMED_TOP, text)
        if count:
            netlist.write_text(text)
            renamed += count
    if renamed != 1:
        raise ScanFuncError(f"module {top} defined {renamed} times in the netlists")


def write_instance(ports, target):
    connections = []
    for name, port in ports.items():
        net = HARNESS_NETS.get(name, name)
        if port["split"]:
            connections += [f"    .\\{name}[{bit}] ({net}[{bit}])"
                            for bit in range(port["width"])]
        else:
            connections.append(f"    .{name} ({net})")
    target.write_text("\n".join([
        "// Generated by tests/scan/scan_func.py from the netlist ports",
        f"{RENAMED_TOP} u_final (",
        ",\n".join(connections),
        ");",
        "",
    ]))


# -----------------------------------------------------------------------------
# Build and runs
# -----------------------------------------------------------------------------
def run_tool(command, log, seconds, cwd=None):
    if shutil.which(command[0]) is None:
        raise ScanFuncError(f"{command[0]} not found on PATH")
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True,
                                timeout=seconds, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise ScanFuncError(f"{command[0]} timed out after {seconds} s")
    log.write_text(result.stdout + result.stderr)
    return result, time.monotonic() - start


def build(work, netlists, models):
    binary = work / "obj" / f"V{BENCH_TOP}"
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", BENCH_TOP, "--Mdir", str(work / "obj"),
               "-I" + str(work), str(BENCH), str(HARNESS), str(work / "flop_models.v")]
    command += [str(path) for path in netlists + models]
    command += [str(CELL_MODELS / name) for name in STOCK_MODELS]
    result, seconds = run_tool(command, work / "build.log", BUILD_SECONDS)
    if result.returncode != 0 or not binary.exists():
        tail = (result.stdout + result.stderr).splitlines()[-20:]
        raise ScanFuncError(f"Verilator build failed, see {work / 'build.log'}:\n"
                            + "\n".join(tail))
    return binary, seconds


# Summary lines of the harness
SUMMARY = {
    "cycles": re.compile(r"^SCAN_FUNC cycles (\d+) pulse (-?\d+) pulse_edges (\d+)$"),
    "scan": re.compile(r"^SCAN_FUNC scan_in bits (\d+) of 72 toggles (\d+)$"),
    "core": re.compile(r"^SCAN_FUNC core bits (\d+) of 353 toggles (\d+)$"),
    "ahb": re.compile(r"^SCAN_FUNC ahb bits (\d+) of 34 toggles (\d+)$"),
}
PORT_LINE = re.compile(r"^SCAN_FUNC port (\w+) (\d+) of (\d+)$")
TRAFFIC_PORTS = ["ffe_err_valid", "ffe_err_sign", "fec_valid", "fec_symbol"]


def simulate(binary, work, name, case, cases, plusargs):
    log = work / f"{name}.log"
    command = [str(binary), f"+test={case}", f"+cases={cases}"] + plusargs
    command.append(f"+period_ns={PERIOD_NS}")
    result, seconds = run_tool(command, log, RUN_SECONDS, cwd=ROOT)
    lines = (result.stdout + result.stderr).splitlines()

    outcome = {"name": name, "seconds": seconds,
               "status": result.returncode, "passed": "BENCH PASS" in lines,
               "failed": "BENCH FAIL" in lines, "case_cycles": None,
               "differing": 0, "first_mismatch": None,
               "mismatches": 0, "errors": 0}
    case_line = re.compile(r"^" + re.escape(case) + r": (\d+) cycles, \d+ operations$")
    differ_line = re.compile(r"^" + re.escape(case) + r": (\d+) of \d+ cycles differ")
    for line in lines:
        for key, pattern in SUMMARY.items():
            match = pattern.match(line)
            if match:
                outcome[key] = tuple(int(value) for value in match.groups())
        if case_line.match(line):
            outcome["case_cycles"] = int(case_line.match(line).group(1))
        elif differ_line.match(line):
            outcome["differing"] = int(differ_line.match(line).group(1))
        elif line.startswith("MISMATCH cycle "):
            outcome["mismatches"] += 1
            if outcome["first_mismatch"] is None:
                outcome["first_mismatch"] = int(line.split()[2])
        elif line.startswith("ERROR") or line.startswith("%Error"):
            outcome["errors"] += 1
    outcome["ports"] = {match.group(1): (int(match.group(2)), int(match.group(3)))
                        for match in map(PORT_LINE.match, lines) if match}
    missing = [key for key in SUMMARY if key not in outcome]
    if missing:
        raise ScanFuncError(f"{name} run printed no {', '.join(missing)} summary, "
                            f"see {log}")
    if outcome["case_cycles"] is None:
        raise ScanFuncError(f"{name} run did not load case {case}, see {log}")
    return outcome


# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------
def judge_normal(run, cycles):
    problems = []
    if run["status"] != 0:
        problems.append(f"exit status {run['status']}")
    if not run["passed"] or run["failed"]:
        problems.append("the bench did not pass")
    if run["mismatches"] or run["differing"] or run["errors"]:
        problems.append(f"{run['differing']} cycles differ from the vectors, "
                        f"{run['errors']} error lines")
    if run["cycles"][0] != cycles:
        problems.append(f"{run['cycles'][0]} cycles compared, the case has {cycles}")
    if run["cycles"][2] != 0:
        problems.append("scan_en was raised")
    if run["scan"][0] != 72 or run["scan"][1] == 0:
        problems.append(f"scan_in toggled in {run['scan'][0]} of 72 bits")
    if run["core"][1] == 0:
        problems.append("no core output toggled")
    silent = [port for port in TRAFFIC_PORTS if run["ports"].get(port, (0, 0))[0] == 0]
    if silent:
        problems.append(f"no traffic seen at {', '.join(silent)}")
    return problems


def judge_control(run, cycles):
    problems = []
    if run["status"] != 0:
        problems.append(f"exit status {run['status']}, not a completed run")
    if run["cycles"][2] != 1:
        problems.append(f"scan_en high at {run['cycles'][2]} rx_clk edges, expected 1")
    if run["cycles"][0] != cycles:
        problems.append(f"{run['cycles'][0]} cycles compared, the case has {cycles}")
    if run["passed"] or not run["failed"]:
        problems.append("the bench passed")
    if run["differing"] == 0 or run["mismatches"] == 0:
        problems.append("no output differed from the vectors")
    elif run["first_mismatch"] <= run["cycles"][1]:
        problems.append(f"first difference in cycle {run['first_mismatch']}, "
                        f"not after the pulse in cycle {run['cycles'][1]}")
    return problems


def report(top, case, cycles, pulse, runs, build_seconds):
    print(f"scan func of {top}: case {case}, {cycles} cycles, "
          f"scan_en pulse of the control in cycle {pulse}, build {build_seconds:.0f} s")
    print(f"{'run':8s}  {'cycles':>6s}  {'scan_in':>7s}  {'toggles':>8s}  "
          f"{'outputs':>7s}  {'toggles':>8s}  {'ahb':>5s}  {'toggles':>7s}  "
          f"{'differ':>6s}  {'first':>5s}  {'time':>6s}  result")
    for run in runs:
        first = run["first_mismatch"] if run["first_mismatch"] is not None else "-"
        print(f"{run['name']:8s}  {run['cycles'][0]:6d}  {run['scan'][0]:4d}/72  "
              f"{run['scan'][1]:8d}  {run['core'][0]:3d}/353  {run['core'][1]:8d}  "
              f"{run['ahb'][0]:2d}/34  {run['ahb'][1]:7d}  {run['differing']:6d}  "
              f"{first:>5}  {run['seconds']:5.0f}s  {run['verdict']}")
        if run["name"] == "normal":
            print("    bits toggled: " + ", ".join(
                f"{port} {bits}/{width}" for port, (bits, width) in run["ports"].items()))
        for problem in run["problems"]:
            print(f"    {problem}")


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
def run(args):
    top = args.top
    cases = Path(args.cases).resolve()
    cycles, traffic_first, traffic_length, middle = traffic_middle(cases / args.case)
    pulse = middle if args.pulse is None else args.pulse
    if not traffic_first <= pulse < traffic_first + traffic_length:
        raise ScanFuncError(f"pulse cycle {pulse} is outside the traffic in cycles "
                            f"{traffic_first} to {traffic_first + traffic_length - 1}")

    work = Path(args.work or ROOT / "build" / "scan_func" / top).resolve()
    work.mkdir(parents=True, exist_ok=True)
    sources = [write_netlist(Path(path), work) if path.endswith(".odb") else Path(path)
               for path in args.netlist]
    models = [Path(path).resolve() for path in args.model]
    for path in sources + models + [BENCH, HARNESS]:
        if not path.is_file():
            raise ScanFuncError(f"{path} not found")

    ports = module_ports(sources, top)
    check_ports(ports, top)

    used = set()
    netlists = []
    for index, netlist in enumerate(sources):
        copy = work / f"netlist_{index}_{netlist.stem}.v"
        copy_netlist(netlist, copy, used)
        netlists.append(copy)
    rename_top(netlists, top)
    write_cell_models(used, work / "flop_models.v")
    write_instance(ports, work / "scan_func_dut.svh")

    binary, build_seconds = build(work, netlists, models)

    # Normal run, then one scan_en pulse in mid-traffic, which must be caught
    seed = [f"+scan_seed={args.seed}"]
    normal = simulate(binary, work, "normal", args.case, cases, seed)
    control = simulate(binary, work, "control", args.case, cases,
                       seed + [f"+scan_en_pulse={pulse}"])
    normal["problems"] = judge_normal(normal, cycles)
    normal["verdict"] = "FAIL" if normal["problems"] else "pass"
    control["problems"] = judge_control(control, cycles)
    control["verdict"] = "FAIL" if control["problems"] else "fails, as it must"

    report(top, args.case, cycles, pulse, [normal, control], build_seconds)
    passed = not normal["problems"] and not control["problems"]
    print(f"scan func of {top}: {'PASS' if passed else 'FAIL'}")
    return passed


def main(argv=None):
    parser = argparse.ArgumentParser(prog="scan_func.py")
    parser.add_argument("--netlist", action="append", required=True,
                        help="final netlist or database; repeat for hardened blocks")
    parser.add_argument("--model", action="append", default=[],
                        help="simulation model of a macro")
    parser.add_argument("--top", default="veranda_dfe", help="top module")
    parser.add_argument("--case", default="adapt", help="vector case in the cases folder")
    parser.add_argument("--cases", default=str(ROOT / "tests/cases"), help="cases folder")
    parser.add_argument("--pulse", type=int,
                        help="control run's scan_en cycle, by default the middle "
                             "of the longest traffic stretch")
    parser.add_argument("--seed", type=int, default=1, help="seed of the scan data")
    parser.add_argument("--work", help="build folder, by default build/scan_func/TOP")
    args = parser.parse_args(argv)
    try:
        return 0 if run(args) else 1
    except (ScanFuncError, ScanShiftError, OSError) as error:
        print(f"scan_func: FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
