#!/usr/bin/env python3
# ============================================================================
# gds_same.py : are two GDS files the same layout apart from their dates?
# ============================================================================
# Reads both files record by record and compares every record, except the
# modification and access dates that BGNLIB and BGNSTR carry. Exit 0 if every
# other record is equal, 1 at the first difference, 2 on a file that cannot
# be read as GDS. --selftest also damages a copy of the second file (one byte
# of the first XY record) and must then see a difference.
import argparse
import shutil
import struct
import sys
import tempfile
from pathlib import Path

BGNLIB = 0x01
BGNSTR = 0x05
XY = 0x10
ENDLIB = 0x04
DATED = {BGNLIB, BGNSTR}


class GdsError(Exception):
    pass


def records(path):
    """Yield (offset, type, data) of each record until ENDLIB."""
    with open(path, "rb") as handle:
        offset = 0
        while True:
            head = handle.read(4)
            if len(head) < 4:
                raise GdsError(f"{path}: ends at byte {offset} without ENDLIB")
            length, kind = struct.unpack(">HH", head)
            if length < 4:
                raise GdsError(f"{path}: record of length {length} at byte {offset}")
            data = handle.read(length - 4)
            if len(data) != length - 4:
                raise GdsError(f"{path}: record cut short at byte {offset}")
            yield offset, kind >> 8, data
            offset += length
            if kind >> 8 == ENDLIB:
                return


def compare(first, second):
    """Count of records compared, and the first difference or None."""
    count = 0
    one = records(first)
    two = records(second)
    while True:
        a = next(one, None)
        b = next(two, None)
        if a is None and b is None:
            return count, None
        if a is None or b is None:
            return count, f"one file ends after {count} records"
        count += 1
        if a[1] != b[1]:
            return count, f"record {count}: type {a[1]:#04x} at byte {a[0]} against {b[1]:#04x} at byte {b[0]}"
        if a[1] in DATED:
            if len(a[2]) != len(b[2]):
                return count, f"record {count}: dated record of another length at byte {a[0]}"
            continue
        if a[2] != b[2]:
            return count, f"record {count}: type {a[1]:#04x} differs at byte {a[0]}"


def damage(source, target):
    """Copy source to target with one byte of its first XY record changed."""
    shutil.copyfile(source, target)
    for offset, kind, data in records(source):
        if kind == XY:
            with open(target, "r+b") as handle:
                handle.seek(offset + 4)
                byte = handle.read(1)
                handle.seek(offset + 4)
                handle.write(bytes([byte[0] ^ 0x01]))
            return
    raise GdsError(f"{source}: no XY record to damage")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    try:
        count, difference = compare(args.first, args.second)
        if difference:
            print(f"gds_same: DIFFERENT {args.first} {args.second}: {difference}")
            return 1
        print(f"gds_same: SAME {count} records, dates aside: {args.first} {args.second}")
        if args.selftest:
            with tempfile.TemporaryDirectory() as folder:
                damaged = Path(folder) / "damaged.gds"
                damage(args.second, damaged)
                _, difference = compare(args.first, damaged)
                if not difference:
                    print("gds_same: self-test FAILED, a damaged copy compared the same")
                    return 1
                print(f"gds_same: self-test, damaged copy differs: {difference}")
    except GdsError as error:
        print(f"gds_same: ERROR {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
