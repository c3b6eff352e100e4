#!/usr/bin/env python3
"""GDS digest"""
# MD5 of a GDS stream with the library's and every structure's time stamps set to zero, so that two streams of
# one layout written at different times give the same sum.

import hashlib
import sys

STAMPED = {0x0102, 0x0502}


def digest(path):
    md5 = hashlib.md5()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    records = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_digest: {path}: bad record at byte {position}")
        if kind in STAMPED:
            md5.update(data[position:position + 4] + bytes(length - 4))
        else:
            md5.update(data[position:position + length])
        records += 1
        position += length
        if kind == 0x0400:
            break
    if records == 0:
        sys.exit(f"gds_digest: {path}: no records")
    return md5.hexdigest()


if __name__ == "__main__":
    print(digest(sys.argv[1]))
