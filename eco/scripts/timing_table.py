#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# timing_table.py : sign-off slack of two runs, side by side
# -----------------------------------------------------------------------------
"""Write an RST table of the worst slack and the total negative slack of
each timing check, mode and corner, from the report.json of two sign-off
runs (before and after an ECO).

Sign-off gives the total only where endpoints miss ("N of M endpoints miss,
by X ns in all"); a check that passes has none. A check that a report lacks,
or a line that does not parse, stops the script.
"""
import argparse
import json
import re
import sys

CHECKS = ("setup", "hold", "output_setup", "output_hold", "recovery")
LINE = re.compile(r"^(-?[0-9.eE+-]+) ns \(at least 0\)(?:.*; (\d+) of (\d+) endpoints miss, by ([0-9.eE+-]+) ns in all)?")


def slacks(path):
    with open(path) as handle:
        report = json.load(handle)
    found = {}
    for item in report["checks"]["slack"]["items"]:
        parts = item["name"].split("/")
        if parts[0] not in CHECKS:
            continue
        if len(parts) != 3:
            raise SystemExit(f"timing_table: {path}: cannot read the name '{item['name']}'")
        check, mode, corner = parts
        match = LINE.match(item["text"])
        if match is None:
            raise SystemExit(f"timing_table: {path}: cannot read '{item['name']}: {item['text']}'")
        worst = float(match.group(1)) * 1000
        total = -float(match.group(4)) * 1000 if match.group(4) else 0.0
        found[(mode, corner, check)] = (worst, total, int(match.group(2) or 0))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="report.json of the run before")
    parser.add_argument("after", help="report.json of the run after")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--checks", nargs="+", default=list(CHECKS), choices=CHECKS)
    args = parser.parse_args()
    before = slacks(args.before)
    after = slacks(args.after)
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            for check in args.checks:
                key = (mode, corner, check)
                if key not in before or key not in after:
                    raise SystemExit(f"timing_table: no {check}/{mode}/{corner} in both reports")
                cells = [mode, corner, check]
                for worst, total, misses in (before[key], after[key]):
                    cells += [f"{worst:+.1f}", f"{total:.1f}" + (f" ({misses})" if misses else "")]
                rows.append(cells)
    header = ["mode", "corner", "check", "WNS before", "TNS before", "WNS after", "TNS after"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    out.append(rule)
    sys.stdout.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
