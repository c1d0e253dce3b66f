#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# unpacked_libs.py : run-time copies of the SS cell libraries
# -----------------------------------------------------------------------------
import gzip
import pathlib
import shutil
import sys

GROUPS = ("AO_{vt}VT_SS_nldm_211120", "INVBUF_{vt}VT_SS_nldm_220122", "OA_{vt}VT_SS_nldm_211120",
          "SEQ_{vt}VT_SS_nldm_220123", "SIMPLE_{vt}VT_SS_nldm_211120")


def main():
    source, target, vts = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3:]
    target.mkdir(parents=True, exist_ok=True)
    for vt in vts:
        for group in GROUPS:
            name = f"asap7sc7p5t_{group.format(vt=vt)}.lib"
            copy = target / name
            if copy.exists():
                continue
            found = sorted(source.glob(name + "*"))
            if not found:
                sys.exit(f"unpacked_libs: {name} is not in {source}")
            part = copy.with_suffix(".part")
            if found[0].suffix == ".gz":
                with gzip.open(found[0], "rb") as packed, open(part, "wb") as handle:
                    shutil.copyfileobj(packed, handle)
            else:
                shutil.copyfile(found[0], part)
            part.rename(copy)


if __name__ == "__main__":
    main()
