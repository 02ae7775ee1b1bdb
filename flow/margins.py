#!/usr/bin/env python3
"""Tables of slack by path class from the reports of flow/margins.tcl."""

import argparse
import json
import re
import sys

MODES = ("func", "shift", "capture")
CHECKS = (("SS", "setup"), ("FF", "hold"))


class Unreadable(Exception):
    pass


def read_report(path):
    header = {}
    classes = {}
    ended = False
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if ended:
                raise Unreadable(f"{path}: text after the end line")
            if line == "end":
                ended = True
            elif line.startswith("class\t"):
                fields = line.split("\t")
                if len(fields) == 3 and fields[2] == "none":
                    classes[fields[1]] = None
                elif len(fields) == 8:
                    name, slack, start, end, data, wire, near = fields[1:]
                    classes[name] = {
                        "slack": float(slack),
                        "start": start,
                        "end": end,
                        "data": float(data),
                        "wire": float(wire),
                        "near": int(near),
                    }
                else:
                    raise Unreadable(f"{path}: cannot read {line!r}")
            else:
                key, _, value = line.partition(" ")
                if key not in ("mode", "corner", "check", "def", "spef"):
                    raise Unreadable(f"{path}: cannot read {line!r}")
                header[key] = value
    if not ended:
        raise Unreadable(f"{path}: no end line, the session did not finish")
    for key in ("mode", "corner", "check"):
        if key not in header:
            raise Unreadable(f"{path}: no {key} line")
    return header, classes


def short(name):
    """Register names without the synthesis suffix and their data or output pin."""
    name = re.sub(r"\$_[A-Z0-9_]+_", "", name)
    return re.sub(r"/(D|Q|QN)$", "", name)


def figure(entry):
    if entry is None:
        return "no path"
    return f"{entry['slack']:+.1f}"


def worst(tables, name, modes, corner):
    """The modes and entry of the smallest slack of a class among some modes at one corner."""
    timed = [(mode, tables[(mode, corner)][name]) for mode in modes if tables[(mode, corner)][name] is not None]
    if not timed:
        return None
    mode, entry = min(timed, key=lambda item: item[1]["slack"])
    tied = [other for other, candidate in timed if round(candidate["slack"], 1) == round(entry["slack"], 1)]
    return ", ".join(tied), entry


def share(entry):
    if entry["data"] <= 0:
        return "n/a"
    return f"{100.0 * entry['wire'] / entry['data']:.0f}%"


def simple_table(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines.extend("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)
    lines.append(rule)
    return "\n".join(lines)


def signoff_figures(path):
    with open(path) as source:
        report = json.load(source)
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Unreadable(f"{path}: no figures")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--signoff", help="report.json of the sign-off run on the same layout")
    args = parser.parse_args()

    try:
        tables = {}
        order = None
        for path in args.reports:
            header, classes = read_report(path)
            key = (header["mode"], header["corner"])
            if key in tables:
                raise Unreadable(f"{path}: a second report of {key[0]} at {key[1]}")
            tables[key] = classes
            if order is None:
                order = list(classes)
            elif list(classes) != order:
                raise Unreadable(f"{path}: its classes differ from those of {args.reports[0]}")
        if "all paths" not in order:
            raise Unreadable(f"{args.reports[0]}: no class of all paths")
        missing = [f"{mode} {corner}" for mode in MODES for corner, _ in CHECKS if (mode, corner) not in tables]
        if missing:
            raise Unreadable(f"no report for {', '.join(missing)}")
        figures = signoff_figures(args.signoff) if args.signoff else None
    except (OSError, ValueError, Unreadable) as error:
        print(f"margins: {error}", file=sys.stderr)
        return 2

    # a class without a path in any mode or corner names nothing that is timed
    empty = [name for name in order if all(tables[key][name] is None for key in tables)]
    if empty:
        print(f"margins: no timed path in {', '.join(empty)}", file=sys.stderr)
        return 1

    columns = [(mode, corner, check) for corner, check in CHECKS for mode in MODES]
    slack_rows = []
    setup_rows = []
    hold_rows = []
    for name in order:
        if name == "all paths":
            continue
        slack_rows.append([name] + [figure(tables[(mode, corner)][name]) for mode, corner, _ in columns])

        # the setup path comes from the modes with functional clocks, and from shift only for classes without one
        setup = worst(tables, name, ("func", "capture"), "SS") or worst(tables, name, ("shift",), "SS")
        if setup is not None:
            mode, entry = setup
            near = max((tables[(functional, "SS")][name] or {"near": 0})["near"] for functional in ("func", "capture"))
            setup_rows.append([name, mode, short(entry["start"]), short(entry["end"]), f"{entry['data']:.1f}",
                               share(entry), str(near)])
        hold = worst(tables, name, MODES, "FF")
        if hold is not None:
            mode, entry = hold
            hold_rows.append([name, mode, short(entry["start"]), short(entry["end"]), f"{entry['data']:.1f}",
                              share(entry)])

    overall_rows = []
    for mode in MODES:
        setup = tables[(mode, "SS")]["all paths"]
        hold = tables[(mode, "FF")]["all paths"]
        row = [mode, figure(setup)]
        if figures is not None:
            row += compare(figures, f"setup_slack_{mode}_SS_ns", setup)
        row.append(figure(hold))
        if figures is not None:
            row += compare(figures, f"hold_slack_{mode}_FF_ns", hold)
        overall_rows.append(row)
    if figures is not None:
        overall_header = ["mode", "setup SS", "sign-off", "difference", "hold FF", "sign-off", "difference"]
    else:
        overall_header = ["mode", "setup SS", "hold FF"]

    sections = [
        ("Worst slack (ps) by class, setup at SS and hold at FF",
         ["class"] + [f"{check} {mode}" for mode, _, check in columns], slack_rows),
        ("Worst setup path of each class at SS",
         ["class", "mode", "start", "end", "data (ps)", "wire", "under 30 ps"], setup_rows),
        ("Worst hold path of each class at FF",
         ["class", "mode", "start", "end", "data (ps)", "wire"], hold_rows),
        ("Worst of all paths (ps)", overall_header, overall_rows),
    ]
    for title, header, rows in sections:
        print(title)
        print()
        print(simple_table(header, rows))
        print()
    return 0


def compare(figures, key, entry):
    """The sign-off's figure in ps and the difference of this run's from it."""
    if key not in figures:
        raise Unreadable(f"the sign-off report has no {key}")
    theirs = 1000.0 * float(figures[key])
    if entry is None:
        return [f"{theirs:+.1f}", "no path here"]
    difference = round(entry["slack"] - theirs, 1) or 0.0
    return [f"{theirs:+.1f}", f"{difference:+.1f}"]


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"margins: {error}", file=sys.stderr)
        sys.exit(2)
