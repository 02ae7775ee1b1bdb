#!/usr/bin/env python3
"""Metal-only fix from spare cells: applies a fix file to a netlist or a routed DEF.

The fix file names each spare cell that it uses with its master and the
function that it takes, and each pin that leaves one net for another. Applied
to the routed DEF, a pin that leaves a routed net is cut off: the wires and
vias of its own branch go, on the layers that the fix may change, up to the
first junction, pin or layer outside that set. No component is touched.
"""

import argparse
import re
import shlex
import sys
from collections import defaultdict


def fail(message, status=2):
    print(f"spare_fix: FAIL {message}")
    sys.exit(status)


# fix file
def read_fix(path):
    uses = {}
    moves = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = shlex.split(line, comments=True)
            if not words:
                continue
            if words[0] == "use" and len(words) == 4:
                instance, master, function = words[1:]
                if not re.fullmatch(r"spare_\d+_[a-z]+_\d+", instance):
                    fail(f"{path}:{number}: {instance} is not a spare cell")
                uses[instance] = (master, function)
            elif words[0] == "move" and len(words) == 5:
                moves.append(tuple(words[1:]))
            else:
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
    for instance, pin, old, new in moves:
        if instance.startswith("spare_") and instance not in uses:
            fail(f"{path}: {instance} is moved but not listed as used")
        if new == "-":
            fail(f"{path}: {instance}/{pin} joins no net")
    return uses, moves


def fix_nets(moves):
    """Every net whose pins change, in order of first mention."""
    nets = []
    for _, _, old, new in moves:
        for net in (old, new):
            if net != "-" and net not in nets:
                nets.append(net)
    return nets


# netlist
def verilog_escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def patch_netlist(text, uses, moves):
    body_end = text.rindex("endmodule")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in pattern.finditer(text, 0, body_end):
        instances[match.group(2).lstrip("\\").strip()] = match
    edits = {}
    for instance, (master, _) in uses.items():
        if instance not in instances:
            fail(f"netlist has no instance {instance}")
        if instances[instance].group(1) != master:
            fail(f"{instance} is a {instances[instance].group(1)}, the fix says {master}")
    new_nets = []
    declared = set(re.findall(r"\bwire\s+(\\\S+|\w+)\s*;", text))
    declared = {name.lstrip("\\").strip() for name in declared}
    for instance, pin, old, new in moves:
        if instance not in instances:
            fail(f"netlist has no instance {instance}")
        connections = edits.get(instance, instances[instance].group(3))
        found = re.search(r"\.%s\(\s*(\\\S+\s|[^()\s]+)\s*\)" % re.escape(pin), connections)
        if old == "-":
            if found:
                fail(f"{instance}/{pin} is on {found.group(1).strip()}, the fix says it is open")
            connections = connections.rstrip() + f",\n    .{pin}({verilog_escape(new).strip()})"
        else:
            if not found or found.group(1).lstrip("\\").strip() != old:
                fail(f"{instance}/{pin} is not on {old}")
            connections = connections[:found.start()] + f".{pin}({verilog_escape(new).strip()})" + connections[found.end():]
        edits[instance] = connections
        if new not in declared and new not in new_nets:
            new_nets.append(new)
    pieces = []
    position = 0
    for instance, connections in sorted(edits.items(), key=lambda item: instances[item[0]].start(3)):
        match = instances[instance]
        pieces.append(text[position:match.start(3)])
        pieces.append(connections)
        position = match.end(3)
    pieces.append(text[position:])
    text = "".join(pieces)
    first_wire = re.search(r"^\s*wire\b", text, re.M)
    if first_wire is None:
        fail("netlist declares no wires")
    declarations = "".join(f" wire {verilog_escape(net)};\n" for net in new_nets)
    return text[:first_wire.start()] + "\n" + declarations + text[first_wire.start() + 1:]


