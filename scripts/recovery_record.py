#!/usr/bin/env python3
# Power recovery run record

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

STATUS = re.compile(r"^(PASS|FAIL|N/A|OPEN|WAIVED|SKIP)\s+(\S+)\s+(.*)$")
VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b.*$")
CHECK = re.compile(r"^([a-z_]+): (PASS|FAIL)\b(.*)$")
NUMBER = re.compile(r"^[+-]?[0-9][0-9,]*(\.[0-9]+)?%?$")
MASTER = re.compile(r"^(.*)_ASAP7_75t_(L|R|SL)$")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CLASSES = ["clock tree", "clock gates", "register clock pins", "registers", "combinational", "hold delay cells",
           "port buffers", "SRAM macros", "tile macros"]
SLACKS = [
    ("setup, func, slow corner", "setup_slack_func_SS_ns"),
    ("hold, func, fast corner", "hold_slack_func_FF_ns"),
    ("setup, shift, slow corner", "setup_slack_shift_SS_ns"),
    ("hold, shift, fast corner", "hold_slack_shift_FF_ns"),
]
FROZEN_FIGURES = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]

# Slack that a recovered level may lose against its start, in ns
GUARD_NS = 0.05e-3

BUILD = "build"


class Unreadable(Exception):
    pass


def step(text):
    print(f"recovery_record: {text}", flush=True)


def read(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path, errors="replace") as handle:
        text = handle.read()
    if not text.strip():
        raise Unreadable(f"{path} is empty")
    return text


def report(name):
    path = os.path.join(BUILD, "signoff", name, "report.json")
    try:
        document = json.loads(read(path))
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path} is not JSON ({error})")
    if not isinstance(document.get("figures"), dict):
        raise Unreadable(f"{path} has no figures")
    return document


def config(name):
    path = os.path.join("signoff", f"{name}.toml")
    try:
        return path, tomllib.loads(read(path))
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path} is not TOML ({error})")


def summary_lines(log):
    kept = [line.strip() for line in read(log).splitlines()
            if STATUS.match(line.strip()) or VERDICT.match(line.strip())]
    verdicts = [line for line in kept if VERDICT.match(line)]
    if not verdicts:
        raise Unreadable(f"{log} has no verdict line")
    return kept, verdicts[-1]


def check_lines(log):
    found = [line.strip() for line in read(log).splitlines() if CHECK.match(line.strip())]
    if not found:
        raise Unreadable(f"{log} has no check verdict")
    return found


# Class table of a power breakdown: internal, switching, leakage and total in mW
def power_classes(name):
    path = os.path.join(BUILD, "power_breakdown", f"{name}.txt")
    text = read(path)
    run = re.search(r"^sign-off run (\S+)$", text, re.M)
    if not run or os.path.normpath(run.group(1)) != os.path.join(BUILD, "signoff", name):
        raise Unreadable(f"{path} was not made from {BUILD}/signoff/{name}")
    rows = {}
    inside = False
    for line in text.splitlines():
        if re.match(r"^class\s+cells\s+area um2\s+internal\s+switching\s+leakage\s+total mW\s+share$", line):
            inside = True
            continue
        if not inside:
            continue
        label = next((item for item in CLASSES + ["total"] if line.startswith(item + " ")), None)
        if label is None:
            raise Unreadable(f"{path}: cannot read '{line}' in the class table")
        numbers = line[len(label):].split()
        if label != "total":
            if not numbers or not numbers[-1].endswith("%"):
                raise Unreadable(f"{path}: no share on '{line}'")
            numbers = numbers[:-1]
        try:
            rows[label] = [float(number) for number in numbers[-4:]]
        except ValueError:
            raise Unreadable(f"{path}: cannot read '{line}' in the class table")
        if len(numbers) < 5:
            raise Unreadable(f"{path}: too few columns on '{line}'")
        if label == "total":
            break
    if "total" not in rows:
        raise Unreadable(f"{path} has no class table ending in a total row")
    return path, rows


