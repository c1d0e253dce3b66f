#!/usr/bin/env python3
# =============================================================================
# xstate.py : unknown-state run of the elaborated top
# =============================================================================
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HARNESS = Path(__file__).resolve().parent / "xstate_tb.sv"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
TOP = "veranda_dfe"

RTL = (["rtl/veranda_pkg.sv"]
       + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl/lib").glob("*.sv"))
       + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl/lane").glob("*.sv"))
       + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl/top").glob("*.sv")))
SRAM_MODEL = ROOT / "tb/models/fakeregfile_64x64.v"
SRAM_LIBERTY = PLATFORM / "lib/NLDM/fakeregfile_64x64.lib"
CELL_LIBERTY = PLATFORM / "lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
CELL_MODEL = PLATFORM / "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

ELABORATE_SECONDS = 600
BUILD_SECONDS = 600
SIMULATE_SECONDS = 900

CHECKS = ["rx_outputs_in_reset", "ahb_outputs_in_reset", "rx_outputs_before_traffic",
          "ffe_err_valid", "fec_valid", "fec_erase", "hreadyout", "hresp",
          "ffe_err_sign", "fec_symbol", "hrdata"]


class XstateError(Exception):
    pass


def run_tool(command, log, seconds, cwd=None):
    if shutil.which(command[0]) is None:
        raise XstateError(f"{command[0]} not found on PATH")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds,
                                cwd=cwd)
    except subprocess.TimeoutExpired:
        raise XstateError(f"{command[0]} timed out after {seconds} s, see {log}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).splitlines()[-20:]
        raise XstateError(f"{command[0]} failed ({result.returncode}), see {log}:\n"
                          + "\n".join(tail))
    return result.stdout + result.stderr


# -----------------------------------------------------------------------------
# Elaboration
# -----------------------------------------------------------------------------
# Icarus cannot read the lane RTL (unpacked-array port slices), so Yosys
# elaborates it with read_slang into a flat netlist of processes, muxes and
# always blocks. No technology mapping is done, so every flop keeps its
# Verilog start value of X. Case statements become mux trees, whose ternary
# operators merge an unknown select the way gates would.
def elaborate(work):
    for path in [ROOT / name for name in RTL] + [SRAM_LIBERTY, CELL_LIBERTY]:
        if not path.is_file():
            raise XstateError(f"{path} not found")
    netlist = work / f"{TOP}_elaborated.v"
    script = work / "elaborate.ys"
    script.write_text("\n".join([
        f"read_liberty -lib {CELL_LIBERTY}",
        f"read_liberty -lib {SRAM_LIBERTY}",
        f"read_slang --top {TOP} " + " ".join(str(ROOT / name) for name in RTL),
        f"hierarchy -check -top {TOP}",
        "proc",
        "pmuxtree",
        "bwmuxmap",
        "opt_clean",
        "stat",
        f"write_verilog -noattr {netlist}",
        "",
    ]))
    run_tool(["yosys", "-q", "-l", str(work / "elaborate.log"), "-s", str(script)],
             work / "elaborate.out", ELABORATE_SECONDS)
    if not netlist.is_file() or netlist.stat().st_size == 0:
        raise XstateError(f"yosys wrote no netlist {netlist}")
    text = netlist.read_text()
    flops = len(re.findall(r"^\s*always @\(posedge", text, re.MULTILINE))
    if flops == 0:
        raise XstateError(f"{netlist} holds no flops")
    return netlist, flops


# A run-time copy of the netlist in which one register loses its reset: the
# reset mux in front of its D input is replaced by the mux's data arm.
def drop_reset(netlist, register, target):
    text = netlist.read_text()
    name = re.escape("\\" + register)
    assignment = re.search(rf"^\s*{name}\s+<=\s*(\S+?)\s*;", text, re.MULTILINE)
    if assignment is None:
        raise XstateError(f"register {register} not found in {netlist}")
    data = re.escape(assignment.group(1))
    constant = r"\d+'[hbd][0-9a-fA-FxX]+"
    mux = re.compile(rf"^(\s*assign\s+{data}\s*=\s*)(\S+?)\s*\?\s*(.+?)\s*:\s*(.+?)\s*;\s*$",
                     re.MULTILINE)
    match = mux.search(text)
    if match is None:
        raise XstateError(f"no reset mux in front of {register}")
    high, low = match.group(3), match.group(4)
    if re.fullmatch(constant, low) and not re.fullmatch(constant, high):
        kept = high
    elif re.fullmatch(constant, high) and not re.fullmatch(constant, low):
        kept = low
    else:
        raise XstateError(f"mux in front of {register} has no single constant arm: "
                          f"{match.group(0).strip()}")
    edited = text[:match.start()] + f"{match.group(1)}{kept};" + text[match.end():]
    target.write_text(edited)
    return match.group(0).strip(), f"assign {assignment.group(1)} = {kept};"


# A run-time copy of the SRAM model whose words start unknown, as at
# power-up, instead of random
def unknown_sram(target):
    text = SRAM_MODEL.read_text()
    edited, count = re.subn(r"^\s*initial\s+begin\b.*?^\s*end\s*$", "", text,
                            count=1, flags=re.MULTILINE | re.DOTALL)
    if count != 1:
        raise XstateError(f"no initial block to remove in {SRAM_MODEL}")
    target.write_text(edited)
    return target


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
def simulate(netlist, work, plusargs, sram_model=SRAM_MODEL):
    if not sram_model.is_file() or not CELL_MODEL.is_file():
        raise XstateError(f"{sram_model} or {CELL_MODEL} not found")
    binary = work / "xstate.vvp"
    if shutil.which("iverilog") is None:
        raise XstateError("iverilog not found on PATH")
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "xstate_tb",
               str(HARNESS), str(netlist), str(sram_model), str(CELL_MODEL)]
    try:
        build = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        raise XstateError(f"iverilog timed out after {BUILD_SECONDS} s")
    (work / "build.log").write_text(build.stdout + build.stderr)
    # The kit's flop models give three known "sorry: ifnone" notes, and any
    # other message of the compiler fails the run.
    messages = [line for line in (build.stdout + build.stderr).splitlines()
                if line.strip() and "sorry: ifnone" not in line]
    if build.returncode != 0 or not binary.is_file() or messages:
        raise XstateError("iverilog failed or warned:\n" + "\n".join(messages[-20:]))
    output = run_tool(["vvp", "-n", str(binary)] + plusargs, work / "simulation.log",
                      SIMULATE_SECONDS, cwd=work)
    return output


