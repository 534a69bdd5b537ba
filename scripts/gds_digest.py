#!/usr/bin/env python3
"""SHA-256 of a GDS stream with the dates of its library and structures set to zero.

A stream holds the time it was written in its BGNLIB and BGNSTR records, so two streams of the same
layout differ in those bytes alone. Exit 0 with one line per file, 2 on a file that is no GDS stream or
ends inside a record.
"""

import hashlib
import struct
import sys

HEADER, BGNLIB, BGNSTR, ENDLIB = 0x00, 0x01, 0x05, 0x04


def digest(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    first = True
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError("ends inside a record header at byte %d" % position)
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError("record of %d bytes at byte %d runs past the end" % (length, position))
        if first and kind != HEADER:
            raise ValueError("does not start with a HEADER record")
        first = False
        if kind in (BGNLIB, BGNSTR):
            data[position + 4:position + length] = bytes(length - 4)
        position += length
        if kind == ENDLIB:
            break
    else:
        raise ValueError("has no ENDLIB record")
    return hashlib.sha256(bytes(data[:position])).hexdigest()


def main():
    if len(sys.argv) < 2:
        print("usage: gds_digest.py GDS...")
        return 2
    status = 0
    for path in sys.argv[1:]:
        try:
            print("%s  %s" % (digest(path), path))
        except (OSError, ValueError) as error:
            print("gds_digest: %s: %s" % (path, error))
            status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
