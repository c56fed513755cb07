#!/usr/bin/env python3
"""Checksums of the start layouts of an ECO: written once with the run that builds them, and
compared with every rebuild before the patch is applied.

A GDS library and each of its structures carry the time they were written, so those two stamps are
zeroed before the GDS is hashed. Everything else in both files is hashed as written."""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def digest_gds(path):
    sha = hashlib.sha256()
    with open(path, "rb") as gds:
        data = gds.read()
    position = 0
    stamps = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"FAIL {path}: a record is cut short at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"FAIL {path}: a record of length {length} at byte {position}")
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
            stamps += 1
        sha.update(record)
        position += length
        if kind == 0x0400:
            break
    if stamps == 0:
        sys.exit(f"FAIL {path}: no library record")
    return sha.hexdigest()


def digest_file(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def digest(path):
    return digest_gds(path) if path.endswith(".gds") else digest_file(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sums", required=True, help="the committed checksums")
    parser.add_argument("--name", required=True, help="the floorplan, as the checksums name it")
    parser.add_argument("--write", action="store_true", help="record the files' checksums in place of comparing")
    parser.add_argument("files", nargs="+", help="start DEF and GDS")
    args = parser.parse_args()

    found = {f"{args.name} {path.rsplit('/', 1)[-1]}": digest(path) for path in args.files}
    if args.write:
        try:
            with open(args.sums) as handle:
                lines = [line for line in handle if " ".join(line.split()[1:3]) not in found]
        except FileNotFoundError:
            lines = []
        lines += [f"{value}  {key}\n" for key, value in found.items()]
        with open(args.sums, "w") as handle:
            handle.writelines(sorted(lines, key=lambda line: line.split()[1:3]))
        for key, value in found.items():
            print(f"recorded {key} {value}")
        return

    recorded = {}
    with open(args.sums) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"FAIL {args.sums}: can't read the line {line.strip()!r}")
            recorded[f"{fields[1]} {fields[2]}"] = fields[0]
    failed = 0
    for key, value in found.items():
        if key not in recorded:
            print(f"FAIL {key}: no recorded checksum")
            failed += 1
        elif recorded[key] != value:
            print(f"FAIL {key}: {value} differs from the recorded {recorded[key]}")
            failed += 1
        else:
            print(f"PASS {key} {value}")
    if failed:
        sys.exit(f"FAIL the start layout of {args.name} is not the one recorded")


if __name__ == "__main__":
    main()
