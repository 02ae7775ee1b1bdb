#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys

FILES = [
    ("txls.gds", "layout, merged with the kit's cells"),
    ("txls.lef", "abstract with pins, supply straps and obstructions"),
    ("txls_slow.lib", "timing model at SS (0.63 V, 100 C), an estimate"),
    ("txls_typical.lib", "timing model at TT, an estimate"),
    ("txls_fast.lib", "timing model at FF, an estimate"),
    ("txls.v", "final netlist"),
    ("txls.spef", "parasitics for SS, TT and FF"),
    ("txls.def", "routed layout"),
    ("txls.odb", "routed database of the place-and-route tool (tools/README.rst)"),
    ("txls_func.sdc", "constraints of the functional mode"),
    ("txls_shift.sdc", "constraints of scan shift"),
    ("txls_capture.sdc", "constraints of at-speed capture"),
    ("txls_pins.csv", "pin order: pin, interface, side, layer, x and y in um"),
]

NOTES = """\
The timing models are written for the functional mode, each corner on its own,
from constraints without input driving cells. Their check arcs hold the
specification's 5% on-chip variation. Their clock-to-output arcs do not, and
take it from the top's derate of the txls cell. The SRAM macros
(fakeram7_256x256, fakeregfile_64x64) have only a typical Liberty view, so
every model is an estimate, and each says so in its library comment.

The kit has one set of extraction rules, so one SPEF serves every corner. It
is extracted from the routed DEF with the kit's rules and via resistances, as
the sign-off extracts it.

The constraints are resolved on this layout at SS. Port delays refer to the
register clock pin nearest the mean clock arrival (-reference_pin), so they
need the netlist of this hand-off. The sign-off resolves them at each corner,
so at FF its reference register can be another one. Times are in ps and
capacitances in fF.

The routed database can be read only by the place-and-route tool. The DEF and
the LEF carry the same layout for other tools.
"""


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def source_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "a checkout without git"
    return f"commit {commit}" + (" with local changes" if changed else "")


def main():
    parser = argparse.ArgumentParser(description="Writes the manifest of the hand-off folder.")
    parser.add_argument("--dir", required=True)
    args = parser.parse_args()

    missing = [name for name, _ in FILES
               if not os.path.isfile(os.path.join(args.dir, name)) or not os.path.getsize(os.path.join(args.dir, name))]
    if missing:
        print(f"manifest: missing or empty in {args.dir}: {', '.join(missing)}")
        return 1
    with open(os.path.join(args.dir, "txls.lef")) as handle:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.M)
    if not size:
        print("manifest: txls.lef has no SIZE")
        return 1

    width = max(len(name) for name, _ in FILES)
    lines = [
        "Piacenza-TXLS hand-off",
        "",
        f"Written by make handoff from {source_state()}.",
        f"The block txls is one flat level in ASAP7, {size.group(1)} x {size.group(2)} um.",
        "",
    ]
    lines += [f"{name:<{width}}  {text}" for name, text in FILES]
    lines += ["", NOTES.rstrip(), "", "sha256"]
    lines += [f"{digest(os.path.join(args.dir, name))}  {name}" for name, _ in FILES]
    with open(os.path.join(args.dir, "README.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: {len(FILES)} files in {args.dir}/README.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
