#!/usr/bin/env python3
# Scan flop count of a netlist hierarchy

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_files import instances, split_modules, strip_comments  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$")


def main():
    parser = argparse.ArgumentParser(
        description="Count the scan flops under a top module, through every level of the "
                    "netlists given, and refuse a flop without scan.")
    parser.add_argument("--top", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        if not os.path.isfile(path):
            print(f"scan_flops: ERROR: {path} not found")
            sys.exit(1)
        for name, body in split_modules(strip_comments(open(path).read())).items():
            modules[name] = instances(body.split(";", 1)[1] if ";" in body else "")
    if args.top not in modules:
        print(f"scan_flops: ERROR: {args.top} is in none of the netlists")
        sys.exit(1)

    # Count through the hierarchy
    totals = {}
    plain = {}

    def count(name):
        if name in totals:
            return totals[name]
        flops = 0
        plain[name] = 0
        for master in modules[name]:
            if SCAN_FLOP.match(master):
                flops += 1
            elif PLAIN_FLOP.match(master):
                plain[name] += 1
            elif master in modules:
                flops += count(master)
        totals[name] = flops
        return flops

    total = count(args.top)
    for name in sorted(totals):
        print(f"scan_flops: {name}: {totals[name]} scan flops below it")
    unscanned = sum(plain.values())
    if unscanned:
        print(f"scan_flops: ERROR: {unscanned} flops without scan in "
              f"{' '.join(name for name in plain if plain[name])}")
        sys.exit(1)
    print(f"SCAN FLOPS {total}")


if __name__ == "__main__":
    main()
