#!/usr/bin/env python3
"""Copy a GDS stream with the dates of its library and structures set to zero.

The GDS writer stamps the library and every structure with the time of
writing, so two builds of the same layout differ in those bytes alone. The
hand-off copy carries zeros there (as the writer does with time stamps off),
so that a rebuilt view equals the committed one. Every other byte is copied
unchanged. Usage: gds_no_dates.py IN.gds > OUT.gds
"""
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_no_dates.py IN.gds > OUT.gds")
    data = bytearray(open(sys.argv[1], "rb").read())
    position = 0
    stamped = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_no_dates: truncated record header at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_no_dates: bad record length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"gds_no_dates: date record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            stamped += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        sys.exit("gds_no_dates: no ENDLIB record")
    if not stamped:
        sys.exit("gds_no_dates: no library or structure record")
    sys.stdout.buffer.write(data)
    print(f"gds_no_dates: {stamped} dates set to zero", file=sys.stderr)


if __name__ == "__main__":
    main()