# LEF pin shapes
def read_lef_pins(paths, masters):
    shapes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            if macro.group(1) not in masters:
                continue
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1\b", macro.group(2), re.S):
                rects = []
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        rects.append((layer, *map(float, words[1:5])))
                pins[pin.group(1)] = rects
            shapes[macro.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    missing = set(masters) - set(shapes)
    if missing:
        fail(f"no LEF gives {', '.join(sorted(missing))}")
    return shapes


def place_rect(rect, origin, orient, size, dbu):
    """A macro's rectangle in DEF units, for the orientations that rows use."""
    layer, x0, y0, x1, y1 = rect
    width, height = size
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    else:
        fail(f"orientation {orient} is not handled")
    ox, oy = origin
    return (layer, round(ox + box[0] * dbu), round(oy + box[1] * dbu), round(ox + box[2] * dbu), round(oy + box[3] * dbu))


# DEF wiring


def via_layers(name, tech_vias):
    """Bottom metal, cut and top metal of a via, from its name or the technology LEF."""
    if name in tech_vias:
        return tech_vias[name]
    fail(f"via {name} is not in the technology LEF")


def read_tech_vias(path, via_defs=""):
    vias = {}
    with open(path) as handle:
        text = handle.read()
    for via in re.finditer(r"^VIA (\S+).*?^END \1", text + "\n" + via_defs, re.S | re.M):
        layers = re.findall(r"LAYER (\S+)", via.group(0))
        metals = [layer for layer in layers if layer.startswith("M")]
        cuts = [layer for layer in layers if layer.startswith("V")]
        if len(metals) != 2 or len(cuts) != 1:
            continue
        metals.sort(key=lambda layer: int(layer[1:]))
        vias[via.group(1)] = (metals[0], cuts[0], metals[1])
    return vias


def parse_wiring(text):
    """Wiring elements of one net: segments, vias and patches, each with its text."""
    elements = []
    statements = re.split(r"\s(?=(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) )", text)
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] == "+":
            words = words[1:]
        if words[0] == "NEW":
            words = words[1:]
        if words[0] not in ("ROUTED", "FIXED", "COVER") and not re.fullmatch(r"M\d+", words[0]):
            fail(f"cannot read wiring {statement.strip()!r}")
        if words[0] in ("ROUTED", "FIXED", "COVER"):
            words = words[1:]
        layer = words[0]
        rest = " ".join(words[1:]).rstrip(" ;")
        if " RECT " in " " + rest + " ":
            point = re.match(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)$", rest)
            if not point:
                fail(f"cannot read patch {statement.strip()!r}")
            elements.append(("patch", layer, (int(point.group(1)), int(point.group(2))), statement))
            continue
        points = []
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)", rest):
            x, y = match.group(1), match.group(2)
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y))
        tail = rest[rest.rindex(")") + 1:].split() if points else []
        if not points:
            fail(f"wiring without points {statement.strip()!r}")
        if len(points) == 2 and not tail:
            elements.append(("segment", layer, tuple(points), statement))
        elif len(points) == 1 and len(tail) == 1:
            elements.append(("via", layer, (points[0], tail[0]), statement))
        else:
            fail(f"wiring not handled {statement.strip()!r}")
    return elements


def on_segment(point, segment):
    (x0, y0), (x1, y1) = segment
    x, y = point
    return min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1) and (x0 == x1 or y0 == y1)


def inside(point, box):
    return box[1] <= point[0] <= box[3] and box[2] <= point[1] <= box[4]


