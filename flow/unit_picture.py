import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("FLIT assembler", "#4e79a7", ["u_assembler"]),
    ("CRC", "#76b7b2", ["u_crc"]),
    ("FEC encoder", "#59a14f", ["u_fec"]),
    ("replay buffer", "#f28e2b", ["u_replay"]),
    ("staging FIFO", "#e8c12a", ["u_fifo"]),
    ("lane striper", "#e15759", ["u_striper"]),
    ("APB registers", "#9c755f", ["u_apb_regs"]),
    ("clocks and resets", "#8e24aa", ["u_lane_occ", "u_flit_occ", "u_apb_clk_mux",
                                      "u_lane_rst_sync", "u_flit_rst_sync", "u_apb_rst_sync",
                                      "u_lane_rst_in_flit_sync", "u_flit_rst_in_lane_sync",
                                      "u_apb_rst_in_lane_sync", "u_apb_rst_in_flit_sync"]),
    ("spare cells", "#111111", ["spare"]),
]
NEUTRAL_LABEL = "buffers, clock tree, scan"
NEUTRAL_COLOUR = "#d9d9d9"
MACRO_COLOUR = "#b8c2d0"
MACRO_FRAME = "#55606e"
MARKER = "#8e24aa"
MARK_COLOUR = "#ff1744"
INK = "#202020"
FONT_SIZE = "1"
CHARACTER_PIXELS = 9

PHYSICAL = re.compile(r"(FILLER_|TAP_|PHY_EDGE_ROW_)")
NEUTRAL = re.compile(r"(clkbuf_|hold\d|rebuffer\d|input\d|output\d|load_slew\d|wire\d"
                     r"|scan_en_buffer_|scan_in_gate_|scan_out_gate_|\w+_port\d+$)")
SYNTHESIZED = re.compile(r"(_\d+_|remap\d+|eco_\w+)$")
SPARE = re.compile(r"spare_\d+_")

# Scan, clock and wide control nets tie units together, and a macro's inputs are driven by more than
# one unit, so none of them carries a unit to its neighbours.
SKIPPED_PINS = {"CLK", "SE", "SI"}
PASSIVE = ("physical", "macro")
MAX_NET_CELLS = 32

ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "E": db.Trans.R90, "W": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FE": db.Trans.M45, "FW": db.Trans.M135}

PIN_GROUPS = [
    ("flit_tlp_data[1023:0]", r"flit_tlp_"),
    ("flit_dlp, ack", r"(flit_dlp_|ack_)"),
    ("lane_tx_data, lane_tx_idle (lanes 0 to 15)", r"lane_tx_"),
    ("APB, scan", r"(apb_|scan_|test_mode)"),
]


def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:2] == ["CLASS", "BLOCK"] and macro is not None:
                    blocks.add(macro)
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif words[:2] == ["DIRECTION", "OUTPUT"] and macro is not None:
                    outputs[macro].add(pin)
    return sizes, outputs, blocks


def statements(handle, end):
    text = ""
    for line in handle:
        if line.startswith(end):
            return
        text += line
        if line.rstrip().endswith(";"):
            yield text
            text = ""
    sys.exit("unit_picture: no " + end)


