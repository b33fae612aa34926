#!/usr/bin/env python3
"""Copy a GDS file with the dates of its library and structures set to zero.

The merge stamps BGNLIB and every BGNSTR with the time it ran, so two merges
of the same database differ in those bytes alone. The DRC deck's window draw
depends on the file's bytes, and zero dates keep both the checksum and the
draw of a rebuilt layout.

usage: gds_dates.py IN OUT
"""

import sys
from pathlib import Path

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATES = 24


def zero_dates(data):
    out = bytearray(data)
    position = 0
    stamped = 0
    while position < len(out):
        if position + 4 > len(out):
            raise ValueError(f"record header cut off at byte {position}")
        length = int.from_bytes(out[position:position + 2], "big")
        kind = int.from_bytes(out[position + 2:position + 4], "big")
        if length < 4 or position + length > len(out):
            raise ValueError(f"record of {length} bytes at byte {position} does not fit the file")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                raise ValueError(f"date record of {length} bytes at byte {position}")
            out[position + 4:position + length] = bytes(DATES)
            stamped += 1
        position += length
        if kind == ENDLIB:
            break
    else:
        raise ValueError("no ENDLIB record")
    # the merge pads the file after ENDLIB with zeros
    if any(out[position:]):
        raise ValueError(f"data after ENDLIB at byte {position}")
    return bytes(out), stamped


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = map(Path, sys.argv[1:])
    try:
        data, stamped = zero_dates(source.read_bytes())
    except ValueError as error:
        sys.exit(f"FAIL  {source}: {error}")
    partial = target.with_name(target.name + ".part")
    partial.write_bytes(data)
    partial.replace(target)
    print(f"{target}: {stamped} dates set to zero")


if __name__ == "__main__":
    main()
