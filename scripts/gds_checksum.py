#!/usr/bin/env python3
# ==========================================================================
# gds_checksum.py
# GDS checksum with the date stamps left out
# ==========================================================================

import argparse
import hashlib
import sys

# Record types whose payload is a date: BGNLIB and BGNSTR
DATE_RECORDS = (0x01, 0x05)


def content_checksum(path):
    with open(path, "rb") as stream:
        data = stream.read()
    digest = hashlib.md5()
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: broken record at byte {offset}")
        record = data[offset:offset + length]
        if record[2] in DATE_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
    if data[offset:].strip(b"\0"):
        raise ValueError(f"{path}: {len(data) - offset} bytes after the last record")
    if offset == 0:
        raise ValueError(f"{path}: no GDS records")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="MD5 of a GDS stream with its date records zeroed")
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.gds:
        try:
            print(f"{content_checksum(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
