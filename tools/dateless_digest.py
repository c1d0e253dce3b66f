#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# dateless_digest.py : digests of GDS and SPEF without their dates
# -----------------------------------------------------------------------------
"""Print or check sha256 digests that leave out the dates a rebuild changes.

A GDS file is read record by record, and the dates of BGNLIB and BGNSTR
records count as zero. A SPEF file is read without its *DATE line. Any
other file is hashed as it is.
"""
import argparse
import hashlib
import pathlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        while True:
            header = handle.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: truncated record header")
            length, kind = struct.unpack(">HB", header[:3])
            if length < 4:
                raise ValueError(f"{path}: record of length {length}")
            body = handle.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: truncated record")
            if kind in (BGNLIB, BGNSTR):
                body = bytes(len(body))
            digest.update(header)
            digest.update(body)
            if kind == 0x04:
                break
    return digest.hexdigest()


def spef_digest(path):
    digest = hashlib.sha256()
    dates = 0
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*DATE"):
                dates += 1
                continue
            digest.update(line)
    if dates != 1:
        raise ValueError(f"{path}: {dates} *DATE lines, expected 1")
    return digest.hexdigest()


def plain_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def dateless(path):
    suffix = pathlib.Path(path).suffix
    if suffix == ".gds":
        return gds_digest(path)
    if suffix == ".spef":
        return spef_digest(path)
    return plain_digest(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", help="NAME=PATH, or PATH")
    parser.add_argument("--check", help="reference: lines of NAME DIGEST, a digest may be a prefix")
    args = parser.parse_args()
    entries = [item.split("=", 1) if "=" in item else (pathlib.Path(item).name, item) for item in args.files]
    reference = {}
    if args.check:
        with open(args.check) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) != 2 or len(fields[1]) < 16:
                    sys.exit(f"dateless_digest: {args.check}:{number}: cannot parse '{line.strip()}'")
                reference[fields[0]] = fields[1]
    failures = 0
    for name, path in entries:
        digest = dateless(path)
        if args.check:
            if name not in reference:
                print(f"FAIL  {name}: no reference digest")
                failures += 1
            elif not digest.startswith(reference[name]):
                print(f"FAIL  {name}: {digest[:16]}, reference {reference[name][:16]}")
                failures += 1
            else:
                print(f"PASS  {name}: {digest[:16]}")
        else:
            print(f"{name}  {digest}")
    if args.check and not entries:
        sys.exit("dateless_digest: no files to check")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
