#!/usr/bin/env python3
"""Write a release's sign-off configuration with another power window."""

import argparse
import re
import sys
from pathlib import Path

SIGNOFF_WINDOW = "signoff/txls.power.toml"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="the release's sign-off configuration")
    parser.add_argument("window", help="a file with the [power] table of the window")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.release).read_text()
    include = re.search(r"^include = \[[^]]*\]$", text, re.M)
    if not include or f'"{SIGNOFF_WINDOW}"' not in include[0]:
        sys.exit(f"power_config: {args.release} does not include {SIGNOFF_WINDOW} in its include list")
    if "[power]" in text:
        sys.exit(f"power_config: {args.release} has a [power] table of its own")

    # the file's name becomes the configuration's name, so its sign-off folder is its own
    text = text.replace(include[0], include[0].replace(f'"{SIGNOFF_WINDOW}"', f'"{args.window}"'))
    text = re.sub(r'^name = ".*"\n', "", text, count=1, flags=re.M)
    note = f"# written by flow/power_config.py from {args.release} and {args.window} (make power-configs)\n"
    Path(args.output).write_text(note + text)


if __name__ == "__main__":
    main()
