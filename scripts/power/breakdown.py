#!/usr/bin/env python3
# Power, area and slack of a level by class

import argparse
import fnmatch
import gzip
import json
import math
import os
import re
import subprocess
import sys
import threading
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from cell_mix import Failure, read_verilog  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
VT = re.compile(r"^(.*)_ASAP7_75t_(L|R|SL)$")
DRIVE = re.compile(r"^([A-Z][A-Z0-9]*)x(\d*)(?:p(\d+))?f?$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP\w*)_ASAP7_75t_(L|R|SL)$")
HOLD_NAME = re.compile(r"^hold\d+$")
PORT_NAME = re.compile(r"^(input|output)\d+$")
ADDED_NAME = re.compile(r"^([A-Za-z_]+?)_?\d*$")
CLASSES = ["clock tree", "clock gates", "register clock pins", "registers", "combinational", "hold delay cells",
           "port buffers", "SRAM macros", "tile macros"]
SLACK_BINS = [0, 10, 25, 50, 100, 200]


def step(text):
    print(f"power_breakdown: {text}", flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    return path


def tcl_string(text, name, path):
    match = re.search(rf'^set ::so::{name} "([^"]*)"$', text, re.M)
    if not match:
        raise Failure(f"{path}: no line sets ::so::{name}")
    return match.group(1)


def tcl_list(text, name, path):
    match = re.search(rf"^set ::so::{name} \[list ((?:\"[^\"]*\" ?)*)\]$", text, re.M)
    if not match:
        raise Failure(f"{path}: no line sets ::so::{name} to a list")
    return re.findall(r'"([^"]*)"', match.group(1))


def read_groups(path):
    """Sign-off's own grouping of instances into clock and sequential."""
    groups = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or line.startswith("[WARNING") or line.startswith("[INFO") or words == ["SCRIPT", "FINISHED"]:
            continue
        if words[0] == "GROUP" and len(words) == 3 and words[1] in ("clock", "sequential"):
            groups.setdefault(words[2], words[1])
        elif words[0] == "CLOCK" and len(words) == 4:
            continue
        else:
            raise Failure(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    if "SCRIPT FINISHED" not in open(path).read():
        raise Failure(f"{path} did not finish")
    return groups


def read_liberty_cells(paths):
    cells, voltage = set(), None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(need(path), "rt") as file:
            for line in file:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cells.add(match.group(1))
                elif voltage is None:
                    match = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)", line)
                    if match:
                        voltage = float(match.group(1))
    if voltage is None:
        raise Failure("no Liberty file gives nom_voltage")
    return cells, voltage


def drive(master):
    """Function and drive strength of a kit cell, or None for another master."""
    match = VT.match(master)
    if not match:
        return None
    parts = DRIVE.match(match.group(1))
    if not parts:
        return None
    return parts.group(1), float(f"{parts.group(2) or 0}.{parts.group(3) or 0}")


def slack_bins(values):
    counts = [0] * (len(SLACK_BINS) + 1)
    for value in values:
        counts[sum(value >= edge for edge in SLACK_BINS)] += 1
    return counts


def run_tcl(script, setup, log):
    environment = dict(os.environ, BREAKDOWN_SETUP=setup)
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", os.path.join(HERE, script)]
    with open(log, "w") as file:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment)
        for line in process.stdout:
            file.write(line)
            if line.startswith(("power:", "slack:", "Error", "[ERROR")):
                print(f"  {line.rstrip()}", flush=True)
        process.wait()
    text = open(log).read()
    if process.returncode or "[ERROR" in text or "Error:" in text:
        raise Failure(f"{script} failed, see {log}")


def tcl_setup(path, values):
    with open(path, "w") as file:
        for name, value in values.items():
            if isinstance(value, list):
                file.write(f"set {name} [list {' '.join('{' + item + '}' for item in value)}]\n")
            else:
                file.write(f"set {name} {{{value}}}\n")
    return path


def macro_power(config, root, masters):
    """Power that sign-off adds to each instance of a macro, in mW, with its source."""
    if not config:
        return {}
    with open(need(config), "rb") as file:
        settings = tomllib.load(file)
    added = {}
    for name, value in settings.get("power", {}).get("macro_mw", {}).items():
        added[name] = (float(value), f"{config} [power] macro_mw")
    for macro in settings.get("macro", []):
        if macro["name"] in added or "report" not in macro or macro["name"] not in masters:
            continue
        report = os.path.join(root, macro["report"])
        figures = json.load(open(need(report)))["figures"]
        if "power_mw" not in figures:
            raise Failure(f"{report} has no power_mw")
        added[macro["name"]] = (float(figures["power_mw"]), report)
    return added


