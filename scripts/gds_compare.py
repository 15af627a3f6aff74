#!/usr/bin/env python3
"""Compare two GDS files record by record, with the dates blanked.

KLayout writes the time of writing into the BGNLIB and BGNSTR records, so
two streams of the same layout differ in those bytes alone. This script
blanks the dates of both records and compares everything else. It exits 0
when the streams are equal so, and 1 when they differ or a stream is cut
short.
"""
import hashlib
import sys

DATED = (b"\x01\x02", b"\x05\x02")  # BGNLIB, BGNSTR


def digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    sha = hashlib.sha256()
    records = dated = position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            break
        kind = data[position + 2:position + 4]
        body = data[position + 4:position + length]
        if len(body) != length - 4:
            return None, records, dated, f"record {records} cut short"
        if kind in DATED:
            body = bytes(len(body))
            dated += 1
        sha.update(data[position:position + 4])
        sha.update(body)
        records += 1
        position += length
    if data[position:].strip(b"\0"):
        return None, records, dated, f"{len(data) - position} bytes after the last record"
    return sha.hexdigest(), records, dated, ""


if len(sys.argv) != 3:
    sys.exit("usage: gds_compare.py A.gds B.gds")
results = [digest(path) for path in sys.argv[1:]]
for path, (value, records, dated, problem) in zip(sys.argv[1:], results):
    print(f"gds_compare: {path}: {records} records, {dated} dated, {problem or value[:16]}")
if any(value is None for value, *_ in results):
    print("gds_compare: FAIL a stream could not be read to its end")
    sys.exit(1)
if results[0][0] != results[1][0]:
    print("gds_compare: FAIL the streams differ beyond their dates")
    sys.exit(1)
print("gds_compare: PASS equal but for the dates")
