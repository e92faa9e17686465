#!/usr/bin/env python3
"""Induction proofs that three surviving mutants inside the lane change none of its outputs.

Each entry copies the lane's RTL, applies the mutant to the copy, renamed ofe_lane_mut, and proves with the formal
tools (Yosys with its SystemVerilog front end, SymbiYosys and the Yices solver) that tb/proofs/ofe_lane_pair.sv
holds: from a common start and a reset, under the front's rate and with test_en_i at 0, the two lanes agree at
every output in every cycle. The proof is by induction, strengthened by two sets of relations that are proved
along with it: the registers that the mutant leaves alone are equal, and each mutant's own relations, written in
its entry below, tie the registers that it changes to the original's at the ages where the lane reads them.

A control is a mutant that does change an output; it passes only when the bounded check finds the difference at
an output of the pair, with no relations added. Controls show that the pair, its start and its rate leave room for
a difference. A third kind of entry gives a proved mutant a wrong relation, and passes only when the proof fails
on that relation. With --without-mutant a control runs with its mutant taken out (the copy is the original under
another name): it must then find no difference, and the entry fails.

Where the time goes: the proof tool's log (sby.out) gives the solver's elapsed time at each step. A control that
compared all six outputs in one run spent its time in the solver, which had to show at every step that every
output still agreed, the state and flow outputs above all, before it found the difference at one of them. A
control now runs one bounded check for each output, side by side, to the same bound; together they compare the
same six outputs, and the first that finds a difference ends the others. Each run's line gives its last step and
the solver's elapsed time there.

Usage: tests/lane_mutants.py [--only NAME ...] [--out DIR] [--timeout S] [--jobs N] [--without-mutant]
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCES = ["rtl/ofe_lane_pkg.sv", "rtl/ofe_clk_gate.sv", "tb/cells/ICGx2_ASAP7_75t_L.sv", "rtl/ofe_rsqrt.sv",
           "rtl/ofe_lane.sv"]
PAIR = "tb/proofs/ofe_lane_pair.sv"
OUTPUTS = ["a_valid", "a_state", "a_duals", "a_relaxed", "a_back_valid", "a_flow"]
# The engines of the proof tool. A control's bounded check leaves out the check of the assumptions alone at each
# step, which only guards against assumptions that contradict each other: under such assumptions a control finds
# no difference and fails
PROOF_ENGINE = "smtbmc yices"
CONTROL_ENGINE = "smtbmc --nopresat yices"
# Steps of a control's bounded check, from 0; each control's difference first shows at step 19
CONTROL_DEPTH = 24
REGISTER_TYPES = ("$dff", "$dlatch")

# The formal front end does not take the implication of a_front_rate, so both copies carry the same rule as a
# plain property; it is proved in the pair like every other assertion.
RATE_ASSERTION = ("a_front_rate: assert property (@(posedge clk_core) disable iff (!rst_n) "
                  "front_valid_i |-> !front_age[1]);",
                  "a_front_rate: assert property (@(posedge clk_core) !(rst_n && front_valid_i && front_age[1]));")

# Each entry: name, what it is, verdict (equal or differs), edits of the mutated copy as (file, old, new) with old
# found exactly once, the registers that it leaves unequal, and its own relations (SystemVerilog, in a block that
# runs from the first clock edge on).
ENTRIES = [
    {
        "name": "pair_gate_enable",
        "mutant": "top mutant 25: the enable of g_pair_gate[0] stuck at 1",
        "verdict": "equal",
        "edits": [("ofe_lane.sv", ".enable_i  (age[index] | age[index+1]),",
                   ".enable_i  ((index == 0) | age[index] | age[index+1]),")],
        # The operands of the dual step and of rho load in every cycle instead of at ages 0 and 1 alone
        "unequal": ["dual_d1_q", "dual_d2_q", "dual_p1_q", "dual_p2_q", "rho_grad_q", "rho_flow_q",
                    "g_pair_gate[0].u_gate.u_icg.enable_latched"],
        # They are read at ages 1 and 2 alone, and hold the x and the y operands of the same pixel then
        "relations": """
      if (u_ref.front_age[1] || u_ref.front_age[2]) begin
        a_operands: assert (u_mut.dual_d1_q == u_ref.dual_d1_q && u_mut.dual_d2_q == u_ref.dual_d2_q
                            && u_mut.dual_p1_q == u_ref.dual_p1_q && u_mut.dual_p2_q == u_ref.dual_p2_q
                            && u_mut.rho_grad_q == u_ref.rho_grad_q && u_mut.rho_flow_q == u_ref.rho_flow_q);
      end
