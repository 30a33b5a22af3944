#!/usr/bin/env python3
"""sha256 of a GDS file's records with the creation and modification dates of the library and of every
structure left out, so that two streams of one layout written at different times give one digest."""
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        while True:
            head = stream.read(4)
            if len(head) < 4:
                break
            length, kind = struct.unpack(">HB", head[:3])
            if length < 4:
                sys.exit(f"gds_digest: bad record length {length} at record {records} of {path}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                sys.exit(f"gds_digest: {path} ends inside record {records}")
            sha.update(head)
            sha.update(bytes(len(body)) if kind in (BGNLIB, BGNSTR) else body)
            records += 1
            if kind == 0x04:
                break
    if records == 0:
        sys.exit(f"gds_digest: no records in {path}")
    return sha.hexdigest(), records


if __name__ == "__main__":
    for path in sys.argv[1:]:
        value, records = digest(path)
        print(f"{value}  {path}  {records} records")
