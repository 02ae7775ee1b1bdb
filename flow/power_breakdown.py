#!/usr/bin/env python3
"""Power of a sign-off run by group and by type, from the sign-off's own per-instance figures."""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TYPES = ("internal", "switching", "leakage", "fixed")
GROUPS = (
    "macro clock pins",
    "macro other pins",
    "macro fixed figure",
    "clock buffers and inverters",
    "clock gates",
    "other clock cells",
    "register clock pins",
    "register data",
    "logic buffers and inverters",
    "logic gates",
)


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_table(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} has no instance table")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:6]))
        except (IndexError, ValueError):
            fail(f"{path} line {number} is not an instance row")
    return rows


def macro_figures(config):
    """power.macro_mw of the configuration and the files that it includes."""
    found, pending, seen = {}, [Path(config)], set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        data = tomllib.loads(path.read_text())
        include = data.get("include", [])
        pending += [Path(name) for name in ([include] if isinstance(include, str) else include)]
        found |= data.get("power", {}).get("macro_mw", {})
    return found


def macro_cells(run):
    cells = set()
    for path in sorted((run / "power").glob("macro*.lib")):
        cells |= set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", path.read_text(), re.M))
    if not cells:
        fail(f"no macro Liberty in {run / 'power'}")
    return cells


def clock_pin_table(run, names, corner, timer):
    """The internal power that the clock pins of registers and macros draw, from the timer."""
    folder = run / "breakdown"
    folder.mkdir(exist_ok=True)
    table = folder / "clock_pins.tsv"
    listed = folder / "instances.txt"
    wanted = "".join(f"{name}\n" for name in sorted(names))
    # the session takes minutes, so a table newer than the sign-off's own is kept
    if table.is_file() and listed.is_file() and listed.read_text() == wanted \
            and table.stat().st_mtime > (run / "power" / "instances.tsv").stat().st_mtime:
        return read_table(table)
    listed.write_text(wanted)
    table.unlink(missing_ok=True)
    environment = os.environ | {
        "PLATFORM_DIR": str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"),
        "POWER_RUN": str(run.resolve()),
        "POWER_CORNER": corner,
        "POWER_INSTANCES": str((folder / "instances.txt").resolve()),
        "POWER_TABLE": str(table.resolve()),
    }
    script = Path(__file__).with_name("power_clock_pins.tcl").resolve()
    with open(folder / "clock_pins.log", "w") as log:
        result = subprocess.run([*timer.split(), str(script)], env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode or "CLOCK PINS DONE" not in (folder / "clock_pins.log").read_text():
        fail(f"the clock pin session failed; see {folder / 'clock_pins.log'}")
    return read_table(table)


def activities(run, pins):
    """Transition density of the named pins, as the sign-off annotated them."""
    found = {}
    for line in (run / "activity" / "activity.tcl").open():
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if match and (name := match[1].replace("\\", "")) in pins:
            found[name] = float(match[2])
    return found


def idle_clocking(run, registers, clock_pins):
    """Clock pin power of registers in the cycles in which they load the value that they hold."""
    pins = {f"{name}.{pin}" for name in registers for pin in ("CLK", "QN", "Q")}
    density = activities(run, pins)
    held = held_rare = 0.0
    rare = 0
    for name in registers:
        clock = density.get(f"{name}.CLK")
        output = density.get(f"{name}.QN", density.get(f"{name}.Q"))
        if clock is None or output is None:
            fail(f"the workload gives no clock or output activity for {name}")
        changes = min(1.0, output / (clock / 2)) if clock else 1.0
        watts = clock_pins[name][1]
        held += watts * (1 - changes)
        if changes < 0.25:
            held_rare += watts * (1 - changes)
            rare += 1
    return held, held_rare, rare


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match[1]] if match else "macro"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="the sign-off's output folder of a run with the power check")
    parser.add_argument("--config", required=True, help="the run's sign-off configuration, for power.macro_mw")
    parser.add_argument("--timer", default="openroad -exit -no_splash -threads 1")
    args = parser.parse_args()

    # the sign-off's figures
    if not (args.run / "report.json").is_file():
        fail(f"{args.run}/report.json is missing")
    report = json.loads((args.run / "report.json").read_text())
    if report.get("checks", {}).get("power", {}).get("status") != "pass":
        fail(f"the power check of {args.run} did not pass")
    figures = report["figures"]
    if "power_mw" not in figures:
        fail(f"{args.run}/report.json has no power_mw")
    instances = read_table(args.run / "power" / "instances.tsv")
    log = (args.run / "power" / "clocks.log").read_text()
    if "SCRIPT FINISHED" not in log:
        fail(f"{args.run}/power/clocks.log is not complete")
    group_of = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", log, re.M)}
    macros = macro_cells(args.run)
    stated = macro_figures(args.config)
    if set(stated) - macros:
        fail(f"power.macro_mw names {sorted(set(stated) - macros)}, which are not macros of the run")
    corner = re.search(r"^set ::so::spef \"[^\"]*/(\w+)\.spef\"$", (args.run / "power" / "power.tcl").read_text(), re.M)
    if not corner:
        fail(f"{args.run}/power/power.tcl names no parasitics")

    clocked = {name for name, row in instances.items()
               if row[0] in macros or (group_of.get(name) == "sequential")}
    clock_pins = clock_pin_table(args.run, clocked, corner[1], args.timer)
    if clock_pins.keys() != clocked:
        fail("the clock pin table does not list every register and macro")

    # groups
    parts = defaultdict(lambda: dict.fromkeys(TYPES, 0.0))
    leakage_by_vt = defaultdict(float)
    counts = defaultdict(int)
    for name, (cell, internal, switching, leakage, _) in instances.items():
        kind = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        leakage_by_vt[vt_of(cell)] += leakage
        if cell in macros:
            pins = clock_pins[name][1]
            parts["macro clock pins"]["internal"] += pins
            parts["macro other pins"]["internal"] += internal - pins
            parts["macro other pins"]["switching"] += switching
            parts["macro other pins"]["leakage"] += leakage
            parts["macro fixed figure"]["fixed"] += stated.get(cell, 0.0) / 1e3
            counts["macro clock pins"] += 1
            continue
        if group_of.get(name) == "clock":
            group = "clock gates" if kind.startswith("ICG") else \
                "clock buffers and inverters" if kind.startswith(("BUF", "INV", "HB")) else "other clock cells"
        elif group_of.get(name) == "sequential":
            pins = clock_pins[name][1]
            parts["register clock pins"]["internal"] += pins
            internal -= pins
            group = "register data"
        elif kind.startswith(("BUF", "INV", "HB")):
            group = "logic buffers and inverters"
        else:
            group = "logic gates"
        parts[group]["internal"] += internal
        parts[group]["switching"] += switching
        parts[group]["leakage"] += leakage
        if internal or switching or leakage:
            counts[group] += 1
    counts["register clock pins"] = counts["register data"]
    counts["macro other pins"] = counts["macro fixed figure"] = counts["macro clock pins"]

    # table
    total = {kind: sum(part[kind] for part in parts.values()) for kind in TYPES}
    grand = sum(total.values())
    residue = figures["power_mw"] - grand * 1e3
    width = max(len(group) for group in GROUPS)
    rule = " ".join(["=" * width, "=" * 9] + ["=" * 10] * 5)
    print(f"Power of {args.run} in mW, {report.get('name')}, workload {figures.get('workload_ns')} ns")
    print()
    print(rule)
    print(f"{'group':<{width}} {'instances':>9} {'internal':>10} {'switching':>10} {'leakage':>10} {'fixed':>10} {'total':>10}")
    print(rule)
    for group in GROUPS:
        part = parts[group]
        print(f"{group:<{width}} {counts[group]:>9} " + " ".join(f"{part[kind] * 1e3:>10.2f}" for kind in TYPES)
              + f" {sum(part.values()) * 1e3:>10.2f}")
    print(rule)
    print(f"{'all':<{width}} {'':>9} " + " ".join(f"{total[kind] * 1e3:>10.2f}" for kind in TYPES) + f" {grand * 1e3:>10.2f}")
    print(rule)
    print()
    print(f"sign-off power_mw {figures['power_mw']:.2f}, this table {grand * 1e3:.2f}, residue {residue:+.4f} mW")
    print("sign-off internal, switching, leakage (mW): "
          + ", ".join(f"{figures.get(f'{kind}_power_mw', float('nan')):.2f}" for kind in TYPES[:3]))
    print("sign-off clock, sequential, combinational, macro (mW): "
          + ", ".join(f"{figures.get(f'{group}_power_mw', float('nan')):.2f}" for group in ("clock", "sequential", "combinational", "macro")))
    print("leakage by threshold (mW): " + ", ".join(f"{vt} {watts * 1e3:.3f}" for vt, watts in sorted(leakage_by_vt.items())))
    registers = [name for name in clocked if instances[name][0] not in macros]
    held, held_rare, rare = idle_clocking(args.run, registers, clock_pins)
    print(f"register clock pins in cycles that load the held value: {held * 1e3:.2f} mW of all {len(registers)} registers, "
          f"{held_rare * 1e3:.2f} mW of the {rare} that change in fewer than 1 of 4 clock cycles")
    if abs(residue) > 0.01:
        fail(f"the groups add up to {grand * 1e3:.3f} mW against the sign-off's {figures['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
