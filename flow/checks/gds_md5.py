#!/usr/bin/env python3
"""MD5 sum of a GDS file with the stream's dates masked.

The GDS writer stamps the time of writing into the library header (BGNLIB) and into every cell
(BGNSTR), so two streams of one layout differ in those bytes alone. This sum reads every record and
hashes it with those two records' dates set to zero, so equal sums mean equal layouts, names and
record order. Usage: flow/checks/gds_md5.py FILE...
"""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB and BGNSTR: two dates of six 2-byte fields each
ENDLIB = 0x0400


def masked_md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut off at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position} does not fit the file")
        if kind in DATED:
            if length != 28:
                raise ValueError(f"{path}: dated record of length {length} at byte {position}, expected 28")
            digest.update(data[position:position + 4])
            digest.update(bytes(24))
        else:
            digest.update(data[position:position + length])
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no end of library record")
    # Bytes after ENDLIB are padding; they must be zero.
    if any(data[position:]):
        raise ValueError(f"{path}: non-zero bytes after the end of library record")
    return digest.hexdigest()


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip())
        return 1
    status = 0
    for path in sys.argv[1:]:
        try:
            print(f"{masked_md5(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"gds_md5: {error}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
