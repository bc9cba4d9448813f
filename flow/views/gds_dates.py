#!/usr/bin/env python3
# usage: flow/views/gds_dates.py SOURCE TARGET
# Copies a GDS file with the dates of its library and structures set to zero,
# so that its checksum follows the layout alone.

import struct
import sys

# BGNLIB and BGNSTR begin with their modification and access dates
DATED = (0x01, 0x05)
DATES = 24
ENDLIB = 0x04

source, target = sys.argv[1:3]
data = bytearray(open(source, "rb").read())
position = dated = 0
while position < len(data):
    length, kind = struct.unpack_from(">HB", data, position)
    if length < 4:
        sys.exit(f"{source}: record of {length} bytes at byte {position}")
    if kind in DATED:
        data[position + 4:position + 4 + DATES] = bytes(DATES)
        dated += 1
    position += length
    if kind == ENDLIB:
        break
else:
    sys.exit(f"{source}: no ENDLIB record")
open(target, "wb").write(data)
print(f"{target}: {dated} dates cleared")
