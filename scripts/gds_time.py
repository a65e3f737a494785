#!/usr/bin/env python3
import os
import struct
import sys

# The stream holds the time at which it was written, so two writes of one layout would differ:
# every library and structure date is set to 1970-01-01 00:00:00 instead.
BGNLIB = 0x01
BGNSTR = 0x05
FIXED = struct.pack(">12h", 1970, 1, 1, 0, 0, 0, 1970, 1, 1, 0, 0, 0)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_time.py FILE")
    path = sys.argv[1]
    data = bytearray(open(path, "rb").read())
    position = 0
    dated = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"{path}: record header cut short at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            sys.exit(f"{path}: bad record length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"{path}: date record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = FIXED
            dated += 1
        position += length
        if kind == 0x04:
            break
    if dated == 0:
        sys.exit(f"{path}: no library or structure record")
    partial = path + ".new"
    with open(partial, "wb") as out:
        out.write(data)
    os.replace(partial, path)
    print(f"gds_time: {dated} dates fixed in {path}")


if __name__ == "__main__":
    main()
