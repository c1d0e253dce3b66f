#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_sdc.py : hand-off SDC of each mode and corner
# -----------------------------------------------------------------------------
"""Write veranda_dfe_MODE_CORNER.sdc, the top's constraints expanded on the final layout.

Each mode and corner is one openroad session that loads the final database
and the hand-off SPEF and reads the sign-off SDC as sign-off reads it, with
the helper, SIGNOFF_MODE and the clock tree built. OpenSTA's write_sdc then
writes what the timer holds, so the port budgets carry the register that the
helper chose at that corner as their -reference_pin, and the file sources
nothing.
"""

import argparse
import re
import sys
from pathlib import Path

from timing_common import (ROLES, ROOT, SDC_HELPER, SRAM_LIB, TOP, CheckFailed, cell_libraries,
                           corner_path, fresh_folder, need_file, run_session, write_job)

SESSION_TCL = ROOT / "tools" / "handoff_sdc.tcl"
MODES       = ["func", "shift"]

# A flat layout's slash is part of a name. Sign-off then reads the SPEF with
# a bar as the divider, and so do these sessions.
NAME_WITH_SLASH = re.compile(r"^\*\d+ \S*[^\\\s]/")


# =============================================================================
# Sessions
# =============================================================================
def layout_spef(source, work):
    """The SPEF as an openroad session on the database reads it."""
    source = need_file(source, "SPEF")
    with open(source, errors="replace") as reader:
        for line in reader:
            if line.startswith("*D_NET"):
                return source
            if NAME_WITH_SLASH.match(line):
                break
        else:
            return source
    copy = Path(work) / "spef" / f"{source.stem}_bar.spef"
    copy.parent.mkdir(parents=True, exist_ok=True)
    stat = source.stat()
    stamp = copy.with_suffix(".source")
    tag = f"{source.resolve()} {stat.st_size} {stat.st_mtime_ns}"
    if copy.is_file() and stamp.is_file() and stamp.read_text() == tag:
        return copy
    partial = copy.with_suffix(".part")
    with open(source, errors="replace") as reader, open(partial, "w") as writer:
        for line in reader:
            writer.write("*DIVIDER |\n" if line.startswith("*DIVIDER") else line)
    partial.rename(copy)
    stamp.write_text(tag)
    return copy


def libraries(work, corner, macro_libs):
    return [str(path) for path in cell_libraries(work, corner)] + [
        str(corner_path(pattern, corner, "macro Liberty")) for pattern in macro_libs]


def session(folder, settings, timeout):
    """Run one session in a fresh folder; the port slacks land in folder/ports.tsv."""
    folder = fresh_folder(folder)
    settings = dict(settings, out=str(folder.resolve()), root=str(ROOT))
    for key in ("odb", "netlist", "spef", "helper", "write"):
        settings.setdefault(key, "")
    tool = "openroad" if settings["reader"] == "odb" else "sta"
    job = write_job(folder / "job.tcl", settings)
    return run_session(job, SESSION_TCL, folder / f"{tool}.log", timeout, tool=tool)


def signoff_session(folder, options, work, mode, corner, spef, write=""):
    """The sign-off SDC read with the helper on the final database."""
    return session(folder, {
        "reader": "odb", "odb": str(need_file(options.odb, "final database").resolve()),
        "top": options.top, "libs": libraries(work, corner, options.macro_lib),
        "spef": str(layout_spef(spef, work).resolve()),
        "helper": str(need_file(SDC_HELPER, "sign-off SDC helper")),
        "sdc": [str(need_file(sdc, "sign-off SDC").resolve()) for sdc in options.sdc],
        "mode": mode, "corner": corner, "role": ROLES[corner], "write": write,
    }, options.timeout)


