#!/usr/bin/env python3
# ============================================================================
# gds_dates.py
# GDS library and structure dates set to zero, in place
# ============================================================================
# Usage: gds_dates.py FILE.gds [FILE.gds ...]
#
# The stream writes the time of writing into the BGNLIB record and into the
# BGNSTR record of every cell, so two streams of one layout differ in those
# bytes alone and the hand-off checksums would not repeat. Each of those
# records carries twelve 2-byte date fields; they are written as zero, as
# KLayout itself writes them with its timestamp option off. No other byte of
# the file changes. The record walk fails on a file that does not end on a
# whole ENDLIB record.

import mmap
import os
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATES = 24


def clear_dates(path):
    if not os.path.isfile(path):
        raise ValueError(f"missing {path}")
    cleared = 0
    with open(path, "r+b") as handle:
        size = os.path.getsize(path)
        if size < 4:
            raise ValueError(f"{path}: {size} bytes is no GDS stream")
        with mmap.mmap(handle.fileno(), 0) as data:
            position = 0
            ended = False
            while position + 4 <= size:
                length = (data[position] << 8) | data[position + 1]
                kind = data[position + 2]
                if length < 4 or position + length > size:
                    raise ValueError(f"{path}: record of length {length} at byte {position}")
                if kind in (BGNLIB, BGNSTR):
                    if length != 4 + DATES:
                        raise ValueError(f"{path}: date record of length {length} at byte {position}")
                    data[position + 4:position + 4 + DATES] = bytes(DATES)
                    cleared += 1
                position += length
                if kind == ENDLIB:
                    ended = True
                    break
            if not ended:
                raise ValueError(f"{path}: no ENDLIB record before byte {position}")
            data.flush()
    return cleared


def main():
    if len(sys.argv) < 2:
        print("GDS_DATES FAIL: no file given")
        return 1
    for path in sys.argv[1:]:
        try:
            cleared = clear_dates(path)
        except (OSError, ValueError) as error:
            print(f"GDS_DATES FAIL: {error}")
            return 1
        print(f"GDS_DATES {path}: {cleared} date records set to zero")
    print("GDS_DATES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
