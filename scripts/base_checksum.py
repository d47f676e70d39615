#!/usr/bin/env python3
# ============================================================================
# base_checksum.py
# Checksums of the release base's routed DEF and GDS
# ============================================================================

"""Checksums of a routed DEF and GDS that leave out their dates.

A DEF is summed without its DATE line, and a GDS with the modification and
access times of its BGNLIB and BGNSTR records set to zero, so that two
builds of the same layout give the same sums.

  base_checksum.py print --level LEVEL FILE...
  base_checksum.py check --level LEVEL --expect SUMS FILE...

A file is known by its name without the folder, so the sums of the base
(final.def, final.gds) also check a copy of it.
"""

import argparse
import hashlib
import os
import re
import struct
import sys

DATE_LINE = re.compile(rb"^\s*(#\s*)?DATE\b", re.IGNORECASE)

# GDSII record types
HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
TIMES_LENGTH = 24


class ChecksumError(Exception):
    pass


# ============================================================================
# Sums
# ============================================================================

def def_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if not DATE_LINE.match(line):
                digest.update(line)
    return digest.hexdigest()


def gds_sum(path):
    with open(path, "rb") as stream:
        data = stream.read()

    digest = hashlib.sha256()
    offset = 0
    first = True
    while True:
        if offset + 4 > len(data):
            raise ChecksumError(f"{path}: GDS ends at byte {offset} without ENDLIB")
        length, record, datatype = struct.unpack_from(">HBB", data, offset)
        if length < 4 or length % 2 or offset + length > len(data):
            raise ChecksumError(f"{path}: GDS record of length {length} at byte {offset}")
        if first and record != HEADER:
            raise ChecksumError(f"{path}: GDS starts with record 0x{record:02x}, not HEADER")
        first = False

        body = data[offset + 4:offset + length]
        if record in (BGNLIB, BGNSTR):
            if len(body) != TIMES_LENGTH:
                raise ChecksumError(f"{path}: record 0x{record:02x} at byte {offset} holds "
                                    f"{len(body)} bytes, not {TIMES_LENGTH}")
            body = bytes(TIMES_LENGTH)
        digest.update(struct.pack(">HBB", length, record, datatype))
        digest.update(body)
        offset += length

        if record == ENDLIB:
            break

    # Only zero padding may follow ENDLIB
    if data[offset:].strip(b"\0"):
        raise ChecksumError(f"{path}: data after ENDLIB at byte {offset}")
    return digest.hexdigest()


def file_sum(path):
    if not os.path.isfile(path):
        raise ChecksumError(f"{path}: no such file")
    if path.endswith(".def"):
        return def_sum(path)
    if path.endswith(".gds"):
        return gds_sum(path)
    raise ChecksumError(f"{path}: neither a DEF nor a GDS")


# ============================================================================
# Expected sums
# ============================================================================

def read_expected(path):
    expected = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 3:
                raise ChecksumError(f"{path}:{number}: not LEVEL FILE SUM")
            level, name, value = fields
            expected[(level, name)] = value
    return expected


# ============================================================================
# Modes
# ============================================================================

def print_sums(level, files):
    for path in files:
        print(f"{level:<6} {os.path.basename(path):<10} {file_sum(path)}")
    return 0


def check_sums(level, files, expect):
    expected = read_expected(expect)
    failures = 0

    given = {os.path.basename(path) for path in files}
    for entry_level, name in sorted(expected):
        if entry_level == level and name not in given:
            print(f"base_checksum: FAIL {level} {name}: listed in {expect} but not checked")
            failures += 1

    for path in files:
        name = os.path.basename(path)
        want = expected.get((level, name))
        try:
            got = file_sum(path)
        except ChecksumError as error:
            print(f"base_checksum: FAIL {level} {name}: {error}, expected {want or 'no sum'}")
            failures += 1
            continue
        if want is None:
            print(f"base_checksum: FAIL {level} {name} ({path}): no entry in {expect}, got {got}")
            failures += 1
        elif want != got:
            print(f"base_checksum: FAIL {level} {name} ({path}): expected {want}, got {got}")
            failures += 1
        else:
            print(f"base_checksum: PASS {level} {name} ({path}): {got}")

    if failures:
        print(f"base_checksum: {failures} failed for {level} against {expect}")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["print", "check"])
    parser.add_argument("--level", required=True, help="dbf or dbf2")
    parser.add_argument("--expect", help="committed sums, for check")
    parser.add_argument("files", nargs="+", help="routed DEF and GDS")
    args = parser.parse_args()

    try:
        if args.mode == "print":
            return print_sums(args.level, args.files)
        if not args.expect:
            parser.error("check needs --expect")
        return check_sums(args.level, args.files, args.expect)
    except (ChecksumError, OSError) as error:
        print(f"base_checksum: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
