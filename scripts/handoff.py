#!/usr/bin/env python3
# Handoff folder of a hardened level

import argparse
import os
import re
import shutil
import sys


def fail(message):
    sys.exit(f"handoff: {message}")


def head(path, size=4096):
    with open(path, "rb") as handle:
        return handle.read(size)


def text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(description="Gather and check the files that the next level takes")
    parser.add_argument("--design", required=True)
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--mode-pin", required=True, help="pin whose value selects the arcs of each mode")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    design = arguments.design
    build = arguments.build
    folder = arguments.folder
    views = os.path.join(build, "7_views")
    written = os.path.join(build, "7_handoff")

    # Gather the layout, abstract, timing views, parasitics, netlists and constraints afresh
    sources = {
        f"{design}.gds": os.path.join(build, "6_final.gds"),
        f"{design}.lef": os.path.join(views, f"{design}.lef"),
        f"{design}.spef": os.path.join(build, "6_final.spef"),
    }
    for corner in ("slow", "fast", "typical"):
        sources[f"{design}_{corner}.lib"] = os.path.join(views, f"{design}_{corner}.lib")
    for name in (f"{design}.v", f"{design}.physical.v", f"{design}.func.sdc", f"{design}.shift.sdc"):
        sources[name] = os.path.join(written, name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for name, source in sources.items():
        if os.path.isfile(source):
            shutil.copyfile(source, os.path.join(folder, name))
            print(f"handoff: copied {source}")

    # Check that every piece is there and is what its name says
    pieces = {
        f"{design}.gds": lambda path: head(path, 4)[2:4] == b"\x00\x02",
        f"{design}.lef": lambda path: re.search(rf"^MACRO {re.escape(design)}\s*$", text(path), re.M),
        f"{design}.spef": lambda path: head(path).startswith(b"*SPEF") and f'*DESIGN "{design}"'.encode() in head(path),
        f"{design}.v": lambda path: re.search(rf"^module {re.escape(design)}\b", text(path), re.M),
        f"{design}.physical.v": lambda path: re.search(rf"^module {re.escape(design)}\b", text(path), re.M),
        f"{design}.func.sdc": lambda path: "create_clock" in text(path),
        f"{design}.shift.sdc": lambda path: "create_clock" in text(path),
    }
    pin = arguments.mode_pin
    for corner in ("slow", "fast", "typical"):
        pieces[f"{design}_{corner}.lib"] = lambda path: (
            f'cell ("{design}")' in text(path)
            and f'when : "!{pin}";' in text(path) and f'when : "{pin}";' in text(path))
    failed = []
    for name, check in pieces.items():
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failed.append(f"{name} is missing or empty")
        elif not check(path):
            failed.append(f"{name} does not hold what its name says")

    # The netlist with fill and taps must hold more cells than the one without
    logical = os.path.join(folder, f"{design}.v")
    physical = os.path.join(folder, f"{design}.physical.v")
    if os.path.isfile(logical) and os.path.isfile(physical):
        cells = [len(re.findall(r"^\s+\w+\s+\S+\s+\((?:\.|\);)", text(path), re.M)) for path in (logical, physical)]
        print(f"handoff: {cells[0]} cells without the physical-only ones, {cells[1]} with them")
        if cells[1] <= cells[0] or cells[0] == 0:
            failed.append(f"{design}.physical.v holds {cells[1]} cells and {design}.v {cells[0]}")

    for message in failed:
        print(f"handoff: {message}")
    if failed:
        fail(f"{len(failed)} of {len(pieces)} pieces missing or wrong in {folder}")
    print(f"handoff: {len(pieces)} pieces in {folder}")
    for name in sorted(os.listdir(folder)):
        print(f"  {os.path.getsize(os.path.join(folder, name)):>12,}  {name}")


if __name__ == "__main__":
    main()
