#!/usr/bin/env python3
"""Flow results gate for continuous integration.

Fails on negative slack or a router violation at the stage that the flow
reached, unless signoff/pending lists the miss under the key that the failure
prints. A level whose final layout comes from a change stage on a routed
layout names the route report that its change stage writes. Seen to fail: a
copy of 6_final.log with a negative setup WNS, a copy of the changed top's
6_final.log with a negative hold WNS at the fast corner, a route report with
one marker, and a missing route report of a change stage.
"""

import argparse
import pathlib
import re
import sys


def read_pending(path):
    keys = {}
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        keys[key] = reason.strip()
    return keys


def slack_from_final(log):
    figures = {}
    pattern = re.compile(r"^Corner (\w+): setup WNS (-?[\d.]+) TNS (-?[\d.]+), hold WNS (-?[\d.]+) TNS (-?[\d.]+)")
    for line in log.read_text().splitlines():
        match = pattern.match(line)
        if match:
            corner = match.group(1)
            figures[f"setup_{corner}"] = float(match.group(2))
            figures[f"hold_{corner}"] = float(match.group(4))
    return figures


def slack_from_place(log):
    figures = {}
    for line in log.read_text().splitlines():
        match = re.match(r"^worst slack max (-?[\d.]+)", line)
        if match:
            figures["setup_slow"] = float(match.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True, choices=["place", "final"])
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--route-report", default="5_2_route.drc.rpt",
                        help="the router's last violation report, in the level's build folder")
    args = parser.parse_args()

    build = pathlib.Path(args.build) / args.level
    pending = read_pending(pathlib.Path(args.pending))
    misses = []

    # Read the stage's slack
    if args.stage == "final":
        log = build / "6_final.log"
    else:
        log = build / "3_place.log"
    if not log.exists():
        print(f"ci_gate: FAIL, {log} is missing")
        return 1
    figures = slack_from_final(log) if args.stage == "final" else slack_from_place(log)
    expected = ["setup_slow", "hold_slow", "setup_fast", "hold_fast"] if args.stage == "final" else ["setup_slow"]
    for name in expected:
        if name not in figures:
            print(f"ci_gate: FAIL, no {name} figure in {log}")
            return 1

    # Judge slack; placement has ideal clocks and no hold repair yet, so only setup counts there
    for name, value in sorted(figures.items()):
        print(f"ci_gate: {args.level} {args.stage} {name} {value:+.1f} ps")
        if value < 0:
            misses.append((f"{args.level}_{args.stage}_{name}", f"{value:+.1f} ps"))

    # Count the router's violations
    if args.stage == "final":
        report = build / args.route_report
        if not report.exists():
            print(f"ci_gate: FAIL, {report} is missing")
            return 1
        text = report.read_text()
        markers = sum(1 for line in text.splitlines() if line.strip().lower().startswith("violation type"))
        if not markers and text.strip():
            print(f"ci_gate: FAIL, {report} is not empty but names no violation type")
            return 1
        print(f"ci_gate: {args.level} router violations {markers}")
        if markers:
            misses.append((f"{args.level}_route_drc", f"{markers} violations"))

    # Read the SLVT and hold-buffer shares
    if args.stage == "final":
        mix = build / "6_final.cell_mix.txt"
        if not mix.exists():
            print(f"ci_gate: FAIL, {mix} is missing")
            return 1
        verdicts = {}
        for line in mix.read_text().splitlines():
            match = re.match(r"^cell_mix: (SLVT|hold buffers) (.*): (PASS|FAIL)$", line)
            if match:
                verdicts[match.group(1)] = (match.group(2), match.group(3))
        for name, key in (("SLVT", "slvt_share"), ("hold buffers", "hold_buffers")):
            if name not in verdicts:
                print(f"ci_gate: FAIL, no {name} line in {mix}")
                return 1
            figure, verdict = verdicts[name]
            print(f"ci_gate: {args.level} {name} {figure}: {verdict}")
            if verdict == "FAIL":
                misses.append((f"{args.level}_{key}", figure))

    # Compare the misses with the pending list
    failed = False
    for key, figure in misses:
        if key in pending:
            print(f"ci_gate: OPEN {key} {figure} (pending: {pending[key]})")
        else:
            print(f"ci_gate: FAIL {key} {figure}, not in {args.pending}")
            failed = True
    print("ci_gate: FAIL" if failed else "ci_gate: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