def judge(output, log):
    checks = {}
    traffic = ahb = end = None
    done = False
    pattern = {
        "end": re.compile(r"^xstate end (\w+) time_ns ([\d.]+) rx_reset_edges (\d+) "
                          r"hclk_reset_edges (\d+)$"),
        "check": re.compile(r"^xstate check (\w+) samples (\d+) unknown (\d+) wrong (\d+) "
                            r"first_ns (-?[\d.]+)$"),
        "traffic": re.compile(r"^xstate traffic rx_cycles (\d+) err_valid_samples (\d+) "
                              r"fec_all_valid_samples (\d+)$"),
        "ahb": re.compile(r"^xstate ahb transfers (\d+) mismatches (\d+) timeouts (\d+)$"),
    }
    finish = re.compile(r"^\S+: \$finish called at \d+ \(1ps\)$")
    for number, line in enumerate(output.splitlines(), 1):
        line = line.strip()
        if not line or finish.match(line) or line.startswith(("xstate setup", "xstate note")):
            continue
        if line == "xstate done":
            done = True
        elif match := pattern["end"].match(line):
            end = match.groups()
        elif match := pattern["check"].match(line):
            name, samples, unknown, wrong, first = match.groups()
            checks[name] = (int(samples), int(unknown), int(wrong), float(first))
        elif match := pattern["traffic"].match(line):
            traffic = tuple(map(int, match.groups()))
        elif match := pattern["ahb"].match(line):
            ahb = tuple(map(int, match.groups()))
        else:
            raise XstateError(f"{log}:{number}: cannot parse '{line}'")
    if not done or end is None or traffic is None or ahb is None:
        raise XstateError(f"simulation gave no complete report, see {log}")
    missing = [name for name in CHECKS if name not in checks]
    if missing:
        raise XstateError(f"no result for {', '.join(missing)} in {log}")

    failures = []
    if end[0] != "complete":
        failures.append(f"run ended by the {end[0]} at {end[1]} ns")
    print(f"{'check':26s}  {'samples':>7s}  {'unknown':>7s}  {'wrong':>5s}  {'first ns':>8s}  result")
    for name in CHECKS:
        samples, unknown, wrong, first = checks[name]
        bad = samples == 0 or unknown or wrong
        if bad:
            failures.append(name)
        first_text = f"{first:8.3f}" if first >= 0 else f"{'-':>8s}"
        print(f"{name:26s}  {samples:7d}  {unknown:7d}  {wrong:5d}  {first_text}  "
              f"{'FAIL' if bad else 'pass'}")
    cycles, err_valid, fec_valid = traffic
    transfers, mismatches, timeouts = ahb
    print(f"traffic: {cycles} rx_clk cycles after release, ffe_err_valid high in {err_valid}, "
          f"all fec_valid high in {fec_valid}")
    print(f"ahb: {transfers} transfers, {mismatches} mismatches, {timeouts} time-outs")
    print(f"reset edges: {end[2]} rx_clk, {end[3]} hclk")
    if err_valid == 0 or fec_valid == 0:
        failures.append("traffic never reached the outputs")
    if mismatches or timeouts:
        failures.append("ahb responses")
    return failures


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(prog="xstate.py")
    parser.add_argument("--work", default=str(ROOT / "build/xstate"),
                        help="build folder, by default build/xstate")
    parser.add_argument("--drop-reset", action="append", default=[], metavar="REGISTER",
                        help="also run a copy with the reset of REGISTER removed, "
                             "which must fail (for example u_ahb.hreadyout)")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="plusarg for the clean run, for example +rx_reset_ns=0")
    args = parser.parse_args(argv)
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    results = []
    try:
        netlist, flops = elaborate(work)
        print(f"xstate: {netlist.name}, {flops} flop processes")

        # Clean runs, with the SRAM model as it is and with unknown words
        plusargs = f", {' '.join(args.plusarg)}" if args.plusarg else ""
        for label in ("clean", "clean_sram_unknown"):
            run_dir = work / label
            run_dir.mkdir(exist_ok=True)
            if label == "clean":
                sram_model = SRAM_MODEL
                print(f"\nrun {label}: elaborated RTL{plusargs}")
            else:
                sram_model = unknown_sram(run_dir / "fakeregfile_64x64_unknown.v")
                print(f"\nrun {label}: elaborated RTL, SRAM words start unknown{plusargs}")
            output = simulate(netlist, run_dir, args.plusarg, sram_model)
            failures = judge(output, run_dir / "simulation.log")
            results.append((label, "pass", failures))

        # Copies without one reset, which must fail
        for register in args.drop_reset:
            label = f"no_reset_{register.replace('.', '_')}"
            run_dir = work / label
            run_dir.mkdir(exist_ok=True)
            copy = run_dir / f"{TOP}_{label}.v"
            before, after = drop_reset(netlist, register, copy)
            print(f"\nrun {label}: {before}  ->  {after}")
            output = simulate(copy, run_dir, [])
            failures = judge(output, run_dir / "simulation.log")
            results.append((label, "fail", failures))
    except (XstateError, OSError) as error:
        print(f"xstate: FAIL: {error}", file=sys.stderr)
        return 1

    # A clean run must pass, and every copy without a reset must be caught.
    print()
    bad = 0
    for label, expected, failures in results:
        outcome = "fail" if failures else "pass"
        verdict = "as expected" if outcome == expected else "NOT AS EXPECTED"
        bad += outcome != expected
        detail = f" ({', '.join(failures)})" if failures else ""
        print(f"xstate {label}: {outcome}{detail}, {verdict}")
    print(f"xstate: {'FAIL' if bad else 'PASS'}")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
