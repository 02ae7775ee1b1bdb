#!/usr/bin/env python3
"""Writes changed copies of a release's SS timing model for the model comparison."""

import argparse
import os
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def pin_span(text, pin):
    start = text.find(f'pin("{pin}") {{')
    if start < 0:
        raise ValueError(f"no pin {pin}")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
    raise ValueError(f"pin {pin} is not closed")


def setup_group(text, pin):
    """The span of the late setup group of a pin."""
    start, end = pin_span(text, pin)
    body = text[start:end]
    found = re.search(r"timing\(\) \{\s*related_pin : \"[^\"]+\";\s*timing_type : setup_rising;.*?\n      \}\n", body, re.S)
    if not found:
        raise ValueError(f"pin {pin} has no setup arc")
    return start + found.start(), start + found.end()


def shifted(text, pin, delta):
    start, end = setup_group(text, pin)
    group = text[start:end]
    table = re.search(r"rise_constraint\(\w+\) \{\s*values\((.*?)\);", group, re.S)
    numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + delta:.2f}", table.group(1))
    group = group[:table.start(1)] + numbers + group[table.end(1):]
    return text[:start] + group + text[end:]


def pin_capacitance(text, pin, delta):
    start, end = pin_span(text, pin)
    body = text[start:end]
    for attribute in ("capacitance", "rise_capacitance", "fall_capacitance"):
        body = re.sub(rf"(\n\s*{attribute} : )([\d.]+);", lambda value: f"{value.group(1)}{float(value.group(2)) + delta:.6f};", body, count=1)
    return text[:start] + body + text[end:]


def dropped(text, pin):
    start, end = setup_group(text, pin)
    return text[:start] + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder whose SS model is copied")
    parser.add_argument("--pin", required=True, help="an input with a setup arc")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = read(os.path.join(args.views, "txls_slow.lib"))
    cases = {
        "arc_within": shifted(text, args.pin, 1.5),
        "arc_moved": shifted(text, args.pin, 2.5),
        "capacitance_moved": pin_capacitance(text, args.pin, 1.0),
        "arc_dropped": dropped(text, args.pin),
        "model_cut": text[:len(text) // 2],
    }
    for name, changed in cases.items():
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "txls_slow.lib"), "w") as handle:
            handle.write(changed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
