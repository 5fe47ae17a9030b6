#!/usr/bin/env python3
"""Clear the creation and access dates of a GDS library and its cells in place.

The dates are the only part of a streamed layout that changes from one build to the next, so a
rebuild writes the same bytes once they are cleared.
"""
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def undate(data):
    data = bytearray(data)
    offset = 0
    libraries = 0
    cells = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"record header cut off at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            raise ValueError(f"record of {length} bytes at byte {offset} does not fit the file")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of {length} bytes at byte {offset}, not 28")
            data[offset + 4:offset + 28] = bytes(24)
            if kind == BGNLIB:
                libraries += 1
            else:
                cells += 1
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    if libraries != 1 or cells == 0:
        raise ValueError(f"{libraries} libraries and {cells} cells, not one library with cells")
    return bytes(data), cells


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_undate.py LAYOUT.gds")
    path = sys.argv[1]
    with open(path, "rb") as handle:
        original = handle.read()
    try:
        cleared, cells = undate(original)
    except ValueError as error:
        sys.exit(f"FAIL: {path}: {error}")
    with open(path, "wb") as handle:
        handle.write(cleared)
    print(f"gds_undate: {path}: dates of the library and {cells} cells cleared")


if __name__ == "__main__":
    main()
