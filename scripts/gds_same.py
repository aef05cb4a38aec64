#!/usr/bin/env python3
"""Compares two GDSII files record by record, apart from the dates in the library and structure
headers (BGNLIB, BGNSTR), which the writer takes from the clock.

Usage: gds_same.py FIRST SECOND
Prints 'gds_same: pass' with the record counts and exits 0 when every other record is equal
byte for byte; prints 'gds_same: FAIL' with the first differing record and exits 1 otherwise.
"""

import struct
import sys

RECORD_NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB",
                0x05: "BGNSTR", 0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH",
                0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE",
                0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME", 0x19: "STRING"}
DATED = {0x01, 0x05}


def records(path):
    data = open(path, "rb").read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset} runs past the end")
        yield offset, kind, data[offset:offset + length]
        offset += length
        if kind == 0x04:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, second = sys.argv[1:]
    try:
        left = list(records(first))
        right = list(records(second))
    except (OSError, ValueError) as error:
        print(f"gds_same: FAIL {error}")
        return 1
    dated = 0
    for (offset, kind, a), (_, other_kind, b) in zip(left, right):
        if kind != other_kind or len(a) != len(b):
            print(f"gds_same: FAIL record at byte {offset}: {RECORD_NAMES.get(kind, hex(kind))} against "
                  f"{RECORD_NAMES.get(other_kind, hex(other_kind))}")
            return 1
        if kind in DATED:
            dated += a != b
            continue
        if a != b:
            print(f"gds_same: FAIL record at byte {offset} ({RECORD_NAMES.get(kind, hex(kind))}) differs")
            return 1
    if len(left) != len(right):
        print(f"gds_same: FAIL {len(left)} records against {len(right)}")
        return 1
    print(f"gds_same: pass, {len(left)} records equal, {dated} dated headers differ in their dates only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
