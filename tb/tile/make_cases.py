#!/usr/bin/env python3
# Tile bench cases

import argparse
import contextlib
import io
import math
import random
import shlex
import sys
import tempfile
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import ofe_model as model

FLOW_LIMIT = 1 << 14
DUAL_LIMIT = 1 << 10
GRADIENT_EDGES = (-1024, -1020, -1, 1, 1020, 1023)
FLOW_EDGES = (-FLOW_LIMIT, -FLOW_LIMIT + 1, FLOW_LIMIT - 2, FLOW_LIMIT - 1)


def smooth_flow(x, y, phase):
    u1 = 2600 * math.sin(x / 11.0 + phase) + 900 * math.cos(y / 6.0)
    u2 = -1800 * math.cos(x / 15.0 + y / 9.0 + phase)
    return int(u1), int(u2)


def warp_threshold(gx, gy, lambda_theta):
    return model.usat(model.rshift(lambda_theta * (gx * gx + gy * gy), 19), 16)


def make_pixel(rng, x, y, lambda_theta, phase):
    band = y // 16

    # Smooth flow with small duals, so the projection stays idle
    if band == 0:
        u1, u2 = smooth_flow(x, y, phase)
        u1 += rng.randrange(-40, 41)
        u2 += rng.randrange(-40, 41)
        duals = [rng.randrange(-150, 151) for _ in range(4)]
        gx, gy = rng.randrange(-300, 301), rng.randrange(-300, 301)
        thr = warp_threshold(gx, gy, lambda_theta)

    # Rough flow and full-range duals, so the projection is active
    elif band == 1:
        u1, u2 = rng.randrange(-FLOW_LIMIT, FLOW_LIMIT), rng.randrange(-FLOW_LIMIT, FLOW_LIMIT)
        duals = [rng.randrange(-DUAL_LIMIT, DUAL_LIMIT) for _ in range(4)]
        gx, gy = rng.randrange(-1024, 1024), rng.randrange(-1024, 1024)
        thr = rng.randrange(1 << 16)

    # Flow and gradients at the ends of their ranges, with flat pixels among them
    elif band == 2:
        u1, u2 = rng.choice(FLOW_EDGES), rng.choice(FLOW_EDGES)
        duals = [rng.choice((-DUAL_LIMIT, DUAL_LIMIT - 1, rng.randrange(-DUAL_LIMIT, DUAL_LIMIT))) for _ in range(4)]
        if rng.random() < 0.25:
            gx = gy = 0
        else:
            gx, gy = rng.choice(GRADIENT_EDGES), rng.choice(GRADIENT_EDGES)
        thr = warp_threshold(gx, gy, lambda_theta) if rng.random() < 0.5 else rng.randrange(1 << 16)

    # Smooth flow near the flow limit, so the flow step saturates
    else:
        u1, u2 = smooth_flow(x, y, phase)
        u1 = model.sat(u1 * 6, 15)
        u2 = model.sat(u2 * 9, 15)
        duals = [rng.randrange(-512, 513) for _ in range(4)]
        gx, gy = (0, 0) if rng.random() < 0.2 else (rng.randrange(-64, 65), rng.randrange(-64, 65))
        thr = warp_threshold(gx, gy, lambda_theta)

    # Aim the data term at one of the three thresholding cases
    limit = thr * 2048
    pick = rng.randrange(3)
    if pick == 0:
        rho = rng.randrange(-limit, limit + 1)
    elif pick == 1:
        rho = -limit - rng.randrange(1, 1 << 22)
    else:
        rho = limit + rng.randrange(1, 1 << 22)
    rho0 = model.sat(model.rshift(rho - gx * u1 - gy * u2, 11), 16)

    return {"u1": model.sat(u1, 15), "u2": model.sat(u2, 15), "pu1": duals[0], "pu2": duals[1],
            "pv1": duals[2], "pv2": duals[3], "gx": gx, "gy": gy, "rho0": rho0, "thr": thr}


def make_window(seed, lambda_theta):
    rng = random.Random(seed)
    phase = rng.uniform(0.0, 2 * math.pi)
    state = model.State()
    for y in range(model.HEIGHT):
        for x in range(model.WIDTH):
            state.set_pixel(x, y, make_pixel(rng, x, y, lambda_theta, phase))
    return state


def projected(u, u_east, u_south, p1, p2, last_col, last_row, tau_theta):
    q1 = 0 if last_col else model.sat(p1 + model.rshift(tau_theta * (u_east - u), 14), 14)
    q2 = 0 if last_row else model.sat(p2 + model.rshift(tau_theta * (u_south - u), 14), 14)
    return q1 * q1 + q2 * q2 > 1 << 18


def tally(state, new, tile, params):
    counts = {"projected": 0, "below": 0, "above": 0, "inside": 0, "flat": 0, "flow saturated": 0}
    for y in range(model.HEIGHT):
        for x in range(model.STRIPE * tile, model.STRIPE * tile + model.STRIPE):
            pixel = state.pixel(x, y)
            east = state.pixel(min(x + 1, model.WIDTH - 1), y)
            south = state.pixel(x, min(y + 1, model.HEIGHT - 1))
            last_col, last_row = x == model.WIDTH - 1, y == model.HEIGHT - 1
            for flow, p1, p2 in (("u1", "pu1", "pu2"), ("u2", "pv1", "pv2")):
                if projected(pixel[flow], east[flow], south[flow], pixel[p1], pixel[p2], last_col, last_row,
                             params.tau_theta):
                    counts["projected"] += 1
            counts[model.threshold_case(pixel["u1"], pixel["u2"], pixel["gx"], pixel["gy"], pixel["rho0"],
                                        pixel["thr"])] += 1
            result = new.pixel(x, y)
            if any(abs(result[flow]) >= FLOW_LIMIT - 1 for flow in ("u1", "u2")):
                counts["flow saturated"] += 1
    return ", ".join(f"{name} {count}" for name, count in counts.items())


