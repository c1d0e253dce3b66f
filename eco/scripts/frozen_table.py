#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# frozen_table.py : frozen table of an ECO from its plan
# -----------------------------------------------------------------------------
"""Write the [frozen] table that sign-off compares with the committed one.

The new flops are new clock sinks. A register that synthesis named anew is
a start cell that left under its old name and a clock sink that came under
its new one. The removed cells are start gates whose every load moved to the
patch. Filler counts as no change, so it is not listed.
"""
import argparse
import json


def toml_list(names):
    return "[\n" + "".join(f'    "{name}",\n' for name in names) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--start", required=True, help="start database, as sign-off reads it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", required=True, help="name of the change")
    args = parser.parse_args()
    with open(args.plan) as handle:
        plan = json.load(handle)
    flops = sorted(entry["name"] for entry in plan["cells"] if entry.get("register"))
    renamed = sorted(name for pair in plan["renamed"] for name in pair)
    removed = sorted(plan["removed"])
    if not flops:
        raise SystemExit("frozen_table: the plan adds no flop")
    with open(args.out, "w") as handle:
        handle.write(f"# Frozen table of {args.name}, written by eco/scripts/frozen_table.py\n")
        handle.write("[frozen]\n")
        handle.write(f'start = "{args.start}"\n')
        handle.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        handle.write(f"except = {toml_list(flops + renamed + removed)}\n")
        handle.write('reason = "the new flops are new clock sinks; a register that synthesis named anew '
                     'leaves under its old name and comes under the new one; the cells removed are start '
                     'gates whose every load moved to the patch"\n')


if __name__ == "__main__":
    main()
