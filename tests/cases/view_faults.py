#!/usr/bin/env python3
"""Writes faulty copies of the hand-off views for the view check."""

import argparse
import os
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def write(folder, name, text):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)


def replace_once(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M | re.S)
    if count != 1:
        raise ValueError(f"no {what} to change")
    return changed


def shift_rect(match, offset):
    values = [float(value) for value in match.group(2).split()]
    values[1] -= offset
    values[3] -= offset
    return match.group(1) + " ".join(f"{value:.3f}" for value in values) + " ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        lef = read(os.path.join(args.views, "txls.lef"))
        # a port left out of the abstract
        write(args.out, "port_dropped.lef",
              replace_once(lef, r"^  PIN ack_seq\[3\]\n.*?^  END ack_seq\[3\]\n", "", "PIN ack_seq[3]"))
        # an abstract one micron wider than the die
        write(args.out, "lef_resized.lef",
              replace_once(lef, r"^(\s*SIZE )([\d.]+)( BY )",
                           lambda match: f"{match.group(1)}{float(match.group(2)) + 1:.3f}{match.group(3)}", "SIZE"))
        # the last lane's idle pin moved half a micron in from the north edge
        pin = re.search(r"^  PIN lane_tx_idle\[15\]\n.*?^  END lane_tx_idle\[15\]\n", lef, re.M | re.S)
        if not pin:
            raise ValueError("no PIN lane_tx_idle[15] to move")
        moved = re.sub(r"(RECT\s+)([-\d. ]+?)\s*;", lambda match: shift_rect(match, 0.5), pin.group(0))
        write(args.out, "pin_off_side.lef", lef[:pin.start()] + moved + lef[pin.end():])

        model = read(os.path.join(args.views, "txls_slow.lib"))
        # the ack_seq bus type one bit narrower than its pins
        write(args.out, "bus_narrowed.lib",
              replace_once(model, r"(type \(\"?ack_seq\"?\) \{.*?bit_width : )10(;.*?bit_from : )9(;)",
                           r"\g<1>9\g<2>8\g<3>", "type ack_seq"))
        # every falling setup value of one data bit 5 ps lower
        pin = re.search(r'^\s*pin\("flit_tlp_data\[5\]"\) \{.*?timing_type : setup_rising;.*?fall_constraint\(\w+\) \{\s*'
                        r'values\((.*?)\);', model, re.M | re.S)
        if not pin:
            raise ValueError("no setup table of flit_tlp_data[5] to shift")
        rows = re.sub(r"-?[\d.]+(?:e-?\d+)?", lambda match: f"{float(match.group(0)) - 5:.2f}", pin.group(1))
        write(args.out, "setup_shifted.lib", model[:pin.start(1)] + rows + model[pin.end(1):])

        constraints = read(os.path.join(args.views, "txls_func.sdc"))
        # a constraint file that reads the sign-off's procedures
        write(args.out, "sdc_sourced.sdc",
              replace_once(constraints, r"^current_design txls$", "source /opt/signoff/sdc.tcl\ncurrent_design txls",
                           "current_design"))
        # a reference pin that the netlist lacks
        write(args.out, "sdc_unmatched.sdc",
              replace_once(constraints, r"(-reference_pin \[get_pins \{[^}]*)/CLK\}", r"\g<1>/CLK_GONE}", "reference pin"))
    except (OSError, ValueError) as error:
        print(f"view_faults: {error}")
        return 2
    print(f"view_faults: 7 faulty copies in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
