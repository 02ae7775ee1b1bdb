#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys

UTILIZATION = 56.0
# The core snaps to whole rows (0.27 um) and sites (0.054 um), which moves the
# utilization by under 0.3 points on this die, so 0.5 points is allowed.
UTILIZATION_TOLERANCE = 0.5
ASPECT = 3.0
ASPECT_TOLERANCE = 0.05
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
NORTH_LAYERS = {"M5", "M7"}
EDGE_TOLERANCE = 0.1
REPLAY_RAM = "fakeram7_256x256"
STAGING_RAM = "fakeregfile_64x64"
MIRRORED = "FN"
UNMIRRORED = "N"


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def read_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings:
        raise Unreadable(f"the flow settings give no {name}")
    return settings[name]


def read_lefs(directory):
    masters = {}
    files = glob.glob(os.path.join(directory, "*.lef"))
    if not files:
        raise Unreadable(f"no LEF files in {directory}")
    for path in files:
        master = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = masters.setdefault(words[1], {"size": None, "outputs": set(), "inputs": set()})
            elif master is not None and len(words) >= 4 and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master is not None and pin and len(words) >= 2 and words[0] == "DIRECTION":
                master["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
            elif master is not None and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                master["inputs"].discard(pin)
                master["outputs"].discard(pin)
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = read_text(path)
    design = {"components": {}, "pins": {}, "inputs": set(), "nets": {}, "rows": []}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    scale = float(match.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append([int(value) / scale for value in row.groups()])
    sections = {}
    for section in ("COMPONENTS", "PINS", "NETS"):
        found = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
        if not found:
            raise Unreadable(f"{path} has no {section} section")
        sections[section] = found.group(1)
    for entry in sections["COMPONENTS"].split(";"):
        found = re.search(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status, "x": int(x) / scale, "y": int(y) / scale, "orient": orient}
    for entry in sections["PINS"].split(";"):
        found = re.search(r"- (\S+) .*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?"
                          r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        if direction:
            if direction.group(1) == "INPUT":
                design["inputs"].add(unescape(entry.split()[1]))
        if found:
            name, layer = found.group(1), found.group(2)
            low_x, low_y, high_x, high_y, x, y = (int(value) / scale for value in found.groups()[2:])
            design["pins"][unescape(name)] = {"layer": layer, "box": (x + low_x, y + low_y, x + high_x, y + high_y)}
        elif entry.strip().startswith("-"):
            name = entry.split()[1]
            if name not in ("VDD", "VSS"):
                design["pins"][unescape(name)] = None
    for entry in sections["NETS"].split(";"):
        found = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if found:
            # the connections come before the first property; the points of a routed net's wires follow it
            connections = re.split(r"\s\+\s", found.group(2), maxsplit=1)[0]
            design["nets"][unescape(found.group(1))] = [
                (unescape(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
    if not design["components"] or not design["pins"] or not design["rows"]:
        raise Unreadable(f"{path} has no placed components, pins or rows")
    return design


def read_netlist_area(path, masters):
    area = 0.0
    cells = 0
    for master in re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", read_text(path), re.M):
        if master in masters and masters[master]["size"]:
            width, height = masters[master]["size"]
            area += width * height
            cells += 1
    if not cells:
        raise Unreadable(f"{path} holds no cells of the kit")
    return area


def bits(names, bus):
    found = []
    for name in names:
        match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
        if match:
            found.append((int(match.group(1)), name))
    return [name for _, name in sorted(found)]


def expected_pins(names):
    west = (bits(names, "flit_tlp_data") + ["flit_tlp_valid", "flit_tlp_end", "flit_tlp_ready"]
            + bits(names, "flit_dlp_data") + ["flit_dlp_valid", "flit_dlp_ready", "flit_dlp_full"]
            + ["flit_clk", "flit_rst_n", "ack_valid", "ack_nak"] + bits(names, "ack_seq")
            + ["lane_rst_n", "lane_clk"])
    data = bits(names, "lane_tx_data")
    idle = bits(names, "lane_tx_idle")
    width = len(data) // len(idle) if idle else 0
    lanes = [data[lane * width:(lane + 1) * width] + [idle[lane]] for lane in range(len(idle))]
    south = (["apb_clk", "apb_rst_n", "apb_psel", "apb_penable", "apb_pwrite"] + bits(names, "apb_paddr")
             + bits(names, "apb_pwdata") + bits(names, "apb_prdata") + ["apb_pready", "apb_pslverr"]
             + ["scan_clk", "test_mode", "scan_en"] + bits(names, "scan_in") + bits(names, "scan_out"))
    return west, lanes, south


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("ok    " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def core_of(design, margin):
    site = min(row[4] for row in design["rows"])
    heights = sorted({row[1] for row in design["rows"]})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    left = math.ceil(round((design["die"][0] + margin) / site, 6)) * site
    bottom = math.ceil(round((design["die"][1] + margin) / row_height, 6)) * row_height
    right = left + math.floor(round((design["die"][2] - margin - left) / site, 6)) * site
    top = bottom + math.floor(round((design["die"][3] - margin - bottom) / row_height, 6)) * row_height
    return left, bottom, right, top


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_outline(checker, settings, design, core, netlist_area):
    checker.check(abs(float(setting(settings, "CORE_UTILIZATION")) - UTILIZATION) < 1e-6,
                  f"CORE_UTILIZATION is {setting(settings, 'CORE_UTILIZATION')}")
    width, height = core[2] - core[0], core[3] - core[1]
    checker.check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                  f"core {width:.2f} x {height:.2f} um, {width / height:.3f}:1 with the long edge north")
    utilization = 100.0 * netlist_area / (width * height)
    checker.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"starting utilization {utilization:.2f}% (synthesized cells and macros over the core)")


def check_layers(checker, settings):
    low, high = setting(settings, "MIN_ROUTING_LAYER"), setting(settings, "MAX_ROUTING_LAYER")
    checker.check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high),
                  f"signal routing on {low} to {high}, within M1 to M7")


def check_pins(checker, design, core, macros):
    pins = design["pins"]
    names = [name for name in pins if name not in ("VDD", "VSS")]
    unplaced = [name for name in names if pins[name] is None]
    checker.check(not unplaced, f"{len(names) - len(unplaced)} of {len(names)} ports placed"
                  + (f", first unplaced {unplaced[0]}" if unplaced else ""))
    west, lanes, south = expected_pins(names)
    listed = west + [pin for lane in lanes for pin in lane] + south
    checker.check(sorted(listed) == sorted(names) and len(set(listed)) == len(listed),
                  f"pin order covers every port exactly once ({len(listed)} listed, {len(names)} ports)")
    if unplaced:
        return
    die_bottom, die_top = design["die"][1], design["die"][3]
    middle = (core[0] + core[2]) / 2.0
    north = west + [pin for lane in lanes for pin in lane]
    off_edge = [name for name in north if abs(pins[name]["box"][3] - die_top) > EDGE_TOLERANCE]
    checker.check(not off_edge, f"{len(north)} north pins on the north edge" + (f", not {off_edge[0]}" if off_edge else ""))
    wrong_layer = [name for name in north if pins[name]["layer"] not in NORTH_LAYERS]
    checker.check(not wrong_layer, "north pins on M5 and M7" + (f", not {wrong_layer[0]}" if wrong_layer else ""))
    placed_order = sorted(north, key=lambda name: pins[name]["box"][0])
    first_wrong = next((index for index, (placed, written) in enumerate(zip(placed_order, north)) if placed != written), None)
    checker.check(first_wrong is None, "north pins west to east in the written order"
                  + ("" if first_wrong is None else f", {placed_order[first_wrong]} stands where {north[first_wrong]} is written"))
    checker.check(all(pins[name]["box"][2] <= middle for name in west),
                  "FLIT, data-link, ACK/NAK and clock pins in the west half")
    lane_pitch = (core[2] - middle) / len(lanes)
    outside = [lane for lane, lane_pins in enumerate(lanes)
               if any(pins[name]["box"][0] < middle + lane * lane_pitch - EDGE_TOLERANCE
                      or pins[name]["box"][2] > middle + (lane + 1) * lane_pitch + EDGE_TOLERANCE for name in lane_pins)]
    checker.check(not outside, f"lane pins in equal slots from the middle eastwards" + (f", not lane {outside[0]}" if outside else ""))
    gap = (max(box[2] for box in macros[REPLAY_RAM]), min(box[0] for box in macros[STAGING_RAM]))
    off_south = [name for name in south if abs(pins[name]["box"][1] - die_bottom) > EDGE_TOLERANCE
                 or pins[name]["box"][0] < gap[0] or pins[name]["box"][2] > gap[1]]
    checker.check(not off_south, f"{len(south)} south pins on the south edge between {gap[0]:.1f} and {gap[1]:.1f} um"
                  + (f", not {off_south[0]}" if off_south else ""))


def staging_index(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else -1


def check_macros(checker, settings, design, core, masters):
    components = design["components"]
    found = {REPLAY_RAM: [], STAGING_RAM: []}
    for name, component in components.items():
        if component["master"] in found:
            found[component["master"]].append(name)
    checker.check(len(found[REPLAY_RAM]) == 4 and len(found[STAGING_RAM]) == 16,
                  f"{len(found[REPLAY_RAM])} replay and {len(found[STAGING_RAM])} staging RAMs")
    boxes = {master: [box_of(components[name], masters) for name in names] for master, names in found.items()}
    inside = all(core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box[1] and box[3] <= core[3] + 1e-6
                 for master_boxes in boxes.values() for box in master_boxes)
    checker.check(inside, "macros inside the core")
    middle = (core[0] + core[2]) / 2.0
    replay = sorted(found[REPLAY_RAM], key=lambda name: components[name]["x"])
    orients = [components[name]["orient"] for name in replay]
    checker.check(orients == [MIRRORED, UNMIRRORED, MIRRORED, MIRRORED],
                  f"replay RAMs west to east {' '.join(orients)}, pins facing within the west pair and east of the group")
    checker.check(all(box[2] <= middle and abs(box[1] - core[1]) < 1e-3 for box in boxes[REPLAY_RAM]),
                  "replay RAMs on the south edge of the west half")
    staging = sorted(found[STAGING_RAM], key=staging_index)
    orients = [components[name]["orient"] for name in staging]
    checker.check(orients == [MIRRORED, UNMIRRORED] * 8, "staging RAMs 0 to 15 mirrored in pairs, pins facing within each pair")
    lane_pitch = (core[2] - middle) / 16.0
    misplaced = [staging_index(name) for name in staging
                 if not (middle + staging_index(name) * lane_pitch - EDGE_TOLERANCE <= box_of(components[name], masters)[0]
                         and box_of(components[name], masters)[2] <= middle + (staging_index(name) + 1) * lane_pitch + EDGE_TOLERANCE
                         and abs(components[name]["y"] - core[1]) < 1e-3)]
    checker.check(not misplaced, "staging RAM m on the south edge under the pin slot of lane m"
                  + (f", not RAM {misplaced[0]}" if misplaced else ""))
    halo_x = float(setting(settings, "MACRO_ROWS_HALO_X"))
    halo_y = float(setting(settings, "MACRO_ROWS_HALO_Y"))
    halos = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
             for master_boxes in boxes.values() for box in master_boxes]
    intruders = [name for name, component in components.items()
                 if component["master"] not in found and masters.get(component["master"], {}).get("size")
                 and any(overlaps(box_of(component, masters), halo) for halo in halos)]
    checker.check(not intruders, f"macro halos of {halo_x} x {halo_y} um free of cells"
                  + (f", {len(intruders)} inside, first {intruders[0]}" if intruders else ""))
    return boxes


def driver_of(design, masters, net):
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN" and pin in design["inputs"]:
            return instance, pin
        if instance != "PIN" and pin in masters[design["components"][instance]["master"]]["outputs"]:
            return instance, pin
    return None, None


def single_input(master):
    return len(master["inputs"]) == 1 and len(master["outputs"]) == 1


def read_chain_file(path):
    listed = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if len(words) < 4 or not words[0].isdigit() or not words[2].isdigit() or int(words[2]) != len(words) - 3:
            raise Unreadable(f"{path} line {number} is not a chain number, domain, length and that many registers")
        listed[int(words[0])] = words[3:]
    return listed


def check_scan(checker, settings, design, masters, listed):
    components = design["components"]
    excluded = setting(settings, "SCAN_EXCLUDE").split()
    plain = [name for name, component in components.items() if component["master"].startswith("DFFHQN")]
    stray = [name for name in plain if not any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)]
    scan = [name for name, component in components.items() if component["master"].startswith("SDFH")]
    checker.check(scan and not stray, f"{len(scan)} scan registers, {len(plain)} plain ones all excluded from scan"
                  + (f", {len(stray)} not excluded, first {stray[0]}" if stray else ""))
    pin_net = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_net[connection] = net
    chains = int(settings.get("SCAN_CHAINS", "0") or 0)
    if not chains:
        # before stitching every SI reads its own register's QN, perhaps through buffers
        loose = []
        for name in scan:
            net = pin_net.get((name, "SI"))
            for _ in range(8):
                instance, pin = driver_of(design, masters, net)
                if instance is None or instance == "PIN" or pin == "QN" or not single_input(masters[components[instance]["master"]]):
                    break
                net = pin_net.get((instance, next(iter(masters[components[instance]["master"]]["inputs"]))))
            if (instance, pin) != (name, "QN"):
                loose.append(name)
        checker.check(not loose, "chains not stitched yet: every SI reads its own QN"
                      + (f", {len(loose)} do not, first {loose[0]}" if loose else ""))
        if listed is not None:
            checker.check(False, "a chain file is given, but the flow settings give no SCAN_CHAINS")
        return
    check_chains(checker, design, masters, scan, pin_net, chains, listed)


def clock_root(design, masters, pin_net, instance):
    net = pin_net.get((instance, "CLK"))
    for _ in range(64):
        driver, pin = driver_of(design, masters, net)
        if driver is None or driver == "PIN":
            return pin
        master = design["components"][driver]["master"]
        if single_input(masters[master]):
            net = pin_net.get((driver, next(iter(masters[master]["inputs"]))))
        elif master.startswith("ICG"):
            net = pin_net.get((driver, "CLK"))
        else:
            return driver
    return None


SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL")


REPEATERS = ("BUF", "INV", "HB")


def chain_links(design, masters, net, output):
    """SI pins, and the chain's scan output, reached from a net through at most four logic gates.

    Buffers and inverters that timing repair puts on a QN net are followed without counting,
    up to 64 of them, since they carry the chain unchanged apart from its polarity."""
    components = design["components"]
    targets = []
    frontier = [(net, 0, 0)]
    while frontier:
        current, depth, repeaters = frontier.pop()
        for instance, pin in design["nets"].get(current, []):
            if instance == "PIN":
                if pin == output:
                    targets.append(None)
                continue
            master_name = components[instance]["master"]
            master = masters[master_name]
            if pin == "SI" and master_name.startswith("SDFH"):
                targets.append(instance)
                continue
            if master_name.startswith(SEQUENTIAL) or pin not in master["inputs"] or len(master["outputs"]) != 1:
                continue
            output_net = design["pin_net"].get((instance, next(iter(master["outputs"]))))
            if master_name.startswith(REPEATERS):
                if repeaters < 64:
                    frontier.append((output_net, depth, repeaters + 1))
            elif depth < 4:
                frontier.append((output_net, depth + 1, repeaters))
    return targets


# Spare flops of the ECO clusters (eco/spares.tcl) stay off the chains until a fix uses one: their SI is on
# the cluster's tie-low net and their QN drives nothing. A spare flop wired in any other way counts as a
# register that the chains miss.
SPARE_FLOP = re.compile(r"spare_(\d+)_flop_\d+$")


def unused_spare(design, pin_net, name):
    found = SPARE_FLOP.match(name)
    if not found:
        return False
    output = pin_net.get((name, "QN"))
    return (pin_net.get((name, "SI")) == f"spare_{found.group(1)}_tie_lo"
            and (output is None or design["nets"].get(output, []) == [(name, "QN")]))


def check_chains(checker, design, masters, scan, pin_net, chains, listed):
    design["pin_net"] = pin_net
    names = list(design["pins"])
    inputs, outputs = bits(names, "scan_in"), bits(names, "scan_out")
    checker.check(len(inputs) >= chains and len(outputs) >= chains, f"{chains} scan inputs and outputs")
    seen = set()
    differences = []
    for chain in range(min(chains, len(inputs), len(outputs))):
        net = pin_net.get(("PIN", inputs[chain]))
        members = []
        fault = None
        while True:
            targets = chain_links(design, masters, net, outputs[chain])
            if len(targets) != 1:
                fault = f"{len(targets)} ways on after {members[-1] if members else inputs[chain]}"
                break
            if targets[0] is None:
                break
            if targets[0] in seen:
                fault = f"{targets[0]} reached twice"
                break
            seen.add(targets[0])
            members.append(targets[0])
            net = pin_net.get((targets[0], "QN"))
        roots = sorted({str(clock_root(design, masters, pin_net, member)) for member in members})
        checker.check(not fault and members and len(roots) == 1,
                      f"chain {chain}: {inputs[chain]} to {outputs[chain]}, {len(members)} registers, clock from {' '.join(roots)}"
                      + (f", broken: {fault}" if fault else ""))
        if listed is not None and listed.get(chain) != members:
            written = listed.get(chain, [])
            position = next((index for index, pair in enumerate(zip(written, members)) if pair[0] != pair[1]),
                            min(len(written), len(members)))
            differences.append(f"chain {chain} from register {position}")
    missing = [name for name in scan if name not in seen]
    spares = [name for name in missing if unused_spare(design, pin_net, name)]
    missing = [name for name in missing if name not in spares]
    checker.check(not missing, "every scan register on a chain" + (f", {len(missing)} not, first {missing[0]}" if missing else "")
                  + (f"; {len(spares)} spare flops off the chains, SI on their cluster's tie and QN unloaded" if spares else ""))
    if listed is not None:
        extra = sorted(set(listed) - set(range(chains)))
        checker.check(not differences and not extra, "chain file lists every chain in the traced order"
                      + (f", differs in {len(differences)}, first {differences[0]}" if differences else "")
                      + (f", names chain {extra[0]} beyond {chains}" if extra else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--config", required=True, help="flow settings (make variables)")
    parser.add_argument("--chains", help="chain file of the stitched layout, held against the traced chains")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms/asap7/lef"))
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.config)
        masters = read_lefs(arguments.lef_dir)
        design = read_def(arguments.def_file)
        unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
        if unknown:
            raise Unreadable(f"no LEF for {unknown[0]} of {arguments.def_file}")
        netlist_area = read_netlist_area(arguments.netlist, masters)
        core = core_of(design, float(setting(settings, "CORE_MARGIN")))
        checker = Checker()
        check_layers(checker, settings)
        check_outline(checker, settings, design, core, netlist_area)
        boxes = check_macros(checker, settings, design, core, masters)
        check_pins(checker, design, core, boxes)
        listed = read_chain_file(arguments.chains) if arguments.chains else None
        check_scan(checker, settings, design, masters, listed)
    except Unreadable as error:
        print(f"FAIL  {error}")
        return 2
    print(f"{checker.failures} failed" if checker.failures else "floorplan and scan targets met")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
