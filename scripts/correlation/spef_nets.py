#!/usr/bin/env python3
"""Net by net resistance and capacitance of two SPEF files."""

import argparse
import math
import sys


class SpefError(Exception):
    pass


UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path, progress):
    """{net: (total capacitance in fF, sum of resistors in ohms, resistor count)}"""
    names = {}
    nets = {}
    cap_unit = res_unit = None
    net = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        raise SpefError(f"missing input {path}: {error.strerror}") from None
    with handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            where = f"{path}:{number}"
            try:
                if head == "*C_UNIT":
                    cap_unit = float(words[1]) * UNITS[words[2].upper()]
                elif head == "*R_UNIT":
                    res_unit = float(words[1]) * UNITS[words[2].upper()]
                elif head == "*NAME_MAP":
                    section = "names"
                elif section == "names" and head.startswith("*") and head[1:].isdigit():
                    names[head] = words[1]
                elif head == "*D_NET":
                    section = "net"
                    name = names.get(words[1], words[1]).replace("\\", "")
                    net = [float(words[2]) * cap_unit, 0.0, 0]
                    nets[name] = net
                elif head == "*RES":
                    section = "res"
                elif head in ("*CAP", "*CONN"):
                    section = head
                elif head == "*END":
                    section = None
                    net = None
                elif section == "res" and head.isdigit():
                    net[1] += float(words[3]) * res_unit
                    net[2] += 1
            except (IndexError, ValueError, KeyError, TypeError) as error:
                raise SpefError(f"{where}: cannot read '{line.strip()[:80]}' ({error})") from None
            if number % 2000000 == 0:
                progress(f"{path}: {number} lines, {len(nets)} nets")
    if cap_unit is None or res_unit is None or not nets:
        raise SpefError(f"{path}: no units or no nets, not a SPEF file")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--nets", help="file of net names, one a line, to compare alone")
    parser.add_argument("--out", help="table of every net")
    arguments = parser.parse_args()

    def progress(text):
        print(f"spef_nets: {text}", flush=True)

    try:
        first = read_spef(arguments.first, progress)
        second = read_spef(arguments.second, progress)
    except SpefError as error:
        print(f"spef_nets: {error}", file=sys.stderr)
        return 1
    common = sorted(set(first) & set(second))
    progress(f"{len(first)} and {len(second)} nets, {len(common)} in both")
    if arguments.nets:
        wanted = set(open(arguments.nets).read().split())
        common = [name for name in common if name in wanted]
    totals = [0.0, 0.0, 0.0, 0.0]
    ratios_c = []
    ratios_r = []
    rows = []
    for name in common:
        c1, r1, _ = first[name]
        c2, r2, _ = second[name]
        totals[0] += c1
        totals[1] += c2
        totals[2] += r1
        totals[3] += r2
        if c2 > 0:
            ratios_c.append(c1 / c2)
        if r2 > 0:
            ratios_r.append(r1 / r2)
        rows.append(f"{name}\t{c1:.4f}\t{c2:.4f}\t{r1:.2f}\t{r2:.2f}")
    ratios_c.sort()
    ratios_r.sort()

    def middle(values, share):
        return values[min(len(values) - 1, int(share * len(values)))] if values else math.nan

    print(f"nets {len(common)}")
    print(f"capacitance fF: {totals[0]:.1f} and {totals[1]:.1f}, ratio {totals[0] / totals[1]:.4f}, "
          f"per net p5 {middle(ratios_c, 0.05):.3f} p50 {middle(ratios_c, 0.5):.3f} p95 {middle(ratios_c, 0.95):.3f}")
    print(f"resistance ohm: {totals[2]:.0f} and {totals[3]:.0f}, ratio {totals[2] / totals[3]:.4f}, "
          f"per net p5 {middle(ratios_r, 0.05):.3f} p50 {middle(ratios_r, 0.5):.3f} p95 {middle(ratios_r, 0.95):.3f}")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("net\tcap_first\tcap_second\tres_first\tres_second\n")
            handle.write("\n".join(rows) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
