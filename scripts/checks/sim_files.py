#!/usr/bin/env python3
# Simulation file lists for RTL and netlists

import argparse
import glob
import os
import re
import sys

PACKAGE_ORDER = ["ofe_lane_pkg.sv", "ofe_tile_pkg.sv"]
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
FLOP_NAME = re.compile(r"^(DFF|SDF)\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL_INSTANCE = re.compile(r"^\s*(?:FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(?:L|R|SL)\s+\S+\s*\(\s*\)\s*;[ \t]*\n",
                               re.M)
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[\d+\]\s*)?\(", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0",
            "supply1", "tri", "logic", "parameter", "localparam", "always", "initial", "function",
            "task", "begin", "end", "if", "else", "case", "for", "generate"}


def fail(message):
    print(f"sim_files: {message}")
    print("sim_files: FAIL")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def split_modules(text):
    """Return {name: body} for every module of a Verilog text."""
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\\\S+|\w+)(.*?)^\s*endmodule\b", text, re.M | re.S):
        modules[match.group(1)] = match.group(2)
    return modules


def instances(body):
    """Return the master names instantiated in a module body."""
    masters = []
    for match in INSTANCE.finditer(body):
        master = match.group(1)
        if master not in KEYWORDS:
            masters.append(master)
    return masters


def is_stub(body):
    after_ports = body.split(";", 1)[1] if ";" in body else ""
    return not instances(after_ports) and "assign" not in after_ports


def model_chunks(path):
    """Return the primitives and {module name: text} of a cell model file."""
    text = open(path).read()
    primitives = re.findall(r"^primitive\b.*?^endprimitive\b", text, re.M | re.S)
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.M | re.S):
        modules[match.group(1)] = match.group(0)
    return primitives, modules


def write_cell_models(needed, platform_dir, path):
    """Write models for the needed cells, each Vt made from the kit's RVT model."""
    model_dir = os.path.join(platform_dir, "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v")))
    files += [os.path.join(model_dir, "empty.v")]
    primitives = {}
    models = {}
    for file in files:
        if not os.path.isfile(file):
            fail(f"cell models not found: {file}")
        found_primitives, found_modules = model_chunks(file)
        for text in found_primitives:
            primitives.setdefault(re.match(r"primitive\s+(\w+)", text).group(1), text)
        models.update(found_modules)
    missing = []
    chunks = []
    for cell in sorted(needed):
        match = CELL_NAME.match(cell)
        base = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if base not in models:
            missing.append(cell)
            continue
        model = re.sub(rf"^module\s+{base}\b", f"module {cell}", models[base], count=1)

        # Delay each flop's output by 10 ps. The models update a flop's output
        # in the same time step as its clock edge, so a flop behind a clock gate,
        # whose edge comes a moment later, would take its neighbour's new value.
        if FLOP_NAME.match(cell):
            model, delayed = re.subn(r"^(\s*)buf\s*\(\s*(QN?)\s*,", r"\1buf #(0.01) (\2,", model, flags=re.M)
            if delayed != 1:
                fail(f"cannot find the output buffer of {cell} in the kit's model")
        chunks.append(model)
    if missing:
        fail(f"no model for {len(missing)} cells: {' '.join(missing[:10])}")
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        out.write("\n\n".join(list(primitives.values()) + chunks))
        out.write("\n")
    return len(chunks)


