#!/usr/bin/env python3
"""Contributions to the flow to sign-off slack gap of one level, from the tables of run.py."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import compare  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
VIEWS = {"slow": "SS", "fast": "FF"}

# Each step: its label, then the two slacks whose difference it is; "signoff" is sign-off's own table
STEPS = [
    ("sign-off's timer again", "openroad_signoff", "signoff"),
    ("flow minus sign-off", "flow", "signoff"),
    ("both corners in one session", "flow", "flow_single"),
    ("extraction and libraries, router's timer", "flow_single", "router_signoff"),
    ("extraction, sign-off's timer", "openroad_flow_spef", "signoff"),
    ("libraries, sign-off's timer", "openroad_flow_libs", "signoff"),
    ("timer, same SPEF and libraries", "router_signoff", "signoff"),
    ("corrected flow minus sign-off", "corrected", "signoff"),
    ("corrected, one corner a session, minus sign-off", "corrected_single", "signoff"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--checks", nargs="*", default=["slow:max", "fast:min", "slow:min", "fast:max"],
                        help="CORNER:SIDE pairs, slow setup is slow:max")
    parser.add_argument("--near-only", action="store_true", help="print endpoints under 30 ps alone")
    arguments = parser.parse_args()
    tables = ROOT / "build/correlation" / arguments.level

    def load(name, corner):
        if name == "signoff":
            return compare.read_signoff(arguments.signoff / "timing/func" / VIEWS[corner] / "sta.tsv")
        single = {"flow_single", "router_signoff", "openroad_signoff", "openroad_flow_spef", "openroad_flow_libs",
                  "corrected_single"}
        path = tables / (f"{name}_{corner}.tsv" if name in single else f"{name}.tsv")
        if not path.is_file():
            return None
        return compare.read_table(path, corner)

    try:
        for check in arguments.checks:
            corner, side = check.split(":")
            classes = load("flow", corner)
            if classes is None:
                raise compare.TableError(f"missing input {tables / 'flow.tsv'}")
            signoff = load("signoff", corner)
            print(f"== {arguments.level}, {corner} corner, {'setup' if side == 'max' else 'hold'} ==", flush=True)
            for label, first_name, second_name in STEPS:
                first = load(first_name, corner)
                second = signoff if second_name == "signoff" else load(second_name, corner)
                if first is None or second is None:
                    print(f"-- {label}: not run\n")
                    continue
                # The near-critical set goes by sign-off's slack in every step
                matched, missing = compare.differences(first, second, side, classes, signoff)
                lines = compare.table_lines(matched, f"-- {label} ({first_name} minus {second_name}; "
                                                     f"{missing} unmatched)")
                if arguments.near_only:
                    lines = lines[:2] + [line for line in lines[2:] if "<30ps" in line]
                print("\n".join(lines) + "\n", flush=True)
    except compare.TableError as error:
        print(f"report: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