""",
    },
    {
        "name": "rsqrt_step_valid",
        "mutant": "top mutant 100: step_valid of u_rsqrt_grad stuck at 1",
        "verdict": "equal",
        "edits": [("ofe_lane.sv", "ofe_rsqrt u_rsqrt_grad (", "ofe_rsqrt_mut u_rsqrt_grad ("),
                  ("ofe_rsqrt.sv", "step_valid <= 1'b0;", "step_valid <= 1'b1;"),
                  ("ofe_rsqrt.sv", "step_valid <= lookup_valid;", "step_valid <= 1'b1;")],
        "rsqrt_copy": True,
        # The unit's results load in every cycle instead of in the cycle after its step, and its valid_o, which
        # the lane leaves open, stays high
        "unequal": ["u_rsqrt_grad.step_valid", "u_rsqrt_grad.valid_o", "u_rsqrt_grad.y_o", "u_rsqrt_grad.e_o",
                    "u_rsqrt_grad.u_result_gate.u_icg.enable_latched"],
        # The copy's step_valid is high from the first clock edge on, the original's valids follow the pixel's age
        # (the unit takes valid_i at age 2), and the lane reads the results at age 5 alone, when both hold the
        # step of the same pixel
        "relations": """
      a_stuck: assert (u_mut.u_rsqrt_grad.step_valid);
      a_lookup_age: assert (u_ref.u_rsqrt_grad.lookup_valid == u_ref.front_age[3]);
      a_step_age: assert (u_ref.u_rsqrt_grad.step_valid == u_ref.front_age[4]);
      if (u_ref.front_age[5]) begin
        a_results: assert (u_mut.u_rsqrt_grad.y_o == u_ref.u_rsqrt_grad.y_o
                           && u_mut.u_rsqrt_grad.e_o == u_ref.u_rsqrt_grad.e_o);
      end