# Counts of the recovery stage's report
def stage_report(level):
    path = os.path.join(BUILD, level, "5_3_eco.rpt")
    lines = read(path).splitlines()
    found = {"path": path, "summary": [], "removed_names": []}
    section = None
    for line in lines:
        header = re.match(r"^(added|removed|resized): (\d+) cells$", line)
        entry = re.match(r"^\s+(\d+) (\S+)(?: -> (\S+))?$", line)
        named = re.match(r"^removed (\S+) (\S+)$", line)
        if header:
            section = header.group(1)
            found[section] = {"total": int(header.group(2)), "items": []}
        elif entry and section:
            if (section == "resized") != bool(entry.group(3)):
                raise Unreadable(f"{path}: cannot read '{line}' under {section}")
            found[section]["items"].append((int(entry.group(1)), entry.group(2), entry.group(3)))
            continue
        elif named:
            found["removed_names"].append(named.group(1))
            continue
        else:
            section = None
        rerouted = re.match(r"^nets rerouted: (\d+)\b", line)
        if rerouted:
            found["rerouted"] = int(rerouted.group(1))
        if not line.startswith(" "):
            found["summary"].append(line)
    for key, label in (("added", "added:"), ("removed", "removed:"), ("resized", "resized:"),
                       ("rerouted", "nets rerouted:")):
        if key not in found:
            raise Unreadable(f"{path} has no '{label}' line, so the stage did not finish")
    for key in ("added", "removed", "resized"):
        listed = sum(count for count, _, _ in found[key]["items"])
        if listed != found[key]["total"]:
            raise Unreadable(f"{path}: {key} gives {found[key]['total']} cells and lists {listed}")
    return found


def split_master(master, path):
    match = MASTER.match(master)
    if not match:
        raise Unreadable(f"{path}: {master} is not a cell of the kit")
    return match.group(1), THRESHOLDS[match.group(2)]


def kind_of(master):
    function = master.split("_ASAP7")[0]
    if function.startswith(("CKINV", "CKBUF")):
        return "clock inverters and buffers"
    if function.startswith("HB"):
        return "hold delay cells"
    if function.startswith("BUF"):
        return "buffers"
    if function.startswith("INV"):
        return "inverters"
    if function.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")):
        return "registers and clock gates"
    return "logic gates"


def removed_list(level):
    path = os.path.join(BUILD, level, "5_3_eco.removed.txt")
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    names = []
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not re.fullmatch(r"[A-Za-z0-9_.\[\]$\\/]+", line):
            raise Unreadable(f"{path}:{number}: cannot read '{line}' as a cell name")
        names.append(line)
    return path, names


def goals(path, document):
    """Goals of a configuration and of the files that it includes, with the file of each."""
    found = []
    included = document.get("include", [])
    for item in [included] if isinstance(included, str) else included:
        found += goals(item, config_file(item))
    found += [(path, goal) for goal in document.get("goal", [])]
    return found


def config_file(path):
    try:
        return tomllib.loads(read(path))
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path} is not TOML ({error})")


