#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys
from pathlib import Path

REACH_UM = 50.0
SHARE_PCT = (1.0, 2.0)
PHYSICAL = {"SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP"}
TIE_CLASSES = {"TIEHIGH", "TIELOW"}

# what every cluster must hold, by master name
MIX = [
    ("inverter", r"INV"),
    ("buffer", r"BUF"),
    ("NAND2", r"NAND2"),
    ("NOR2", r"NOR2"),
    ("AOI or OAI", r"(AOI|OAI)"),
    ("XOR or mux", r"(XOR|XNOR|MUX)"),
    ("scan flop", r"SDF"),
]

SPARE_NAME = re.compile(r"spare_([A-Za-z0-9]+)_([a-z]+)_(\d+)$")
TIE_NET = re.compile(r"spare_([A-Za-z0-9]+)_tie_(lo|hi)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
ROTATED = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}
SHOWN = 20


class CannotRun(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise CannotRun(f"{what} {path}: {error.strerror}")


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
                master = {"class": ["CORE"], "size": None, "pins": {}}
                masters[words[1]] = master
                name = words[1]
            elif master is None:
                continue
            elif words == ["END", name]:
                master = None
            elif words[0] == "PIN" and len(words) == 2 and pin is None:
                pin = words[1]
                master["pins"][pin] = ["INPUT", "SIGNAL"]
            elif pin is not None and words == ["END", pin]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                master["pins"][pin][0] = words[1]
            elif pin is not None and words[0] == "USE":
                master["pins"][pin][1] = words[1]
            elif pin is None and words[0] == "CLASS":
                master["class"] = words[1:]
            elif pin is None and words[0] == "SIZE" and len(words) == 4:
                master["size"] = (float(words[1]), float(words[3]))
    if not masters:
        raise CannotRun("the LEF files hold no cell")
    return masters


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise CannotRun(f"{path} has no {name} section")
    head, _, body = text[start + 1:end].partition(";")
    try:
        declared = int(head.split()[1])
    except (IndexError, ValueError):
        raise CannotRun(f"{path}: unparsed line: {head.strip()[:80]}")
    statements = [statement.strip() for statement in body.split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != declared:
        raise CannotRun(f"{path} declares {declared} {name.lower()} and lists {len(statements)}")
    return statements


def read_def(path, masters):
    text = read_text(path, "DEF")
    units = re.search(r"\nUNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CannotRun(f"{path} has no UNITS line")
    scale = float(units.group(1))

    components = {}
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        place = PLACEMENT.search(statement)
        if len(words) < 3 or words[0] != "-" or not place:
            raise CannotRun(f"{path}: unparsed component: {statement[:80]}")
        name, master = words[1], words[2]
        if master not in masters:
            raise CannotRun(f"no LEF for {master} of {name}")
        size = masters[master]["size"]
        if size is None:
            raise CannotRun(f"the LEF gives no size for {master}")
        width, height = size if place.group(4) not in ROTATED else size[::-1]
        components[name] = (master, int(place.group(2)) / scale + width / 2, int(place.group(3)) / scale + height / 2)

    nets = {}
    pin_net = {}
    for statement in section(text, "NETS", path):
        head = statement.split(" + ", 1)[0].split("\n+", 1)[0]
        words = CONNECTION.sub(" ", head).split()
        if len(words) != 2 or words[0] != "-":
            raise CannotRun(f"{path}: unparsed net: {statement[:80]}")
        pins = CONNECTION.findall(head)
        for component, pin in pins:
            if component != "PIN" and component not in components:
                raise CannotRun(f"{path}: net {words[1]} names the unknown component {component}")
            pin_net[(component, pin)] = words[1]
        nets[words[1]] = pins
    return components, nets, pin_net


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cell clusters of a placed DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+",
                        default=sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"),
                                                              "platforms/asap7/lef/*.lef"))))
    parser.add_argument("--fix", help="metal-only fix whose used spare cells take the connections that it gives")
    args = parser.parse_args()

    # connections that a fix gives its used spare cells
    used = {}
    if args.fix:
        sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
        from spare_fix import read_fix
        uses, moves = read_fix(args.fix)
        used = {name: {} for name in uses}
        for name, pin, _, net in moves:
            if name in used:
                used[name][pin] = net

    try:
        masters = read_lef(args.lef)
        components, nets, pin_net = read_def(args.def_file, masters)
    except CannotRun as error:
        print(f"check_spares: cannot run: {error}")
        return 2

    def kind(name):
        return masters[components[name][0]]["class"]

    def direction(component, pin):
        if component == "PIN":
            return "PORT"
        return masters[components[component][0]]["pins"].get(pin, ["NONE"])[0]

    def area(name):
        width, height = masters[components[name][0]]["size"]
        return width * height

    def clock_pin(name):
        master = components[name][0]
        if kind(name)[0] != "CORE" or master.startswith("ICG"):
            return None
        for pin, (way, use) in masters[master]["pins"].items():
            if way == "INPUT" and use == "CLOCK":
                return pin
        return None

    # the root of a clock, through buffers, inverters and clock gates
    def clock_domain(net):
        gated = False
        for _ in range(64):
            drivers = [(component, pin) for component, pin in nets.get(net, []) if direction(component, pin) == "OUTPUT"]
            if not drivers:
                return None, gated
            component = drivers[0][0]
            master = components[component][0]
            if master.startswith("ICG"):
                gated = True
                net = pin_net.get((component, "CLK"))
            elif re.match(r"(BUF|HB|INV)", master):
                net = pin_net.get((component, "A"))
            else:
                match = re.match(r"u_([a-z]+)_", component.replace("\\", ""))
                return (match.group(1) if match else None), gated
            if net is None:
                return None, gated
        return None, gated

    spares = {}
    failures = []
    gated_flops = []
    logic = []
    registers = []
    logic_area = 0.0
    for name, (master, x, y) in components.items():
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match:
                failures.append(f"{name}: a spare cell name must read spare_<cluster>_<kind>_<n>")
                continue
            spares.setdefault(match.group(1), []).append(name)
            continue
        classes = kind(name)
        if classes[0] == "BLOCK" or (classes[0] == "CORE" and len(classes) > 1 and classes[1] in PHYSICAL):
            continue
        logic.append((x, y))
        logic_area += area(name)
        pin = clock_pin(name)
        if pin and (name, pin) in pin_net:
            domain, _ = clock_domain(pin_net[(name, pin)])
            if domain:
                registers.append((domain, x, y))
    if not spares:
        print(f"check_spares: cannot run: {args.def_file} holds no spare cell")
        return 2

    # clusters
    complete = {}
    spare_area = 0.0
    print(f"check_spares: {args.def_file}")
    for cluster in sorted(spares, key=lambda label: (len(label), label)):
        members = spares[cluster]
        cluster_area = sum(area(name) for name in members)
        spare_area += cluster_area
        cx = sum(components[name][1] for name in members) / len(members)
        cy = sum(components[name][2] for name in members) / len(members)
        faults = []

        for label, pattern in MIX:
            if not any(re.match(pattern, components[name][0]) for name in members):
                faults.append(f"cluster {cluster}: no {label} cell")

        near = sorted({domain for domain, x, y in registers if math.hypot(x - cx, y - cy) <= REACH_UM})
        clocked = set()
        for name in members:
            master = components[name][0]
            is_tie = len(kind(name)) > 1 and kind(name)[1] in TIE_CLASSES
            clock = clock_pin(name)
            for pin, (way, use) in masters[master]["pins"].items():
                if use in ("POWER", "GROUND"):
                    continue
                net = pin_net.get((name, pin))
                if name in used and pin in used[name]:
                    if net != used[name][pin]:
                        faults.append(f"{name} {pin}: used spare on {net or 'nothing'}, the fix gives {used[name][pin]}")
                    continue
                if is_tie:
                    if net is None or not TIE_NET.match(net):
                        faults.append(f"{name} {pin}: a tie cell of cluster {cluster} drives {net or 'nothing'}, not a tie net")
                elif way == "OUTPUT":
                    if net is not None:
                        faults.append(f"{name} {pin}: spare output connected to {net}")
                elif pin == clock:
                    if net is None:
                        faults.append(f"{name} {pin}: spare flop clock open")
                        continue
                    domain, gated = clock_domain(net)
                    if domain is None:
                        faults.append(f"{name} {pin}: clock net {net} reaches no clock domain")
                    else:
                        clocked.add(domain)
                        if gated:
                            gated_flops.append(name)
                elif net is None:
                    faults.append(f"{name} {pin}: spare input open")
                else:
                    tie = TIE_NET.match(net)
                    if not tie or tie.group(1) != cluster:
                        faults.append(f"{name} {pin}: spare input on {net}, not a tie net of cluster {cluster}")
        for domain in near:
            if domain not in clocked:
                faults.append(f"cluster {cluster}: no spare flop of the {domain} domain, whose registers lie within {REACH_UM:.0f} um")

        # tie nets hold their own cluster only
        for net in sorted({pin_net[(name, pin)] for name in members for pin in masters[components[name][0]]["pins"]
                           if (name, pin) in pin_net and TIE_NET.match(pin_net[(name, pin)])}):
            for component, pin in nets[net]:
                if component == "PIN" or not component.startswith(f"spare_{cluster}_"):
                    faults.append(f"tie net {net} also reaches {component} {pin}")
            drivers = [component for component, pin in nets[net] if direction(component, pin) == "OUTPUT"]
            if len(drivers) != 1 or not (len(kind(drivers[0])) > 1 and kind(drivers[0])[1] in TIE_CLASSES):
                faults.append(f"tie net {net} is driven by {', '.join(drivers) or 'nothing'}, not by one tie cell")

        print(f"  cluster {cluster} at ({cx:.1f}, {cy:.1f}) um: {len(members)} cells, {cluster_area:.2f} um2, "
              f"domains near {' '.join(near) or 'none'}, spare flops on {' '.join(sorted(clocked)) or 'none'}")
        for fault in faults:
            print(f"FAIL {fault}")
        failures.extend(faults)
        if not faults:
            complete[cluster] = [(components[name][1], components[name][2]) for name in members]

    # reach of every logic cell
    boxes = []
    for cluster, points in complete.items():
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        boxes.append((min(xs), min(ys), max(xs), max(ys), points))
    worst = 0.0
    worst_at = None
    beyond = []
    for x, y in logic:
        best = math.inf
        order = sorted((math.hypot(max(x0 - x, 0.0, x - x1), max(y0 - y, 0.0, y - y1)), points)
                       for x0, y0, x1, y1, points in boxes)
        for bound, points in order:
            if bound >= best:
                break
            best = min(best, min(math.hypot(px - x, py - y) for px, py in points))
        if best > worst:
            worst, worst_at = best, (x, y)
        if best > REACH_UM:
            beyond.append((best, x, y))
    for distance, x, y in sorted(beyond, reverse=True)[:SHOWN]:
        shown = "no complete cluster" if distance == math.inf else f"{distance:.1f} um"
        print(f"FAIL logic cell at ({x:.1f}, {y:.1f}) um: nearest spare cell of a complete cluster at {shown}")
    if len(beyond) > SHOWN:
        print(f"FAIL and {len(beyond) - SHOWN} more logic cells beyond {REACH_UM:.0f} um")
    if beyond:
        failures.append(f"{len(beyond)} logic cells beyond reach")

    share = 100.0 * spare_area / logic_area if logic_area else math.inf
    if not SHARE_PCT[0] <= share <= SHARE_PCT[1]:
        print(f"FAIL spare area {spare_area:.2f} um2 is {share:.2f}% of the logic cell area, outside {SHARE_PCT[0]:.0f} to {SHARE_PCT[1]:.0f}%")
        failures.append("share")

    missing = sorted(name for name in used if name not in components)
    for name in missing:
        print(f"FAIL {name}: the fix uses it, the DEF has no such spare cell")
    failures.extend(missing)

    count = sum(len(members) for members in spares.values())
    at = f" at ({worst_at[0]:.1f}, {worst_at[1]:.1f}) um" if worst_at else ""
    if used:
        print(f"  {len(used)} spare cells used by the fix: {' '.join(sorted(used))}")
    print(f"  {len(spares)} clusters, {len(complete)} complete, {count} spare cells, {spare_area:.2f} um2, "
          f"{share:.2f}% of {logic_area:.1f} um2 in {len(logic)} logic cells")
    print(f"  worst distance from a logic cell to a spare cell of a complete cluster {worst:.1f} um{at}, "
          f"{len(beyond)} cells beyond {REACH_UM:.0f} um")
    print(f"  {len(gated_flops)} spare flops on leaf nets behind a clock gate")
    print("  not checked: routing of the tie nets and of the spare flops' clock branches, and their timing")
    print(f"check_spares: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