def west_link(state, tile, y):
    pixel = state.pixel(model.STRIPE * tile - 1, y)
    return model.to_unsigned(pixel["pu1"], 11) | model.to_unsigned(pixel["pv1"], 11) << 11


def east_link(state, tile, y):
    pixel = state.pixel(model.STRIPE * tile + model.STRIPE, y)
    return model.to_unsigned(pixel["u1"], 15) | model.to_unsigned(pixel["u2"], 15) << 15


def write_lines(path, header, comment, values, digits):
    with open(path, "w") as handle:
        handle.write(f"// generated by {header}\n")
        handle.write(f"// {comment}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def check_cases(folder):
    cases = sorted(path for path in Path(folder).glob("tile_*") if (path / "settings.hex").exists())
    if not cases:
        print(f"no tile cases found in {folder}", flush=True)
        return 1
    stale = 0
    for case in cases:
        with open(case / "settings.hex") as handle:
            command = shlex.split(handle.readline().split("generated by ", 1)[1])
        with tempfile.TemporaryDirectory(prefix="tile_case_") as scratch:
            with contextlib.redirect_stdout(io.StringIO()):
                main(command[1:] + ["--out-dir", scratch])
            stored = {path.name for path in case.iterdir()}
            written = {path.name for path in Path(scratch).iterdir()}
            differing = sorted(stored ^ written)
            differing += sorted(name for name in stored & written
                                if (case / name).read_bytes() != (Path(scratch) / name).read_bytes())
            if differing:
                stale += 1
                print(f"{case.name}: stale, {', '.join(differing)} not as its command writes them", flush=True)
            else:
                print(f"{case.name}: {len(stored)} files regenerate unchanged", flush=True)
    return 1 if stale else 0


def main(argv=None):
    if argv is None:
        argv = sys.argv[1:]
    if argv[:1] == ["--check"]:
        return check_cases(argv[1] if len(argv) > 1 else REPOSITORY / "tests" / "cases")

    parser = argparse.ArgumentParser(description="write the tile bench's cases from the reference model; "
                                                 "--check [FOLDER] regenerates the stored cases and compares them")
    parser.add_argument("--name", required=True, help="case folder under tests/cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tiles", default="5", help="comma-separated tiles to write files for")
    parser.add_argument("--iterations", type=int, default=4)
    parser.add_argument("--tau-theta", type=int, default=model.Parameters.tau_theta)
    parser.add_argument("--theta", type=int, default=model.Parameters.theta)
    parser.add_argument("--lambda-theta", type=int, default=model.Parameters.lambda_theta)
    parser.add_argument("--out-dir", help="write here instead of tests/cases/NAME")
    args = parser.parse_args(argv)

    started = time.time()
    tiles = [int(tile) for tile in args.tiles.split(",")]
    header = (f"tb/tile/make_cases.py --name {args.name} --seed {args.seed} --tiles {args.tiles} "
              f"--iterations {args.iterations} --tau-theta {args.tau_theta} --theta {args.theta} "
              f"--lambda-theta {args.lambda_theta}")
    directory = Path(args.out_dir) if args.out_dir else REPOSITORY / "tests" / "cases" / args.name
    directory.mkdir(parents=True, exist_ok=True)
    params = model.Parameters(args.tau_theta, args.theta, args.lambda_theta, 1, args.iterations, 0)
    params.check()

    # Iterate the whole window
    states = [make_window(args.seed, args.lambda_theta)]
    for iteration in range(args.iterations):
        states.append(model.iterate(states[-1], params))
        print(f"{args.name}: iteration {iteration + 1} of {args.iterations} done ({time.time() - started:.1f} s)",
              flush=True)

    # Write the parameters
    write_lines(directory / "settings.hex", header, "TAU_THETA THETA LAMBDA_THETA ITERATIONS",
                [args.tau_theta, args.theta, args.lambda_theta, args.iterations], 4)

    # Write each tile's words and the links of its neighbours
    border_rng = random.Random(args.seed + 1000)
    for tile in tiles:
        words = [word for state in states for word in state.words()[tile]]
        write_lines(directory / f"tile{tile:02d}_state.hex", header,
                    f"tile {tile}: 256 start words, then 256 new words after each iteration", words, 64)

        rows = range(model.HEIGHT)
        if tile > 0:
            west = [west_link(state, tile, y) for state in states[1:] for y in rows]
            comment = f"tile {tile}: new {{pv1, pu1}} of column {8 * tile - 1}, row by row after each iteration"
        else:
            west = [border_rng.randrange(1 << 22) for _ in range(args.iterations * model.HEIGHT)]
            comment = "tile 0: random words, which the tile must ignore"
        write_lines(directory / f"tile{tile:02d}_west.hex", header, comment, west, 6)

        if tile < model.TILES - 1:
            east = [east_link(state, tile, y) for state in states[:-1] for y in rows]
            comment = f"tile {tile}: {{u2, u1}} of column {8 * tile + 8}, row by row at the start of each iteration"
        else:
            east = [border_rng.randrange(1 << 30) for _ in range(args.iterations * model.HEIGHT)]
            comment = "tile 11: random words, which the tile must ignore"
        write_lines(directory / f"tile{tile:02d}_east.hex", header, comment, east, 8)

        for iteration in range(args.iterations):
            print(f"{args.name}: tile {tile}, iteration {iteration + 1}: "
                  f"{tally(states[iteration], states[iteration + 1], tile, params)}", flush=True)

    print(f"{args.name}: written to {directory} ({time.time() - started:.1f} s)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
