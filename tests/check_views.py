#!/usr/bin/env python3
import argparse
import csv
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import expected_pins  # noqa: E402

ARC_TOLERANCE_PS = 2.0
PIN_LAYERS = {"M5", "M7"}
EDGE_TOLERANCE = 0.001
POSITION_TOLERANCE = 0.0005
MODES = ("func", "shift", "capture")
TIMER_THREADS = 4
PARTS = ("ports", "outline", "pins", "sdc", "arcs")


class CannotRun(Exception):
    pass


def read_text(path, what):
    try:
        if str(path).endswith(".gz"):
            with gzip.open(path, "rt", errors="replace") as handle:
                return handle.read()
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise CannotRun(f"{what} {path}: {error.strerror}")


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("ok    " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1
        return passed


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def buses_of(bits):
    buses = {}
    for name in bits:
        base, index = split_bit(name)
        entry = buses.setdefault(base, {"indices": set()})
        if index is not None:
            entry["indices"].add(index)
    return buses


# LEF abstract

def read_lef(path):
    text = read_text(path, "LEF")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise CannotRun(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        rects = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) == 5 and words[0] == "RECT":
                rects.append((layer, *(float(value) for value in words[1:])))
        pins[match.group(1)] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "rects": rects,
        }
    if not pins:
        raise CannotRun(f"{path} has no PIN")
    return (float(size.group(1)), float(size.group(2))), pins


