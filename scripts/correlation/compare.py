#!/usr/bin/env python3
"""Endpoint slack tables: reading, matching and distributions of the difference."""

import argparse
import math
import sys

COLUMNS = ["corner", "side", "role", "endpoint", "slack", "launch", "capture", "startpoint",
           "start_port", "end_port", "end_macro", "arrival", "required", "crpr",
           "source_latency", "target_latency", "margin"]
KINDS = ["reg2reg", "crossing", "input", "output", "macro"]
NEAR = 30.0


class TableError(Exception):
    pass


def number(text, where):
    if text == "NA":
        return math.nan
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{where}: cannot read '{text}' as a number") from None


def read_table(path, corner):
    """Rows of one corner of a table written by endpoint_slacks.tcl, by (side, role, endpoint)."""
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise TableError(f"missing input {path}: {error.strerror}") from None
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise TableError(f"{path}:1: not an endpoint table (header {header[:3]}...)")
        for number_line, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number_line}"
            if len(fields) != len(COLUMNS):
                raise TableError(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            if row["corner"] != corner:
                continue
            for column in ("slack", "arrival", "required", "crpr", "target_latency", "margin"):
                row[column] = number(row[column], where)
            if math.isnan(row["slack"]):
                raise TableError(f"{where}: endpoint without a slack")
            key = (row["side"], row["role"], row["endpoint"])
            if key not in rows or row["slack"] < rows[key]["slack"]:
                rows[key] = row
    if not rows:
        raise TableError(f"{path}: no endpoints of corner {corner}")
    return rows


def read_signoff(path):
    """Slack lines of a sign-off timing table (sta.tsv), in ps, by (side, role, endpoint)."""
    rows = {}
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise TableError(f"missing input {path}: {error.strerror}") from None
    with handle:
        for number_line, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            where = f"{path}:{number_line}"
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise TableError(f"{where}: cannot read the slack line '{line.strip()[:80]}'")
            side, role, _, slack, endpoint, startpoint = fields[1:]
            key = (side, role, endpoint)
            value = number(slack, where) * 1000.0
            if key not in rows or value < rows[key]["slack"]:
                rows[key] = {"slack": value, "startpoint": startpoint}
    if not ended:
        raise TableError(f"{path}: the table has no end line, so its run did not finish")
    if not rows:
        raise TableError(f"{path}: no slack lines")
    return rows


def kind(row):
    if row["end_macro"] == "1":
        return "macro"
    if row["end_port"] == "1":
        return "output"
    if row["start_port"] == "1":
        return "input"
    if row["launch"] != row["capture"]:
        return "crossing"
    return "reg2reg"


def percentile(values, share):
    ordered = sorted(values)
    if not ordered:
        return math.nan
    position = (len(ordered) - 1) * share
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def summary(values):
    if not values:
        return {"count": 0, "mean": math.nan, "p50": math.nan, "p95": math.nan, "p99": math.nan,
                "max": math.nan, "min": math.nan}
    return {"count": len(values), "mean": sum(values) / len(values), "p50": percentile(values, 0.5),
            "p95": percentile(values, 0.95), "p99": percentile(values, 0.99), "max": max(values),
            "min": min(values)}


def differences(first, second, side, classes, reference=None):
    """Slack of first minus second on every endpoint of one side that both hold, with its kind
    from classes and its slack in reference (the second by default)."""
    reference = second if reference is None else reference
    matched = []
    missing = 0
    for key, row in first.items():
        if key[0] != side:
            continue
        if key not in second:
            missing += 1
            continue
        label = kind(classes[key]) if key in classes else "unknown"
        slack = reference[key]["slack"] if key in reference else second[key]["slack"]
        matched.append((label, row["slack"] - second[key]["slack"], slack, key[2]))
    return matched, missing


def table_lines(matched, title):
    lines = [title, f"{'kind':10s} {'set':6s} {'count':>6s} {'mean':>7s} {'p50':>7s} {'p95':>7s} "
             f"{'p99':>7s} {'max':>7s} {'min':>7s}"]
    for subset, limit in (("all", math.inf), ("<30ps", NEAR)):
        for label in ["every"] + KINDS:
            values = [delta for group, delta, reference, _ in matched
                      if (label == "every" or group == label) and reference < limit]
            if not values:
                continue
            figures = summary(values)
            lines.append(f"{label:10s} {subset:6s} {figures['count']:6d} {figures['mean']:7.2f} "
                         f"{figures['p50']:7.2f} {figures['p95']:7.2f} {figures['p99']:7.2f} "
                         f"{figures['max']:7.2f} {figures['min']:7.2f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Difference of two endpoint slack tables")
    parser.add_argument("first", help="TABLE:CORNER, or sta.tsv of sign-off")
    parser.add_argument("second", help="TABLE:CORNER, or sta.tsv of sign-off")
    parser.add_argument("--classes", help="TABLE:CORNER that gives each endpoint its kind")
    parser.add_argument("--side", choices=["max", "min"], required=True)
    arguments = parser.parse_args()

    def load(spec):
        if spec.endswith("sta.tsv"):
            return read_signoff(spec)
        path, _, corner = spec.rpartition(":")
        return read_table(path, corner)

    try:
        first = load(arguments.first)
        second = load(arguments.second)
        classes = load(arguments.classes) if arguments.classes else first
    except TableError as error:
        print(f"compare: {error}", file=sys.stderr)
        return 1
    matched, missing = differences(first, second, arguments.side, classes)
    print("\n".join(table_lines(matched, f"{arguments.first} minus {arguments.second}, {arguments.side}"
                                         f" ({missing} endpoints of the first not in the second)")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