def read_def(path):
    design = {"units": None, "die": None, "components": [], "pins": [], "nets": []}
    placed = re.compile(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.S)
    pin_shape = re.compile(r"- (\S+) .*?\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                           r".*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.S)
    connection = re.compile(r"\( (\S+) (\S+) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = db.Box(*numbers[:4])
            elif line.startswith("COMPONENTS"):
                for text in statements(handle, "END COMPONENTS"):
                    match = placed.search(text)
                    if match is None:
                        sys.exit("unit_picture: unplaced component " + text.split()[1])
                    name, macro, x, y, orient = match.groups()
                    design["components"].append((name, macro, int(x), int(y), orient))
            elif line.startswith("PINS"):
                for text in statements(handle, "END PINS"):
                    if "+ SPECIAL" in text:
                        continue
                    match = pin_shape.search(text)
                    if match is None:
                        sys.exit("unit_picture: pin without a placed shape " + text.split()[1])
                    name = match.group(1)
                    x1, y1, x2, y2, x, y = (int(value) for value in match.groups()[1:7])
                    shape = db.Trans(ORIENTATIONS[match.group(8)], x, y) * db.Box(x1, y1, x2, y2)
                    design["pins"].append((name, shape))
            elif line.startswith("NETS"):
                for text in statements(handle, "END NETS"):
                    head = text.split("+", 1)[0]
                    cells = [(cell, pin) for cell, pin in connection.findall(head) if cell != "PIN"]
                    design["nets"].append(cells)
    if design["units"] is None or design["die"] is None:
        sys.exit("unit_picture: no UNITS or DIEAREA in " + path)
    if not design["components"] or not design["nets"]:
        sys.exit("unit_picture: no components or nets in " + path)
    return design


def classify(components, blocks):
    unit_of_prefix = {prefix: index for index, (_, _, prefixes) in enumerate(UNITS) for prefix in prefixes}
    kinds = {}
    unknown = []
    for name, macro, _, _, _ in components:
        top = re.split(r"[./]", name.replace("\\", ""))[0]
        if SPARE.match(name):
            top = "spare"
        if macro in blocks:
            kinds[name] = "macro"
        elif top in unit_of_prefix:
            kinds[name] = unit_of_prefix[top]
        elif PHYSICAL.match(name):
            kinds[name] = "physical"
        elif NEUTRAL.match(name):
            kinds[name] = "neutral"
        elif SYNTHESIZED.fullmatch(name):
            kinds[name] = "open"
        else:
            unknown.append(name)
    if unknown:
        sys.exit("unit_picture: no unit for %d cells, first %s" % (len(unknown), " ".join(unknown[:5])))
    return kinds


def assign_units(kinds, nets, outputs):
    """Gives each unnamed logic cell the unit of the registers that its output reaches first or,
    where it reaches none, the unit of most of its nearest named neighbours."""
    drivers = collections.defaultdict(list)
    neighbours = collections.defaultdict(list)
    for cells in nets:
        members = [(cell, pin) for cell, pin in cells if pin not in SKIPPED_PINS and kinds[cell] not in PASSIVE]
        sources = [cell for cell, pin in members if pin in outputs[cell]]
        for cell, pin in members:
            if pin not in outputs[cell]:
                drivers[cell].extend(sources)
        if len(members) <= MAX_NET_CELLS:
            names = [cell for cell, _ in members]
            for cell in names:
                neighbours[cell].extend(other for other in names if other != cell)

    unit = {name: kind for name, kind in kinds.items() if isinstance(kind, int)}
    for graph in (drivers, neighbours):
        frontier = list(unit)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for cell in frontier:
                for other in graph[cell]:
                    if other not in unit:
                        votes[other][unit[cell]] += 1
            for cell, counter in votes.items():
                unit[cell] = min(counter, key=lambda index: (-counter[index], index))
            frontier = list(votes)
    return unit


def colour(text):
    return int(text.lstrip("#"), 16)


def label(shapes, text, x, y, centre=True):
    shape = db.Text(text, db.Trans(int(x), int(y)))
    shape.halign = 1 if centre else 0
    shape.valign = 1
    shapes.insert(shape)


def ring(x, y, radius, width):
    outer = db.Polygon.ellipse(db.Box(x - radius, y - radius, x + radius, y + radius), 48)
    inner = db.Polygon.ellipse(db.Box(x - radius + width, y - radius + width,
                                      x + radius - width, y + radius - width), 48)
    return db.Region(outer) - db.Region(inner)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--mark", nargs="*", default=[], help="cells to ring, such as the spare cells that a fix uses")
    parser.add_argument("--mark-label", default="spare cells used by the fix")
    parser.add_argument("--ring-each", action="store_true", help="ring every marked cell on its own, for cells spread over the die")
    args = parser.parse_args()

    sizes, pins, blocks = read_lefs(args.lef)
    design = read_def(args.def_path)
    kinds = classify(design["components"], blocks)
    outputs = {name: pins[macro] for name, macro, _, _, _ in design["components"]}
    unit = assign_units(kinds, design["nets"], outputs)

    layout = db.Layout()
    micron = design["units"]
    layout.dbu = 1.0 / micron
    top = layout.create_cell("txls")
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    neutral_layer = layout.layer(20, 0)
    macro_layer = layout.layer(21, 0)
    marker_layer = layout.layer(22, 0)
    backing_layer = layout.layer(23, 0)
    ink_layer = layout.layer(24, 0)
    ink = top.shapes(ink_layer)

    die = design["die"]
    left = die.left - 3 * micron
    right = die.right + 3 * micron
    pixel = (right - left) / args.width

    # standard cells
    counts = collections.Counter()
    macros = []
    controllers = collections.defaultdict(list)
    marked = []
    for name, macro, x, y, orient in design["components"]:
        kind = kinds[name]
        if kind == "physical":
            continue
        if macro not in sizes:
            sys.exit("unit_picture: no LEF size for " + macro)
        width, height = (round(value * micron) for value in sizes[macro])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if kind == "macro":
            macros.append((name.replace("\\", ""), macro, box))
        elif kind == "neutral":
            top.shapes(neutral_layer).insert(box)
            counts["neutral"] += 1
        elif name in unit:
            top.shapes(unit_layers[unit[name]]).insert(box)
            counts[(unit[name], "named" if isinstance(kind, int) else "connected")] += 1
        else:
            top.shapes(neutral_layer).insert(box)
            counts["unreached"] += 1
        if re.match(r"u_(lane|flit)_occ\.", name):
            controllers[name.split(".")[0]].append(box.center())
        if name.replace("\\", "") in args.mark:
            marked.append(box)
    if len(macros) != 20:
        sys.exit("unit_picture: %d macros in the layout, 20 expected" % len(macros))

    # macros, marked with their index
    for name, macro, box in macros:
        top.shapes(macro_layer).insert(box)
        label(ink, re.search(r"g_ram\[(\d+)\]", name).group(1), box.center().x, box.center().y)

    caption = die.bottom - 4 * micron
    for group, macro in (("u_replay", "fakeram7_256x256"), ("u_fifo", "fakeregfile_64x64")):
        span = db.Box()
        for name, _, box in macros:
            if name.startswith(group + "."):
                span += box
        label(ink, "%s.g_ram[n].u_ram.u_macro, %s" % (group, macro), span.center().x, caption)

    corners = [db.Point(die.left, die.bottom), db.Point(die.right, die.bottom), db.Point(die.right, die.top),
               db.Point(die.left, die.top), db.Point(die.left, die.bottom)]
    ink.insert(db.Path(corners, micron // 4))

    # pins, with their groups named outside the edge
    tick = 1.5 * micron
    spans = {}
    for name, shape in design["pins"]:
        north = shape.center().y > die.center().y
        low, high = shape.left, max(shape.right, shape.left + micron // 10)
        ink.insert(db.Box(low, die.top - tick, high, die.top) if north else db.Box(low, die.bottom, high, die.bottom + tick))
        for text, pattern in PIN_GROUPS:
            if re.match(pattern, name):
                first, last, _ = spans.get(text, (low, high, north))
                spans[text] = (min(first, low), max(last, high), north)
    for text, (first, last, north) in spans.items():
        bar = die.top + 2 * micron if north else die.bottom - 1.5 * micron
        ink.insert(db.Box(first, bar, last, bar + pixel))
        label(ink, text, (first + last) / 2, die.top + 6 * micron if north else caption)

    # clock controllers, ringed at the median of their cells
    radius = 6 * micron
    for name, points in sorted(controllers.items()):
        x = sorted(point.x for point in points)[len(points) // 2]
        y = sorted(point.y for point in points)[len(points) // 2]
        top.shapes(marker_layer).insert(ring(x, y, radius, 3 * pixel))
        start = x + radius + micron
        top.shapes(backing_layer).insert(db.Box(start - 3 * pixel, y - 8 * pixel,
                                                start + (len(name) * CHARACTER_PIXELS + 3) * pixel, y + 8 * pixel))
        label(ink, name, start, y, centre=False)

    # marked cells, drawn larger than they are and ringed together
    if len(marked) != len(args.mark):
        sys.exit("unit_picture: %d of the %d cells to mark are in the layout" % (len(marked), len(args.mark)))
    mark_layer = layout.layer(25, 0)
    if marked:
        for box in marked:
            centre = box.center()
            top.shapes(mark_layer).insert(db.Box(centre.x - 3 * pixel, centre.y - 3 * pixel,
                                                 centre.x + 3 * pixel, centre.y + 3 * pixel))
    if marked and args.ring_each:
        for box in marked:
            centre = box.center()
            top.shapes(marker_layer).insert(ring(centre.x, centre.y, int(2 * micron), 2 * pixel))
    elif marked:
        span = db.Box()
        for box in marked:
            span += box
        centre = span.center()
        radius = max(span.width(), span.height()) / 2 + 4 * micron
        top.shapes(marker_layer).insert(ring(centre.x, centre.y, int(radius), 3 * pixel))
        start = centre.x + radius + micron
        top.shapes(backing_layer).insert(db.Box(start - 3 * pixel, centre.y - 8 * pixel,
                                                start + (len(args.mark_label) * CHARACTER_PIXELS + 3) * pixel,
                                                centre.y + 8 * pixel))
        label(ink, args.mark_label, start, centre.y, centre=False)

    # legend
    entries = [(text, unit_layers[index]) for index, (text, _, _) in enumerate(UNITS)]
    if marked:
        entries.append((args.mark_label, mark_layer))
    entries += [(NEUTRAL_LABEL, neutral_layer), ("SRAM macro", macro_layer)]
    swatch = 12 * pixel
    x = die.left
    y = caption - 9 * micron
    for text, layer in entries:
        width = swatch + (len(text) * CHARACTER_PIXELS + 24) * pixel
        if x + width > die.right:
            x = die.left
            y -= 22 * pixel
        top.shapes(layer).insert(db.Box(x, y - swatch / 2, x + swatch, y + swatch / 2))
        label(ink, text, x + swatch + 6 * pixel, y, centre=False)
        x += width

    # drawing
    height = round((die.top + 10 * micron - (y - 16 * pixel)) / pixel)
    frame = db.DBox(left / micron, (die.top + 10 * micron - height * pixel) / micron,
                    right / micron, (die.top + 10 * micron) / micron)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", FONT_SIZE)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(neutral_layer, NEUTRAL_COLOUR, NEUTRAL_COLOUR)]
    styles += [(layer, UNITS[index][1], UNITS[index][1]) for index, layer in enumerate(unit_layers)]
    styles += [(macro_layer, MACRO_COLOUR, MACRO_FRAME), (mark_layer, MARK_COLOUR, MARK_COLOUR), (marker_layer, MARKER, MARKER),
               (backing_layer, "#ffffff", "#ffffff"), (ink_layer, INK, INK)]
    for layer, fill, frame_colour in styles:
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % layout.get_info(layer).layer
        node.fill_color = colour(fill)
        node.frame_color = colour(frame_colour)
        node.dither_pattern = 0
        # a text's origin is marked in the frame colour, so the text layer is drawn without frames
        if layer == ink_layer:
            node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, frame, False)

    print("%-26s %7s %14s  %s" % ("unit", "named", "by connection", "instances"))
    for index, (text, _, prefixes) in enumerate(UNITS):
        print("%-26s %7d %14d  %s" % (text, counts[(index, "named")], counts[(index, "connected")], " ".join(prefixes)))
    print("%-26s %7d" % (NEUTRAL_LABEL, counts["neutral"]))
    print("%-26s %7d" % ("no named neighbour", counts["unreached"]))
    print("image %s, %d x %d pixels" % (args.out, args.width, height))


if __name__ == "__main__":
    main()
