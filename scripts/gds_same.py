#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out only the dates.

A GDS stream stamps its library header (BGNLIB) and each structure header
(BGNSTR) with the time it was written, so two writes of the same layout
differ in those fields alone. This compares every record of the two files
and passes when they differ nowhere else. --selftest builds a small stream,
then shows that a changed date passes and a changed coordinate fails.
"""
import argparse
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
DATED = (BGNLIB, BGNSTR)


def records(data, name):
    """The (type, body) of each record, up to and including ENDLIB."""
    result = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{name}: a record header is cut off at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{name}: bad record length {length} at byte {offset}")
        result.append((kind, data[offset + 4:offset + length]))
        offset += length
        if kind == 0x0400:
            return result
    raise ValueError(f"{name}: no ENDLIB record")


def compare(first, second, names=("first", "second")):
    """Return (records, dated records, differences outside the dates)."""
    a = records(first, names[0])
    b = records(second, names[1])
    problems = []
    if len(a) != len(b):
        problems.append(f"{len(a)} records against {len(b)}")
    dated = 0
    for index, ((kind_a, body_a), (kind_b, body_b)) in enumerate(zip(a, b)):
        if kind_a != kind_b:
            problems.append(f"record {index}: type {kind_a:#06x} against {kind_b:#06x}")
        elif kind_a in DATED:
            dated += 1
            if len(body_a) != len(body_b):
                problems.append(f"record {index}: dates of different length")
        elif body_a != body_b:
            problems.append(f"record {index}: type {kind_a:#06x} differs")
        if len(problems) >= 10:
            break
    return len(a), dated, problems


def stream(date, x):
    """A minimal library: one structure holding one boundary."""
    def record(kind, body=b""):
        return (len(body) + 4).to_bytes(2, "big") + kind.to_bytes(2, "big") + body
    stamp = b"".join(value.to_bytes(2, "big") for value in date) * 2
    points = b"".join(v.to_bytes(4, "big", signed=True) for v in (0, 0, x, 0, x, 5, 0, 5, 0, 0))
    return b"".join([
        record(0x0002, (600).to_bytes(2, "big")),
        record(BGNLIB, stamp),
        record(0x0206, b"LIB\x00"),
        record(BGNSTR, stamp),
        record(0x0606, b"TOP\x00"),
        record(0x0800),
        record(0x0D02, (1).to_bytes(2, "big")),
        record(0x0E02, (0).to_bytes(2, "big")),
        record(0x1003, points),
        record(0x1100),
        record(0x0700),
        record(0x0400),
    ])


def selftest():
    base = stream((2026, 12, 21, 10, 0, 0), 10)
    later = stream((2026, 12, 21, 18, 0, 0), 10)
    moved = stream((2026, 12, 21, 10, 0, 0), 11)
    _, dated, problems = compare(base, later)
    if problems or dated != 2:
        print(f"selftest FAIL: a changed date was reported: {problems}")
        return 1
    _, _, problems = compare(base, moved)
    if not problems:
        print("selftest FAIL: a moved coordinate was not found")
        return 1
    try:
        compare(base, base[:-4])
    except ValueError:
        pass
    else:
        print("selftest FAIL: a stream without ENDLIB was read")
        return 1
    print("selftest PASS: a changed date passes, a moved coordinate and a cut stream fail")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", nargs="?")
    parser.add_argument("second", nargs="?")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.first or not args.second:
        parser.error("two GDS files are needed")
    try:
        with open(args.first, "rb") as handle:
            first = handle.read()
        with open(args.second, "rb") as handle:
            second = handle.read()
        count, dated, problems = compare(first, second, (args.first, args.second))
    except (OSError, ValueError) as error:
        print(f"GDS SAME FAIL: {error}")
        return 1
    if problems:
        print("GDS SAME FAIL: " + "; ".join(problems))
        return 1
    print(f"GDS SAME PASS: {count} records equal but for the dates of {dated} headers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