def prune(elements, freed_boxes, kept_boxes, allowed, tech_vias):
    """Elements that go with a freed pin: its own branch on the allowed layers."""
    def nodes(element):
        kind, layer, shape, _ = element
        if kind == "segment":
            return [(layer, shape[0]), (layer, shape[1])]
        if kind == "via":
            bottom, _, top = via_layers(shape[1], tech_vias)
            return [(bottom, shape[0]), (top, shape[0])]
        return [(layer, shape)]

    def touches(element, node):
        kind, layer, shape, _ = element
        if kind == "segment":
            return node[0] == layer and on_segment(node[1], shape)
        return node in nodes(element)

    def layers(element):
        kind, layer, shape, _ = element
        if kind == "via":
            return set(via_layers(shape[1], tech_vias))
        return {layer}

    def at_pin(node, boxes):
        return any(box[0] == node[0] and inside(node[1], box) for box in boxes)

    removed = set()
    stubs = {}
    front = [(index, node) for index, element in enumerate(elements) for node in nodes(element)
             if at_pin(node, freed_boxes)]
    while front:
        index, node = front.pop()
        if index in removed:
            continue
        element = elements[index]
        if not layers(element) <= allowed:
            continue
        # a wire that lands on a kept via outside the set is cut back to a
        # stub of one pitch, so that the via's pad keeps its area
        landing = [other for other in nodes(element) if any(
            i not in removed and elements[i][0] == "via" and not layers(elements[i]) <= allowed
            and touches(elements[i], other) for i in range(len(elements)))]
        if element[0] == "segment" and landing:
            stubs[index] = stub(element, landing[0][1])
            removed.add(index)
            continue
        removed.add(index)
        for other in nodes(element):
            if other == node or at_pin(other, kept_boxes):
                continue
            # a node inside another segment is a junction
            touching = [i for i, e in enumerate(elements) if i not in removed and touches(e, other)]
            if any(elements[i][0] == "segment" and other not in nodes(elements[i]) for i in touching):
                continue
            if len(touching) == 1:
                front.append((touching[0], other))
    return removed, stubs


def stub(element, end, length=36):
    """The part of a segment within length of one end, as a wiring statement."""
    _, layer, (first, second), _ = element
    far = second if first == end else first
    step = [0 if a == b else (length if b > a else -length) for a, b in zip(end, far)]
    if any(abs(b - a) <= length for a, b, d in zip(end, far, step) if d):
        return element[3]
    near = (end[0] + step[0], end[1] + step[1])
    return f"NEW {layer} ( {near[0]} {near[1]} ) ( {end[0]} {end[1]} )"


def net_entries(lines, start, end, wanted):
    """Line spans of the wanted nets in the NETS section."""
    spans = {}
    index = start
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        name = match.group(1).replace("\\", "")
        if name in wanted:
            spans[name] = (first, index + 1)
        index += 1
    return spans


def split_entry(text):
    """Name, connections, attributes and wiring of one net's entry."""
    head, _, wiring = text.partition("+ ROUTED")
    wiring = "+ ROUTED" + wiring if wiring else ""
    match = re.match(r"\s*- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)(.*)$", head, re.S)
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    attributes = match.group(3).strip().rstrip(";").strip()
    return match.group(1), connections, attributes, wiring.strip().rstrip(";").strip()


def join_entry(name, connections, attributes, wiring_statements):
    lines = ["    - " + name + "".join(f" ( {instance} {pin} )" for instance, pin in connections)
             + (" " + attributes if attributes else "")]
    for index, statement in enumerate(wiring_statements):
        words = statement.split()
        while words and words[0] in ("+", "ROUTED", "NEW"):
            words = words[1:]
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + " ".join(words))
    lines[-1] += " ;"
    return [line + "\n" for line in lines]


def rewrite(lines, replaced, insert_at=None, inserted=()):
    """The lines with the replaced spans swapped in, and more lines ahead of one line."""
    output = []
    index = 0
    while index < len(lines):
        if index in replaced:
            last, text = replaced[index]
            output.extend(text)
            index = last
            continue
        if index == insert_at:
            output.extend(inserted)
        output.append(lines[index])
        index += 1
    return output


