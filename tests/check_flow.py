#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

CHECKS = ("setup", "hold")
LISTED = 20
DEF_SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
    "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
    "SCANCHAINS", "GROUPS",
}


class CannotRun(Exception):
    pass


def read_text(path, what):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise CannotRun(f"{what} {path}: {error.strerror}")
    if not text.strip():
        raise CannotRun(f"{what} {path} is empty")
    return text


def add_limited(failures, lines, rest):
    failures.extend(lines[:LISTED])
    if len(lines) > LISTED:
        failures.append(f"{len(lines) - LISTED} more {rest}")


# project settings

def read_toml(path):
    try:
        return tomllib.loads(read_text(path, "configuration"))
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"{path}: {error}")


def read_config(path):
    config = read_toml(path)
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    tables = [config] + [read_toml(include) for include in includes]
    modes = [mode["name"] for table in tables for mode in table.get("mode", [])]
    if not modes:
        raise CannotRun(f"{path} names no mode")
    clocks = {mode: [] for mode in modes}
    for table in tables:
        for clock in table.get("timing", {}).get("clock", []):
            names = clock["name"] if isinstance(clock["name"], list) else [clock["name"]]
            for mode in clock.get("modes", modes):
                if mode in clocks:
                    clocks[mode].extend(names)
    return modes, clocks


def read_messages(path):
    table = read_toml(path)
    patterns = table.get("unmatched")
    if not patterns:
        raise CannotRun(f"{path} has no list 'unmatched'")
    try:
        return [re.compile(pattern) for pattern in patterns]
    except re.error as error:
        raise CannotRun(f"{path}: {error}")


# timing report

def number(text, where):
    if text == "none":
        return None
    try:
        return float(text.rstrip("%"))
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number")


def read_timing(paths):
    modes = {}
    values = {}
    for path in paths:
        mode = None
        columns = None
        for index, line in enumerate(read_text(path, "timing report").splitlines(), 1):
            where = f"{path}:{index}"
            words = line.split()
            if not words or words[0].startswith("#"):
                columns = None
                continue
            if words[0] == "mode" and len(words) == 2:
                mode = words[1]
                if mode in modes:
                    raise CannotRun(f"{where}: mode {mode} is reported twice")
                modes[mode] = {"clocks": {}, "unconstrained": None}
                columns = None
            elif words[0] == "clock":
                if mode is None:
                    raise CannotRun(f"{where}: clock table before any 'mode' line")
                columns = words
                for needed in ("wns_ps", "hold_wns_ps"):
                    if needed not in columns:
                        raise CannotRun(f"{where}: clock table has no column {needed}")
            elif words[0] == "unconstrained_endpoints" and len(words) == 2:
                if mode is None:
                    raise CannotRun(f"{where}: unconstrained endpoints before any 'mode' line")
                columns = None
                modes[mode]["unconstrained"] = number(words[1], where)
            elif words[0] == "unconstrained" and len(words) == 2:
                if mode is None:
                    raise CannotRun(f"{where}: unconstrained endpoint before any 'mode' line")
                modes[mode].setdefault("unconstrained_names", []).append(words[1])
            elif columns is not None:
                if len(words) != len(columns):
                    raise CannotRun(f"{where}: {len(words)} fields under {len(columns)} columns")
                row = dict(zip(columns, words))
                modes[mode]["clocks"][row["clock"]] = {
                    "setup": number(row["wns_ps"], where),
                    "hold": number(row["hold_wns_ps"], where),
                }
            elif len(words) == 2:
                values[words[0]] = number(words[1], where)
            else:
                raise CannotRun(f"{where}: cannot read '{line.strip()}'")
    return modes, values


# library exchange format

def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in read_text(path, "LEF").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = {"class": None, "size": None, "symmetry": set(), "supply": {}}
                masters[words[1]] = master
                name = words[1]
            elif master is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == name and pin is None:
                master = None
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "SYMMETRY":
                master["symmetry"] = set(words[1:])
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif words[0] == "END" and pin is not None and words[1:] == [pin]:
                pin = None
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                master["supply"][pin] = words[1]
    if not masters:
        raise CannotRun("the LEF files hold no macro or cell")
    return masters


# design exchange format

def def_statements(text):
    section = None
    statement = []
    lines = (line for line in text.splitlines() if not line.lstrip().startswith("#"))
    for token in " ".join(lines).split():
        if token == ";":
            if statement:
                yield section, statement
            statement = []
        elif token.endswith(";") and not token.endswith("\\;"):
            statement.append(token[:-1])
            yield section, statement
            statement = []
        else:
            statement.append(token)
            if len(statement) == 1 and token in DEF_SECTIONS:
                section = token
            elif len(statement) == 2 and statement[0] == "END" and token in DEF_SECTIONS:
                section = None
                statement = []


