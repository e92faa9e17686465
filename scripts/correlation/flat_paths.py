#!/usr/bin/env python3
"""Tabulate tile-internal paths of several timing sessions, stage by stage, and find where they part.

Reads the files that scripts/correlation/flat_paths.tcl writes, one a session, each named SESSION=FILE on the command
line, and writes a reStructuredText record: for each path (tile, endpoint, edge), a summary line per session
(slack, launch and capture clock arrival, common-path pessimism credit, uncertainty, setup or hold time, the slew and
arrival at the tile's clock pin, the data path's delay and the derates that the stages carry), the first stage at
which each session parts from the first session named, and the stages of every session side by side. The derate of
a stage is its delay with the constraints' derates over its delay with every derate at 1, on the same path.

Usage: flat_paths.py --out FILE [--title TEXT] [--detail END] SESSION=FILE [SESSION=FILE ...]
"""

import argparse
import re
import sys

EDGE_MARK = {"^", "v"}
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def fail(message):
    print(f"flat_paths: {message}", file=sys.stderr)
    sys.exit(1)


def parse_header(line):
    fields = {}
    for word in line[3:].split()[1:]:
        key, _, value = word.partition("=")
        fields[key] = value
    return line[3:].split()[0], fields


def parse_report(lines, where):
    """One report_checks path: clock and data lines in order, with the scalar items."""
    path = {"launch": [], "capture": [], "items": {}}
    section = None
    for line in lines:
        text = line.strip()
        if not text or text.startswith("---") or text.startswith("Cap ") or text.startswith("Fanout"):
            continue
        if text.startswith(("Startpoint:", "Endpoint:", "Path Group:", "Path Type:", "(")):
            if text.startswith("Startpoint:"):
                path["startpoint"] = text.split()[1]
            if text.startswith("Endpoint:"):
                path["endpoint"] = text.split()[1]
            continue
        words = text.split()
        if section is None and "clock" in words and text.endswith("edge)"):
            section = "launch"
            path["items"]["launch_edge"] = float([w for w in words if NUMBER.match(w)][-1])
            continue
        if text.endswith("data arrival time"):
            if "arrival" in path["items"]:
                continue
            path["items"]["arrival"] = float(words[0])
            section = "between"
            continue
        if section == "between" and "clock" in words and text.endswith("edge)"):
            section = "capture"
            path["items"]["capture_edge"] = float([w for w in words if NUMBER.match(w)][-1])
            continue
        if text.endswith("data required time"):
            if "required" in path["items"]:
                continue
            path["items"]["required"] = float(words[0])
            section = "done"
            continue
        if "slack" in text and ("(MET)" in text or "(VIOLATED)" in text):
            path["items"]["slack"] = float(words[0])
            continue
        for label, key in (("clock uncertainty", "uncertainty"), ("clock reconvergence pessimism", "crpr"),
                           ("library setup time", "check"), ("library hold time", "check"),
                           ("clock source latency", None), ("clock network delay", None)):
            if text.endswith(label):
                if key:
                    path["items"][key] = float(words[0])
                break
        else:
            marks = [index for index, word in enumerate(words) if word in EDGE_MARK]
            if not marks:
                if section == "done" or section == "between":
                    continue
                fail(f"{where}: a line that cannot be read: {text}")
            mark = marks[0]
            numbers = [float(word) for word in words[:mark]]
            pin = words[mark + 1]
            cell = words[mark + 2].strip("()") if len(words) > mark + 2 else ""
            record = {"pin": pin, "edge": words[mark], "cell": cell, "time": numbers[-1]}
            if len(numbers) >= 2:
                record["delay"] = numbers[-2]
            if len(numbers) >= 3:
                record["slew"] = numbers[-3]
            if len(numbers) >= 4:
                record["cap"] = numbers[-4]
            if section == "launch":
                path["launch"].append(record)
            elif section == "capture":
                path["capture"].append(record)
            elif section not in ("between", "done"):
                fail(f"{where}: a stage outside a section: {text}")
    for key in ("arrival", "required", "slack", "crpr", "uncertainty", "check", "launch_edge", "capture_edge"):
        if key not in path["items"]:
            fail(f"{where}: no {key} in the path to {path.get('endpoint')}")
    return path


def read_session(name, file_name):
    paths, nets, unannotated = {}, {}, []
    with open(file_name) as handle:
        lines = handle.read().split("\n")
    blocks, current = [], None
    for line in lines:
        if line.startswith("@@ "):
            current = [line, []]
            blocks.append(current)
        elif current is not None:
            current[1].append(line)
    if not blocks or not blocks[-1][0].startswith("@@ end"):
        fail(f"{file_name}: the file does not end with its end mark")
    for header, body in blocks:
        kind, fields = parse_header(header)
        if kind == "path":
            path = parse_report(body, f"{file_name} {header}")
            path["fields"] = fields
            paths[(fields["tile"], fields["end"], fields["edge"], fields["derate"])] = path
        elif kind == "nets":
            nets[fields["tile"]] = int(fields["count"])
        elif kind == "annotation":
            text = "\n".join(body)
            found = re.search(r"Found (\d+) unannotated drivers", text)
            if not found:
                fail(f"{file_name}: no count of unannotated drivers")
            unannotated = [line.strip().replace("\\", "") for line in body if line.startswith(" ") and line.strip()]
            if len(unannotated) < int(found.group(1)):
                fail(f"{file_name}: {found.group(1)} unannotated drivers counted, {len(unannotated)} listed")
    if not paths:
        fail(f"{file_name}: no path")
    return {"name": name, "paths": paths, "nets": nets, "unannotated": unannotated}