def patch_def(args, uses, moves):
    with open(args.def_files[0]) as handle:
        lines = handle.readlines()
    dbu = None
    components = {}
    nets_start = nets_end = None
    section = None
    for index, line in enumerate(lines):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            section = None
        elif line.startswith("NETS"):
            nets_start = index + 1
        elif line.startswith("END NETS"):
            nets_end = index
        elif section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                components[match.group(1).replace("\\", "")] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
    if dbu is None or nets_start is None or nets_end is None:
        fail(f"{args.def_files[0]}: no units or no NETS section")
    for instance, (master, _) in uses.items():
        if instance not in components:
            fail(f"{args.def_files[0]} has no component {instance}")
        if components[instance][0] != master:
            fail(f"{instance} is a {components[instance][0]}, the fix says {master}")

    wanted = set(fix_nets(moves))
    spans = net_entries(lines, nets_start, nets_end, wanted)
    entries = {name: split_entry("".join(lines[first:last])) for name, (first, last) in spans.items()}
    new_nets = [net for net in fix_nets(moves) if net not in entries]
    for net in new_nets:
        entries[net] = (net, [], "+ USE SIGNAL", "")

    freed = defaultdict(list)
    added = defaultdict(list)
    for instance, pin, old, new in moves:
        if instance not in components:
            fail(f"{args.def_files[0]} has no component {instance}")
        if old != "-":
            name, connections, attributes, wiring = entries[old]
            if (instance, pin) not in connections:
                fail(f"{instance}/{pin} is not on {old}")
            connections.remove((instance, pin))
            freed[old].append((instance, pin))
        else:
            for name, (_, connections, _, _) in entries.items():
                if (instance, pin) in connections:
                    fail(f"{instance}/{pin} is on {name}, the fix says it is open")
        name, connections, attributes, wiring = entries[new]
        connections.append((instance, pin))
        added[new].append((instance, pin))

    # pin shapes of every pin on a net that loses one
    masters = {components[instance][0] for net in entries for instance, _ in entries[net][1] + freed.get(net, [])
               if instance in components}
    pin_shapes = read_lef_pins(args.lef[1:], masters)
    tech_vias = read_tech_vias(args.lef[0])

    def boxes(pins):
        result = []
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master, origin, orient = components[instance]
            width, height, shapes = pin_shapes[master]
            for rect in shapes[pin]:
                result.append(place_rect(rect, origin, orient, (width, height), dbu))
        return result

    report = []
    allowed = set(args.layers)
    statements = {}
    for net, (name, connections, attributes, wiring) in entries.items():
        elements = parse_wiring(wiring) if wiring else []
        removed = set()
        stubs = {}
        if freed.get(net) and elements:
            removed, stubs = prune(elements, boxes(freed[net]), boxes(connections), allowed, tech_vias)
            if not removed:
                fail(f"{net}: no wiring of the freed pins {freed[net]} was found to cut")
            for index in sorted(removed):
                kept_part = f", kept {stubs[index]}" if index in stubs else ""
                report.append(f"{net}: cut {' '.join(elements[index][3].split())}{kept_part}")
        statements[net] = [element[3] for index, element in enumerate(elements) if index not in removed]
        statements[net] += [stubs[index] for index in sorted(stubs)]

    # what the router joins: a new net whole, and on a routed net each added
    # pin to the nearest pin that the net already reaches
    def centre(pins):
        box = boxes([pins])[0]
        return ((box[1] + box[3]) / 2, (box[2] + box[4]) / 2)

    if args.plan:
        with open(args.plan, "w") as handle:
            for net in fix_nets(moves):
                name, connections, _, _ = entries[net]
                if net in new_nets:
                    terminals = connections
                elif added[net]:
                    existing = [pin for pin in connections if pin not in added[net] and pin[0] != "PIN"]
                    if not existing:
                        fail(f"{net} has no instance pin to join")
                    target = centre(added[net][0])
                    nearest = min(existing, key=lambda pin: abs(centre(pin)[0] - target[0]) + abs(centre(pin)[1] - target[1]))
                    terminals = added[net] + [nearest]
                else:
                    continue
                handle.write(" ".join([net] + [f"{instance}/{pin}" for instance, pin in terminals]) + "\n")

    replaced = {}
    for net, (first, last) in spans.items():
        name, connections, attributes, _ = entries[net]
        replaced[first] = (last, join_entry(name, connections, attributes, statements[net]))
    inserted = [line for net in new_nets for line in join_entry(entries[net][0], entries[net][1], entries[net][2], [])]
    output = rewrite(lines, replaced, nets_end, inserted)
    for index, line in enumerate(output):
        if line.startswith("NETS"):
            count = int(line.split()[1])
            output[index] = f"NETS {count + len(new_nets)} ;\n"
            break
    with open(args.def_files[1], "w") as handle:
        handle.writelines(output)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("".join(line + "\n" for line in report))
    print(f"spare_fix: {len(spans)} nets changed, {len(new_nets)} added, {len(report)} wiring elements cut, in {args.def_files[1]}")


