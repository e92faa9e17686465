#!/usr/bin/env python3
# Release record

import argparse
import json
import os
import re
import subprocess
import sys

STATUS = re.compile(r"^(PASS|FAIL|N/A|OPEN|WAIVED|SKIP)\s+(\S+)\s+(.*)$")
VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b.*$")
CHECK = re.compile(r"^([a-z_]+): (PASS|FAIL)\b(.*)$")
FIGURES = [
    ("setup, func, slow corner", "setup_slack_func_SS_ns", "ps"),
    ("hold, func, fast corner", "hold_slack_func_FF_ns", "ps"),
    ("setup, shift, slow corner", "setup_slack_shift_SS_ns", "ps"),
    ("hold, shift, fast corner", "hold_slack_shift_FF_ns", "ps"),
    ("static drop", "ir_drop_pct", "%"),
    ("power at the workload", "power_mw", "mW"),
    ("placed cells", "placed_cells", ""),
    ("cell area", "cell_area_um2", "um2"),
    ("wire length", "wire_length_um", "um"),
]


def fail(message):
    sys.exit(f"release_record: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read()


def report(name):
    path = os.path.join("build", "signoff", name, "report.json")
    return json.loads(read(path))


def summary_lines(log):
    lines = [line.rstrip() for line in read(log).splitlines()]
    kept = [line for line in lines if STATUS.match(line.strip()) or VERDICT.match(line.strip())]
    if not any(VERDICT.match(line.strip()) for line in kept):
        fail(f"{log} has no verdict line")
    return [line.strip() for line in kept]


def check_lines(log):
    found = []
    for line in read(log).splitlines():
        match = CHECK.match(line.strip())
        if match:
            found.append(line.strip())
    if not found:
        fail(f"{log} has no check verdict")
    return found


def value(figures, key, unit):
    if key not in figures:
        return "not reported"
    number = figures[key]
    if unit == "ps":
        return f"{number * 1000:+.3f} ps"
    if unit == "%":
        return f"{number:.2f}%"
    if unit == "mW":
        return f"{number:.2f} mW"
    if unit == "um2" or unit == "um":
        return f"{number:,.1f} {unit}"
    return f"{number:,.0f}"


def added_by_master(text):
    """Masters and counts of the change report's list of added cells."""
    found = {}
    inside = False
    for line in text.splitlines():
        if line.startswith("added:"):
            inside = True
            continue
        if inside:
            match = re.match(r"^\s+(\d+) (\S+)$", line)
            if not match:
                break
            found[match.group(2)] = int(match.group(1))
    if not found:
        fail("the change report lists no added cells")
    return found


def kind_of(master):
    function = master.split("_ASAP7")[0]
    if function.startswith("SDF"):
        return "scan flops"
    if function.startswith(("DFF", "DHL", "DLL")):
        return "flops"
    if function.startswith("HB"):
        return "hold delay cells"
    if function.startswith("BUF"):
        return "buffers"
    if function.startswith("INV"):
        return "inverters"
    if function.startswith("TIE"):
        return "tie cells"
    return "logic gates"


def cell_count(path):
    """Instances of a netlist other than fill, tap and decap cells."""
    count = 0
    for line in read(path).splitlines():
        match = re.match(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\(", line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            if not re.match(r"(FILLER|TAPCELL|DECAP)", match.group(1)):
                count += 1
    if not count:
        fail(f"{path} has no instances")
    return count


def goal_bound(config, figure):
    import tomllib
    with open(config, "rb") as handle:
        document = tomllib.load(handle)
    for goal in document.get("goal", []):
        if goal.get("figure") == figure and "max" in goal:
            return goal["max"]
    fail(f"{config} has no goal with a maximum on {figure}")


def block(lines):
    return ["::", ""] + [f"   {line}" for line in lines] + [""]


def main():
    parser = argparse.ArgumentParser(description="Write the record of a release run from its logs and reports")
    parser.add_argument("--release", required=True)
    parser.add_argument("--levels", nargs="+", required=True, help="sign-off configuration names")
    parser.add_argument("--before", required=True, help="configuration of the layout before the change")
    parser.add_argument("--after", required=True, help="configuration of the changed layout")
    parser.add_argument("--change-report", required=True, help="the change stage's report")
    parser.add_argument("--checks", nargs="+", required=True, help="LABEL=LOG of each project check run")
    parser.add_argument("--rebuild-log", required=True, help="log of the release 1.0 rebuild check")
    parser.add_argument("--edit-list", required=True, help="the change's edit list")
    parser.add_argument("--before-synth", required=True, help="synthesized netlist of the released top")
    parser.add_argument("--before-netlist", required=True, help="final netlist of the released top")
    parser.add_argument("--after-config", required=True, help="sign-off configuration of the changed top")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                           text=True).stdout.strip()
    out = [f"Release {arguments.release} run record", "=" * len(f"Release {arguments.release} run record"), "",
           f"Written by scripts/release_record.py at the end of make signoff, from the logs and reports of "
           f"the run on commit {commit}{' (with uncommitted changes)' if dirty else ''}.", ""]

    # Rebuild check
    out += ["Release 1.0 rebuilt", "-------------------", ""]
    out += block([line for line in read(arguments.rebuild_log).splitlines() if line.startswith("release_check:")])

    # Sign-off summaries
    for name in arguments.levels:
        title = f"Sign-off, {name}"
        out += [title, "-" * len(title), ""]
        out += block(summary_lines(os.path.join("build", f"signoff_{name}.log")))

    # Project checks
    for item in arguments.checks:
        label, _, log = item.partition("=")
        title = f"Project checks, {label}"
        out += [title, "-" * len(title), ""]
        out += block(check_lines(log))

    # Frozen figures of the change
    after = report(arguments.after)
    before = report(arguments.before)
    frozen = after["checks"].get("frozen")
    out += ["Frozen layout", "-------------", ""]
    if not frozen:
        fail(f"{arguments.after} has no frozen check")
    lines = [f"frozen: {frozen['status']}"]
    for item in frozen.get("items", []):
        lines.append(f"  {item['status']:5} {item['name']}: {item.get('text', '')}")
    for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
        lines.append(f"  {key} = {after['figures'].get(key, 'not reported')}")
    out += block(lines)

    # Cells that the change added, by kind, and the bound on their number
    change_text = read(arguments.change_report)
    added = added_by_master(change_text)
    kinds = {}
    for master, count in added.items():
        kinds[kind_of(master)] = kinds.get(kind_of(master), 0) + count
    out += ["Cells added by kind", "-------------------", ""]
    out += block([f"{kind:28} {count:>5}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1])]
                 + [f"{'total':28} {sum(added.values()):>5}"])
    edits = json.loads(read(arguments.edit_list))
    need = edits["summary"]["cells_added_bound"]["total"]
    old_synth, old_final = cell_count(arguments.before_synth), cell_count(arguments.before_netlist)
    ratio = old_final / old_synth
    bound = int(need * ratio + 0.999999)
    goal = goal_bound(arguments.after_config, "cells_added")
    out += ["Bound on the cells added", "------------------------", ""]
    out += block([f"the patched synthesis: {need} cells that the change needs "
                  f"({edits['summary']['cells_added_bound']['new_registers']} new registers, "
                  f"{edits['summary']['cells_added_bound']['cone_cells']} cone cells, "
                  f"{edits['summary']['cells_added_bound']['tie_cells']} tie cells; {arguments.edit_list})",
                  f"the released top: {old_final:,} cells in its layout for {old_synth:,} synthesized "
                  f"({arguments.before_netlist}, {arguments.before_synth}), {ratio:.3f} a cell",
                  f"bound: {need} x {ratio:.3f} = {bound}; the configuration's goal: cells_added at most {goal}",
                  f"cells added: {after['figures'].get('cells_added', 'not reported')}"])
    if goal != bound:
        fail(f"the goal on cells_added in {arguments.after_config} is {goal}, the derivation gives {bound}")

    # The change stage's own report
    out += ["Change stage", "------------", ""]
    out += block(change_text.rstrip().splitlines())

    # Slack and drop before and after
    out += ["Before and after the change", "---------------------------", ""]
    width = max(len(label) for label, _, _ in FIGURES)
    rows = [f"{'figure':{width}}  {arguments.before:>16}  {arguments.after:>16}"]
    for label, key, unit in FIGURES:
        rows.append(f"{label:{width}}  {value(before['figures'], key, unit):>16}  "
                    f"{value(after['figures'], key, unit):>16}")
    out += block(rows)

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"release_record: wrote {arguments.out}")


if __name__ == "__main__":
    main()