def table(header, rows):
    headers = header if isinstance(header[0], list) else [header]
    columns = range(len(headers[0]))
    widths = [max(len(str(row[column])) for row in headers + rows) for column in columns]
    numeric = [all(NUMBER.match(str(row[column])) for row in rows if str(row[column])) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [f"{str(cell):>{width}}" if right and column else f"{str(cell):<{width}}"
                 for column, (cell, width, right) in enumerate(zip(row, widths, numeric))]
        return "  ".join(cells).rstrip()

    return [rule] + [line(row) for row in headers] + [rule] + [line(row) for row in rows] + [rule, ""]


def block(lines):
    return ["::", ""] + [f"   {line}" for line in lines] + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def ps(value_ns):
    return f"{value_ns * 1e3:+.2f}"


def shown(value):
    if isinstance(value, float):
        return str(int(value)) if value.is_integer() else f"{value:.3f}"
    return str(value)


def worst(figures, kind):
    keys = [key for key in figures if re.fullmatch(rf"{kind}_slack(_\w+)?_ns", key)]
    if not keys:
        return None
    return min(figures[key] for key in keys)


class Record:
    def __init__(self):
        self.lines = []
        self.problems = []

    def add(self, lines):
        self.lines += lines

    def fail(self, text):
        step(f"FAIL: {text}")
        self.problems.append(text)

    def missing(self, text):
        self.fail(text)
        self.lines += [f"Not available: {text}.", ""]


def signoff_section(record, name):
    log = os.path.join(BUILD, f"signoff_{name}.log")
    record.add(heading(f"Sign-off, {name}", "-"))
    try:
        lines, verdict = summary_lines(log)
    except Unreadable as error:
        record.missing(str(error))
        return
    record.add(block(lines))
    if not verdict.startswith("SIGNOFF PASS "):
        record.fail(f"sign-off of {name} ends in '{verdict}'")
    step(f"{name}: {verdict}")


def power_section(record, before, after, reports):
    record.add(heading("Power by class", "~"))
    try:
        before_path, before_rows = power_classes(before)
        after_path, after_rows = power_classes(after)
    except Unreadable as error:
        record.missing(str(error))
        return
    rows = []
    for label in CLASSES + ["total"]:
        if label not in before_rows and label not in after_rows:
            continue
        old = before_rows.get(label, [0.0] * 4)
        new = after_rows.get(label, [0.0] * 4)
        change = new[3] - old[3]
        share = f"{100 * change / old[3]:+.1f}%" if old[3] else ""
        rows.append([label] + [f"{value:.3f}" for pair in zip(old, new) for value in pair]
                    + [f"{change:+.3f}", share])
    header = [["class", "internal", "", "switching", "", "leakage", "", "total", "", "change", ""],
              ["(mW)", "before", "after", "before", "after", "before", "after", "before", "after", "mW", "%"]]
    record.add([f"Power in mW at the workload, from ``{before_path}`` and ``{after_path}``:", ""])
    record.add(table(header, rows))
    old_mw = reports[before]["figures"].get("power_mw") if before in reports else None
    new_mw = reports[after]["figures"].get("power_mw") if after in reports else None
    if old_mw is None or new_mw is None:
        record.missing(f"sign-off's power_mw of {before} or {after} is missing")
        return
    record.add([f"Sign-off's power at the workload is {old_mw:.3f} mW for {before} and {new_mw:.3f} mW for "
                f"{after}, a change of {new_mw - old_mw:+.3f} mW ({100 * (new_mw - old_mw) / old_mw:+.2f}%).", ""])


def cells_section(record, after, reports):
    record.add(heading("Cells changed", "~"))
    try:
        stage = stage_report(after)
    except Unreadable as error:
        record.missing(str(error))
        return None
    path = stage["path"]

    # Split the stage's changes into threshold swaps and size changes
    swaps, sizes = {}, {}
    try:
        for count, old, new in stage["resized"]["items"]:
            old_body, old_vt = split_master(old, path)
            new_body, new_vt = split_master(new, path)
            if old_body == new_body:
                swaps[(old_vt, new_vt)] = swaps.get((old_vt, new_vt), 0) + count
            else:
                entry = sizes.setdefault(kind_of(old), [0, 0])
                entry[0] += count
                entry[1] += count if old_vt != new_vt else 0
        for key in ("removed", "added"):
            for _, master, _ in stage[key]["items"]:
                split_master(master, path)
    except Unreadable as error:
        record.missing(str(error))
        return stage
    record.add(block(stage["summary"]))

    rows = [[f"{old} to {new}", count] for (old, new), count in sorted(swaps.items(), key=lambda item: -item[1])]
    rows.append(["total", sum(swaps.values())])
    record.add(["Threshold swaps, at the same function and drive:", ""] + table(["threshold", "cells"], rows))
    rows = [[kind, count, both] for kind, (count, both) in sorted(sizes.items(), key=lambda item: -item[1][0])]
    rows.append(["total", sum(item[0] for item in sizes.values()), sum(item[1] for item in sizes.values())])
    record.add(["Size changes, by kind of the cell before:", ""]
               + table(["kind", "cells", "threshold too"], rows))
    for key, title in (("removed", "Removed cells"), ("added", "Added cells")):
        rows = [[master, count] for count, master, _ in sorted(stage[key]["items"], key=lambda item: -item[0])]
        rows.append(["total", stage[key]["total"]])
        record.add([f"{title}, by master:", ""] + table(["master", "cells"], rows))

    # The stage's counts against sign-off's frozen figures
    figures = reports.get(after, {}).get("figures", {})
    stage_counts = {"cells_added": stage["added"]["total"], "cells_removed": stage["removed"]["total"],
                    "cells_resized": stage["resized"]["total"], "nets_rerouted": stage["rerouted"]}
    rows = []
    for key in FROZEN_FIGURES:
        if key not in figures:
            record.fail(f"sign-off of {after} reports no {key}")
        rows.append([key, stage_counts.get(key, ""), figures.get(key, "not reported")])
    record.add(["The stage's counts beside sign-off's figures of the frozen layout:", ""]
               + table(["figure", "stage", "sign-off"], rows))
    return stage


def slack_section(record, before, after, reports):
    record.add(heading("Slack at sign-off", "~"))
    if before not in reports or after not in reports:
        record.missing(f"no sign-off report of {before} or {after}")
        return
    old, new = reports[before]["figures"], reports[after]["figures"]
    rows = []
    for label, key in SLACKS:
        if key not in old or key not in new:
            record.fail(f"{key} is missing from the report of {before if key not in old else after}")
            rows.append([label, ps(old[key]) if key in old else "missing", ps(new[key]) if key in new else "missing",
                         "", ""])
            continue
        rows.append([label, ps(old[key]), ps(new[key]), ps(new[key] - old[key]), ""])
    for kind in ("setup", "hold"):
        old_worst, new_worst = worst(old, kind), worst(new, kind)
        if old_worst is None or new_worst is None:
            record.fail(f"no {kind} slack in the report of {before if old_worst is None else after}")
            rows.append([f"worst {kind}", "missing", "missing", "", "FAIL"])
            continue
        verdict = "PASS" if new_worst >= old_worst - GUARD_NS else "FAIL"
        if verdict == "FAIL":
            record.fail(f"worst {kind} slack of {after} is {ps(new_worst)} ps, below {before}'s "
                                   f"{ps(old_worst)} ps")
        step(f"{after}: worst {kind} {ps(old_worst)} -> {ps(new_worst)} ps, {verdict}")
        rows.append([f"worst {kind}", ps(old_worst), ps(new_worst), ps(new_worst - old_worst), verdict])
    record.add([f"Slack in ps. The worst setup and the worst hold slack of {after} must be no lower than those "
                f"of {before}, less {GUARD_NS * 1e3:.2f} ps of rounding.", ""])
    record.add(table(["figure", before, after, "change", "guard"], rows))


def goals_section(record, name, reports):
    record.add(heading("Goals", "~"))
    try:
        path, document = config(name)
        listed = goals(path, document)
    except Unreadable as error:
        record.missing(str(error))
        return
    figures = reports.get(name, {}).get("figures", {})
    rows = []
    for source, goal in listed:
        figure = goal.get("figure", "?")
        bounds = [f"at most {goal['max']}" if "max" in goal else "", f"at least {goal['min']}" if "min" in goal else ""]
        bound = ", ".join(text for text in bounds if text)
        if figure not in figures or not bound:
            record.fail(f"goal on {figure} of {source} is unchecked: "
                                   f"{'no bound' if not bound else 'sign-off reports no such figure'}")
            rows.append([figure, bound or "none", figures.get(figure, "not reported"), "FAIL", source])
            continue
        value = figures[figure]
        met = ("max" not in goal or value <= goal["max"]) and ("min" not in goal or value >= goal["min"])
        if not met:
            record.fail(f"{figure} of {name} is {value}, goal {bound}")
        rows.append([figure, bound, shown(value), "PASS" if met else "FAIL", source])
    if not rows:
        record.missing(f"{path} and its includes list no goal")
        return
    record.add(table(["figure", "goal", name, "result", "from"], rows))


def exceptions_section(record, name, stage):
    record.add(heading("Frozen exceptions", "~"))
    try:
        removed_path, removed = removed_list(name)
        path, document = config(name)
    except Unreadable as error:
        record.missing(str(error))
        return
    frozen = document.get("frozen")
    if frozen is None:
        record.missing(f"{path} has no [frozen] table")
        return
    listed = list(frozen.get("except", []))
    missing = sorted(set(removed) - set(listed))
    extra = sorted(set(listed) - set(removed))
    lines = []
    if stage is not None and sorted(stage["removed_names"]) != sorted(removed):
        record.fail(f"{stage['path']} names {len(stage['removed_names'])} removed cells, "
                               f"{removed_path} lists {len(removed)}")
        lines.append(f"{stage['path']} names {len(stage['removed_names'])} removed cells, which differ from "
                     f"the {len(removed)} of {removed_path}.")
    if missing or extra or len(listed) != len(set(listed)):
        record.fail(f"the except list of {path} differs from {removed_path}")
        lines.append(f"FAIL: the except list of ``{path}`` holds {len(listed)} names against {len(removed)} in "
                     f"``{removed_path}``. Removed but not excepted: {', '.join(missing[:5]) or 'none'}"
                     f"{' and more' if len(missing) > 5 else ''}. Excepted but not removed: "
                     f"{', '.join(extra[:5]) or 'none'}{' and more' if len(extra) > 5 else ''}.")
    else:
        lines.append(f"PASS: the except list of ``{path}`` holds exactly the {len(removed)} cells of "
                     f"``{removed_path}``.")
    step(f"{name}: {lines[-1]}")
    record.add(lines + [""])


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="Write the record of a power recovery release from its logs and "
                                                 "reports")
    parser.add_argument("--release", required=True)
    parser.add_argument("--levels", nargs="+", required=True, help="sign-off configuration names")
    parser.add_argument("--pair", action="append", required=True, metavar="START:RECOVERED",
                        help="configuration before recovery and the recovered one")
    parser.add_argument("--checks", nargs="+", required=True, help="LABEL=LOG of each project check run")
    parser.add_argument("--rebuild-log", required=True, help="log of the release 1.0 rebuild check")
    parser.add_argument("--build", default=BUILD, help="build folder of the run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    BUILD = arguments.build

    pairs = []
    for item in arguments.pair:
        before, _, after = item.partition(":")
        if not before or not after:
            parser.error(f"--pair {item} is not START:RECOVERED")
        pairs.append((before, after))

    # Commit of the scripts
    record = Record()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True, text=True)
    changes = subprocess.run(["git", "-C", root, "status", "--porcelain"], capture_output=True, text=True)
    commit = head.stdout.strip() if head.returncode == 0 else "unknown"
    if head.returncode != 0:
        record.fail("git rev-parse HEAD failed, so the commit is unknown")
    changed = len(changes.stdout.splitlines())
    state = f", with uncommitted changes in {changed} file{'s' if changed > 1 else ''}" if changed else ""

    title = f"Release {arguments.release} run record"
    record.add([title, "=" * len(title), "",
                f"Written by scripts/recovery_record.py at the end of make signoff, from the logs and reports of "
                f"the run in ``{BUILD}`` on commit {commit}{state}.", ""])
    opening = len(record.lines)

    # Sign-off summaries
    reports = {}
    for name in arguments.levels:
        step(f"reading the sign-off of {name}")
        signoff_section(record, name)
        try:
            reports[name] = report(name)
        except Unreadable as error:
            record.missing(str(error))
            continue
        if reports[name].get("verdict") != "PASS":
            record.fail(f"the report of {name} gives the verdict {reports[name].get('verdict')}")

    # Each recovered level against its start
    for before, after in pairs:
        step(f"comparing {after} with {before}")
        record.add(heading(f"Recovery, {before} to {after}", "-"))
        power_section(record, before, after, reports)
        stage = cells_section(record, after, reports)
        slack_section(record, before, after, reports)
        goals_section(record, after, reports)
        exceptions_section(record, after, stage)

    # Rebuild check
    record.add(heading("Release 1.0 rebuilt", "-"))
    try:
        lines = [line for line in read(arguments.rebuild_log).splitlines() if line.startswith("release_check:")]
        if not lines:
            raise Unreadable(f"{arguments.rebuild_log} has no release_check line")
        record.add(block(lines))
        if not any(line.startswith("release_check: PASS") for line in lines):
            record.fail(f"{arguments.rebuild_log} has no release_check: PASS line")
    except Unreadable as error:
        record.missing(str(error))

    # Project checks
    for item in arguments.checks:
        label, _, log = item.partition("=")
        record.add(heading(f"Project checks, {label}", "-"))
        try:
            lines = check_lines(log)
        except Unreadable as error:
            record.missing(str(error))
            continue
        record.add(block(lines))
        for line in lines:
            if CHECK.match(line).group(2) == "FAIL":
                record.fail(f"{log}: {line}")

    # What failed or went unchecked
    record.add(heading("Failed or unchecked", "-"))
    if record.problems:
        record.add([f"- {text}" for text in record.problems] + [""])
        verdict = f"The run FAILS on {len(record.problems)} items, listed under Failed or unchecked."
    else:
        record.add(["Nothing failed, and every figure above was found and checked.", ""])
        verdict = "The run PASSES: every sign-off passed, no worst slack fell, and every goal and exception list holds."
    record.lines[opening:opening] = [verdict, ""]

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(record.lines).rstrip() + "\n")
    step(f"wrote {arguments.out}")
    if record.problems:
        step(f"FAIL: {len(record.problems)} items failed or went unchecked")
        sys.exit(1)
    step("PASS")


if __name__ == "__main__":
    main()
