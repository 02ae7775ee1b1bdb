#!/usr/bin/env python3
import argparse
import csv
import itertools
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
from check_views import CannotRun, liberty_cell, liberty_ports, lookup, read_liberty, split_bit, table_axes, table_values  # noqa: E402

CORNERS = ("slow", "typical", "fast")
NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output",
         "min_pulse_width": "pulse width", "minimum_period": "period",
         "max_clock_tree_path": "clock tree", "min_clock_tree_path": "clock tree"}
DOC_START = ".. compare-views start"
DOC_END = ".. compare-views end"


def read_model(path):
    library = read_liberty(path)
    cell = liberty_cell(library, path)
    bits, pins, problems = liberty_ports(library, cell)
    if problems:
        raise CannotRun(f"{path}: " + "; ".join(problems))
    if not pins:
        raise CannotRun(f"{path}: the cell txls has no pins")
    templates = {group.name: group.attributes for group in library.find("lu_table_template")}
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            attributes = timing.attributes
            if "timing_type" not in attributes:
                raise CannotRun(f"{path}: a timing group of {name} has no timing_type")
            # The model writes early clock-to-output times in the groups with an sdf_cond. A clock
            # pin's insertion delay (clock tree path) has no related pin.
            key = (name, attributes.get("related_pin", name), attributes["timing_type"], attributes.get("timing_sense", ""),
                   "early" if "sdf_cond" in attributes else "late")
            if key in arcs:
                raise CannotRun(f"{path}: two timing groups of {name} from {key[1]} are both {key[2]}, {key[4]}")
            tables = {}
            for table in timing.children:
                if table.kind in TABLES:
                    if not table_values(table):
                        raise CannotRun(f"{path}: {table.kind} of {name} from {key[1]} has no values")
                    tables[table.kind] = table
            if not tables:
                raise CannotRun(f"{path}: a timing group of {name} from {key[1]} has no table")
            arcs[key] = tables
    return {"bits": bits, "pins": pins, "arcs": arcs, "templates": templates}


def table_move(old, old_templates, new, new_templates):
    """Moves of the new table against the old one at every point of the old table's grid: the
    largest, and the one at the grid's first point (least transition and load)."""
    axes = table_axes(old, old_templates)
    values = table_values(old)
    if not axes:
        if table_axes(new, new_templates):
            return None
        move = lookup(new, new_templates, {}) - values[0][0]
        return move, move
    largest = 0.0
    first = None
    grids = [range(len(axis[1])) for axis in axes]
    for place in itertools.product(*grids):
        point = {axes[number][0]: axes[number][1][index] for number, index in enumerate(place)}
        old_value = values[0][place[0]] if len(axes) == 1 else values[place[0]][place[1]]
        try:
            move = lookup(new, new_templates, point) - old_value
        except (KeyError, IndexError):
            return None
        if first is None:
            first = move
        if abs(move) > abs(largest):
            largest = move
    return largest, first


def group_of(pin):
    return split_bit(pin)[0]


def compare(corner, old, new, delay_tolerance, capacitance_tolerance, moves, counts):
    problems = []
    for pin in sorted(set(old["bits"]) | set(new["bits"])):
        if pin not in new["bits"]:
            problems.append(f"{corner}: port {pin} is missing")
        elif pin not in old["bits"]:
            problems.append(f"{corner}: port {pin} is new")
        elif old["bits"][pin] != new["bits"][pin]:
            problems.append(f"{corner}: port {pin} is {new['bits'][pin]}, was {old['bits'][pin]}")
    for key in sorted(set(old["arcs"]) | set(new["arcs"])):
        pin, related, kind, sense, side = key
        label = f"{pin} from {related} {kind} ({side})"
        if key not in new["arcs"]:
            problems.append(f"{corner}: arc missing: {label}")
            continue
        if key not in old["arcs"]:
            problems.append(f"{corner}: arc new: {label}")
            continue
        old_tables = old["arcs"][key]
        new_tables = new["arcs"][key]
        if set(old_tables) != set(new_tables):
            problems.append(f"{corner}: arc {label} has tables {sorted(new_tables)}, was {sorted(old_tables)}")
            continue
        for table in sorted(old_tables):
            moved = table_move(old_tables[table], old["templates"], new_tables[table], new["templates"])
            if moved is None:
                problems.append(f"{corner}: arc {label} {table}: the tables have other axes")
                continue
            counts["arcs"] += 1
            if abs(moved[0]) > delay_tolerance:
                moves.append({"corner": corner, "pin": pin, "group": group_of(pin), "related": related,
                              "kind": KINDS.get(kind, kind), "side": side, "table": table,
                              "move": round(moved[0], 2), "first": round(moved[1], 2)})
    for pin in sorted(set(old["pins"]) & set(new["pins"])):
        largest = 0.0
        for attribute in CAPACITANCES:
            before = old["pins"][pin].attributes.get(attribute)
            after = new["pins"][pin].attributes.get(attribute)
            if (before is None) != (after is None):
                problems.append(f"{corner}: {attribute} of {pin} is given in one model only")
                continue
            if before is None:
                continue
            try:
                move = float(after) - float(before)
            except ValueError:
                raise CannotRun(f"{corner}: {attribute} of {pin} is not a number")
            if abs(move) > abs(largest):
                largest = move
        counts["pins"] += 1
        if abs(largest) > capacitance_tolerance:
            moves.append({"corner": corner, "pin": pin, "group": group_of(pin), "related": "", "kind": "capacitance",
                          "side": "", "table": "capacitance", "move": round(largest, 3), "first": round(largest, 3)})
    return problems


