#!/usr/bin/env python3
import argparse
import glob
import os
import sys
from pathlib import Path

LIMIT_PCT = 28.0
SUFFIX = "_SL"

# Fill, tap and decap cells are left out of both counts. They carry no logic, and their number follows
# the free area after routing, so counting them would let filler dilute the share.
PHYSICAL = {"SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP"}


class CannotRun(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise CannotRun(f"{what} {path}: {error.strerror}")


def read_classes(paths):
    classes = {}
    for path in paths:
        master = None
        for line in read_text(path, "LEF").splitlines():
            words = line.replace(";", " ").split()
            if len(words) == 2 and words[0] == "MACRO":
                master = words[1]
                classes[master] = None
            elif master and words and words[0] == "CLASS" and classes[master] is None:
                classes[master] = words[1:]
            elif master and words == ["END", master]:
                master = None
    if not classes:
        raise CannotRun("the LEF files hold no cell")
    return classes


def read_components(path):
    text = read_text(path, "DEF")
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise CannotRun(f"{path} has no COMPONENTS section")
    declared = int(text[start:].split()[1])
    components = []
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if words and words[0] == "-":
            components.append((words[1], words[2]))
    if len(components) != declared:
        raise CannotRun(f"{path} declares {declared} components and lists {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser(description="Holds the share of super-low threshold cells to its limit.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+",
                        default=sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"),
                                                              "platforms/asap7/lef/*.lef"))))
    parser.add_argument("--limit", type=float, default=LIMIT_PCT,
                        help="share in percent; a revision may hold it below the specification's")
    args = parser.parse_args()

    try:
        classes = read_classes(args.lef)
        components = read_components(args.def_file)
        unknown = sorted({master for _, master in components if master not in classes})
        if unknown:
            raise CannotRun(f"no LEF for {unknown[0]} of {args.def_file}")
    except CannotRun as error:
        print(f"check_vt: cannot run: {error}")
        return 2

    logic = {}
    physical = {}
    macros = 0
    for _, master in components:
        kind = classes[master] or ["CORE"]
        if kind[0] == "BLOCK":
            macros += 1
        elif kind[0] == "CORE" and len(kind) > 1 and kind[1] in PHYSICAL:
            physical[master] = physical.get(master, 0) + 1
        else:
            logic[master] = logic.get(master, 0) + 1
    total = sum(logic.values())
    if not total:
        print(f"check_vt: cannot run: {args.def_file} holds no logic cell")
        return 2

    flavours = {}
    for master, count in logic.items():
        flavour = master.rsplit("_", 1)[-1] if "_ASAP7_" in master else "other"
        flavours[flavour] = flavours.get(flavour, 0) + count
    slvt = sum(count for master, count in logic.items() if master.endswith(SUFFIX))
    share = 100.0 * slvt / total
    physical_slvt = sum(count for master, count in physical.items() if master.endswith(SUFFIX))

    print(f"check_vt: {args.def_file}")
    print(f"  {total} logic cells: " + ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items())))
    print(f"  {sum(physical.values())} fill, tap and decap cells left out ({physical_slvt} of them SLVT), {macros} macros")
    print(f"  SLVT {slvt} of {total} logic cells, {share:.1f}% against at most {args.limit:g}%")
    passed = share <= args.limit
    print(f"check_vt: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