# =============================================================================
# Written file
# =============================================================================
# The commands that write_sdc writes, and a few more of the SDC standard
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_groups",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_propagated_clock",
    "set_clock_gating_check", "set_input_delay", "set_output_delay", "set_false_path",
    "set_multicycle_path", "set_max_delay", "set_min_delay", "group_path", "set_disable_timing",
    "set_case_analysis", "set_logic_zero", "set_logic_one", "set_sense", "set_data_check",
    "set_load", "set_driving_cell", "set_input_transition", "set_fanout_load",
    "set_port_fanout_number", "set_timing_derate", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_min_pulse_width", "set_operating_conditions", "set_wire_load_mode",
    "set_wire_load_model", "set_ideal_network", "set_resistance",
}
MACHINE_PATH = re.compile(r"(?:^|[\s{\"\[])(/[\w.-]+/|~)")


def problems(text):
    """What stops a written SDC from standing alone, one line each."""
    found = []
    delays = 0
    statement = ""
    for number, line in enumerate(text.splitlines(), 1):
        if MACHINE_PATH.search(line):
            found.append(f"line {number} names a path of this machine")
        if not statement:
            start = number
        statement += line
        if line.endswith("\\"):
            statement = statement[:-1] + " "
            continue
        words = statement.split()
        statement = ""
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in SDC_COMMANDS:
            found.append(f"line {start} runs {words[0]}, which is no SDC command")
        if words[0] in ("set_input_delay", "set_output_delay"):
            delays += 1
            if "-reference_pin" not in words:
                found.append(f"line {start} is a port delay without -reference_pin")
    if not delays:
        found.append("no set_input_delay or set_output_delay")
    return found


def body(path):
    """write_sdc's text less its banner, which names the tool alone."""
    lines = need_file(path, "written SDC").read_text().splitlines()
    while lines and (lines[0].startswith("#") or not lines[0].strip()):
        lines.pop(0)
    return "\n".join(lines) + "\n"


def header(top, mode, corner, sdc):
    return "\n".join([
        f"# {top} in the {mode} mode at {corner}: {' '.join(sdc)} with SIGNOFF_MODE {mode},",
        f"# as OpenSTA holds it on the final layout, written by write_sdc in make handoff.",
        f"# Each port delay counts from the clock arrival at its -reference_pin, the",
        f"# register nearest the mean arrival of its clock at {corner}. Sign-off finds",
        f"# that register at each corner apart, so each corner has a file of its own.",
        f"# Sign-off times it with on-chip variation and recovery and removal checks on.",
        "",
    ]) + "\n"


REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{(\S+)\}\]")


def references(text):
    """{clock: set of reference pins} of the port delays."""
    found = {}
    for match in REFERENCE.finditer(text):
        found.setdefault(match[1], set()).add(match[2])
    return found


def arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--odb", default="build/veranda_dfe/6_final.odb")
    parser.add_argument("--spef", default="build/veranda_dfe/handoff/veranda_dfe.spef")
    parser.add_argument("--macro-lib", nargs="*", default=[str(SRAM_LIB), "build/dfe_lane/views/dfe_lane_{corner}.lib"])
    parser.add_argument("--sdc", nargs="+", default=["constraints/veranda_dfe.sdc"])
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], choices=sorted(ROLES))
    parser.add_argument("--work", default="build/handoff_sdc/write")
    parser.add_argument("--out", required=True, help="folder of the written files")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    return parser.parse_args()


def main():
    options = arguments()
    work = (ROOT / options.work).resolve()
    out = ROOT / options.out
    try:
        for mode in options.modes:
            for corner in options.corners:
                folder = work / f"{mode}_{corner}"
                seconds = signoff_session(folder, options, work, mode, corner, options.spef,
                                          str(folder.resolve() / "raw.sdc"))
                text = header(options.top, mode, corner, options.sdc) + body(folder / "raw.sdc")
                found = problems(text)
                if found:
                    raise CheckFailed(f"{mode} {corner}: " + "; ".join(found[:5]))
                target = Path(options.out) / f"{options.top}_{mode}_{corner}.sdc"
                (ROOT / target).write_text(text)
                pins = ", ".join(f"{clock} at {' '.join(sorted(names))}"
                                 for clock, names in sorted(references(text).items()))
                print(f"handoff_sdc: {target} in {seconds:.0f} s, {pins}")
    except CheckFailed as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
