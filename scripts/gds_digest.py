#!/usr/bin/env python3
"""md5 of a GDSII stream with the dates of its library and structures left out."""
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    md5 = hashlib.md5()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"FAIL gds-digest: {path}: record header cut at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise SystemExit(f"FAIL gds-digest: {path}: bad record length {length} at byte {position}")
        record = bytearray(data[position:position + length])
        if kind in (BGNLIB, BGNSTR):
            record[4:] = bytes(len(record) - 4)
        md5.update(record)
        records += 1
        position += length
        if kind == 0x04:  # ENDLIB
            break
    if records == 0:
        raise SystemExit(f"FAIL gds-digest: {path}: no records")
    return md5.hexdigest()


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit("usage: gds_digest.py GDS...")
    for path in sys.argv[1:]:
        print(f"{digest(path)}  {path}")
