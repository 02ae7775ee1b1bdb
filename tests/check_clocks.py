#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
DOMAINS = ("lane", "flit", "apb")
LIMITS = {
    "insertion": ("insertion_max_ps", 380.0),
    "controller": ("controller_ps", 90.0),
    "tree": ("tree_ps", 290.0),
    "skew": ("skew_ps", 60.0),
    "port_registers": ("port_spread_ps", 30.0),
}
DOMAIN_KEYS = (
    "source", "sinks", "macro_pins", "unclocked", "port_route_ps", "controller_ps", "controller_min_ps",
    "tree_ps", "insertion_max_ps", "insertion_min_ps", "skew_ps", "port_registers", "port_spread_ps",
)
OWN_ROW = re.compile(r"^clock_(insertion|controller|tree|skew|port_registers|unclocked|outside)_\w+$")


class CannotRun(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number")


def read_reports(paths):
    sessions = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise CannotRun(f"report {path}: {error.strerror}")
        session = None
        domain = None
        for index, line in enumerate(lines, 1):
            where = f"{path}:{index}"
            words = line.split()
            if not words or words[0].startswith("#") or line.startswith("  "):
                continue
            key, rest = words[0], words[1:]
            if key == "mode":
                session = {"mode": rest[0], "domains": {}, "values": {}, "ended": False, "where": where}
                domain = None
            elif session is None:
                raise CannotRun(f"{where}: '{key}' before any 'mode' line")
            elif key == "end":
                session["ended"] = True
                name = (session["mode"], session["values"].get("corner", [None])[0])
                if name in sessions:
                    raise CannotRun(f"{where}: mode {name[0]} at corner {name[1]} is reported twice")
                sessions[name] = session
                session = None
            elif key == "domain":
                domain = {}
                session["domains"][rest[0]] = domain
            elif domain is not None and key in DOMAIN_KEYS:
                domain[key] = rest
            elif key in ("corner", "parasitics", "outside_domains", "non_clock_loads"):
                session["values"][key] = rest
                domain = None
            elif key not in ("clocks_at_root", "roots", "entry", "root_ps", "mean_ps"):
                raise CannotRun(f"{where}: cannot read '{line.strip()}'")
        if session is not None:
            raise CannotRun(f"{path}: the report of mode {session['mode']} has no 'end' line, so its session stopped")
    return sessions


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


def measure(sessions):
    rows = []
    misses = []
    for mode in MODES:
        for corner in CORNERS:
            session = sessions.get((mode, corner))
            if session is None:
                raise CannotRun(f"no report of mode {mode} at the {corner} corner")
            where = session["where"]
            for key in ("parasitics", "outside_domains"):
                if key not in session["values"]:
                    raise CannotRun(f"{where}: mode {mode} at {corner} has no '{key}' line")
            outside = int(number(session["values"]["outside_domains"][0], where))
            if outside:
                misses.append((f"clock_outside_{mode}_{corner}",
                               f"{outside} register clock pins hang from no domain root in mode {mode} at {corner}"))
            for name in DOMAINS:
                domain = session["domains"].get(name)
                if domain is None:
                    raise CannotRun(f"{where}: mode {mode} at {corner} has no {name} domain")
                missing = [key for key in DOMAIN_KEYS if key not in domain]
                if missing:
                    raise CannotRun(f"{where}: the {name} domain of mode {mode} at {corner} has no {missing[0]} line")
                values = {key: number(domain[key][0], where) for key in DOMAIN_KEYS if key != "source"}
                if not values["sinks"] or not values["port_registers"]:
                    raise CannotRun(f"{where}: the {name} domain of mode {mode} at {corner} has no sinks or no port registers")
                worst = {key: domain[key][1] if len(domain[key]) > 1 else "" for key in DOMAIN_KEYS}
                rows.append((mode, corner, name, domain["source"][0], session["values"]["parasitics"][0], values))
                if values["unclocked"]:
                    misses.append((f"clock_unclocked_{name}_{mode}_{corner}",
                                   f"{int(values['unclocked'])} sinks of the {name} domain get no "
                                   f"{domain['source'][0]} in mode {mode} at {corner}"))
                for what, (key, limit) in LIMITS.items():
                    if values[key] > limit:
                        pin = f" at {worst[key]}" if worst[key] else ""
                        misses.append((f"clock_{what}_{name}_{mode}_{corner}",
                                       f"{what.replace('_', ' ')} {values[key]:.1f} ps over {limit:.0f} ps in the "
                                       f"{name} domain, mode {mode}, {corner} corner{pin}"))
    return rows, misses


def main():
    parser = argparse.ArgumentParser(description="Holds the clock trees to the insertion, split, skew and port register limits.")
    parser.add_argument("reports", nargs="+", help="reports of the timer sessions, one per mode and corner")
    parser.add_argument("--pending", default="tb/pending")
    args = parser.parse_args()

    try:
        rows, misses = measure(read_reports(args.reports))
    except CannotRun as error:
        print(f"check_clocks: cannot run: {error}")
        return 2

    print(f"{'mode':8} {'corner':6} {'domain':6} {'source':9} {'parasitics':10} {'insertion':>15} "
          f"{'controller':>10} {'tree':>7} {'skew':>6} {'ports':>6}")
    for mode, corner, name, source, parasitics, values in rows:
        print(f"{mode:8} {corner:6} {name:6} {source:9} {parasitics:10} "
              f"{values['insertion_min_ps']:7.1f}-{values['insertion_max_ps']:<7.1f} {values['controller_ps']:10.1f} "
              f"{values['tree_ps']:7.1f} {values['skew_ps']:6.1f} {values['port_spread_ps']:6.1f}")

    pending = read_pending(args.pending)
    failures = []
    used = set()
    for key, text in misses:
        if key in pending:
            used.add(key)
            print(f"  pending: {text}, listed as {key}")
        else:
            failures.append(f"{text}, not listed in {args.pending} (key {key})")
    for key, (reason, line) in sorted(pending.items()):
        if OWN_ROW.match(key) and key not in used:
            failures.append(f"{args.pending}:{line}: row {key} is stale, nothing fails under it")
    for line in failures:
        print(f"  FAIL: {line}")
    print(f"check_clocks: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
