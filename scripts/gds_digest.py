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
ENDLIB = 0x04


def digest(path):
    sha = hashlib.sha1()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    records = 0
    ended = False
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
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no end of library after {records} records")
    return sha.hexdigest(), records


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py FILE...")
    for path in sys.argv[1:]:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            sys.exit(f"gds_digest: {error}")
        print(f"{value}  {records:9d} records  {path}")


if __name__ == "__main__":
    main()
