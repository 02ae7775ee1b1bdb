#!/usr/bin/env python3
import argparse
import difflib
import pathlib
import re
import subprocess
import sys

SOURCE_FOLDERS = ("rtl/", "tb/", "sim/")
HEADER = """\
# written by tests/fault_entries.py from the patches in tests/faults (make fault-entries)

# Each build step plants its patch in the sources of release 1.2 under
# build/eco2/src, without fuzz, because the sign-off's own patch step works at
# the project root. The sign-off does not read the first error that a patch
# expects, so it stands as a comment above the entry.
"""
ROOT_HEADER = """\
# written by tests/fault_entries.py from the patches in tests/faults and {refreshed} (make fault-entries)

# Each build step plants its patch in the project's own sources, which hold
# release 2.0, without fuzz. A patch in {refreshed} replaces the one of the
# same name in tests/faults, whose context release 2.0 changed, or is a fault
# of release 2.0 alone. The sign-off does not read the first error that a
# patch expects, so it stands as a comment above the entry.
"""


class PatchError(Exception):
    pass


def run_item(plusargs):
    tokens = plusargs.split()
    if not tokens or not all(token.startswith("+") and len(token) > 1 for token in tokens):
        raise PatchError(f"'# run: {plusargs}' is not a list of plusargs")
    return "run/" + ",".join(token[1:] for token in tokens)


def read_patch(path):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# deliberate test bug"):
        raise PatchError("the first line does not say 'deliberate test bug'")

    runs = [line[len("# run: "):].strip() for line in lines if line.startswith("# run: ")]
    expects = [line[len("# expect: "):].strip() for line in lines if line.startswith("# expect: ")]
    if len(runs) != 1 or len(expects) != 1 or not expects[0]:
        raise PatchError("it needs exactly one '# run:' and one '# expect:' line")

    # paths as the patched copy holds them
    targets = [line.split()[1] for line in lines if line.startswith(("--- ", "+++ "))]
    if not targets:
        raise PatchError("it changes no file")
    for target in targets:
        relative = target.split("/", 1)[1] if "/" in target else ""
        if not relative.startswith(SOURCE_FOLDERS):
            raise PatchError(f"{target} is not under a/ or b/ followed by {', '.join(SOURCE_FOLDERS)}")

    return run_item(runs[0]), expects[0]


def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def applies(patch):
    result = subprocess.run(["patch", "-s", "-p1", "--fuzz=0", "--dry-run", "-i", str(patch)],
                            capture_output=True, text=True)
    return result.returncode == 0


def entries(folder, refreshed=None):
    chosen = {patch.stem: patch for patch in folder.glob("*.patch")}
    if refreshed is not None:
        chosen.update({patch.stem: patch for patch in refreshed.glob("*.patch")})
    patches = [chosen[name] for name in sorted(chosen)]
    if not patches:
        raise PatchError(f"no patches in {folder}")

    blocks = [HEADER if refreshed is None else ROOT_HEADER.format(refreshed=refreshed)]
    errors = []
    for patch in patches:
        name = patch.stem
        if not re.fullmatch(r"[a-z0-9_]+", name):
            errors.append(f"{patch}: the name may hold only lower-case letters, digits and _")
            continue
        try:
            item, expect = read_patch(patch)
        except PatchError as error:
            errors.append(f"{patch}: {error}")
            continue
        if refreshed is None:
            build = f"patch -s -p1 --fuzz=0 -d build/eco2/src < {folder}/{name}.patch"
        elif applies(patch):
            build = f"patch -s -p1 --fuzz=0 < {patch.parent}/{name}.patch"
        else:
            advice = f", so {refreshed} needs a copy written for them" if patch.parent != refreshed else ""
            errors.append(f"{patch}: it does not apply to the project's sources without fuzz{advice}")
            continue
        blocks.append(
            f"# first error: {expect}\n"
            f"[[fault]]\n"
            f"name = {toml_string(name)}\n"
            f"build = {toml_string(build)}\n"
            f"fails = {toml_string('bench:' + item)}\n")
    if errors:
        raise PatchError("\n".join(errors))
    return "\n".join(blocks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("entries", type=pathlib.Path, help="the TOML file of [[fault]] entries")
    parser.add_argument("--faults", type=pathlib.Path, default=pathlib.Path("tests/faults"))
    parser.add_argument("--refreshed", type=pathlib.Path,
                        help="plant in the project's own sources, taking a patch from this folder over "
                             "the one of the same name in --faults")
    parser.add_argument("--write", action="store_true", help="write the file instead of comparing")
    args = parser.parse_args()

    try:
        text = entries(args.faults, args.refreshed)
    except PatchError as error:
        print(f"fault-entries: FAIL\n{error}")
        return 1

    count = text.count("[[fault]]")
    folders = args.faults if args.refreshed is None else f"{args.faults} and {args.refreshed}"
    if args.write:
        args.entries.write_text(text)
        print(f"fault-entries: wrote {count} entries to {args.entries}")
        return 0

    if not args.entries.is_file():
        print(f"fault-entries: FAIL, {args.entries} does not exist")
        return 1
    committed = args.entries.read_text()
    if committed != text:
        sys.stdout.writelines(difflib.unified_diff(
            committed.splitlines(keepends=True), text.splitlines(keepends=True),
            str(args.entries), f"entries from {folders}"))
        print(f"fault-entries: FAIL, {args.entries} differs from the entries of the patches in {folders}")
        return 1
    print(f"fault-entries: {args.entries} holds the {count} entries of the patches in {folders}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
