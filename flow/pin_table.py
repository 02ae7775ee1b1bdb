#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# port groups of the interface specification, Ports; the first pattern that matches names the group
INTERFACES = [
    (r"(flit|lane|apb|scan)_clk", "clock"),
    (r"(flit|lane|apb)_rst_n", "reset"),
    (r"flit_(tlp|dlp)_.*", "flit"),
    (r"ack_.*", "ack"),
    (r"lane_tx_.*", "lane"),
    (r"apb_.*", "apb"),
    (r"scan_.*|test_mode", "test"),
]

# DEF orientations as (x, y) of a shape point turned about the pin's origin
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def interface_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for pattern, group in INTERFACES:
        if re.fullmatch(pattern, base):
            return group
    return None


def read_pins(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ValueError(f"{path} has no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    left, bottom, right, top = (int(value) / scale for value in die.groups())
    pins = []
    for entry in section.group(1).split(";"):
        if "+ USE SIGNAL" not in entry:
            continue
        name = entry.split()[1].replace("\\", "")
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not place:
            raise ValueError(f"{path}: pin {name} has {len(shapes)} shapes and {'a' if place else 'no'} place")
        layer, *corners = shapes[0]
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        points = [TURNS[orient](int(corners[0]), int(corners[1])), TURNS[orient](int(corners[2]), int(corners[3]))]
        centre_x = (x + (points[0][0] + points[1][0]) / 2) / scale
        centre_y = (y + (points[0][1] + points[1][1]) / 2) / scale
        low_x = (x + min(point[0] for point in points)) / scale
        low_y = (y + min(point[1] for point in points)) / scale
        high_x = (x + max(point[0] for point in points)) / scale
        high_y = (y + max(point[1] for point in points)) / scale
        sides = [side for side, touches in (("north", abs(high_y - top) < 1e-6), ("south", abs(low_y - bottom) < 1e-6),
                                            ("west", abs(low_x - left) < 1e-6), ("east", abs(high_x - right) < 1e-6))
                 if touches]
        if len(sides) != 1:
            raise ValueError(f"{path}: pin {name} is not on one edge of the die")
        pins.append({"pin": name, "side": sides[0], "layer": layer, "x": centre_x - left, "y": centre_y - bottom})
    if not pins:
        raise ValueError(f"{path} has no signal pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Writes the pin order of the routed layout as a table.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        pins = read_pins(args.def_file)
    except (OSError, ValueError) as error:
        print(f"pin_table: {error}")
        return 2
    unknown = [pin["pin"] for pin in pins if interface_of(pin["pin"]) is None]
    if unknown:
        print(f"pin_table: no interface for {', '.join(unknown[:5])}")
        return 2

    # north and south run west to east, west and east south to north
    order = {"north": 0, "south": 1, "west": 2, "east": 3}
    pins.sort(key=lambda pin: (order[pin["side"]], pin["x"] if pin["side"] in ("north", "south") else pin["y"]))
    with open(args.out, "w", newline="") as handle:
        table = csv.writer(handle, lineterminator="\n")
        table.writerow(["pin", "interface", "side", "layer", "x_um", "y_um"])
        for pin in pins:
            table.writerow([pin["pin"], interface_of(pin["pin"]), pin["side"], pin["layer"],
                            f"{pin['x']:.3f}", f"{pin['y']:.3f}"])
    print(f"pin_table: {len(pins)} pins written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