def local(pin, tile):
    return pin[len(tile):] if tile and pin.startswith(tile) else pin


def summarize(path, plain, tile):
    launch, capture = path["launch"], path["capture"]
    start = path["fields"]["start"]
    index = next((i for i, stage in enumerate(launch) if stage["pin"] == start), None)
    if index is None or index == 0:
        fail(f"the startpoint {start} is not in its path")
    clock_pin = launch[index - 1]
    data = launch[index:]
    capture_pin = capture[-1]
    # The tile's clock pin: the first clock stage inside the tile (flat), or the first after the port (alone)
    def first_inside(stages):
        for stage in stages:
            if tile and stage["pin"].startswith(tile):
                return stage
            if not tile and stage["pin"] != "clk_core":
                return stage
        return stages[0]
    entry = first_inside(launch[:index])
    ratios = []
    derate = {}
    if plain:
        for own, other_stages, is_capture in ((launch, plain["launch"], False), (capture, plain["capture"], True)):
            delays = {stage["pin"]: stage.get("delay") for stage in other_stages}
            for stage in own:
                other = delays.get(stage["pin"])
                if other and stage.get("delay") and abs(other) > 0.5:
                    ratio = stage["delay"] / other
                    ratios.append((is_capture, ratio))
                    derate[(is_capture, stage["pin"])] = ratio
    late = sorted(ratio for is_capture, ratio in ratios if not is_capture)
    early = sorted(ratio for is_capture, ratio in ratios if is_capture)
    return {
        "slack": path["items"]["slack"],
        "launch": clock_pin["time"] - path["items"]["launch_edge"],
        "capture": capture_pin["time"] - path["items"]["capture_edge"],
        "crpr": path["items"]["crpr"],
        "uncertainty": path["items"]["uncertainty"],
        "check": path["items"]["check"],
        "entry_pin": local(entry["pin"], tile),
        "entry_slew": entry.get("slew", float("nan")),
        "entry_time": entry["time"] - path["items"]["launch_edge"],
        "data": path["items"]["arrival"] - clock_pin["time"],
        "stages": [(local(stage["pin"], tile), stage["edge"], stage["cell"], stage.get("delay"), stage.get("slew"),
                    derate.get((False, stage["pin"]))) for stage in data],
        "tile_clock": [(local(stage["pin"], tile), stage["edge"], stage["cell"], stage.get("delay"), stage.get("slew"),
                        derate.get((False, stage["pin"])))
                       for stage in launch[:index]
                       if (stage["pin"].startswith(tile) if tile else stage["cell"] != "in")],
        "capture_clock": [(local(stage["pin"], tile), stage["edge"], stage["cell"], stage.get("delay"), stage.get("slew"),
                           derate.get((True, stage["pin"])))
                          for stage in capture
                          if (stage["pin"].startswith(tile) if tile else stage["cell"] != "in")],
        "late": (late[0], late[len(late) // 2], late[-1]) if late else None,
        "early": (early[0], early[len(early) // 2], early[-1]) if early else None,
        "start": local(start, tile),
    }


def parting(reference, other, kind):
    """The first stage of one kind (the launch clock inside the tile, or the data) where two sessions' delays
    differ by 0.5 ps or more."""
    for mine, theirs in zip(reference[kind], other[kind]):
        if mine[0] != theirs[0] or mine[1] != theirs[1]:
            return f"{theirs[0]} {theirs[1]} (path differs from {mine[0]} {mine[1]})"
        if mine[3] is not None and theirs[3] is not None and abs(mine[3] - theirs[3]) >= 0.5:
            return f"{theirs[0]} {theirs[2]}: {mine[3]:.1f} -> {theirs[3]:.1f}"
    if len(reference[kind]) != len(other[kind]):
        return f"{len(reference[kind])} stages against {len(other[kind])}"
    return "none"


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))), rule]
    out += ["  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))) for row in rows]
    out.append(rule)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="Tile-internal paths in each session")
    parser.add_argument("--detail", action="append", default=[], help="an endpoint whose stages are listed in full (repeatable)")
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()
    sessions = []
    for item in args.sessions:
        name, _, file_name = item.partition("=")
        if not file_name:
            fail(f"give each session as NAME=FILE, not {item}")
        sessions.append(read_session(name, file_name))

    # Every path by its tile-relative name, in the order of the first session that has it
    keys = []
    for session in sessions:
        for (tile, end, edge, derate) in session["paths"]:
            if derate == "sdc" and (tile, end, edge) not in keys:
                keys.append((tile, end, edge))
    out = [f"..  Generated by scripts/correlation/flat_paths.py; not to be edited", "", args.title,
           "=" * len(args.title), ""]
    out += ["Sessions: " + ", ".join(f"``{session['name']}``" for session in sessions) + ". Times in ps. "
            "Launch and capture are the clock arrivals at the registers' clock pins after the clock edge; entry is "
            "the tile's first clock pin (the first tile cell in the flat hierarchy, the first cell after the port "
            "alone), with its slew and arrival. Derates are each stage's delay over its delay with every derate "
            "at 1, as median (least-most): late on the launch clock and data, early on the capture clock; a "
            "stage whose input slew itself moves with the derate reads off 1.05 or 0.95. The two parts columns "
            "name the first stage of the launch clock inside the tile, and of the data, whose delay differs by "
            "0.5 ps or more from the first session's (none: no such stage).", ""]
    rows = []
    summaries = {}
    for key in keys:
        tile, end, edge = key
        base = None
        for session in sessions:
            candidates = [k for k in session["paths"] if k[1] == end and k[2] == edge and k[3] == "sdc"
                          and (k[0] == tile or (not k[0]) or (not tile))]
            # A tile-alone session has one copy of each path; a flat one has one per tile
            chosen = [k for k in candidates if k[0] == tile] or [k for k in candidates if not k[0]]
            if not chosen:
                continue
            found = chosen[0]
            plain = session["paths"].get((found[0], end, edge, "1"))
            summary = summarize(session["paths"][found], plain, found[0])
            summaries[(session["name"], key)] = summary
            if base is None:
                base = summary
            clock_parts = "-" if summary is base else parting(base, summary, "tile_clock")
            data_parts = "-" if summary is base else parting(base, summary, "stages")
            late = (f"{summary['late'][1]:.3f} ({summary['late'][0]:.3f}-{summary['late'][2]:.3f})"
                    if summary["late"] else "n/a")
            early = (f"{summary['early'][1]:.3f} ({summary['early'][0]:.3f}-{summary['early'][2]:.3f})"
                     if summary["early"] else "n/a")
            rows.append([tile.rstrip("/") or "alone", end.replace("$_DFF_P_", "").replace("$_SDFF_PP0_", ""), edge,
                         session["name"], f"{summary['slack']:.1f}", f"{summary['launch']:.1f}",
                         f"{summary['capture']:.1f}", f"{summary['crpr']:.1f}", f"{summary['uncertainty']:.1f}",
                         f"{summary['check']:.1f}", f"{summary['entry_slew']:.1f}", f"{summary['entry_time']:.1f}",
                         f"{summary['data']:.1f}", late, early, clock_parts, data_parts])
    out += table(rows, ["tile", "endpoint", "edge", "session", "slack", "launch", "capture", "CRPR", "uncert.",
                        "setup/hold", "entry slew", "entry at", "data", "late derate", "early derate",
                        "clock parts at", "data parts at"])
    out.append("")

    # Nets and annotation of each tile instance
    out += ["Parasitics", "----------", ""]
    rows = []
    for session in sessions:
        for tile, count in sorted(session["nets"].items()):
            if tile:
                missing = [pin for pin in session["unannotated"] if pin.startswith(tile)]
            else:
                missing = list(session["unannotated"])
            rows.append([session["name"], tile.rstrip("/") or "alone", count, len(missing),
                         " ".join(local(pin, tile) for pin in missing[:8]) + (" ..." if len(missing) > 8 else "")])
    out += table(rows, ["session", "tile", "nets", "drivers without parasitics", "those drivers"])
    out.append("")

    # Stages of the detailed paths
    for key in keys:
        tile, end, edge = key
        if end not in args.detail:
            continue
        title = f"{tile.rstrip('/') or 'alone'} {end} ({edge})"
        out += [title, "-" * len(title), ""]
        columns = [summaries[(session["name"], key)] for session in sessions if (session["name"], key) in summaries]
        names = [session["name"] for session in sessions if (session["name"], key) in summaries]
        for kind, label in (("tile_clock", "Launch clock inside the tile"), ("stages", "Data"),
                            ("capture_clock", "Capture clock inside the tile")):
            out += [f"{label}: delay / slew / derate in each session.", ""]
            length = max(len(column[kind]) for column in columns)
            rows = []
            for index in range(length):
                reference = next((column[kind][index] for column in columns if index < len(column[kind])), None)
                row = [reference[0], reference[1], reference[2]]
                for column in columns:
                    if index < len(column[kind]):
                        stage = column[kind][index]
                        delay = f"{stage[3]:.1f}" if stage[3] is not None else "-"
                        slew = f"{stage[4]:.1f}" if stage[4] is not None else "-"
                        ratio = f"{stage[5]:.3f}" if stage[5] is not None else "-"
                        row.append(f"{delay} / {slew} / {ratio}" + ("" if stage[0] == reference[0] else f" at {stage[0]}"))
                    else:
                        row.append("")
                rows.append(row)
            out += table(rows, ["pin", "edge", "cell"] + names)
            out.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"flat_paths: wrote {args.out}")


if __name__ == "__main__":
    main()
