"""MD5 of GDS files with the dates of the library and of each structure masked.

    python3 scripts/gds_md5.py GDS...

A GDS file records when it and each of its structures were written (BGNLIB and BGNSTR), so two
writes of the same layout differ in those bytes alone. This prints, for each file, the MD5 of
the whole file and the MD5 with those 24-byte dates set to zero, and the count of records.
It fails on a file that ends inside a record or whose dates are not where GDSII puts them.
"""
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def masked_md5(path):
    data = bytearray(open(path, "rb").read())
    whole = hashlib.md5(data).hexdigest()
    offset = records = dates = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_md5: {path} ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if ended and length == 0:
            break  # padding after ENDLIB
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_md5: {path} has a record of length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"gds_md5: {path} has a date record of length {length} at byte {offset}")
            data[offset + 4:offset + 28] = bytes(24)
            dates += 1
        ended = ended or kind == ENDLIB
        records += 1
        offset += length
    if not ended:
        sys.exit(f"gds_md5: {path} has no ENDLIB")
    return whole, hashlib.md5(data).hexdigest(), records, dates


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_md5.py GDS...")
    for path in sys.argv[1:]:
        whole, masked, records, dates = masked_md5(path)
        print(f"{whole}  {masked}  {records} records, {dates} dates masked  {path}")


if __name__ == "__main__":
    main()