def read_def(path):
    design = {"units": None, "die": None, "components": {}, "nets": []}
    for section, words in def_statements(read_text(path, "DEF")):
        head = words[0]
        if section is None:
            if head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
            elif head == "DIEAREA":
                points = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = points[0::2], points[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif head != "-":
            continue
        elif section == "COMPONENTS":
            component = {"master": words[2], "status": "UNPLACED", "origin": None, "orient": None}
            for index, word in enumerate(words[:-5]):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    component["status"] = word
                    component["origin"] = (float(words[index + 2]), float(words[index + 3]))
                    component["orient"] = words[index + 5]
            design["components"][words[1]] = component
        elif section in ("SPECIALNETS", "NETS"):
            net = {"name": words[1], "special": section == "SPECIALNETS", "use": "SIGNAL",
                   "connections": [], "routed": False}
            index = 2
            while index + 2 < len(words) and words[index] == "(":
                net["connections"].append((words[index + 1], words[index + 2]))
                index = words.index(")", index) + 1
            for index, word in enumerate(words[:-1]):
                if word == "+" and words[index + 1] == "USE":
                    net["use"] = words[index + 2]
                elif word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    net["routed"] = True
            design["nets"].append(net)
    if design["units"] is None or design["die"] is None:
        raise CannotRun(f"{path} has no UNITS or DIEAREA")
    if not design["components"]:
        raise CannotRun(f"{path} has no COMPONENTS")
    return design


def shown(name):
    return name.replace("\\", "")


def outline(component, master, units):
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = component["origin"]
    return (left, bottom, left + width * units, bottom + height * units)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def allowed_orients(symmetry):
    orients = {"N"}
    if "X" in symmetry:
        orients.add("FS")
    if "Y" in symmetry:
        orients.add("FN")
    if "X" in symmetry and "Y" in symmetry:
        orients.add("S")
    if "R90" in symmetry:
        orients.update(("E", "W", "FE", "FW"))
    return orients


# checks

def check_macros(design, masters, failures):
    units = design["units"]
    die = design["die"]
    macros = {}
    cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CannotRun(f"no LEF gives {component['master']} (instance {shown(name)})")
        if master["size"] is None:
            raise CannotRun(f"LEF gives no size for {component['master']}")
        if master["class"] != "BLOCK":
            if component["origin"] is not None:
                cells.append((name, outline(component, master, units)))
            continue
        if component["status"] not in ("PLACED", "FIXED"):
            failures.append(f"macro {shown(name)} is not placed")
            continue
        box = outline(component, master, units)
        macros[name] = box
        if component["orient"] not in allowed_orients(master["symmetry"]):
            failures.append(f"macro {shown(name)} has orientation {component['orient']}, "
                            f"which the symmetry {' '.join(sorted(master['symmetry'])) or 'none'} of its LEF does not allow")
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            failures.append(f"macro {shown(name)} reaches outside the die")
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(macros[first], macros[second]):
                failures.append(f"macros {shown(first)} and {shown(second)} overlap")
    covered = [f"cell {shown(name)} lies on macro {shown(macro)}"
               for name, box in cells for macro, macro_box in macros.items() if overlap(box, macro_box)]
    add_limited(failures, covered, "cells lie on macros")
    return len(macros)


def check_supplies(design, masters, power, ground, failures):
    exact = {}
    wildcard = []
    uses = {}
    for net in design["nets"]:
        uses.setdefault(net["name"], set()).add(net["use"])
        for instance, pin in net["connections"]:
            if instance == "PIN":
                continue
            if "*" in instance or "?" in instance:
                wildcard.append((instance, pin, net["name"]))
            else:
                exact[(instance, pin)] = net["name"]
    for net, use in ((power, "POWER"), (ground, "GROUND")):
        if use not in uses.get(net, set()):
            failures.append(f"supply net {net} is missing or not marked USE {use}")
    wanted = {"POWER": power, "GROUND": ground}
    faults = []
    for name, component in design["components"].items():
        for pin, use in masters[component["master"]]["supply"].items():
            net = exact.get((name, pin))
            if net is None:
                for pattern, pin_pattern, candidate in wildcard:
                    if fnmatch.fnmatchcase(pin, pin_pattern) and fnmatch.fnmatchcase(name, pattern):
                        net = candidate
                        break
            if net != wanted[use]:
                where = f"on {net}" if net else "unconnected"
                faults.append(f"supply pin {shown(name)}/{pin} ({use.lower()}) is {where}, not on {wanted[use]}")
    add_limited(failures, faults, f"supply pins are off {power} or {ground}")


def check_routing(design, failures):
    unrouted = [net["name"] for net in design["nets"]
                if not net["special"] and net["use"] not in ("POWER", "GROUND")
                and len(net["connections"]) >= 2 and not net["routed"]]
    add_limited(failures, [f"net {shown(name)} is not routed" for name in unrouted], "nets are not routed")


def check_logs(paths, patterns, failures):
    found = []
    for path in paths:
        for index, line in enumerate(read_text(path, "log").splitlines(), 1):
            if any(pattern.search(line) for pattern in patterns):
                found.append(f"constraint matched nothing, {path}:{index}: {line.strip()}")
    add_limited(failures, found, "log lines tell of constraints that matched nothing")


def read_pending(path):
    rows = {}
    if not Path(path).exists():
        return rows
    for index, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        rows[words[0]] = (words[1].strip() if len(words) > 1 else "", index)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Holds the flow's last stage to its landing rules.")
    parser.add_argument("--stage", required=True, choices=("place", "route"))
    parser.add_argument("--timing", required=True, nargs="+")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--log", required=True, nargs="+")
    parser.add_argument("--config", default="signoff/txls.toml")
    parser.add_argument("--messages", required=True)
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    failures = []
    listed = []
    try:
        modes, clocks = read_config(args.config)
        patterns = read_messages(args.messages)
        timing, values = read_timing(args.timing)

        # every mode and clock reported
        for mode in modes:
            if mode not in timing:
                raise CannotRun(f"no timing for mode {mode} in {' '.join(args.timing)}")
            if timing[mode]["unconstrained"] is None:
                raise CannotRun(f"no unconstrained_endpoints line for mode {mode}")
            for pattern in clocks[mode]:
                if not any(fnmatch.fnmatchcase(clock, pattern) for clock in timing[mode]["clocks"]):
                    raise CannotRun(f"mode {mode} reports no clock {pattern}")

        # unconstrained endpoints
        for mode in modes:
            count = int(timing[mode]["unconstrained"])
            if count:
                names = timing[mode].get("unconstrained_names", [])
                failures.append(f"{count} unconstrained endpoints in mode {mode}"
                                + (f", first {names[0]}" if names else ""))

        check_logs(args.log, patterns, failures)

        masters = read_lef(args.lef)
        design = read_def(args.def_file)
        macro_count = check_macros(design, masters, failures)
        check_supplies(design, masters, args.power, args.ground, failures)

        # negative slack and router violations against the pending list
        misses = []
        for mode in modes:
            for clock, slacks in sorted(timing[mode]["clocks"].items()):
                for check in CHECKS:
                    slack = slacks[check]
                    if slack is not None and slack < 0:
                        keys = (f"{args.stage}_{check}_{clock}", f"{args.stage}_{check}_{mode}_{clock}")
                        misses.append((keys, f"{check} slack {slack:.1f} ps on {clock} in mode {mode}"))
        if args.stage == "route":
            check_routing(design, failures)
            if "drc_violations" not in values:
                raise CannotRun("no drc_violations line in the route report")
            count = int(values["drc_violations"])
            if count:
                misses.append(((f"{args.stage}_drc",), f"{count} router DRC violations"))
    except CannotRun as error:
        print(f"check_flow {args.stage}: cannot run: {error}")
        return 2

    pending = read_pending(args.pending)
    used = set()
    for keys, text in misses:
        rows = [key for key in keys if key in pending]
        if rows:
            used.update(rows)
            listed.append(f"{text}, pending as {rows[0]}")
        else:
            failures.append(f"{text}, not listed in {args.pending} (key {keys[0]})")
    own = re.compile(rf"^{args.stage}_(({'|'.join(CHECKS)})_.+|drc)$")
    for key, (reason, line) in sorted(pending.items()):
        if not own.match(key):
            continue
        if key not in used:
            failures.append(f"{args.pending}:{line}: row {key} is stale, nothing fails under it")
        if not reason:
            failures.append(f"{args.pending}:{line}: row {key} gives no figure or cause")

    print(f"check_flow {args.stage}: {len(modes)} modes, {len(design['components'])} instances, {macro_count} macros")
    for line in listed:
        print(f"  pending: {line}")
    for line in failures:
        print(f"  FAIL: {line}")
    print(f"check_flow {args.stage}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