def main():
    parser = argparse.ArgumentParser(
        description="Write the file list of a simulation of RTL, netlists or both, with cell models "
                    "for every kit cell that a netlist instantiates. The kit's models are RVT only, "
                    "so each LVT and SLVT cell gets a copy of its RVT model under its own name. Cells "
                    "that the project models itself (tb/cells, tb/macros) keep the project's model. "
                    "A module that a netlist defines replaces the RTL file that defines it, and an "
                    "empty black box in a netlist gives way to a full definition elsewhere.")
    parser.add_argument("--out-dir", required=True, help="folder for files.f and cells.v")
    parser.add_argument("--rtl-dir", default="rtl", help="RTL folder, all *.sv, packages first")
    parser.add_argument("--no-rtl", action="store_true", help="leave the RTL out")
    parser.add_argument("--netlist", action="append", default=[], help="netlist, top level first")
    parser.add_argument("--models", nargs="*", default=[], help="the project's own cell and macro models")
    parser.add_argument("--bench", nargs="*", default=[], help="testbench files, last in the list")
    parser.add_argument("--platform-dir", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)

    # Read the project's own models
    own_models = set()
    for path in args.models:
        if not os.path.isfile(path):
            fail(f"model file not found: {path}")
        own_models.update(split_modules(strip_comments(open(path).read())))

    # Read the netlists and note their black boxes
    defined = {}
    netlist_texts = []
    for path in args.netlist:
        if not os.path.isfile(path):
            fail(f"netlist not found: {path}")
        text = open(path).read()
        modules = split_modules(strip_comments(text))
        if not modules:
            fail(f"no module in {path}")
        netlist_texts.append((path, text, modules))
        for name, body in modules.items():
            if not is_stub(body) or name not in defined:
                defined[name] = (path, is_stub(body))

    # Pick the RTL files whose modules no netlist defines
    rtl_files = []
    if not args.no_rtl:
        paths = sorted(glob.glob(os.path.join(args.rtl_dir, "*.sv")))
        if not paths:
            fail(f"no RTL in {args.rtl_dir}")
        packages = [os.path.join(args.rtl_dir, name) for name in PACKAGE_ORDER]
        packages += [path for path in paths if path.endswith("_pkg.sv") and path not in packages]
        for path in packages:
            if not os.path.isfile(path):
                fail(f"package not found: {path}")
        rtl_files = packages
        for path in paths:
            if path in packages:
                continue
            names = split_modules(strip_comments(open(path).read()))
            replaced = [name for name in names if name in defined and not defined[name][1]]
            if replaced and len(replaced) != len(names):
                fail(f"{path} defines {' '.join(names)}, of which only {' '.join(replaced)} are in a netlist")
            if replaced:
                continue
            rtl_files.append(path)
            for name in names:
                defined.setdefault(name, (path, False))
                if defined[name][1]:
                    defined[name] = (path, False)

    # Drop fill, decap and tap cells, which have no pins, and black boxes that a
    # fuller definition replaces. A routed tile holds twice as many fill cells
    # as logic cells, and each of them costs the simulator's compiler time.
    netlist_files = []
    for index, (path, text, modules) in enumerate(netlist_texts):
        text, physical = PHYSICAL_INSTANCE.subn("", text)
        dropped = [name for name, body in modules.items() if is_stub(body) and defined[name][0] != path]
        for name in dropped:
            text = re.sub(rf"^\s*module\s+{re.escape(name)}\b.*?^\s*endmodule\b", "", text,
                          count=1, flags=re.M | re.S)
        if not physical and not dropped:
            netlist_files.append(path)
            continue
        copy = os.path.join(args.out_dir, f"netlist{index}_{os.path.basename(path)}")
        with open(copy, "w") as out:
            out.write(text)
        netlist_texts[index] = (path, text, split_modules(strip_comments(text)))
        print(f"sim_files: {path}: {physical} fill, decap and tap cells left out"
              + (f", black boxes {' '.join(dropped)} taken from elsewhere" if dropped else ""))
        netlist_files.append(copy)

    # Models for the kit cells the netlists use
    needed = set()
    for path, text, modules in netlist_texts:
        for body in modules.values():
            for master in instances(body):
                if CELL_NAME.match(master) and master not in own_models:
                    needed.add(master)
    files = rtl_files + netlist_files
    if needed:
        cells = os.path.join(args.out_dir, "cells.v")
        count = write_cell_models(needed, args.platform_dir, cells)
        files.insert(0, cells)
        print(f"sim_files: {count} cell models in {cells}")
    files += args.models + args.bench

    # Refuse a module defined twice or not at all
    everywhere = {}
    for path in files:
        for name in split_modules(strip_comments(open(path).read())):
            if name in everywhere:
                fail(f"module {name} is defined in {everywhere[name]} and in {path}")
            everywhere[name] = path
    for path, text, modules in netlist_texts:
        for body in modules.values():
            for master in instances(body):
                if master not in everywhere:
                    fail(f"{path} instantiates {master}, which nothing defines")

    list_path = os.path.join(args.out_dir, "files.f")
    with open(list_path, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    print(f"sim_files: {len(rtl_files)} RTL files, {len(netlist_files)} netlists, "
          f"{len(args.models)} models, {len(args.bench)} bench files in {list_path}")


if __name__ == "__main__":
    main()
