#!/usr/bin/env python3
"""Table of the clock arrival at the port registers, from the reports of flow/port_arrivals.tcl.

With --reference, every group's mean must stay within --limit ps of the reference table's.
"""
import argparse
import sys

COLUMNS = ["mode", "corner", "group", "clock", "registers", "mean_ps", "min_ps", "max_ps", "early_ps", "late_ps"]


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"port_arrivals: {path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        sys.exit(f"port_arrivals: {path}: no end line")
    head = dict(line.split(" ", 1) for line in lines[:2])
    rows = []
    for number, line in enumerate(lines[2:-1], 3):
        fields = line.split("\t")
        if fields[0] == "domain":
            if len(fields) != 12:
                sys.exit(f"port_arrivals: {path}: cannot read line {number}")
            rows.append([head["mode"], head["corner"], *fields[1:9]])
        elif not line.split(" ")[0] in ("def", "spef", "lane_ports") and fields[0] != "registers":
            sys.exit(f"port_arrivals: {path}: cannot read line {number}")
    groups = {row[2] for row in rows}
    if groups != {"lane", "flit", "flit_paths"}:
        sys.exit(f"port_arrivals: {path}: groups {sorted(groups)}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--reference", help="table of an earlier release")
    parser.add_argument("--limit", type=float, default=10.0)
    args = parser.parse_args()

    rows = [row for path in args.reports for row in read_report(path)]
    print("\t".join(COLUMNS))
    for row in rows:
        print("\t".join(row))
    if not args.reference:
        return 0

    reference = {}
    for line in open(args.reference):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or fields[0] == "mode":
            continue
        reference[tuple(fields[:3])] = float(fields[5])
    status = 0
    for row in rows:
        key = tuple(row[:3])
        if key not in reference:
            print(f"MISS {' '.join(key)}: not in {args.reference}")
            status = 1
            continue
        moved = float(row[5]) - reference[key]
        if abs(moved) > args.limit:
            print(f"MISS {' '.join(key)}: mean {row[5]} ps, {moved:+.1f} ps from {reference[key]:.1f} ps")
            status = 1
    missing = set(reference) - {tuple(row[:3]) for row in rows}
    for key in sorted(missing):
        print(f"MISS {' '.join(key)}: no report")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
