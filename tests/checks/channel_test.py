#!/usr/bin/env python3
# Channel check on bad copies of the routed top

import os
import re
import subprocess
import sys

SHIFT_UM = 2.0
LINK = re.compile(r"-\s+(\S+)\s+\(\s+g_tile\\\[[01]\\\]\.u_tile\s+\S+\s+\)\s+\(\s+g_tile\\\[[01]\\\]\.u_tile\s+\S+\s+\)"
                  r"[^;]*?\+\s+ROUTED\s+\S+\s+", re.S)
POINT = re.compile(r"\(\s+(\S+)\s+(\S+)((?:\s+\S+)?)\s+\)")


def run(path, report):
    result = subprocess.run([sys.executable, "scripts/checks/channel.py", path, "--report", report],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    source = sys.argv[1] if len(sys.argv) > 1 else "build/ofe_top/6_final.def"
    print(f"channel_test: reading {source}")
    text = open(source).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    nets = text.index("\nNETS ")

    # Find the first routed link between tiles 0 and 1
    link = None
    for match in LINK.finditer(text, nets):
        if "g_tile\\[0\\]" in match.group(0) and "g_tile\\[1\\]" in match.group(0):
            link = match
            break
    if link is None:
        print("channel_test: no routed link between tiles 0 and 1 found")
        print("channel_test: FAIL")
        return 1
    name = link.group(1).replace("\\", "")
    start = link.end()
    end = min(position for position in (text.find(" NEW ", start), text.find(";", start)) if position >= 0)
    path = text[start:end]

    # Move the link's first path west into tile 0
    shift = round(SHIFT_UM * scale)

    def moved_point(point):
        x = point.group(1) if point.group(1) == "*" else str(int(point.group(1)) - shift)
        return f"( {x} {point.group(2)}{point.group(3)} )"

    copies = {
        "moved": text[:start] + POINT.sub(moved_point, path) + text[end:],
        "unreadable": text[:start] + POINT.sub(lambda point: point.group(0)[:-1], path, count=1) + text[end:],
    }
    expected = {
        "moved": f"boundary 0|1: {name} reaches",
        "unreadable": "cannot run",
    }

    # Expect the check to fail on each copy, for its own reason
    misses = 0
    os.makedirs("build/checks", exist_ok=True)
    for label, copy in copies.items():
        copy_path = f"build/checks/channel_{label}.def"
        with open(copy_path, "w") as copy_file:
            copy_file.write(copy)
        print(f"channel_test: {label}: net {name}, copy in {copy_path}")
        code, output = run(copy_path, f"build/checks/channel_{label}.rpt")
        os.remove(copy_path)
        lines = [line for line in output.splitlines() if expected[label] in line or "verdict" in line]
        for line in lines:
            print(f"channel_test: {label}:   {line}")
        caught = code != 0 and any(expected[label] in line for line in lines)
        print(f"channel_test: {label}: exit {code}, {'failed as expected' if caught else 'NOT caught'}")
        misses += not caught
    print(f"channel_test: {'PASS' if misses == 0 else 'FAIL'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