def summary_rows(moves):
    rows = {}
    for move in moves:
        row = rows.setdefault((move["group"], move["kind"]), {"count": 0})
        row["count"] += 1
        for field in ("move", "first"):
            key = (move["corner"], field)
            if key not in row or abs(move[field]) > abs(row[key]):
                row[key] = move[field]
    return [(key, rows[key]) for key in sorted(rows)]


def rst_table(moves, counts, tolerances, corners):
    header = ("ports", "kind", "moved", "SS largest", "SS first point", "FF largest", "FF first point")
    lines = []
    for (group, kind), row in summary_rows(moves):
        digits = 3 if kind == "capacitance" else 1
        cells = [group, kind, f"{row['count']:,}"]
        for corner in ("slow", "fast"):
            for field in ("move", "first"):
                value = row.get((corner, field))
                cells.append("" if value is None or (field == "first" and kind == "capacitance") else f"{value:+.{digits}f}")
        lines.append(cells)
    moved_arcs = sum(1 for move in moves if move["kind"] != "capacitance")
    names = [NAMES.get(corner, corner) for corner in corners]
    text = textwrap.wrap(
        f"Written by make compare-views (flow/compare_views.py) from the models at "
        f"{', '.join(names[:-1]) + ' and ' if len(names) > 1 else ''}{names[-1]}: "
        f"{moved_arcs:,} of {counts['arcs']:,} arc tables moved beyond {tolerances[0]:g} ps, and "
        f"{len(moves) - moved_arcs:,} of {counts['pins']:,} pin capacitances beyond {tolerances[1]:g} fF. "
        f"Moves are in ps, and in fF for capacitance.", 78) + [""]
    if not lines:
        text.append("No port arc or pin capacitance moved beyond the tolerance.")
        return "\n".join(text) + "\n"
    widths = [max(len(header[column]), *(len(line[column]) for line in lines)) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text.append(rule)
    text.append(" ".join(header[column].ljust(widths[column]) for column in range(len(header))).rstrip())
    text.append(rule)
    for line in lines:
        text.append(" ".join(line[column].ljust(widths[column]) for column in range(len(header))).rstrip())
    text.append(rule)
    return "\n".join(text) + "\n"


def doc_block(path, table, write):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    pattern = re.compile(re.escape(DOC_START) + r"\n\n(.*?)" + re.escape(DOC_END), re.S)
    found = pattern.search(text)
    if not found:
        raise CannotRun(f"{path} has no block between '{DOC_START}' and '{DOC_END}'")
    if write:
        with open(path, "w") as handle:
            handle.write(text[:found.start(1)] + table + "\n" + text[found.end(1):])
        return True
    return found.group(1) == table + "\n"


def main():
    parser = argparse.ArgumentParser(description="port arcs and pin capacitances of two releases' timing models")
    parser.add_argument("--old", required=True, help="hand-off folder of the earlier release")
    parser.add_argument("--new", required=True, help="hand-off folder of the later release")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--delay-ps", type=float, required=True)
    parser.add_argument("--capacitance-ff", type=float, required=True)
    parser.add_argument("--csv", help="every move beyond the tolerance")
    parser.add_argument("--rst", help="the moves by port group, kind and corner")
    parser.add_argument("--doc", help="a document whose marked block must hold the same table")
    parser.add_argument("--write-doc", action="store_true", help="put the table into the document's block")
    args = parser.parse_args()

    moves = []
    counts = {"arcs": 0, "pins": 0}
    problems = []
    try:
        for corner in args.corners:
            old = read_model(os.path.join(args.old, f"txls_{corner}.lib"))
            new = read_model(os.path.join(args.new, f"txls_{corner}.lib"))
            print(f"compare_views: {corner}: {len(old['bits'])} ports and {len(old['arcs'])} arcs in {args.old}, "
                  f"{len(new['bits'])} and {len(new['arcs'])} in {args.new}")
            problems += compare(corner, old, new, args.delay_ps, args.capacitance_ff, moves, counts)
        table = rst_table(moves, counts, (args.delay_ps, args.capacitance_ff), args.corners)
        if args.csv:
            with open(args.csv, "w", newline="") as handle:
                writer = csv.DictWriter(handle, fieldnames=["corner", "pin", "group", "related", "kind", "side", "table", "move", "first"])
                writer.writeheader()
                writer.writerows(moves)
        if args.rst:
            with open(args.rst, "w") as handle:
                handle.write(table)
        doc_matches = doc_block(args.doc, table, args.write_doc) if args.doc else True
    except CannotRun as error:
        print(f"compare_views: cannot compare: {error}")
        return 2

    for problem in problems:
        print(f"FAIL  {problem}")
    largest = {}
    for move in moves:
        kind = "capacitance" if move["kind"] == "capacitance" else "arc"
        if kind not in largest or abs(move["move"]) > abs(largest[kind]["move"]):
            largest[kind] = move
    moved_arcs = sum(1 for move in moves if move["kind"] != "capacitance")
    print(f"compare_views: {counts['arcs']} arc tables compared, {moved_arcs} moved beyond {args.delay_ps:g} ps"
          + (f", largest {largest['arc']['move']:+.2f} ps on {largest['arc']['pin']} {largest['arc']['table']} "
             f"({largest['arc']['kind']}, {largest['arc']['side']}, {largest['arc']['corner']})" if "arc" in largest else ""))
    print(f"compare_views: {counts['pins']} pin capacitances compared, {len(moves) - moved_arcs} moved beyond "
          f"{args.capacitance_ff:g} fF"
          + (f", largest {largest['capacitance']['move']:+.3f} fF on {largest['capacitance']['pin']} "
             f"({largest['capacitance']['corner']})" if "capacitance" in largest else ""))
    if not doc_matches:
        print(f"FAIL  {args.doc} holds another table of moves than these views give")
    if problems or not doc_matches:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
