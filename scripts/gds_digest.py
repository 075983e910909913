#!/usr/bin/env python3
# ============================================================================
# gds_digest.py : checksum of a GDS without its time stamps
# ============================================================================

import hashlib
import struct
import sys

# Library and structure headers carry the time of writing
BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    sha = hashlib.sha1()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        records += 1
        offset += length
        if kind == 0x04:
            break
    if records == 0:
        raise ValueError(f"{path}: no records")
    return sha.hexdigest(), records


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py FILE...")
    for path in sys.argv[1:]:
        value, records = digest(path)
        print(f"{value}  {records:9d} records  {path}")


if __name__ == "__main__":
    main()
