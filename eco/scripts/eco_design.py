#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_design.py : design file of the patched copy, and its vector check
# -----------------------------------------------------------------------------
import argparse
import filecmp
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="released vector folder")
    parser.add_argument("--patched", required=True, help="patched copy being built")
    parser.add_argument("--prefix", required=True, help="final place of the copy")
    parser.add_argument("--changed", nargs="*", default=[], help="released cases that the patch may change")
    args = parser.parse_args()
    patched = pathlib.Path(args.patched)

    # Released cases come out of the patched generator unchanged
    failures = []
    for case in sorted(p for p in pathlib.Path(args.released).iterdir() if p.is_dir()):
        other = patched / "tests" / "cases" / case.name
        if not other.is_dir():
            failures.append(f"case {case.name} is gone")
            continue
        names = sorted(p.name for p in case.iterdir())
        _, mismatch, errors = filecmp.cmpfiles(case, other, names, shallow=False)
        state = "changed" if mismatch or errors else "same"
        print(f"eco_design: released case {case.name:10s} {state}")
        if state == "changed" and case.name not in args.changed:
            failures.append(f"case {case.name} changed in {mismatch + errors}")
    if failures:
        sys.exit("eco_design: " + "; ".join(failures))

    # Paths of the copy, seen from the project's root
    with open(patched / "design.json") as handle:
        design = json.load(handle)
    prefix = args.prefix.rstrip("/")
    design["files"] = [f"{prefix}/{name}" for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{prefix}/{name}" for name in bench["files"]]
    bench["data"] = [f"{prefix}/{name}" for name in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={prefix}/tests/cases" for entry in bench["plusargs"]]
    design["model"] = f"{prefix}/{design['model']}"
    with open(patched / "design.json", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