def main():
    parser = argparse.ArgumentParser(description="Break a level's sign-off power down by class.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="the level's sign-off run folder")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--config", help="sign-off configuration, for the power added to macros")
    parser.add_argument("--root", default=".", help="folder that the configuration's paths start from")
    parser.add_argument("--hold-cells", default="")
    parser.add_argument("--dont-use", default="")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        os.makedirs(args.work, exist_ok=True)
        hold_cells = set(args.hold_cells.split())
        dont_use = args.dont_use.split()
        if not hold_cells:
            raise Failure("HOLD_CELLS is empty")

        # Find the power check's inputs
        step(f"reading sign-off run {args.run}")
        power_script = need(os.path.join(args.run, "power", "power.tcl"))
        text = open(power_script).read()
        power_inputs = {
            "libraries": tcl_list(text, "libs", power_script),
            "odb": need(tcl_string(text, "odb", power_script)),
            "spef": need(tcl_string(text, "spef", power_script)),
            "activity": need(tcl_string(text, "annotate", power_script)),
            "ports": need(os.path.join(args.run, "power", "ports.sdc")),
        }
        groups = read_groups(need(os.path.join(args.run, "power", "clocks.log")))
        final = read_verilog(need(os.path.join(args.run, "layout", "final.v")), None)
        synth = {instance: master for instance, master, _ in read_verilog(need(args.synth), None)}
        library_cells, supply = read_liberty_cells(power_inputs["libraries"])
        step(f"{len(final)} instances in the final netlist, {len(synth)} in the synthesized one, "
             f"{len(groups)} in sign-off's clock and sequential groups, supply {supply} V")

        # Timing inputs of the slow and fast corners
        corners = {}
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            folder = os.path.join(args.run, "timing", "func", corner)
            script = need(os.path.join(folder, "sta.tcl"))
            timing = open(script).read()
            corners[corner] = {
                "libraries": tcl_list(timing, "libs", script),
                "odb": need(tcl_string(timing, "odb", script)),
                "spef": need(tcl_string(timing, "spef", script)),
                "constraints": need(os.path.join(folder, "effective.sdc")),
                "corner": corner, "check": check,
                "table": os.path.join(args.work, f"slack_{check}.tsv"),
            }

        # Sign-off's figure, or the sum of its instance table where the check did not end
        report_path = os.path.join(args.run, "report.json")
        report = json.load(open(need(report_path)))
        masters = {master for _, master, _ in final}
        added = macro_power(args.config, args.root, masters)
        signoff_mw = report.get("figures", {}).get("power_mw")
        note = ""
        if signoff_mw is None:
            power = report.get("checks", {}).get("power", {})
            reason = "; ".join(item.get("text", "") for item in power.get("items", []))
            note = f"the power check ended with '{power.get('status')}' ({reason})"
            instances_total = 0.0
            header = None
            for number, line in enumerate(open(need(os.path.join(args.run, "power", "instances.tsv"))), 1):
                fields = line.rstrip("\n").split("\t")
                if header is None:
                    header = fields
                    continue
                if len(fields) != len(header):
                    raise Failure(f"instances.tsv:{number}: cannot read '{line.strip()[:80]}'")
                instances_total += float(fields[header.index("total_w")])
            count = {name: sum(1 for _, master, _ in final if master == name) for name in added}
            signoff_mw = instances_total * 1e3 + sum(added[name][0] * count[name] for name in added)
            step(f"{note}: its instance table and the macros' own figures give {signoff_mw:.3f} mW")
        step(f"sign-off power {signoff_mw:.3f} mW")

        # Classify the cells
        kind = {}
        for instance, master, _ in final:
            if PHYSICAL.match(master):
                kind[instance] = "physical"
            elif master in added or master == "ofe_tile":
                kind[instance] = "tile macros"
            elif not VT.match(master):
                kind[instance] = "SRAM macros"
            elif groups.get(instance) == "clock":
                kind[instance] = "clock gates" if master.startswith("ICG") else "clock tree"
            elif groups.get(instance) == "sequential":
                kind[instance] = "registers"
            elif master in hold_cells or HOLD_NAME.match(instance):
                kind[instance] = "hold delay cells"
            elif PORT_NAME.match(instance):
                kind[instance] = "port buffers"
            else:
                kind[instance] = "combinational"

        # Moves that recovery can make, each priced by the power script
        def allowed(master):
            return master in library_cells and (master in hold_cells or
                                                not any(fnmatch.fnmatchcase(master, p) for p in dont_use))

        moves = os.path.join(args.work, "moves.tsv")
        upsized, changed_function = {}, {}
        with open(moves, "w") as file:
            for instance, master, _ in final:
                if kind[instance] == "registers":
                    file.write(f"register\t{instance}\n")
                if kind[instance] == "hold delay cells":
                    file.write(f"remove\t{instance}\n")
                match = VT.match(master)
                if not match or kind[instance] == "physical":
                    continue
                body, tag = match.groups()
                if tag == "SL" and allowed(f"{body}_ASAP7_75t_L"):
                    file.write(f"swap\tslvt_to_lvt\t{instance}\t{body}_ASAP7_75t_L\n")
                if tag == "L" and allowed(f"{body}_ASAP7_75t_R"):
                    file.write(f"swap\tlvt_to_rvt\t{instance}\t{body}_ASAP7_75t_R\n")
                before = synth.get(instance)
                if before and before != master and drive(before) and drive(master):
                    old_function, old_drive = drive(before)
                    new_function, new_drive = drive(master)
                    if new_drive > old_drive and old_function == new_function:
                        upsized[instance] = before
                        target = VT.sub(rf"\1_ASAP7_75t_{tag}", before)
                        if target not in library_cells:
                            target = before
                        file.write(f"swap\tdownsize\t{instance}\t{target}\n")
                    elif old_function != new_function:
                        changed_function[instance] = before

        # Power, setup slack and hold slack side by side
        step("running the power and slack scripts (3 processes, 1 thread each)")
        table = os.path.join(args.work, "instances.tsv")
        setups = {
            "power": tcl_setup(os.path.join(args.work, "power_setup.tcl"),
                               dict(power_inputs, moves=moves, table=table, supply=supply)),
        }
        for corner, values in corners.items():
            setups[corner] = tcl_setup(os.path.join(args.work, f"slack_setup_{corner}.tcl"), values)
        failures = []

        def launch(name, script):
            try:
                run_tcl(script, setups[name], os.path.join(args.work, f"{name}.log"))
            except Failure as failure:
                failures.append(str(failure))

        threads = [threading.Thread(target=launch, args=("power", "instances.tcl"))]
        threads += [threading.Thread(target=launch, args=(corner, "slack.tcl")) for corner in corners]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()
        if failures:
            raise Failure("; ".join(failures))

        # Read the power script's table
        power, moved, design, clock_only, removal_load = {}, {}, {}, {}, {}
        for number, line in enumerate(open(table), 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                continue
            if len(fields) != 8:
                raise Failure(f"{table}:{number}: cannot read '{line.strip()[:80]}'")
            record, instance, master = fields[:3]
            area, internal, switching, leakage, total = map(float, fields[3:])
            if record == "instance":
                power[instance] = (master, area, internal, switching, leakage, total)
            elif record in ("slvt_to_lvt", "lvt_to_rvt", "downsize"):
                moved.setdefault(record, {})[instance] = (internal, switching, leakage, total)
            elif record == "design":
                design[instance] = total
            elif record == "clock_only":
                clock_only[instance] = internal
            elif record == "remove_load":
                removal_load[instance] = total
            else:
                raise Failure(f"{table}:{number}: unknown record '{record}'")
        for instance, values in power.items():
            if instance not in kind:
                if not PHYSICAL.match(values[0]):
                    raise Failure(f"{instance} ({values[0]}) of the database is not in the final netlist")
                kind[instance] = "physical"
        missing = [instance for instance in kind if instance not in power]
        if missing:
            raise Failure(f"{len(missing)} instances of the netlist have no power, first {missing[0]}")
        slack = {}
        for corner, values in corners.items():
            check = values["check"]
            for number, line in enumerate(open(values["table"]), 1):
                fields = line.rstrip("\n").split("\t")
                if number == 1:
                    continue
                if len(fields) != 2:
                    raise Failure(f"{values['table']}:{number}: cannot read '{line.strip()[:80]}'")
                slack.setdefault(check, {})[fields[0]] = float(fields[1])

        # Sum each class, moving the registers' clock part to its own row
        rows = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
        total = [0.0, 0.0, 0.0]
        for instance, name in kind.items():
            master, area, internal, switching, leakage, _ = power[instance]
            total = [total[0] + internal, total[1] + switching, total[2] + leakage]
            if name == "physical":
                continue
            row = rows[name]
            row[0] += 1
            row[1] += area
            if name == "registers":
                clock = min(clock_only[instance], internal)
                rows["register clock pins"][2] += clock
                internal -= clock
            row[2] += internal
            row[3] += switching
            row[4] += leakage
        for name, (mw, _) in added.items():
            count = sum(1 for value in kind.values() if value == "tile macros")
            rows["tile macros"][2] += mw * 1e-3 * count
        computed_mw = sum(sum(row[2:]) for row in rows.values()) * 1e3
        difference = 100.0 * (computed_mw - signoff_mw) / signoff_mw

        # Write the tables
        lines = [f"Power breakdown of {args.level}", "",
                 f"sign-off run {args.run}",
                 f"activity {power_inputs['activity']}",
                 f"parasitics {power_inputs['spef']}",
                 f"libraries {' '.join(os.path.basename(path) for path in power_inputs['libraries'])}",
                 f"synthesized netlist {args.synth}", ""]
        for name, (mw, source) in added.items():
            lines.append(f"each {name} counts {mw:.3f} mW from {source}")
        if note:
            lines.append(f"sign-off figure rebuilt from its instance table: {note}")
        lines += [f"power {computed_mw:.3f} mW against sign-off's {signoff_mw:.3f} mW ({difference:+.3f}%)", ""]
        lines.append(f"{'class':<22}{'cells':>8}{'area um2':>11}{'internal':>10}{'switching':>10}"
                     f"{'leakage':>10}{'total mW':>10}{'share':>8}")
        for name in CLASSES:
            count, area, internal, switching, leakage = rows[name]
            if not count and not internal + switching + leakage:
                continue
            subtotal = (internal + switching + leakage) * 1e3
            lines.append(f"{name:<22}{count or '':>8}{area:>11.1f}{internal * 1e3:>10.3f}{switching * 1e3:>10.3f}"
                         f"{leakage * 1e3:>10.3f}{subtotal:>10.3f}{100 * subtotal / computed_mw:>7.1f}%")
        lines.append(f"{'total':<22}{sum(row[0] for row in rows.values()):>8}"
                     f"{sum(row[1] for row in rows.values()):>11.1f}"
                     f"{sum(row[2] for row in rows.values()) * 1e3:>10.3f}{total[1] * 1e3:>10.3f}"
                     f"{total[2] * 1e3:>10.3f}{computed_mw:>10.3f}")
        figures = report.get("figures", {})
        if "clock_power_mw" in figures:
            lines.append(f"sign-off's own groups: clock {figures['clock_power_mw']:.3f}, sequential "
                         f"{figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f}, "
                         f"macro {figures['macro_power_mw']:.3f} mW")

        # Threshold mix and repair
        logic = [instance for instance, name in kind.items() if name not in ("physical", "SRAM macros", "tile macros")]
        cell_area = sum(power[instance][1] for instance in logic)
        lines += ["", f"{'threshold':<22}{'cells':>8}{'of cells':>10}{'area um2':>11}{'of area':>9}"]
        for tag, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
            chosen = [instance for instance in logic if VT.match(power[instance][0]).group(2) == tag]
            area = sum(power[instance][1] for instance in chosen)
            lines.append(f"{label:<22}{len(chosen):>8}{100 * len(chosen) / len(logic):>9.1f}%{area:>11.1f}"
                         f"{100 * area / cell_area:>8.1f}%")
        added_cells = {}
        for instance in logic:
            if instance not in synth:
                prefix = ADDED_NAME.match(instance)
                key = prefix.group(1) if prefix and "." not in instance else "other"
                added_cells[key] = added_cells.get(key, 0) + 1
        lines += ["", "cells not in the synthesized netlist, by name: " +
                  ", ".join(f"{key} {count}" for key, count in sorted(added_cells.items(), key=lambda item: -item[1])),
                  f"cells of the synthesized netlist with a larger drive: {len(upsized)}, "
                  f"with another function at the same or smaller drive: {len(changed_function)}"]

        # Per class: SLVT, upsized, hold cells, slack
        lines += ["", f"{'class':<22}{'SLVT':>7}{'SLVT um2':>10}{'upsized':>9}{'added':>7}"
                  f"{'setup worst':>12}{'hold worst':>11}   setup slack ps: <0 0-10 10-25 25-50 50-100 100-200 >200"]
        for name in CLASSES:
            members = [instance for instance, value in kind.items() if value == name]
            if not members:
                continue
            slvt = [instance for instance in members if VT.match(power[instance][0])
                    and VT.match(power[instance][0]).group(2) == "SL"]
            setups_ps = [slack["setup"][instance] for instance in members if instance in slack.get("setup", {})]
            holds_ps = [slack["hold"][instance] for instance in members if instance in slack.get("hold", {})]
            lines.append(f"{name:<22}{len(slvt):>7}{sum(power[i][1] for i in slvt):>10.1f}"
                         f"{sum(1 for i in members if i in upsized):>9}{sum(1 for i in members if i not in synth):>7}"
                         f"{min(setups_ps, default=math.nan):>12.1f}{min(holds_ps, default=math.nan):>11.1f}   "
                         + " ".join(str(count) for count in slack_bins(setups_ps)))
        lines.append(f"{'':<22}{'':>7}{'':>10}{'':>9}{'':>7}{'':>12}{'':>11}   hold slack ps of each class:")
        for name in CLASSES:
            holds_ps = [slack["hold"][instance] for instance, value in kind.items()
                        if value == name and instance in slack.get("hold", {})]
            if holds_ps:
                lines.append(f"{name:<22}{'':>7}{'':>10}{'':>9}{'':>7}{'':>12}{'':>11}   "
                             + " ".join(str(count) for count in slack_bins(holds_ps)))
        holds = [instance for instance, value in kind.items() if value == "hold delay cells"]
        hold_area = sum(power[instance][1] for instance in holds)
        lines.append(f"hold delay cells: {len(holds)} ({sum(1 for i in holds if power[i][0] in hold_cells)} of "
                     f"HOLD_CELLS masters, {sum(1 for i in holds if HOLD_NAME.match(i))} named by hold repair), "
                     f"{hold_area:.1f} um2, {100 * hold_area / cell_area:.1f}% of the cell area")
        for check in ("setup", "hold"):
            worst = [line for line in open(corners["SS" if check == "setup" else "FF"]["table"]) if line.startswith("worst")]
            lines.append(f"worst {check} slack of the level, this timing: {worst[0].split()[1] if worst else '?'} ps")

        # Recovery at most, per class
        lines += ["", "recoverable power at most, mW (own cells; the design figure includes the load of each move)",
                  f"{'class':<22}{'SLVT to LVT':>12}{'LVT to RVT':>12}{'downsize':>10}{'remove':>10}"]
        saved = {}
        for name in CLASSES:
            members = [instance for instance, value in kind.items() if value == name]
            values = []
            for move in ("slvt_to_lvt", "lvt_to_rvt", "downsize"):
                after = moved.get(move, {})
                values.append(sum(power[i][5] - after[i][3] for i in members if i in after) * 1e3)
            values.append(sum(power[i][5] + removal_load.get(i, 0.0) for i in members if i in removal_load) * 1e3)
            saved[name] = values
            if any(values):
                lines.append(f"{name:<22}" + "".join(f"{value:>{width}.3f}" for value, width in
                                                     zip(values, (12, 12, 10, 10))))
        baseline = sum(power[instance][5] for instance in power)
        design_line = f"{'whole design':<22}"
        for move, width in (("slvt_to_lvt", 12), ("lvt_to_rvt", 12), ("downsize", 10)):
            design_line += f"{(baseline - design[move]) * 1e3 if move in design else 0.0:>{width}.3f}"
        lines.append(design_line + f"{sum(value[3] for value in saved.values()):>10.3f}")

        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        open(args.out, "w").write("\n".join(lines) + "\n")
        print("\n".join(lines))
        if abs(difference) > 1.0:
            raise Failure(f"the breakdown's {computed_mw:.3f} mW is {difference:+.2f}% from sign-off's {signoff_mw:.3f} mW")
        step(f"wrote {args.out}")
    except (Failure, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as failure:
        print(f"power_breakdown: FAIL: {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