def read_def_die(path):
    with open(path, errors="replace") as handle:
        head = handle.read(20000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", head, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head, re.M)
    if not units or not die:
        raise CannotRun(f"{path} has no UNITS or DIEAREA ahead of its sections")
    return [int(value) / float(units.group(1)) for value in die.groups()]


# Liberty

LIBERTY_TOKENS = re.compile(
    r'\s*(?:(?P<open>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<name>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;'
    r'|(?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;)')


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(text):
    return text.strip().strip('"')


def read_liberty(path):
    text = read_text(path, "Liberty")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    position = 0
    length = len(text)
    while position < length:
        match = LIBERTY_TOKENS.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise CannotRun(f"{path} line {line}: cannot read '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group("open"):
            group = Group(match.group("open"), unquote(match.group("group_args")))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise CannotRun(f"{path}: unbalanced braces")
        elif match.group("name"):
            stack[-1].attributes[match.group("name")] = unquote(match.group("value"))
        else:
            stack[-1].attributes[match.group("complex")] = match.group("complex_args")
    if len(stack) != 1:
        raise CannotRun(f"{path}: a group is not closed")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CannotRun(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def liberty_cell(library, path):
    cells = [cell for cell in library.find("cell") if cell.name == "txls"]
    if len(cells) != 1:
        raise CannotRun(f"{path} has no cell txls")
    return cells[0]


def liberty_ports(library, cell):
    types = {}
    for group in library.find("type") + cell.find("type"):
        try:
            types[group.name] = {key: int(group.attributes[key]) for key in ("bit_width", "bit_from", "bit_to")}
        except (KeyError, ValueError):
            raise CannotRun(f"bus type {group.name} lacks bit_width, bit_from or bit_to")
    bits = {}
    pins = {}
    problems = []
    for pin in cell.find("pin"):
        bits[pin.name] = pin.attributes.get("direction")
        pins[pin.name] = pin
    for bus in cell.find("bus"):
        kind = types.get(bus.attributes.get("bus_type"))
        if kind is None:
            problems.append(f"bus {bus.name} has no type")
            continue
        low, high = sorted((kind["bit_from"], kind["bit_to"]))
        if high - low + 1 != kind["bit_width"]:
            problems.append(f"bus {bus.name}: its type gives {kind['bit_width']} bits for [{kind['bit_from']}:{kind['bit_to']}]")
        members = {}
        for pin in bus.find("pin"):
            members[pin.name] = pin
            bits[pin.name] = pin.attributes.get("direction", bus.attributes.get("direction"))
            pins[pin.name] = pin
        indices = {split_bit(name)[1] for name in members}
        if indices != set(range(low, high + 1)):
            problems.append(f"bus {bus.name}: its type gives [{kind['bit_from']}:{kind['bit_to']}], "
                            f"its pins hold {len(indices)} bits")
    return bits, pins, problems


def table_axes(table, templates):
    template = templates.get(table.name, {})
    axes = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        values = table.attributes.get(f"index_{number}", template.get(f"index_{number}"))
        if variable is None or values is None:
            break
        axes.append((variable, [float(value) for value in unquote(values.replace('"', "")).split(",")]))
    return axes


def table_values(table):
    rows = re.findall(r'"([^"]*)"', table.attributes.get("values", ""))
    return [[float(value) for value in row.split(",")] for row in rows]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, templates, point):
    axes = table_axes(table, templates)
    values = table_values(table)
    if not axes:
        return values[0][0]
    first = interpolate(axes[0][1], point[axes[0][0]])
    if len(axes) == 1:
        row = values[0]
        return row[first[0]] + (row[first[1]] - row[first[0]]) * first[2]
    second = interpolate(axes[1][1], point[axes[1][0]])

    def along(row):
        return values[row][second[0]] + (values[row][second[1]] - values[row][second[0]]) * second[2]
    return along(first[0]) + (along(first[1]) - along(first[0])) * first[2]


# netlist

def read_netlist_ports(path):
    text = read_text(path, "netlist")
    module = re.search(r"^\s*module\s+txls\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise CannotRun(f"{path} has no module txls")
    bits = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for index in range(low, high + 1):
                    bits[f"{name}[{index}]"] = direction
            else:
                bits[name] = direction
    if not bits:
        raise CannotRun(f"{path} declares no ports of txls")
    return bits


# ports, directions and widths

def check_ports(checker, views):
    print("ports, directions and widths")
    reference = views["netlist_bits"]
    reference_buses = buses_of(reference)
    print(f"  netlist: {len(reference)} port bits in {len(reference_buses)} ports")
    for label, bits in views["port_views"]:
        missing = sorted(set(reference) - set(bits))
        extra = sorted(set(bits) - set(reference))
        turned = sorted(name for name in set(reference) & set(bits) if bits[name] != reference[name])
        widths = []
        for base, entry in buses_of(bits).items():
            if base in reference_buses and entry["indices"] != reference_buses[base]["indices"]:
                widths.append(f"{base} has {len(entry['indices'])} bits against {len(reference_buses[base]['indices'])}")
        detail = []
        if missing:
            detail.append(f"{len(missing)} missing ({', '.join(missing[:4])})")
        if extra:
            detail.append(f"{len(extra)} not in the netlist ({', '.join(extra[:4])})")
        if turned:
            detail.append(f"{len(turned)} with another direction ({', '.join(turned[:4])})")
        detail.extend(widths[:4])
        checker.check(not detail, f"{label}: " + ("; ".join(detail) if detail else "same ports, directions and widths"))
    for label, problems in views["liberty_problems"]:
        for problem in problems:
            checker.check(False, f"{label}: {problem}")


def check_outline(checker, views):
    print("outline")
    width, height = views["lef_size"]
    left, bottom, right, top = views["die"]
    checker.check(abs(width - (right - left)) < EDGE_TOLERANCE and abs(height - (top - bottom)) < EDGE_TOLERANCE,
                  f"LEF size {width:.3f} x {height:.3f} um, DEF die {right - left:.3f} x {top - bottom:.3f} um")


# pin sides, layers and order

def pin_place(pin, size):
    width, height = size
    if len(pin["rects"]) != 1:
        return None, None, None, f"{len(pin['rects'])} shapes"
    layer, x1, y1, x2, y2 = pin["rects"][0]
    sides = []
    if abs(y2 - height) < EDGE_TOLERANCE:
        sides.append("north")
    if abs(y1) < EDGE_TOLERANCE:
        sides.append("south")
    if abs(x1) < EDGE_TOLERANCE:
        sides.append("west")
    if abs(x2 - width) < EDGE_TOLERANCE:
        sides.append("east")
    if len(sides) != 1:
        return None, layer, None, "not on one edge"
    return sides[0], layer, ((x1 + x2) / 2, (y1 + y2) / 2), None


def check_pins(checker, views):
    print("pin sides, layers and order")
    size = views["lef_size"]
    pins = {name: pin for name, pin in views["lef_pins"].items() if pin["use"] == "SIGNAL"}
    west, lanes, south = expected_pins(set(pins))
    north = west + [name for lane in lanes for name in lane]
    places = {}
    for name, pin in pins.items():
        side, layer, centre, problem = pin_place(pin, size)
        places[name] = (side, layer, centre, problem)

    for edge, names in (("north", north), ("south", south)):
        wrong = [name for name in names if places.get(name, (None,))[0] != edge]
        layers = [name for name in names if name in places and places[name][1] not in PIN_LAYERS]
        text = f"{len(names)} pins on the {edge} edge"
        if wrong:
            text += f"; off it: {', '.join(f'{name} ({places[name][3] or places[name][0]})' if name in places else name for name in wrong[:4])}"
        if layers:
            text += f"; on other layers than M5 and M7: {', '.join(f'{name} ({places[name][1]})' for name in layers[:4])}"
        checker.check(not wrong and not layers, text)
        placed = [name for name in names if places.get(name, (None,))[0] == edge]
        by_position = sorted(placed, key=lambda name: places[name][2][0])
        first_wrong = next((index for index, (got, wanted) in enumerate(zip(by_position, placed)) if got != wanted), None)
        checker.check(first_wrong is None, f"{edge} edge west to east in the specification's order" + (
            "" if first_wrong is None else f": {by_position[first_wrong]} stands where {placed[first_wrong]} belongs"))

    unlisted = sorted(set(pins) - set(north) - set(south))
    checker.check(not unlisted, "every signal pin belongs to an edge's list" + (
        f": not {', '.join(unlisted[:4])}" if unlisted else ""))

    middle = size[0] / 2
    west_span = [places[name][2][0] for name in west if places.get(name, (None,))[2]]
    lane_span = [places[name][2][0] for lane in lanes for name in lane if places.get(name, (None,))[2]]
    if west_span and lane_span:
        checker.check(max(west_span) < middle <= min(lane_span),
                      f"FLIT, ACK, clock and reset pins west of {middle:.2f} um, lane pins east of it "
                      f"(up to {max(west_span):.2f} um, from {min(lane_span):.2f} um)")

    table = views.get("pin_table")
    if table is None:
        return
    rows, path = table
    names = [row["pin"] for row in rows]
    checker.check(sorted(names) == sorted(pins),
                  f"pin table {path}: {len(rows)} rows for {len(pins)} signal pins of the LEF")
    mismatched = []
    for row in rows:
        place = places.get(row["pin"])
        if place is None or place[2] is None:
            continue
        side, layer, centre, _ = place
        try:
            x, y = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            mismatched.append(f"{row['pin']} has no position")
            continue
        if (row["side"], row["layer"]) != (side, layer) or abs(x - centre[0]) > POSITION_TOLERANCE \
                or abs(y - centre[1]) > POSITION_TOLERANCE:
            mismatched.append(f"{row['pin']} reads {row['side']} {row['layer']} {x:.3f} {y:.3f}, "
                              f"the LEF {side} {layer} {centre[0]:.3f} {centre[1]:.3f}")
    checker.check(not mismatched, "pin table sides, layers and positions equal the LEF's" + (
        f": {'; '.join(mismatched[:3])}" if mismatched else ""))
    expected_rows = north + south
    checker.check(names == expected_rows, "pin table rows in pin order, north then south, west to east")
    groups = [row["pin"] for row in rows if not row.get("interface")]
    checker.check(not groups, "every row names its interface" + (f": not {', '.join(groups[:4])}" if groups else ""))


# constraints

def join_commands(text):
    return text.replace("\\\n", " ").splitlines()


def run_timer(args, work, task, environment, log_name):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
    variables = dict(os.environ, VIEW_TASK=task, VIEW_NETLIST=os.path.abspath(args.netlist), **environment)
    log = os.path.join(work, log_name)
    command = [args.timer, "-no_init", "-no_splash", "-threads", str(TIMER_THREADS), "-exit", script]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=variables, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"timer {args.timer}: {error}")
    text = read_text(log, "timer log")
    if result.returncode != 0:
        raise CannotRun(f"timer ended with {result.returncode}, see {log}: {text.strip().splitlines()[-1:] }")
    return text, log


def create_clock_periods(text):
    periods = {}
    for line in join_commands(text):
        match = re.match(r"\s*create_clock\s.*-name\s+(\S+)\s.*-period\s+([\d.]+)", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
    return periods


def check_sdc(checker, args, views, work):
    print("constraints")
    liberty = views["liberty_files"]
    # the memory views are in ns and are read first, so a file without its own units reads wrongly
    ordered = [path for path in liberty if "fake" in os.path.basename(path)] + \
              [path for path in liberty if "fake" not in os.path.basename(path)]
    for mode, path in zip(MODES, args.sdc):
        text = read_text(path, "SDC")
        outside = [line.strip() for line in join_commands(text)
                   if re.match(r"\s*source\b", line) or "/opt/" in line]
        checker.check(not outside, f"{mode}: {path} sources nothing and names no installed file" + (
            f": {outside[0][:80]}" if outside else ""))
        log, log_path = run_timer(args, work, "readback", {"VIEW_LIBERTY": " ".join(ordered),
                                                          "VIEW_SDC": os.path.abspath(path)}, f"readback_{mode}.log")
        if "readback begin" not in log or "readback end" not in log:
            raise CannotRun(f"the timer did not read {path}, see {log_path}")
        inside = log.split("readback begin", 1)[1].split("readback end", 1)[0]
        messages = [line.strip() for line in inside.splitlines() if re.search(r"\b(Warning|Error|error)\b", line)]
        checker.check(not messages, f"{mode}: reads back on the netlist without a message" + (
            f": {len(messages)}, first {messages[0][:120]}" if messages else ""))
        written = create_clock_periods(text)
        read = {}
        for line in log.split("readback end", 1)[1].splitlines():
            words = line.split()
            if len(words) == 3 and words[0] == "clock":
                read[words[1]] = float(words[2]) * 1e12
        wrong = [f"{name} {read.get(name, 0):g} ps for {period:g}" for name, period in written.items()
                 if abs(read.get(name, 0) - period) > 1e-3]
        checker.check(written and not wrong, f"{mode}: clock periods read in ps ({len(written)} clocks)" + (
            f": {'; '.join(wrong)}" if wrong else ""))


# port arcs

def port_budgets(text):
    budgets = {}
    for line in join_commands(text):
        match = re.match(r"\s*set_(input|output)_delay\s.*-clock\s+\[get_clocks\s+\{([^}]+)\}\].*"
                         r"\[get_ports\s+\{([^}]+)\}\]\s*$", line)
        if match:
            direction, clock, port = match.groups()
            budgets[port] = ("input" if direction == "input" else "output", clock)
    return budgets


def clock_settings(text):
    settings = {}
    for line in join_commands(text):
        period = re.match(r"\s*create_clock\s.*-name\s+(\S+)\s.*-period\s+([\d.]+)", line)
        if period:
            settings.setdefault(period.group(1), {})["period"] = float(period.group(2))
        uncertainty = re.match(r"\s*set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s+(\S+)", line)
        if uncertainty:
            settings.setdefault(uncertainty.group(3), {})[uncertainty.group(1)] = float(uncertainty.group(2))
    return settings


def model_arcs(library, pins):
    templates = {group.name: group.attributes for group in library.find("lu_table_template")}
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            # the model writes early clock-to-output times in the groups with an sdf_cond
            if kind in ("setup_rising", "hold_rising"):
                groups = {"setup" if kind == "setup_rising" else "hold": "constraint"}
            elif kind == "rising_edge":
                groups = {"min" if "sdf_cond" in timing.attributes else "max": "cell"}
            else:
                continue
            for side, table in groups.items():
                for transition in ("rise", "fall"):
                    found = timing.find(f"{table}_{transition}" if table == "cell" else f"{transition}_{table}")
                    if found:
                        arcs[(name, clock, side, transition)] = found[0]
    return arcs, templates


def derate_factors(lines):
    factors = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[1] in ("-early", "-late"):
            factors[words[1][1:]] = float(words[2])
    if set(factors) != {"early", "late"}:
        raise CannotRun("the constraints give no design-wide early and late derate")
    return factors


def measure_arcs(args, views, work):
    text = read_text(args.sdc[0], "SDC")
    budgets = port_budgets(text)
    if not budgets:
        raise CannotRun(f"{args.sdc[0]} gives no port budgets")
    kept = [line for line in join_commands(text)
            if not re.match(r"\s*set_(input_delay|output_delay|driving_cell)\b", line)]
    constraints = os.path.join(work, "arcs.sdc")
    Path(constraints).write_text("\n".join(kept) + "\n")
    ports = os.path.join(work, "arcs_ports.txt")
    Path(ports).write_text("".join(f"{{{name}}} {direction} {clock}\n"
                                   for name, (direction, clock) in sorted(budgets.items())))
    report = os.path.join(work, "arcs_measured.txt")
    run_timer(args, work, "arcs", {
        "VIEW_LIBERTY": " ".join(views["liberty_files"]), "VIEW_SPEF": os.path.abspath(args.parasitics),
        "VIEW_SDC": constraints, "VIEW_PORTS": ports, "VIEW_REPORT": report}, "arcs.log")
    return report


def read_measured(path):
    measured = {}
    for line in read_text(path, "measured arcs").splitlines():
        words = line.split()
        if len(words) != 6:
            raise CannotRun(f"{path}: cannot read '{line}'")
        try:
            values = [float(value) for value in words[2:]]
        except ValueError:
            raise CannotRun(f"{path}: cannot read '{line}'")
        measured[words[0]] = (words[1], dict(zip(("max rise", "max fall", "min rise", "min fall"), values)))
    if not measured:
        raise CannotRun(f"{path} holds no figures")
    return measured


def interface_of(name):
    if re.fullmatch(r"\w+_(clk|rst_n)", name):
        return "other"
    for prefix, group in (("flit_", "flit"), ("ack_", "ack"), ("lane_tx_", "lane"), ("apb_", "apb")):
        if name.startswith(prefix):
            return group
    return "other"


def check_arcs(checker, args, views, work):
    print(f"port arcs at SS against the timer on the netlist with {args.parasitics or args.timing}")
    report = args.timing or measure_arcs(args, views, work)
    measured = read_measured(report)
    sdc_lines = join_commands(read_text(args.sdc[0], "SDC"))
    budgets = port_budgets("\n".join(sdc_lines))
    clocks = clock_settings("\n".join(sdc_lines))
    factors = derate_factors([line for line in sdc_lines if re.match(r"\s*set_timing_derate\b", line)])
    library, pins = views["slow_model"]
    arcs, templates = model_arcs(library, pins)
    unbudgeted = sorted(name for name in views["netlist_bits"]
                        if interface_of(name) != "other" and name not in budgets)
    checker.check(not unbudgeted, f"{len(budgets)} ports with a budget in {args.sdc[0]}" + (
        f", not {', '.join(unbudgeted[:4])}" if unbudgeted else ""))

    compared = []
    missing = []
    for name, (direction, slacks) in sorted(measured.items()):
        if name not in budgets or name not in pins:
            raise CannotRun(f"{report} names {name}, which has no budget or no pin in the model")
        clock = budgets[name][1]
        setting = clocks.get(clock)
        if not setting or not {"period", "setup", "hold"} <= set(setting):
            raise CannotRun(f"no period or uncertainty of {clock} in {args.sdc[0]}")
        load = float(pins[name].attributes.get("capacitance", 0)) + views["load"].get(name, 0.0)
        for kind in (("setup", "hold") if direction == "input" else ("max", "min")):
            for transition in ("rise", "fall"):
                table = arcs.get((name, clock, kind, transition))
                slack = slacks[f"{'max' if kind in ('setup', 'max') else 'min'} {transition}"]
                if abs(slack) == float("inf") or table is None:
                    if (abs(slack) == float("inf")) != (table is None):
                        missing.append(f"{name} {transition} {kind} on {clock}: "
                                       + ("no path in the netlist" if table is not None else "no arc in the model"))
                    continue
                timer = {"setup": setting["period"] - setting["setup"] - slack, "hold": -slack - setting["hold"],
                         "max": setting["period"] - setting["setup"] - slack, "min": slack + setting["hold"]}[kind]
                model = lookup(table, templates, {
                    "related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                    "input_net_transition": 0.0, "total_output_net_capacitance": load})
                # The check arcs already hold the block's own variation. The clock-to-output
                # arcs do not, and the top derates them as the delays of one cell.
                if kind in ("max", "min"):
                    model *= factors["late" if kind == "max" else "early"]
                optimism = (model - timer) if kind == "min" else (timer - model)
                compared.append((optimism, interface_of(name), kind, f"{name} {transition} {kind}", model, timer))
    checker.check(not missing, f"model and netlist hold the same {len(compared)} port arcs" + (
        f": {len(missing)} differ, first {missing[0]}" if missing else ""))
    if not compared:
        raise CannotRun("no port arc was compared")

    print(f"  {'ports':<5} {'arc':<5} {'arcs':>5} {'beyond 2 ps':>11}  {'most optimistic':<38} {'most pessimistic':<38}")
    for group, kind in sorted({(entry[1], entry[2]) for entry in compared}):
        entries = [entry for entry in compared if entry[1:3] == (group, kind)]
        high = max(entries, key=lambda entry: entry[0])
        low = min(entries, key=lambda entry: entry[0])
        beyond = sum(1 for entry in entries if abs(entry[0]) > ARC_TOLERANCE_PS)
        print(f"  {group:<5} {kind:<5} {len(entries):>5} {beyond:>11}  "
              f"{f'{high[0]:+.2f} ps {high[3]}':<38} {f'{-low[0]:+.2f} ps {low[3]}':<38}")
    worst = max(compared, key=lambda entry: entry[0])
    checker.check(worst[0] <= ARC_TOLERANCE_PS,
                  f"no model arc optimistic by more than {ARC_TOLERANCE_PS:g} ps against the timer with the "
                  f"specification's on-chip variation" + (
                      f": {worst[0]:.2f} ps at {worst[3]}" if worst[0] > ARC_TOLERANCE_PS else
                      f" (worst {worst[0]:+.2f} ps at {worst[3]})"))
    pessimistic = sorted((entry for entry in compared if entry[0] < -ARC_TOLERANCE_PS), key=lambda entry: entry[0])
    within = sum(1 for entry in compared if abs(entry[0]) <= ARC_TOLERANCE_PS)
    print(f"note: {within} of {len(compared)} arcs within {ARC_TOLERANCE_PS:g} ps" + (
        f", {len(pessimistic)} pessimistic by up to {-pessimistic[0][0]:.2f} ps ({pessimistic[0][3]})" if pessimistic else ""))


def read_pin_table(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise CannotRun(f"pin table {path}: {error.strerror}")
    needed = {"pin", "interface", "side", "layer", "x_um", "y_um"}
    if not rows or not needed <= set(rows[0]):
        raise CannotRun(f"pin table {path} lacks the columns {', '.join(sorted(needed))}")
    return rows


def output_loads(text):
    loads = {}
    for line in join_commands(text):
        match = re.match(r"\s*set_load\s+(?:-pin_load\s+)?([\d.]+)\s+\[get_ports\s+\{([^}]+)\}\]", line)
        if match:
            loads[match.group(2)] = float(match.group(1))
    return loads


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off views to one another and to the specification.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs=3, required=True, metavar=("SS", "TT", "FF"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", nargs=3, required=True, metavar=MODES)
    parser.add_argument("--pins", help="pin table (CSV)")
    parser.add_argument("--kit-liberty", nargs="+", required=True, help="SS views of the kit's cells and macros")
    parser.add_argument("--parasitics", help="the sign-off's SS parasitics of the same layout")
    parser.add_argument("--timing", help="figures of an earlier arcs run, in place of a new one")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    parser.add_argument("--parts", nargs="+", choices=PARTS, default=list(PARTS))
    args = parser.parse_args()

    checker = Checker()
    try:
        os.makedirs(args.work, exist_ok=True)
        if ("sdc" in args.parts or ("arcs" in args.parts and not args.timing)) and not shutil.which(args.timer):
            raise CannotRun(f"no timer {args.timer}")
        if "arcs" in args.parts and not args.timing and not (args.parasitics and os.path.isfile(args.parasitics)):
            raise CannotRun(f"no sign-off parasitics {args.parasitics}: run the sign-off on this layout first")
        views = {"liberty_files": args.kit_liberty}
        views["lef_size"], views["lef_pins"] = read_lef(args.lef)
        views["netlist_bits"] = read_netlist_ports(args.netlist)
        if "outline" in args.parts:
            views["die"] = read_def_die(args.def_file)
        if "ports" in args.parts or "arcs" in args.parts:
            lef_bits = {name: pin["direction"] for name, pin in views["lef_pins"].items() if pin["use"] == "SIGNAL"}
            views["port_views"] = [("LEF", lef_bits)]
            views["liberty_problems"] = []
            for corner, path in zip(("SS", "TT", "FF"), args.liberty):
                library = read_liberty(path)
                cell = liberty_cell(library, path)
                bits, pins, problems = liberty_ports(library, cell)
                views["port_views"].append((f"Liberty {corner}", bits))
                views["liberty_problems"].append((f"Liberty {corner}", problems))
                if corner == "SS":
                    views["slow_model"] = (library, pins)
        if "pins" in args.parts and args.pins:
            views["pin_table"] = (read_pin_table(args.pins), args.pins)
        if "arcs" in args.parts:
            views["load"] = output_loads(read_text(args.sdc[0], "SDC"))

        print(f"check_views: {args.lef}")
        if "ports" in args.parts:
            check_ports(checker, views)
        if "outline" in args.parts:
            check_outline(checker, views)
        if "pins" in args.parts:
            if not args.pins:
                raise CannotRun("no pin table given")
            check_pins(checker, views)
        if "sdc" in args.parts:
            check_sdc(checker, args, views, args.work)
        if "arcs" in args.parts:
            check_arcs(checker, args, views, args.work)
    except CannotRun as error:
        print(f"check_views: cannot run: {error}")
        return 2

    left_out = [part for part in PARTS if part not in args.parts]
    if left_out:
        print(f"check_views: left out {', '.join(left_out)}")
    passed = checker.failures == 0
    print(f"check_views: {'PASS' if passed else 'FAIL'}" + (" (partial)" if passed and left_out else ""))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
