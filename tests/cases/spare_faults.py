#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SPARE_NAME = re.compile(r"spare_([A-Za-z0-9]+)_([a-z]+)_(\d+)$")
TIE_NET = re.compile(r"spare_([A-Za-z0-9]+)_tie_(lo|hi)$")


def split(text, name):
    start = text.index(f"\n{name} ") + 1
    body = text.index(";", start) + 1
    end = text.index(f"\nEND {name}", start) + 1
    statements = [statement.strip() for statement in text[body:end].split(";")]
    return text[:start], [statement for statement in statements if statement], text[end:]


def join(name, statements):
    return f"{name} {len(statements)} ;\n" + "".join(f"    {statement} ;\n" for statement in statements)


def name_of(statement):
    return statement.split()[1]


def drop_pins(statement, predicate):
    head, plus, tail = statement.partition(" + ")
    head = CONNECTION.sub(lambda match: "" if predicate(match.group(1), match.group(2)) else match.group(0), head)
    return " ".join(head.split()) + (plus + tail if plus else "")


def add_pin(statement, component, pin):
    head, plus, tail = statement.partition(" + ")
    return f"{head.rstrip()} ( {component} {pin} )" + (plus + tail if plus else "")


def write(folder, case, before, components, middle, nets, after, note):
    path = Path(folder) / f"{case}.def"
    path.write_text(before + join("COMPONENTS", components) + middle + join("NETS", nets) + after)
    print(f"spare_faults: {path}: {note}")


def main():
    parser = argparse.ArgumentParser(description="Writes faulty copies of a DEF with spare cell clusters.")
    parser.add_argument("good", help="DEF that passes the spare cell check")
    parser.add_argument("folder", help="folder for the copies")
    args = parser.parse_args()

    text = Path(args.good).read_text()
    before, components, rest = split(text, "COMPONENTS")
    middle, nets, after = split(rest, "NETS")

    # spare clusters and their places
    places = {}
    for statement in components:
        match = SPARE_NAME.match(name_of(statement))
        place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match and place:
            places.setdefault(match.group(1), []).append((int(place.group(1)), int(place.group(2))))
    if len(places) < 2:
        print(f"spare_faults: {args.good} holds {len(places)} spare clusters, too few for the cases")
        return 2
    centres = {cluster: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for cluster, points in places.items()}
    Path(args.folder).mkdir(parents=True, exist_ok=True)

    # the cluster farthest from every other, so that its cells lose their reach
    def isolation(cluster):
        return min(math.dist(centres[cluster], centres[other]) for other in centres if other != cluster)
    removed = max(sorted(centres), key=isolation)
    prefix = f"spare_{removed}_"
    write(args.folder, "cluster_removed", before,
          [statement for statement in components if not name_of(statement).startswith(prefix)], middle,
          [drop_pins(statement, lambda component, pin: component.startswith(prefix)) for statement in nets
           if not name_of(statement).startswith(prefix)], after, f"cluster {removed} taken out")

    # one spare input off its tie net, left open or put on a logic net
    tie = next(index for index, statement in enumerate(nets) if TIE_NET.match(name_of(statement)))
    loads = [pair for pair in CONNECTION.findall(nets[tie].partition(" + ")[0]) if SPARE_NAME.match(pair[0])
             and not pair[0].endswith(("_tielo_0", "_tiehi_0"))]
    component, pin = loads[0]
    opened = list(nets)
    opened[tie] = drop_pins(nets[tie], lambda name, terminal: (name, terminal) == (component, pin))
    write(args.folder, "input_open", before, components, middle, opened, after, f"{component} {pin} left open")

    logic = next(index for index, statement in enumerate(nets)
                 if not name_of(statement).startswith("spare_") and "USE SIGNAL" in statement
                 and len(CONNECTION.findall(statement.partition(" + ")[0])) > 1)
    moved = list(opened)
    moved[logic] = add_pin(nets[logic], component, pin)
    write(args.folder, "input_logic", before, components, middle, moved, after,
          f"{component} {pin} on the logic net {name_of(nets[logic])}")

    # a spare inverter's output on a logic net
    inverter = next(name_of(statement) for statement in components
                    if name_of(statement).startswith("spare_") and statement.split()[2].startswith("INV"))
    driven = list(nets)
    driven[logic] = add_pin(nets[logic], inverter, "Y")
    write(args.folder, "output_connected", before, components, middle, driven, after,
          f"{inverter} Y on the logic net {name_of(nets[logic])}")

    # every spare flop of one cluster taken out
    spares = [(name_of(statement), SPARE_NAME.match(name_of(statement))) for statement in components]
    spares = [(name, match.group(1), match.group(2)) for name, match in spares if match]
    unclocked = f"spare_{min(cluster for _, cluster, kind in spares if kind == 'flop')}_flop_"
    write(args.folder, "flops_removed", before,
          [statement for statement in components if not name_of(statement).startswith(unclocked)], middle,
          [drop_pins(statement, lambda component, pin: component.startswith(unclocked)) for statement in nets],
          after, f"every {unclocked}* cell taken out")

    # one cell of each kind left in every cluster, flops aside, which keeps the mix and the reach
    kinds = set()
    dropped = set()
    for name, cluster, kind in spares:
        if kind != "flop" and (cluster, kind) in kinds:
            dropped.add(name)
        kinds.add((cluster, kind))
    write(args.folder, "share_low", before,
          [statement for statement in components if name_of(statement) not in dropped], middle,
          [drop_pins(statement, lambda component, pin: component in dropped) for statement in nets],
          after, f"{len(dropped)} spare cells taken out")

    # no spare cell at all
    write(args.folder, "no_spares", before,
          [statement for statement in components if not name_of(statement).startswith("spare_")], middle,
          [drop_pins(statement, lambda component, pin: component.startswith("spare_")) for statement in nets
           if not name_of(statement).startswith("spare_")], after, "every spare cell taken out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
