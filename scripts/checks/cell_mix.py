#!/usr/bin/env python3
# SLVT and hold-buffer shares of a netlist or DEF

import argparse
import os
import re
import sys

SLVT_LIMIT = 28.0
HOLD_LIMIT = 7.0
HOLD_CELL = re.compile(r"^HB[1-4]xp67_ASAP7_75t_(L|R|SL)$")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+(?:#\s*\(.*\)\s*)?({IDENTIFIER}(?:\s*\[\d+\])?)\s*\((.*)\)$", re.S)


class Failure(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"LEF {path} not found")
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": "", "area": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;").strip()
            elif name and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    """Return [(instance, master, count)] from the COMPONENTS section."""
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path} has no COMPONENTS section")
    expected = int(section.group(1))
    found = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"{path}: cannot read component '{statement[:80]}'")
        found.append((words[1], words[2], 1))
    if len(found) != expected:
        raise Failure(f"{path}: COMPONENTS says {expected}, {len(found)} read")
    return found


def read_verilog(path, top):
    """Return [(instance, master, count)] of the leaf cells under the top module."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.groups()
        statements = body.split(";")
        cells = []
        for statement in statements[1:]:
            statement = " ".join(statement.split())
            if not statement or statement.split()[0] in DECLARATIONS or statement.startswith("`"):
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise Failure(f"{path}: module {name}: cannot read '{statement[:80]}'")
            cells.append((instance.group(2).lstrip("\\"), instance.group(1)))
        modules[name] = cells
    if not modules:
        raise Failure(f"{path} has no module")
    if top is None:
        used = {master for cells in modules.values() for _, master in cells}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise Failure(f"{path}: name the top module with --top (candidates: {' '.join(tops)})")
        top = tops[0]
    if top not in modules:
        raise Failure(f"{path} has no module {top}")

    # Flatten through the hierarchy, counting each leaf once per copy
    leaves = {}

    def walk(module, copies):
        for instance, master in modules[module]:
            if master in modules:
                walk(master, copies)
            else:
                key = (instance, master)
                leaves[key] = leaves.get(key, 0) + copies

    walk(top, 1)
    return [(instance, master, count) for (instance, master), count in leaves.items()]


def main():
    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    default_lefs = os.environ.get("SC_LEFS", "").split() or [
        os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")]
    parser = argparse.ArgumentParser(
        description="Share of SLVT cells (limit at most 28% of the cells) and of hold-buffer area (limit "
                    "under 7% of the cell area) in a Verilog netlist or a DEF. Cells are the standard "
                    "cells of LEF class CORE. Fill, decap and tap cells and blocks are left out of both "
                    "figures. A hold buffer is a cell whose instance name starts with the hold repair's "
                    "prefix followed by a number, or one of the kit's delay cells HB1xp67 to HB4xp67, which synthesis never "
                    "uses. Areas come from the LEF sizes. A master that no LEF describes, or a line that "
                    "cannot be read, fails the check. It was seen to fail on a copy of the placed tile DEF "
                    "with 6,000 cells renamed to the hold prefix (9.6%), and on one with a component "
                    "line that lacked its dash.")
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros or blocks in the design")
    parser.add_argument("--top", help="top module of a netlist with several")
    parser.add_argument("--hold-prefix", default="hold", help="instance prefix of the hold repair's buffers")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT, help="percent of cells")
    parser.add_argument("--hold-limit", type=float, default=HOLD_LIMIT, help="percent of cell area")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.design):
            raise Failure(f"{args.design} not found")
        print(f"cell_mix: reading {args.design}")
        masters = read_lefs(default_lefs + args.lef)
        if args.design.endswith(".def"):
            placed = read_def(args.design)
        else:
            placed = read_verilog(args.design, args.top)

        # Sort the instances into cells, physical-only cells and blocks
        cells = 0
        slvt = 0
        area = 0.0
        hold_cells = 0
        hold_area = 0.0
        physical = 0
        blocks = {}
        unknown = set()
        for instance, master, count in placed:
            view = masters.get(master)
            if view is None or view["area"] is None:
                unknown.add(master)
                continue
            if view["class"].startswith(PHYSICAL_CLASSES):
                physical += count
                continue
            if not view["class"].startswith("CORE"):
                blocks[master] = blocks.get(master, 0) + count
                continue
            cells += count
            area += count * view["area"]
            match = VT.search(master)
            if match and match.group(1) == "SL":
                slvt += count
            if re.fullmatch(rf"{re.escape(args.hold_prefix)}\d+", instance.split("/")[-1]) or HOLD_CELL.match(master):
                hold_cells += count
                hold_area += count * view["area"]
        if unknown:
            raise Failure(f"no LEF for {len(unknown)} masters: {' '.join(sorted(unknown)[:8])}")
        if cells == 0:
            raise Failure("no standard cells found")
        print(f"cell_mix: {cells} cells, {area:.1f} um2; left out {physical} fill, decap and tap cells"
              + "".join(f", {count} {master}" for master, count in sorted(blocks.items())))

        # Judge both shares
        slvt_share = 100.0 * slvt / cells
        hold_share = 100.0 * hold_area / area
        slvt_pass = slvt_share <= args.slvt_limit
        hold_pass = hold_share < args.hold_limit
        print(f"cell_mix: SLVT {slvt} of {cells} cells, {slvt_share:.2f}% (limit at most {args.slvt_limit:g}%): "
              f"{'PASS' if slvt_pass else 'FAIL'}")
        print(f"cell_mix: hold buffers {hold_cells} cells, {hold_area:.1f} of {area:.1f} um2, {hold_share:.2f}% "
              f"(limit under {args.hold_limit:g}%): {'PASS' if hold_pass else 'FAIL'}")
        if not (slvt_pass and hold_pass):
            print("cell_mix: FAIL")
            sys.exit(1)
        print("cell_mix: PASS")
    except Failure as problem:
        print(f"cell_mix: {problem}")
        print("cell_mix: FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
