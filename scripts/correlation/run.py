#!/usr/bin/env python3
"""Flow to sign-off slack correlation of one level, endpoint by endpoint."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import compare  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
SLACKS = ROOT / "scripts/correlation/endpoint_slacks.tcl"
CORNERS = {"slow": "SS", "fast": "FF"}
CLEAN_ENV = {"FLOW_HOME": "/opt/orfs/flow", "PDK_ROOT": "/opt/pdk", "PYTHON_EXE": "/opt/eda/bin/python3"}


def progress(text):
    print(f"correlation: {text}", flush=True)


def fail(text):
    print(f"correlation: FAIL: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def signoff_inputs(folder):
    """Libraries, layout, SPEF and constraints of each corner, as sign-off's timer script reads them."""
    if not (folder / "report.json").is_file():
        fail(f"{folder} has no report.json, so its run has not finished")
    inputs = {}
    for corner, view in CORNERS.items():
        script = folder / "timing/func" / view / "sta.tcl"
        if not script.is_file():
            fail(f"missing input {script}")
        text = script.read_text()
        found = {}
        for name in ("libs", "odb", "spef", "sdc"):
            match = re.search(rf"^set ::so::{name} (.*)$", text, re.M)
            if not match:
                fail(f"{script}: no line sets ::so::{name}")
            value = match.group(1)
            if value.startswith("[list"):
                found[name] = re.findall(r'"([^"]*)"', value)
            else:
                found[name] = value.strip('"')
        if len(found["sdc"]) != 1:
            fail(f"{script}: expected one constraints file, found {len(found['sdc'])}")
        for path in found["libs"] + [found["odb"], found["spef"]]:
            if not Path(path).is_file():
                fail(f"missing input {path}, named by {script}")
        found["table"] = script.parent / "sta.tsv"
        inputs[corner] = found
    return inputs


def experiments(level, build, signoff, correction):
    """Each run: the timer, its corners and the settings that endpoint_slacks.tcl reads."""
    flow_spef = str(build / "6_final.spef")
    sdc = str(ROOT / os.path.relpath(signoff["slow"]["sdc"][0], "/work/main")) \
        if signoff["slow"]["sdc"][0].startswith("/work/main/") else signoff["slow"]["sdc"][0]
    layout = str(build / "6_final.odb")
    runs = {}

    # Flow as released: both corners in one session, flow libraries, flow SPEF
    runs["flow"] = ("router", "slow fast", {"CORRELATION_FLOW_LIBS": "1", "CORRELATION_DB": layout,
                                            "CORRELATION_SPEF_slow": flow_spef, "CORRELATION_SPEF_fast": flow_spef})
    for corner in CORNERS:
        libraries = " ".join(signoff[corner]["libs"])
        # Sign-off reads its own copies of some of the kit's files; the flow reads the kit's
        kit_libraries = " ".join(re.sub(r"^.*/liberty(/opt/orfs/)", r"\1", path) for path in signoff[corner]["libs"])
        # One corner a session, otherwise as the flow
        runs[f"flow_single_{corner}"] = ("router", corner, {
            "CORRELATION_FLOW_LIBS": "1", "CORRELATION_DB": layout, f"CORRELATION_SPEF_{corner}": flow_spef})
        # Router's timer on sign-off's libraries and SPEF
        runs[f"router_signoff_{corner}"] = ("router", corner, {
            f"CORRELATION_LIBS_{corner}": libraries, "CORRELATION_DB": layout,
            f"CORRELATION_SPEF_{corner}": signoff[corner]["spef"]})
        # Sign-off's timer on the flow's SPEF
        runs[f"openroad_flow_spef_{corner}"] = ("openroad", corner, {
            f"CORRELATION_LIBS_{corner}": libraries, "CORRELATION_DB": signoff[corner]["odb"],
            f"CORRELATION_SPEF_{corner}": flow_spef, "CORRELATION_SIGNOFF_CHECKS": "1"})
        # Sign-off's timer on its own inputs, which must give sign-off's slacks
        runs[f"openroad_signoff_{corner}"] = ("openroad", corner, {
            f"CORRELATION_LIBS_{corner}": libraries, "CORRELATION_DB": signoff[corner]["odb"],
            f"CORRELATION_SPEF_{corner}": signoff[corner]["spef"], "CORRELATION_SIGNOFF_CHECKS": "1"})
        # Sign-off's timer on the flow's libraries and sign-off's SPEF
        runs[f"openroad_flow_libs_{corner}"] = ("openroad", corner, {
            f"CORRELATION_LIBS_{corner}": kit_libraries, "CORRELATION_DB": signoff[corner]["odb"],
            f"CORRELATION_SPEF_{corner}": signoff[corner]["spef"], "CORRELATION_SIGNOFF_CHECKS": "1"})
    # Flow with the correction: extraction after it, both corners in one session and one a session
    if correction:
        extracted = str(build.parent / "correlation" / level / "corrected.spef")
        runs["corrected"] = ("router", "slow fast", {
            "CORRELATION_FLOW_LIBS": "1", "CORRELATION_DB": layout, "CORRELATION_CORRECTION": correction,
            "CORRELATION_EXTRACTED": extracted})
        for corner in CORNERS:
            runs[f"corrected_single_{corner}"] = ("router", corner, {
                "CORRELATION_FLOW_LIBS": "1", "CORRELATION_DB": layout, "CORRELATION_CORRECTION": correction,
                "CORRELATION_EXTRACTED": extracted.replace(".spef", f"_{corner}.spef")})
    for name, (_, _, settings) in runs.items():
        settings["CORRELATION_SDC"] = sdc
    return runs


