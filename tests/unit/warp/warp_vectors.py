#!/usr/bin/env python3
# Warp unit test vectors

import argparse
import random
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))

import ofe_model as model  # noqa: E402

# Flows that put the sample on or past the buffer edge before saturation
EXTREME_FLOWS = (-16384, 16383, -16383, -16896, 16896, -32666, 32666, -1024, 1023, -1, 0, 1)

# name, frames, flows, first_zero, lambda_theta, read_macro, latency, gap
CASES = (
    ("random", "random", "random", 0, 1475, 0, 8, 20),
    ("margin", "maxgrad", "margin", 0, 65535, 1, 9, 0),
    ("smooth", "smooth", "true", 0, 1475, 0, 11, 5),
    ("edges", "edges", "extreme", 0, None, 1, 6, 0),
    ("zero", "smooth", "zero", 1, 1475, 0, 8, 13),
    ("flat", "flat", "random", 0, None, 1, 7, 3),
    ("zero_maxgrad", "maxgrad", "zero", 1, 65535, 0, 10, 0),
    ("random_full", "random", "full", 0, None, 1, 10, 0),
)


def make_flows(kind, rng, true_flow):
    if kind == "zero":
        return [0] * model.PIXELS, [0] * model.PIXELS
    if kind == "random":
        return ([model.random_flow(rng) for _ in range(model.PIXELS)],
                [model.random_flow(rng) for _ in range(model.PIXELS)])
    if kind == "full":
        return ([rng.randrange(-16384, 16384) for _ in range(model.PIXELS)],
                [rng.randrange(-16384, 16384) for _ in range(model.PIXELS)])
    if kind == "extreme":
        return ([rng.choice(EXTREME_FLOWS) for _ in range(model.PIXELS)],
                [rng.choice(EXTREME_FLOWS) for _ in range(model.PIXELS)])
    if kind == "margin":
        return model.make_initial_flow(rng, None)
    return model.make_initial_flow(rng, true_flow)


def make_state(rng, flows, zero):
    state = model.State()
    if zero:
        return state

    # Saturate the flow as the intake does, and fill every other field
    state.u1 = [model.sat(value, 15) for value in flows[0]]
    state.u2 = [model.sat(value, 15) for value in flows[1]]
    for name in ("pu1", "pu2", "pv1", "pv2", "gx", "gy"):
        setattr(state, name, [rng.randrange(-1024, 1024) for _ in range(model.PIXELS)])
    state.rho0 = [rng.randrange(-32768, 32768) for _ in range(model.PIXELS)]
    state.thr = [rng.randrange(65536) for _ in range(model.PIXELS)]
    return state


def coverage(state, first, buffer, lambda_theta):
    tally = dict.fromkeys(("left edge", "right edge", "top edge", "bottom edge", "word wrap",
                           "full-scale gradient", "negative gradient tie", "negative rho0 tie",
                           "thr saturated"), 0)
    for y in range(model.HEIGHT):
        for x in range(model.WIDTH):
            index = y * model.WIDTH + x
            u1, u2 = state.u1[index], state.u2[index]
            sample_x, sample_y = model.sample_position(x, y, u1, u2)
            x0, fx, y0, fy = sample_x >> 10, sample_x & 1023, sample_y >> 10, sample_y & 1023
            tally["left edge"] += x0 == 0
            tally["right edge"] += x0 == model.BUFFER_WIDTH - 2
            tally["top edge"] += y0 == 0
            tally["bottom edge"] += y0 == model.BUFFER_HEIGHT - 2
            tally["word wrap"] += x0 % 8 == 7

            # Find the rounding ties of the gradients and of rho0
            a, b = buffer[y0][x0], buffer[y0][x0 + 1]
            c, d = buffer[y0 + 1][x0], buffer[y0 + 1][x0 + 1]
            sums = ((b - a) * (1024 - fy) + (d - c) * fy, (c - a) * (1024 - fx) + (d - b) * fx)
            tally["negative gradient tie"] += sum(s < 0 and s % 256 == 128 for s in sums)
            gx, gy, rho0, thr = model.warp_pixel(first, buffer, x, y, u1, u2, lambda_theta)
            tally["full-scale gradient"] += abs(gx) == 1020 or abs(gy) == 1020
            top = a * 1024 + (b - a) * fx
            bottom = c * 1024 + (d - c) * fx
            r12 = model.rshift(top * 1024 + (bottom - top) * fy, 8) - first[y][x] * 4096 - gx * u1 - gy * u2
            tally["negative rho0 tie"] += r12 < 0 and r12 % 2048 == 1024
            tally["thr saturated"] += thr == 65535
    return tally


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def frame_words(rows):
    words = []
    for row in rows:
        for start in range(0, len(row), 8):
            words.append(sum(pixel << (8 * lane) for lane, pixel in enumerate(row[start:start + 8])))
    return words


def main():
    parser = argparse.ArgumentParser(description="write warp unit test vectors")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    listing = []

    for number, (name, frames, flow_kind, zero, lambda_theta, read_macro, latency, gap) in enumerate(CASES):
        seed = args.seed * 100 + number
        rng = random.Random(seed)
        first, buffer, true_flow = model.make_frames(frames, seed)
        if lambda_theta is None:
            lambda_theta = rng.randrange(1 << 16)
        state = make_state(rng, make_flows(flow_kind, rng, true_flow), zero)
        params = model.Parameters(lambda_theta=lambda_theta)

        # Expected words from the model's warp pass
        expected = model.warp(state, first, buffer, params)
        unloaded = state.words()
        if zero:
            unloaded = [[rng.getrandbits(256) for _ in range(model.WORDS_PER_TILE)] for _ in range(model.TILES)]

        directory = out / f"{number:02d}"
        directory.mkdir(exist_ok=True)
        write_lines(directory / "frame0.hex", frame_words(first), 16)
        write_lines(directory / "frame1.hex", frame_words(buffer), 16)
        write_lines(directory / "state_in.hex", [word for memory in unloaded for word in memory], 64)
        write_lines(directory / "expect.hex", [word for memory in expected.words() for word in memory], 64)
        listing.append(f"{number:02d} {name} {lambda_theta} {zero} {read_macro} {1 - read_macro} {latency} {gap}")

        tally = coverage(state, first, buffer, lambda_theta)
        reached = ", ".join(f"{key} {value}" for key, value in tally.items())
        print(f"vectors {name}: {frames} frames, {flow_kind} flow, lambda_theta {lambda_theta}, {reached} "
              f"({time.time() - started:.1f} s)", flush=True)

    with open(out / "cases.txt", "w") as handle:
        handle.write("\n".join(listing) + "\n")
    print(f"vectors: {len(listing)} cases written to {out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
