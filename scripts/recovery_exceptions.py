#!/usr/bin/env python3
"""Frozen-table exceptions of a recovered level against the cells that its recovery stage removed."""

import argparse
import re
import sys
import tomllib


def fail(message):
    print(f"recovery_exceptions: FAIL: {message}")
    sys.exit(1)


def removed_names(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = []
    for number, line in enumerate(lines, 1):
        if not re.fullmatch(r"[A-Za-z0-9_.\[\]$\\/]+", line):
            fail(f"{path}:{number}: cannot read '{line}' as a cell name")
        names.append(line)
    return names


def listed_names(path):
    try:
        config = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    frozen = config.get("frozen")
    if frozen is None:
        fail(f"{path} has no [frozen] table")
    return list(frozen.get("except", []))


# Write the names into the except list of the frozen table, four to a line
def write(path, names):
    text = open(path).read()
    match = re.search(r"^except = \[\n(.*?)^\]\n", text, re.S | re.M)
    if not match:
        fail(f"{path} has no except list of its own lines")
    quoted = [f'"{name}"' for name in names]
    lines = ["  " + ", ".join(quoted[at:at + 4]) + ",\n" for at in range(0, len(quoted), 4)]
    text = text[:match.start(1)] + "".join(lines) + text[match.end(1):]
    open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--removed", required=True, help="5_3_eco.removed.txt of the recovery stage")
    parser.add_argument("--config", required=True, help="sign-off configuration of the recovered level")
    parser.add_argument("--write", action="store_true", help="write the list into the configuration")
    args = parser.parse_args()

    removed = removed_names(args.removed)
    print(f"recovery_exceptions: {len(removed)} cells removed by the stage ({args.removed})")
    if args.write:
        write(args.config, removed)
        print(f"recovery_exceptions: wrote them into {args.config}")
    listed = listed_names(args.config)
    missing = sorted(set(removed) - set(listed))
    extra = sorted(set(listed) - set(removed))
    if missing:
        fail(f"{len(missing)} removed cells are not excepted in {args.config}, first {missing[0]}")
    if extra:
        fail(f"{len(extra)} excepted cells were not removed, first {extra[0]}")
    print(f"recovery_exceptions: PASS, {args.config} excepts exactly the {len(removed)} removed cells")


if __name__ == "__main__":
    main()