""",
    },
    {
        "name": "rho_top_bit",
        "mutant": "tile mutant 15: bit 27 of rho_q inverted at the register's output",
        "verdict": "equal",
        "edits": [("ofe_lane.sv", "  logic signed [27:0] rho_q;\n",
                   "  logic signed [27:0] rho_q;\n  logic signed [27:0] rho_raw;\n"
                   "  assign rho_q = rho_raw ^ 28'h8000000;\n"),
                  ("ofe_lane.sv", "    rho_q <= rho_base + rho_grad_q * rho_flow_q;",
                   "    rho_raw <= rho_base + rho_grad_q * rho_flow_q;")],
        # rho_q is no longer a register of the copy, so it is left out by name. The registers that load from rho_q
        # at age 3 may take different values at the first clock edge, which comes with the pixel ages of the
        # common start, so they agree from their next load at age 3 on
        "unequal": ["r_q", "case_below_q", "case_above_q"],
        # After age 1 the register holds the first product on the original's base; the inverted top bit adds
        # 2**27 to the sum at age 2 and takes it off again at the output, so from age 2 on the copy's register
        # holds the original's value with bit 27 inverted
        "relations": """
      if (u_ref.front_age[2]) begin
        a_rho_age2: assert (u_mut.rho_raw == u_ref.rho_q);
      end
      if (u_ref.front_age[3]) begin
        a_rho_age3: assert (u_mut.rho_raw == (u_ref.rho_q ^ 28'h8000000));
      end
      if (u_ref.front_age[4]) begin
        a_rho_read: assert (u_mut.r_q == u_ref.r_q && u_mut.case_below_q == u_ref.case_below_q
                            && u_mut.case_above_q == u_ref.case_above_q);
      end
""",
    },
    {
        "name": "rho_relation_control",
        "mutant": "control: tile mutant 15 with a wrong relation, the top bit not inverted after age 2",
        "verdict": "refuted",
        "edits": [("ofe_lane.sv", "  logic signed [27:0] rho_q;\n",
                   "  logic signed [27:0] rho_q;\n  logic signed [27:0] rho_raw;\n"
                   "  assign rho_q = rho_raw ^ 28'h8000000;\n"),
                  ("ofe_lane.sv", "    rho_q <= rho_base + rho_grad_q * rho_flow_q;",
                   "    rho_raw <= rho_base + rho_grad_q * rho_flow_q;")],
        "unequal": ["r_q", "case_below_q", "case_above_q"],
        "relations": """
      if (u_ref.front_age[2] || u_ref.front_age[3]) begin
        a_rho_wrong: assert (u_mut.rho_raw == u_ref.rho_q);
      end
""",
        "refutes": ["a_rho_wrong"],
    },
    {
        "name": "rho_bit26_control",
        "mutant": "control: bit 26 of rho_q inverted at the register's output",
        "verdict": "differs",
        "edits": [("ofe_lane.sv", "  logic signed [27:0] rho_q;\n",
                   "  logic signed [27:0] rho_q;\n  logic signed [27:0] rho_raw;\n"
                   "  assign rho_q = rho_raw ^ 28'h4000000;\n"),
                  ("ofe_lane.sv", "    rho_q <= rho_base + rho_grad_q * rho_flow_q;",
                   "    rho_raw <= rho_base + rho_grad_q * rho_flow_q;")],
    },
    {
        "name": "pair_gate_off_control",
        "mutant": "control: the enable of g_pair_gate[0] stuck at 0",
        "verdict": "differs",
        "edits": [("ofe_lane.sv", ".enable_i  (age[index] | age[index+1]),",
                   ".enable_i  ((index != 0) & (age[index] | age[index+1])),")],
    },
    {
        "name": "rsqrt_step_off_control",
        "mutant": "control: step_valid of u_rsqrt_grad stuck at 0",
        "verdict": "differs",
        "edits": [("ofe_lane.sv", "ofe_rsqrt u_rsqrt_grad (", "ofe_rsqrt_mut u_rsqrt_grad ("),
                  ("ofe_rsqrt.sv", "step_valid <= lookup_valid;", "step_valid <= 1'b0;")],
        "rsqrt_copy": True,
    },
]


def say(message):
    print(f"lane_mutants: {message}", flush=True)


class Failure(Exception):
    """A check of one entry that failed or could not run."""


def fail(message):
    raise Failure(message)


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        fail(f"{where}: expected one '{old.strip()}', found {count}")
    return text.replace(old, new)


def write_copies(entry, work, mutate=True):
    """Write the original and the mutated copies into work/src and return the file list; without mutate, the copy
    differs from the original only in its module names."""
    src = os.path.join(work, "src")
    os.makedirs(src)
    texts = {}
    for path in SOURCES:
        with open(os.path.join(ROOT, path)) as handle:
            texts[os.path.basename(path)] = handle.read()
    texts["ofe_lane.sv"] = replace_once(texts["ofe_lane.sv"], *RATE_ASSERTION, "ofe_lane.sv")

    mutated = {"ofe_lane.sv": replace_once(texts["ofe_lane.sv"], "\nmodule ofe_lane\n", "\nmodule ofe_lane_mut\n",
                                           "ofe_lane.sv")}
    if entry.get("rsqrt_copy"):
        mutated["ofe_rsqrt.sv"] = replace_once(texts["ofe_rsqrt.sv"], "\nmodule ofe_rsqrt (", "\nmodule ofe_rsqrt_mut (",
                                               "ofe_rsqrt.sv")
    for name, old, new in (entry["edits"] if mutate else []):
        if name not in mutated:
            fail(f"{entry['name']}: an edit of {name}, which the entry does not copy")
        mutated[name] = replace_once(mutated[name], old, new, f"{entry['name']}: {name}")
    if not mutate:
        # The edits must still apply, so that the entry is the one named, but the copy keeps the original's text
        for name, old, new in entry["edits"]:
            replace_once(mutated[name], old, new, f"{entry['name']}: {name}")

    files = []
    for name, text in texts.items():
        files.append(name)
        with open(os.path.join(src, name), "w") as handle:
            handle.write(text)
    for name, text in mutated.items():
        copy = name.replace(".sv", "_mut.sv")
        files.append(copy)
        with open(os.path.join(src, copy), "w") as handle:
            handle.write(text)
    shutil.copy(os.path.join(ROOT, PAIR), src)
    files.append(os.path.basename(PAIR))
    return files


def registers(work, files, top):
    """Name every register and latch of a lane, as the pair reaches it from outside, and the latches alone."""
    json_path = os.path.join(work, f"{top}.json")
    script = (f"read_slang --top {top} {' '.join(f for f in files if f != os.path.basename(PAIR))}; "
              f"hierarchy -top {top}; proc; flatten; write_json {json_path}")
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=os.path.join(work, "src"), capture_output=True,
                            text=True)
    if result.returncode != 0 or not os.path.exists(json_path):
        fail(f"the registers of {top} could not be read: {(result.stdout + result.stderr).strip()[-600:]}")
    module = json.load(open(json_path))["modules"][top]
    names_of_bits = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            names_of_bits.setdefault(tuple(net["bits"]), []).append(name)
    found = set()
    latches = set()
    for cell_name, cell in module["cells"].items():
        if not cell["type"].startswith("$"):
            fail(f"{top} keeps the cell {cell_name} of type {cell['type']} after flattening")
        if cell["type"] not in REGISTER_TYPES:
            if re.search(r"(ff|latch)", cell["type"]):
                fail(f"{top} has a storage cell {cell_name} of type {cell['type']} that this script does not read")
            continue
        if cell_name.startswith("$driver$"):
            name = cell_name[len("$driver$"):]
        else:
            names = names_of_bits.get(tuple(cell["connections"]["Q"]), [])
            if len(names) != 1:
                fail(f"{top}: the {cell['type']} cell {cell_name} has no single name: {names}")
            name = names[0]
        found.add(name)
        if cell["type"] == "$dlatch":
            latches.add(name)
    return found, latches


def write_includes(entry, work, common, latches, proof):
    src = os.path.join(work, "src")
    header = f"// Generated by tests/lane_mutants.py for {entry['name']}; not to be edited\n"
    with open(os.path.join(src, "ofe_lane_pair_init.svh"), "w") as handle:
        handle.write(header)
        handle.write("always_comb begin\n  if (first_q) begin\n")
        # The clock gates' latches start free in each lane, as they follow their enables while the clock is low
        for name in sorted(common - latches):
            handle.write(f"    assume (u_mut.{name} == u_ref.{name});\n")
        handle.write("  end\nend\n")
    equal = sorted(common - set(entry.get("unequal", []))) if proof else []
    with open(os.path.join(src, "ofe_lane_pair_state.svh"), "w") as handle:
        handle.write(header)
        if equal:
            handle.write("always_comb begin\n  if (!first_q) begin\n")
            for name in equal:
                label = "a_equal_" + re.sub(r"\W+", "_", name).strip("_")
                handle.write(f"    {label}: assert (u_mut.{name} == u_ref.{name});\n")
            handle.write("  end\nend\n")
    with open(os.path.join(src, "ofe_lane_pair_extra.svh"), "w") as handle:
        handle.write(header)
        if proof:
            handle.write("always_comb begin\n  if (!first_q) begin\n")
            handle.write(entry["relations"].strip("\n") + "\n")
            handle.write("  end\nend\n")
    return len(equal)


def write_job(work, files, proof, timeout, checked=None):
    """Write the pair as one flattened netlist with the products shared, and the job of the proof tool, into work.
    checked is the pair's CHECKED mask (all outputs when None)."""
    src = os.path.join(os.path.dirname(work) if checked is not None else work, "src")
    netlist = os.path.join(work, "pair.il")
    parameter = f"-G CHECKED={checked} " if checked is not None else ""
    script = (f"read_slang {parameter}--top ofe_lane_pair {' '.join(files)}; hierarchy -top ofe_lane_pair; proc; "
              f"flatten; opt_clean; write_rtlil {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=src, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        fail(f"the pair could not be read: {(result.stdout + result.stderr).strip()[-800:]}")
    shared = share_products(netlist, os.path.join(work, "pair_shared.il"))
    netlist = os.path.join(work, "pair_shared.il")
    # A step is half a clock cycle. The proof's induction spans two cycles. Each control's difference first shows
    # at step 19, where a pixel taken at the first cycle after reset reaches the outputs; a control runs to step
    # 23, four steps past it
    mode = ["mode prove", "depth 4"] if proof else ["mode bmc", f"depth {CONTROL_DEPTH}"]
    engine = PROOF_ENGINE if proof else CONTROL_ENGINE
    lines = ["[options]", *mode, "multiclock on", f"timeout {timeout}", "",
             "[engines]", engine, "", "[script]", f"read_rtlil {os.path.basename(netlist)}",
             "prep -top ofe_lane_pair", "", "[files]", os.path.basename(netlist)]
    with open(os.path.join(work, "job.sby"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return shared


CELL_START = re.compile(r"^  cell (\S+) (\S+)$")
IDENTIFIER = re.compile(r"(\\\S+|\$\S+)")


def read_cells(lines):
    """The cells of the one module of a flattened RTLIL file: (first line, last line, type, name, params, ports)."""
    cells = []
    index = 0
    while index < len(lines):
        match = CELL_START.match(lines[index])
        if not match:
            index += 1
            continue
        start = index
        while start > 0 and lines[start - 1].startswith("  attribute "):
            start -= 1
        params, ports = {}, {}
        index += 1
        while lines[index] != "  end":
            words = lines[index].split(None, 2)
            if words[0] == "parameter":
                params[words[1].lstrip("\\")] = words[2]
            elif words[0] == "connect":
                ports[words[1].lstrip("\\")] = words[2]
            index += 1
        source = ""
        for line in lines[start:index]:
            if line.startswith('  attribute \\src "'):
                source = line.split('"')[1]
        cells.append({"first": start, "last": index, "type": match.group(1), "name": match.group(2),
                      "params": params, "ports": ports, "src": source})
        index += 1
    return cells


def share_products(il_in, il_out):
    """Give each product of the mutated lane the original's result whenever both operands agree.

    Proving two multipliers equal bit by bit is what a SAT solver does worst, and the lanes have eighteen pairs.
    Each multiplier of the copy keeps its own result, which the copy takes only when an operand differs from the
    original's; with equal operands it takes the original's result, which is then the same value. The netlist
    thus computes what it did before, and the solver sees one multiplier where the operands agree.
    """
    lines = open(il_in).read().split("\n")
    cells = read_cells(lines)
    drivers = {}
    for cell in cells:
        for port in ("Y", "Q"):
            if port in cell["ports"]:
                for name in IDENTIFIER.findall(cell["ports"][port]):
                    drivers[name] = cell

    def scope(cell):
        """The instance of a multiplier, from its file and the named signals of its operand cones."""
        lane = "u_mut" if "_mut.sv" in cell["src"] else "u_ref"
        if cell["src"].startswith(("ofe_lane.sv", "ofe_lane_mut.sv")):
            return lane
        seen, queue, scopes = set(), [cell["ports"]["A"], cell["ports"]["B"]], set()
        while queue:
            for name in IDENTIFIER.findall(queue.pop()):
                if name in seen:
                    continue
                seen.add(name)
                if name.startswith("\\u_"):
                    scopes.add(name[1:].rsplit(".", 1)[0])
                elif name in drivers:
                    queue.extend(drivers[name]["ports"].get(port, "") for port in ("A", "B", "S"))
        if len(scopes) != 1:
            fail(f"the multiplier {cell['name']} ({cell['src']}) has no single instance: {sorted(scopes)}")
        return scopes.pop()

    groups = {}
    for cell in cells:
        if cell["type"] != "$mul":
            continue
        path = scope(cell)
        lane, _, inner = path.partition(".")
        line, column = cell["src"].split(":")[1].split(".", 1)
        groups.setdefault((lane, inner), []).append((int(line), column, cell))
    pairs = []
    for (lane, inner), members in sorted(groups.items()):
        if lane != "u_ref":
            continue
        others = sorted(groups.get(("u_mut", inner), []), key=lambda item: (item[0], item[1]))
        members = sorted(members, key=lambda item: (item[0], item[1]))
        if len(others) != len(members):
            fail(f"{inner or 'the lane'} has {len(members)} multipliers in the original and {len(others)} in the copy")
        for (_, _, ref), (_, _, mut) in zip(members, others):
            if ref["params"] != mut["params"]:
                fail(f"the multipliers {ref['src']} and {mut['src']} do not pair")
            pairs.append((ref, mut))
    if sum(len(members) for members in groups.values()) != 2 * len(pairs):
        fail("the copy has multipliers that the original does not")
    with open(os.path.join(os.path.dirname(il_out), "products.txt"), "w") as handle:
        handle.write("# The multipliers of the original and of the copy, paired in source order within each instance\n")
        for ref, mut in pairs:
            handle.write(f"{ref['src']}  {mut['src']}\n")

    replaced = {}
    wires = []
    added = []
    for index, (ref, mut) in enumerate(pairs):
        width = {key: mut["params"][f"{key}_WIDTH"] for key in ("A", "B", "Y")}
        stem = f"\\share_{index}"
        for number in range(mut["first"], mut["last"] + 1):
            if lines[number].startswith("    connect \\Y "):
                replaced[number] = f"    connect \\Y {stem}_own"
        wires += [f"  wire width 1 {stem}_a", f"  wire width 1 {stem}_b", f"  wire width 1 {stem}_same",
                  f"  wire width {width['Y']} {stem}_own"]
        for operand in ("A", "B"):
            added += [f"  cell $eq {stem}_eq_{operand.lower()}", "    parameter \\A_SIGNED 0",
                      "    parameter \\B_SIGNED 0", f"    parameter \\A_WIDTH {width[operand]}",
                      f"    parameter \\B_WIDTH {width[operand]}", "    parameter \\Y_WIDTH 1",
                      f"    connect \\A {mut['ports'][operand]}", f"    connect \\B {ref['ports'][operand]}",
                      f"    connect \\Y {stem}_{operand.lower()}", "  end"]
        added += [f"  cell $and {stem}_and", "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                  "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                  f"    connect \\A {stem}_a", f"    connect \\B {stem}_b", f"    connect \\Y {stem}_same", "  end",
                  f"  cell $mux {stem}_mux", f"    parameter \\WIDTH {width['Y']}", f"    connect \\A {stem}_own",
                  f"    connect \\B {ref['ports']['Y']}", f"    connect \\S {stem}_same",
                  f"    connect \\Y {mut['ports']['Y']}", "  end"]
        if sum(1 for number in range(mut["first"], mut["last"] + 1) if number in replaced) != 1:
            fail(f"the multiplier {mut['src']} has no single output connection")
    kept = [replaced.get(number, line) for number, line in enumerate(lines)]
    end = max(number for number, line in enumerate(kept) if line == "end")
    kept[end:end] = added
    header = [number for number, line in enumerate(kept) if line.startswith("module ")]
    if len(header) != 1:
        fail(f"the pair's netlist has {len(header)} modules, not one")
    kept[header[0] + 1:header[0] + 1] = wires
    with open(il_out, "w") as handle:
        handle.write("\n".join(kept))
    return len(pairs)


def solver_times(log):
    """The solver's elapsed seconds at the start of each step's check, from the proof tool's log."""
    times = {}
    for hours, minutes, seconds, step in re.findall(r"##\s+(\d+):(\d+):(\d+)\s+Checking assertions in step (\d+)",
                                                     log):
        times[int(step)] = 3600 * int(hours) + 60 * int(minutes) + int(seconds)
    return times


def run_control(entry, work, files, timeout, mutate):
    """A control's bounded check, one run for each output, side by side; the first run that finds a difference
    ends the others. Together they compare the six outputs, to the same bound, as one run comparing all of them
    did; one run a output spares the solver the proof, at every step, that the outputs where no difference shows
    yet still agree, which took most of a run comparing all six (the state and flow outputs above all)."""
    runs = {}
    for index, name in enumerate(OUTPUTS):
        folder = os.path.join(work, name)
        os.makedirs(folder)
        shared = write_job(folder, files, False, timeout, checked=1 << index)
        runs[name] = folder
    say(f"{entry['name']}: {shared} products of the copy take the original's result when their operands agree; "
        f"one bounded check for each of the {len(OUTPUTS)} outputs, to step {CONTROL_DEPTH - 1}")
    start = time.time()
    outputs = {name: open(os.path.join(folder, "sby.out"), "w") for name, folder in runs.items()}
    processes = {name: subprocess.Popen(["sby", "-f", "job.sby"], cwd=folder, stdout=outputs[name],
                                        stderr=subprocess.STDOUT, start_new_session=True)
                 for name, folder in runs.items()}
    logs, found = {}, None
    while processes:
        for name, process in list(processes.items()):
            if process.poll() is None:
                continue
            del processes[name]
            outputs[name].close()
            with open(os.path.join(runs[name], "sby.out")) as handle:
                logs[name] = handle.read()
            failed = re.findall(r"failed assertion \S+?\.(\w+) at \S+(?: step (\d+))?", logs[name])
            if found is None and any(assertion == name for assertion, _ in failed):
                step = next(step for assertion, step in failed if assertion == name)
                found = (name, step, time.time() - start)
                for other in processes.values():
                    try:
                        os.killpg(other.pid, 15)
                    except ProcessLookupError:
                        pass
        time.sleep(1)
    seconds = time.time() - start
    for name in OUTPUTS:
        log = logs.get(name, "")
        done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
        times = solver_times(log)
        reached = f", last step checked {max(times)} from {times[max(times)]} s" if times else ""
        status = done[-1][0] if done else ("stopped" if found and found[0] != name else "no result")
        say(f"{entry['name']}: {name}: {status}{reached} ({runs[name]}/sby.out)")
    if found is None:
        fail(f"{entry['name']}: no run found a difference at its output within {seconds:.0f} s")
    say(f"{entry['name']}: differs at {found[0]} in step {found[1]} from the start, after {found[2]:.0f} s, "
        f"as expected")


def run_entry(entry, out, timeout, mutate=True):
    work = os.path.join(out, entry["name"])
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    proof = entry["verdict"] in ("equal", "refuted")
    if not mutate and proof:
        fail(f"{entry['name']}: only a control runs without its mutant")
    say(f"{entry['name']}: {entry['mutant']}, expected {entry['verdict']}"
        + ("" if mutate else "; run WITHOUT the mutant, so it must find no difference and fail"))
    files = write_copies(entry, work, mutate)
    original, latches = registers(work, files, "ofe_lane")
    mutated, _ = registers(work, files, "ofe_lane_mut")
    common = original & mutated
    for name in entry.get("unequal", []):
        if name not in common:
            fail(f"{entry['name']}: {name} is listed as unequal but is not a register of both lanes")
    equal = write_includes(entry, work, common, latches, proof)
    say(f"{entry['name']}: {len(original)} registers in the original, {len(mutated)} in the copy, "
        f"{len(common)} in both; {equal} asserted equal")
    if not proof and entry["verdict"] == "differs":
        run_control(entry, work, files, timeout, mutate)
        return
    shared = write_job(work, files, proof, timeout)
    say(f"{entry['name']}: {shared} products of the copy take the original's result when their operands agree")

    start = time.time()
    result = subprocess.run(["sby", "-f", "job.sby"], cwd=work, capture_output=True, text=True)
    log = result.stdout + result.stderr
    with open(os.path.join(work, "sby.out"), "w") as handle:
        handle.write(log)
    seconds = time.time() - start
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    say(f"{entry['name']}: finished in {seconds:.0f} s: {done[-1][0] if done else 'no result'}")
    times = solver_times(log)
    if times:
        last = max(times)
        before = f", step {last - 1} at {times[last - 1]} s" if last - 1 in times else ""
        say(f"{entry['name']}: solver: step {last} checked from {times[last]} s{before} (sby.out)")
    if not done:
        fail(f"{entry['name']}: the proof tool gave no result (see {work}/sby.out)")
    status = done[-1][0]
    failed = re.findall(r"failed assertion \S+?\.(\w+) at \S+(?: step (\d+))?", log)
    if entry["verdict"] == "equal":
        passes = [kind for kind in ("basecase", "induction") if re.search(rf"returned pass for {kind}", log)]
        if status != "PASS" or result.returncode != 0 or len(passes) != 2:
            fail(f"{entry['name']}: not proved ({status}; failed "
                 f"{', '.join(f'{name} in step {step or 0}' for name, step in failed) or 'nothing named'}; "
                 f"see {work}/sby.out)")
        say(f"{entry['name']}: proved equal, base case and induction")
        return
    expected = OUTPUTS if entry["verdict"] == "differs" else entry["refutes"]
    hits = [(name, step) for name, step in failed if name in expected]

    # A difference must be found from the start; a wrong relation may also fail the induction step alone
    allowed = ("FAIL",) if entry["verdict"] == "differs" else ("FAIL", "UNKNOWN")
    if status not in allowed or not hits:
        fail(f"{entry['name']}: no failure of {' or '.join(expected)} ({status}; failed "
             f"{', '.join(name for name, _ in failed) or 'nothing named'}; see {work}/sby.out)")
    where = f"in step {hits[0][1]} from the start" if status == "FAIL" else "in the induction step"
    kind = "differs at" if entry["verdict"] == "differs" else "refuted at"
    say(f"{entry['name']}: {kind} {hits[0][0]} {where}, as expected")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--only", nargs="*", default=[], help="entries to run")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "lane_mutants"))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each entry")
    parser.add_argument("--jobs", type=int, default=3, help="entries run side by side (a proof takes two cores, a control one)")
    parser.add_argument("--without-mutant", action="store_true",
                        help="run the controls named by --only with their mutants taken out; each must fail")
    args = parser.parse_args()
    if args.without_mutant and (not args.only or any(entry["verdict"] != "differs" for entry in ENTRIES
                                                     if entry["name"] in args.only)):
        say("--without-mutant takes controls only, named with --only")
        say("FAIL")
        return 1
    for tool in ("yosys", "sby", "yices-smt2", "z3"):
        if shutil.which(tool) is None:
            say(f"missing {tool}")
            say("FAIL")
            return 1
    names = [entry["name"] for entry in ENTRIES]
    for name in args.only:
        if name not in names:
            say(f"no entry {name}; the entries are {', '.join(names)}")
            say("FAIL")
            return 1
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    chosen = [entry for entry in ENTRIES if not args.only or entry["name"] in args.only]
    # The bounded checks of the controls take longest, so they start first
    chosen.sort(key=lambda entry: entry["verdict"] != "differs")

    def run(entry):
        try:
            run_entry(entry, out, args.timeout, not args.without_mutant)
            return None
        except Failure as failure:
            say(f"FAIL: {failure}")
            return entry["name"]

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        failures = [name for name in pool.map(run, chosen) if name]
    counts = {verdict: sum(1 for entry in chosen if entry["verdict"] == verdict and entry["name"] not in failures)
              for verdict in ("equal", "differs", "refuted")}
    say(f"{counts['equal']} proved equal, {counts['differs']} controls found to differ, "
        f"{counts['refuted']} wrong relations refuted; {len(failures)} failed: {', '.join(failures) or 'none'}")
    say("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
