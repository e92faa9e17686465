#!/usr/bin/env python3
# Scan flop count of a netlist hierarchy

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_files import instances, split_modules, strip_comments

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$")


def fail(message):
    print(f"scan_flops: {message}")
    print("scan_flops: FAIL")
    sys.exit(1)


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
            fail(f"{path} not found")
        for name, body in split_modules(strip_comments(open(path).read())).items():
            modules[name] = instances(body.split(";", 1)[1] if ";" in body else "")
    if args.top not in modules:
        fail(f"{args.top} is in none of the netlists")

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
        fail(f"{unscanned} flops without scan in {' '.join(name for name in plain if plain[name])}")
    print(f"SCAN FLOPS {total}")


if __name__ == "__main__":
    main()
