#!/usr/bin/env python3
# ============================================================================
# gds_dates.py                    Fixed dates in a GDS stream, in place
# ============================================================================

# The stream-out writes the time of writing into the library and into every
# structure, so two stream-outs of one layout differ in those bytes alone,
# and a level's sign-off report no longer names the GDS that the level above
# reads. This sets every date of BGNLIB and BGNSTR to 1 January 2000,
# 00:00:00, and leaves every other byte as it was.

import argparse
import pathlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
INT16 = 0x02

# Twelve two-byte integers: modification, then access, as Y M D h m s
FIXED = b"".join(value.to_bytes(2, "big") for value in (2000, 1, 1, 0, 0, 0) * 2)


def fix_dates(path):
    """Rewrites the dates; returns the number of records changed. Raises
    ValueError on a stream that doesn't parse to its ENDLIB record."""
    data = bytearray(path.read_bytes())
    offset = 0
    changed = 0
    ended = False
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind, datatype = data[offset + 2], data[offset + 3]
        if length < 4 or length % 2 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            if datatype != INT16 or length != 4 + len(FIXED):
                raise ValueError(f"{path}: date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + length] = FIXED
            changed += 1
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    if not changed:
        raise ValueError(f"{path}: no BGNLIB or BGNSTR record")
    path.write_bytes(data)
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=pathlib.Path)
    args = parser.parse_args()
    try:
        changed = fix_dates(args.gds)
    except (OSError, ValueError) as error:
        print(f"gds_dates: {error}", file=sys.stderr)
        return 1
    print(f"gds_dates: {args.gds}: {changed} dates fixed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
