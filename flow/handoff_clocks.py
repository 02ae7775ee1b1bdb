#!/usr/bin/env python3
"""Clock pairs at the fast registers from the reports of flow/handoff_clocks.tcl."""

import argparse
import os
import sys

MODES = ("func", "shift", "capture")
CHECKS = {"SS": "setup", "FF": "hold"}
GROUPS = ("lane_tree", "flit_tree", "staging_macros", "lane_controller", "flit_controller")
HEADER = ("mode", "corner", "check", "netlist", "sdc", "spef", "test_enables")

# clocks that the controllers put on each tree, as the specification's Clocking section gives them
HARDWARE = {
    "func": {"lane_tree": {"lane_clk"}, "flit_tree": {"flit_clk"}},
    "shift": {"lane_tree": {"scan_clk"}, "flit_tree": {"scan_clk"}},
    "capture": {"lane_tree": {"lane_clk"}, "flit_tree": {"flit_clk"}},
}


class Unreadable(Exception):
    pass


def read_report(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: missing")
    if os.path.getsize(path) == 0:
        raise Unreadable(f"{path}: empty")
    header = {}
    groups = {}
    clocks = []
    pairs = []
    ended = False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            fields = line.split("\t")
            if ended:
                raise Unreadable(f"{path}: text after the end line")
            try:
                if line == "end":
                    ended = True
                elif fields[0] == "group" and len(fields) == 3 and fields[1] in GROUPS:
                    groups[fields[1]] = int(fields[2])
                elif fields[0] == "clocks" and len(fields) == 4 and fields[1] in GROUPS:
                    clocks.append((fields[1], fields[2], int(fields[3])))
                elif fields[0] == "pair" and len(fields) == 8 and fields[1] in GROUPS:
                    group, launch, capture, ends, slack, start, end = fields[1:]
                    pairs.append({"group": group, "launch": launch, "capture": capture, "ends": int(ends),
                                  "slack": float(slack), "start": start, "end": end})
                else:
                    key, _, value = line.partition(" ")
                    if key not in HEADER or not value or key in header:
                        raise ValueError
                    header[key] = value
            except ValueError:
                raise Unreadable(f"{path}: cannot read line {number}: {line!r}") from None
    if not ended:
        raise Unreadable(f"{path}: no end line, the session did not finish")
    for key in HEADER:
        if key not in header:
            raise Unreadable(f"{path}: no {key} line")
    if header["mode"] not in MODES or CHECKS.get(header["corner"]) != header["check"]:
        raise Unreadable(f"{path}: mode {header['mode']}, corner {header['corner']} and check {header['check']}")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise Unreadable(f"{path}: no group line for {', '.join(missing)}")
    return header, groups, clocks, pairs


def table(rows, heads):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heads, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="reports named MODE.CORNER, SS for setup and FF for hold")
    args = parser.parse_args()

    runs = {}
    try:
        for path in args.reports:
            header, groups, clocks, pairs = read_report(path)
            key = (header["mode"], header["corner"])
            if key in runs:
                raise Unreadable(f"{path}: a second report of {key[0]} at {key[1]}")
            runs[key] = (path, header, groups, clocks, pairs)
    except Unreadable as error:
        print(f"handoff_clocks: {error}", file=sys.stderr)
        return 2

    modes = [mode for mode in MODES if any((mode, corner) in runs for corner in CHECKS)]
    failures = []

    # clocks at the clock pins, shown from the setup session and held to the hardware in every session
    rows = []
    for (mode, corner), (_, _, _, clocks, _) in runs.items():
        for group, clock, count in clocks:
            if clock not in HARDWARE[mode].get(group, {clock}):
                failures.append(f"EXTRA {mode} {group} {clock} on {count} clock pins at {corner}")
    for mode in modes:
        corner = "SS" if (mode, "SS") in runs else "FF"
        for group, clock, count in runs[(mode, corner)][3]:
            hardware = HARDWARE[mode].get(group)
            state = "" if hardware is None else "yes" if clock in hardware else "extra"
            rows.append((mode, group, clock, count, state))
    print("Clocks at the clock pins of each group, with whether the hardware has that clock there:\n")
    print(table(rows, ("mode", "group", "clock", "pins", "hardware")))

    # worst setup and hold of each pair
    merged = {}
    for (mode, corner), (_, _, _, _, pairs) in runs.items():
        for pair in pairs:
            entry = merged.setdefault((mode, pair["group"], pair["launch"], pair["capture"]), {})
            entry[CHECKS[corner]] = pair
            if pair["slack"] < 0:
                failures.append(f"MISS {mode} {pair['group']} {pair['launch']} to {pair['capture']} "
                                f"{CHECKS[corner]} {pair['slack']:.1f} ps")
    rows = []
    order = {name: index for index, name in enumerate(MODES + GROUPS)}
    for key in sorted(merged, key=lambda item: (order[item[0]], order[item[1]], item[2], item[3])):
        mode, group, launch, capture = key
        cells = []
        for check in ("setup", "hold"):
            pair = merged[key].get(check)
            if pair is None:
                cells += ["", "none" if (mode, "SS" if check == "setup" else "FF") in runs else "not run"]
            else:
                cells += [pair["ends"], f"{pair['slack']:+.1f}"]
        rows.append((mode, group, launch, capture, *cells))
    print("\nWorst slack in ps of each clock pair at each group, setup at SS and hold at FF:\n")
    print(table(rows, ("mode", "group", "launch", "capture", "setup ends", "setup", "hold ends", "hold")))

    # worst path of each pair
    rows = []
    for key in sorted(merged, key=lambda item: (order[item[0]], order[item[1]], item[2], item[3])):
        for check in ("setup", "hold"):
            pair = merged[key].get(check)
            if pair is not None:
                rows.append((*key[:2], f"{key[2]} to {key[3]}", check, f"{pair['slack']:+.1f}", pair["start"], pair["end"]))
    print("\nWorst path of each pair:\n")
    print(table(rows, ("mode", "group", "clocks", "check", "slack", "startpoint", "endpoint")))

    print("\nReports:\n")
    for (mode, corner), (path, header, _, _, _) in sorted(runs.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        enables, count = (header["test_enables"].split() + [""])[:2]
        gates = f", test enables of {count} clock gates released" if enables == "released" else ""
        print(f"- {mode} {corner}: {path}, constraints {header['sdc']}, parasitics {header['spef']}{gates}")

    if failures:
        for failure in failures:
            print(failure)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