def splice(args):
    """Adds the router's wires of the planned nets to the patched DEF."""
    with open(args.plan) as handle:
        planned = [line.split()[0] for line in handle if line.strip()]
    with open(args.splice) as handle:
        routed_lines = handle.readlines()
    start = next(i for i, line in enumerate(routed_lines) if line.startswith("NETS")) + 1
    end = next(i for i, line in enumerate(routed_lines) if line.startswith("END NETS"))
    routed_spans = net_entries(routed_lines, start, end, set(planned))
    with open(args.def_files[0]) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS")) + 1
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    spans = net_entries(lines, start, end, set(planned))
    allowed = set(args.layers)
    tech_vias = read_tech_vias(args.lef[0])
    replaced = {}
    added = 0
    for net in planned:
        if net not in routed_spans or net not in spans:
            fail(f"{net} is missing from the routed or the patched DEF")
        first, last = routed_spans[net]
        new_wiring = split_entry("".join(routed_lines[first:last]))[3]
        if not new_wiring:
            fail(f"the router left {net} without wires")
        elements = parse_wiring(new_wiring)
        for kind, layer, shape, statement in elements:
            used = set(via_layers(shape[1], tech_vias)) if kind == "via" else {layer}
            if not used <= allowed:
                fail(f"{net}: the router used {' '.join(sorted(used - allowed))}: {statement.strip()}")
        first, last = spans[net]
        name, connections, attributes, wiring = split_entry("".join(lines[first:last]))
        existing = parse_wiring(wiring) if wiring else []
        statements = [element[3] for element in existing]
        # a via that the router put exactly where the net already has one is dropped
        known = {(kind, layer, shape) for kind, layer, shape, _ in existing}
        new = [element for element in elements if element[:3] not in known]
        statements += [element[3] for element in new]
        added += len(new)
        replaced[first] = (last, join_entry(name, connections, attributes, statements))
    output = rewrite(lines, replaced)
    with open(args.def_files[1], "w") as handle:
        handle.writelines(output)
    print(f"spare_fix: {added} wiring elements of {len(planned)} nets spliced into {args.def_files[1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fix", required=True)
    parser.add_argument("--netlist", nargs=2, metavar=("IN", "OUT"), help="apply the fix to a netlist")
    parser.add_argument("--def", dest="def_files", nargs=2, metavar=("IN", "OUT"), help="apply the fix to a routed DEF")
    parser.add_argument("--lef", nargs="+", help="technology LEF first, then the cell LEFs")
    parser.add_argument("--layers", nargs="+", help="the layers that the fix may change")
    parser.add_argument("--nets", help="write the fix's nets to this file")
    parser.add_argument("--report", help="write what the DEF patch removed to this file")
    parser.add_argument("--plan", help="write the nets and pins for the router to this file")
    parser.add_argument("--splice", help="routed DEF whose wires of the planned nets join the DEF (with --plan)")
    args = parser.parse_args()
    uses, moves = read_fix(args.fix)
    if args.splice:
        splice(args)
        return
    if args.nets:
        with open(args.nets, "w") as handle:
            handle.write("".join(net + "\n" for net in fix_nets(moves)))
    if args.netlist:
        with open(args.netlist[0]) as handle:
            text = handle.read()
        with open(args.netlist[1], "w") as handle:
            handle.write(patch_netlist(text, uses, moves))
        print(f"spare_fix: {len(uses)} spare cells and {len(moves)} pin moves applied to {args.netlist[1]}")
    if args.def_files:
        if not args.lef or not args.layers:
            fail("--def needs --lef and --layers")
        patch_def(args, uses, moves)


if __name__ == "__main__":
    main()
