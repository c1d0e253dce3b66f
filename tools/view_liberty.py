#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# view_liberty.py : derated checks and early arcs for tile views
# -----------------------------------------------------------------------------
"""Turn the tile's write_timing_model output into its Liberty view.

The model's setup and hold values are replaced by the ones measured with the
tile's derates, each clock-to-output arc gets an early twin (sdf_cond "early")
that lies below it by the measured spread between the latest and the
earliest path, and every input pin gets a slew limit.
"""

import argparse
import re
import sys
from pathlib import Path

CHECK_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
NOMINAL_TOLERANCE = 5.0


class ViewError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--model", required=True, help="write_timing_model output")
    parser.add_argument("--arcs", required=True, help="arcs measured by view_corner.tcl")
    parser.add_argument("--input-slew-limit", type=float, required=True, help="ps")
    parser.add_argument("--clock-slew-limit", type=float, required=True, help="ps")
    parser.add_argument("--clock-pin", default="rx_clk")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def read_arcs(path):
    checks = {}
    outputs = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise ViewError(f"{path}:{number}: {len(fields)} fields, not 5")
        port, arc, edge, first, second = fields
        try:
            first, second = float(first), float(second)
        except ValueError:
            raise ViewError(f"{path}:{number}: unparsed value") from None
        if arc in ("setup", "hold") and edge in ("rise", "fall"):
            checks[(port, arc, edge)] = (first, second)
        elif arc == "clock_to_output" and edge in ("rise", "fall"):
            if second > first:
                raise ViewError(f"{path}:{number}: earliest path later than the latest")
            outputs[(port, edge)] = (first, second)
        else:
            raise ViewError(f"{path}:{number}: unknown arc {arc} {edge}")
    if not checks or not outputs:
        raise ViewError(f"{path}: {len(checks)} checks and {len(outputs)} output arcs")
    return checks, outputs


def values_of(line):
    match = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', line)
    if not match:
        raise ViewError(f"unparsed values line {line.strip()!r}")
    return [float(item) for item in match.group(1).split(",")]


def with_values(line, values):
    text = ",".join(f"{value:.5f}" for value in values)
    return re.sub(r'values\s*\(\s*"[^"]*"\s*\)', f'values("{text}")', line)


def timing_type(lines):
    for line in lines:
        match = re.match(r'\s*timing_type\s*:\s*"?(\w+)"?\s*;', line)
        if match:
            return match.group(1)
    return "combinational"


def patch_timing(lines, pin, checks, outputs, used, figures):
    """The timing group's lines as written to the view."""
    kind = timing_type(lines)
    if kind in ("setup_rising", "hold_rising"):
        arc = "setup" if kind == "setup_rising" else "hold"
        result = []
        table = None
        for line in lines:
            match = re.match(r"\s*(\w+)\s*\(", line)
            if match and match.group(1) in CHECK_TABLES:
                table = CHECK_TABLES[match.group(1)]
            if "values" in line and table:
                key = (pin, arc, table)
                if key not in checks:
                    raise ViewError(f"pin {pin}: {arc} {table} not measured")
                derated, nominal = checks[key]
                model = values_of(line)
                if len(model) != 1:
                    raise ViewError(f"pin {pin}: {arc} {table} is not a scalar")
                figures["nominal"].append((abs(model[0] - nominal), pin, arc, table, model[0], nominal))
                figures["derate"].append((derated - model[0], pin, arc, table))
                line = with_values(line, [derated])
                used.add(key)
                table = None
            result.append(line)
        return result
    if kind == "rising_edge":
        early = []
        table = None
        for line in lines:
            match = re.match(r"\s*(\w+)\s*\(", line)
            if match and match.group(1) in DELAY_TABLES:
                table = DELAY_TABLES[match.group(1)]
            elif match and match.group(1) in ("rise_transition", "fall_transition"):
                table = None
            if "values" in line and table:
                key = (pin, table)
                if key not in outputs:
                    raise ViewError(f"pin {pin}: clock to output {table} not measured")
                latest, earliest = outputs[key]
                spread = latest - earliest
                figures["spread"].append((spread, pin, table))
                line = with_values(line, [value - spread for value in values_of(line)])
                used.add(key)
                table = None
            early.append(line)
            if re.match(r"\s*timing_type\s*:", line):
                indent = re.match(r"(\s*)", line).group(1)
                early.append(f'{indent}sdf_cond : "early";\n')
        return lines + early
    if kind in ("min_clock_tree_path", "max_clock_tree_path"):
        return lines
    raise ViewError(f"pin {pin}: timing type {kind} not handled")


def convert(options):
    checks, outputs = read_arcs(options.arcs)
    lines = Path(options.model).read_text().splitlines(keepends=True)
    result = []
    used = set()
    figures = {"nominal": [], "derate": [], "spread": []}
    pin = None
    direction = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match:
            pin = match.group(1)
        match = re.match(r"(\s*)direction\s*:\s*(\w+)\s*;", line)
        if match and pin:
            direction[pin] = match.group(2)
            result.append(line)
            if match.group(2) == "input":
                limit = options.clock_slew_limit if pin == options.clock_pin else options.input_slew_limit
                result.append(f"{match.group(1)}max_transition : {limit:.1f};\n")
            index += 1
            continue
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            depth = 0
            group = []
            while True:
                if index >= len(lines):
                    raise ViewError("timing group runs past the end of the model")
                current = lines[index]
                group.append(current)
                depth += current.count("{") - current.count("}")
                index += 1
                if depth == 0:
                    break
            if pin is None:
                raise ViewError("timing group outside a pin")
            result.extend(patch_timing(group, pin, checks, outputs, used, figures))
            continue
        result.append(line)
        index += 1

    unused = [key for key in list(checks) + list(outputs) if key not in used]
    if unused:
        raise ViewError(f"{len(unused)} measured arcs not in the model, first {unused[0]}")
    inputs = [name for name, kind in direction.items() if kind == "input"]
    if options.clock_pin not in inputs:
        raise ViewError(f"the model has no input pin {options.clock_pin}")
    worst_nominal = max(figures["nominal"])
    if worst_nominal[0] > NOMINAL_TOLERANCE:
        raise ViewError(f"pin {worst_nominal[1]} {worst_nominal[2]} {worst_nominal[3]}: model "
                        f"{worst_nominal[4]:.1f} ps, measured {worst_nominal[5]:.1f} ps without derates")
    Path(options.out).write_text("".join(result))

    derates = [item[0] for item in figures["derate"]]
    spreads = max(figures["spread"])
    report = [
        f"view checks             {len(figures['derate'])} replaced by derated values, "
        f"{min(derates):+.1f} to {max(derates):+.1f} ps from the model",
        f"view checks, nominal    within {worst_nominal[0]:.1f} ps of the model (tolerance {NOMINAL_TOLERANCE:.0f} ps)",
        f"view early arcs         {len(figures['spread'])} tables, up to {spreads[0]:.1f} ps below the late "
        f"arc ({spreads[1]} {spreads[2]})",
        f"view slew limits        {len(inputs) - 1} inputs at {options.input_slew_limit:.0f} ps, "
        f"{options.clock_pin} at {options.clock_slew_limit:.0f} ps",
    ]
    Path(options.report).write_text("\n".join(report) + "\n")


def main():
    options = arguments()
    try:
        convert(options)
    except (ViewError, OSError) as error:
        print(f"view_liberty: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