def run(name, tool, corners, settings, level, out, force):
    table = out / f"{name}.tsv"
    if table.is_file() and not force:
        progress(f"{name}: kept {table}")
        return name, 0
    settings = dict(settings, CORRELATION_CORNERS=corners, CORRELATION_OUT=str(table))
    log = out / f"{name}.log"
    if tool == "router":
        # make tcl logs by script name, so each run gets a script of its own
        script = out / f"{name}.tcl"
        script.write_text(f"source {SLACKS}\n")
        environment = dict(CLEAN_ENV, PATH=os.environ["PATH"], HOME=os.environ["HOME"], THREADS="1", **settings)
        command = ["make", "-s", "tcl", f"LEVEL={level}", f"SCRIPT={script}"]
    else:
        environment = dict(os.environ, **settings)
        command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(SLACKS)]
    progress(f"{name}: running the {tool} on {corners}")
    with open(log, "w") as handle:
        code = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    if code or not table.is_file():
        tail = log.read_text().splitlines()[-5:]
        progress(f"{name}: FAILED with exit code {code}; last lines of {log}:")
        for line in tail:
            progress(f"  {line}")
        return name, code or 1
    progress(f"{name}: wrote {table}")
    return name, 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="level name under the build folder, e.g. ofe_tile")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off run folder of that layout")
    parser.add_argument("--build", type=Path, help="folder of 6_final.odb and .spef; build/LEVEL by default")
    parser.add_argument("--correction", default="", help="Tcl file that the corrected runs source before extraction")
    parser.add_argument("--only", nargs="*", help="names of the runs to make")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--force", action="store_true", help="run again where a table exists")
    arguments = parser.parse_args()

    build = (arguments.build or ROOT / "build" / arguments.level).resolve()
    for name in ("6_final.odb", "6_final.spef"):
        if not (build / name).is_file():
            fail(f"missing input {build / name}")
    signoff = signoff_inputs(arguments.signoff.resolve())
    out = ROOT / "build/correlation" / arguments.level
    out.mkdir(parents=True, exist_ok=True)
    correction = str(Path(arguments.correction).resolve()) if arguments.correction else ""
    runs = experiments(arguments.level, build, signoff, correction)
    chosen = arguments.only if arguments.only else list(runs)
    unknown = [name for name in chosen if name not in runs]
    if unknown:
        fail(f"no run named {' '.join(unknown)}; the runs are {' '.join(runs)}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda name: run(name, *runs[name], arguments.level, out, arguments.force), chosen))
    failed = [name for name, code in results if code]
    if failed:
        fail(f"runs failed: {' '.join(failed)}")

    (out / "inputs.json").write_text(json.dumps({"build": str(build), "signoff": str(arguments.signoff),
                                                 "runs": {name: runs[name] for name in chosen}}, indent=1))
    progress(f"tables in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
