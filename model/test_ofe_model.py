#!/usr/bin/env python3
# Reference model unit tests

import contextlib
import importlib.util
import io
import itertools
import math
import random
import shutil
import sys
import tempfile
import time
from fractions import Fraction
from pathlib import Path

import numpy as np

MODEL_PATH = Path(__file__).resolve().parent / "ofe_model.py"
CASES = MODEL_PATH.parent.parent / "tests" / "cases"


def load_model(name):
    spec = importlib.util.spec_from_file_location(name, MODEL_PATH)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


model = load_model("ofe_model")


def rshift_toward_zero(a, k):
    if k <= 0:
        return a << -k
    half = (1 << (k - 1)) - 1
    if a >= 0:
        return (a + half) >> k
    return -((half - a) >> k)


# Shared checks

def check_rounding(rshift):
    directed = [
        (1, 1, 1), (-1, 1, -1), (3, 1, 2), (-3, 1, -2),
        (2, 2, 1), (-2, 2, -1), (6, 2, 2), (-6, 2, -2),
        (5, 2, 1), (-5, 2, -1), (7, 2, 2), (-7, 2, -2),
        (0, 3, 0), (3, 0, 3), (3, -2, 12), (-3, -2, -12),
    ]
    for a, k, expected in directed:
        assert rshift(a, k) == expected, f"rshift({a}, {k}) = {rshift(a, k)}, expected {expected}"

    # Compare with exact rounding, half away from zero
    for k in range(1, 12):
        for a in range(-5000, 5001):
            exact = Fraction(a, 1 << k)
            magnitude = math.floor(abs(exact) + Fraction(1, 2))
            expected = magnitude if a >= 0 else -magnitude
            assert rshift(a, k) == expected, f"rshift({a}, {k}) = {rshift(a, k)}, expected {expected}"


def compare_case(module, name):
    first, buffer, params, initial_flow = module.load_case(CASES / name)
    state, beats = module.run_job(first, buffer, params, initial_flow)
    expected_beats = module.read_hex(CASES / name / "flow_out.hex")
    expected_words = module.read_hex(CASES / name / "state_out.hex")
    words = [word for memory in state.words() for word in memory]
    assert len(expected_beats) == module.FLOW_BEATS, f"{name}: flow_out.hex has {len(expected_beats)} beats"
    assert len(expected_words) == module.TILES * module.WORDS_PER_TILE, f"{name}: state_out.hex is short"
    beat_misses = sum(got != want for got, want in zip(beats, expected_beats))
    word_misses = sum(got != want for got, want in zip(words, expected_words))
    return beat_misses, word_misses


# Arithmetic

def test_rshift_ties():
    check_rounding(model.rshift)


def test_saturation_after_rounding():
    # A tie at full scale rounds away from zero and then saturates, never wraps
    assert model.flow_step(16383, 0, 1, 0, 0, 16384) == 16383
    assert model.flow_step(-16384, 0, -1, 0, 0, 16384) == -16384
    assert model.flow_step(16383, 1023, 1023, -1024, -1024, 65535) == 16383
    assert model.flow_step(-16384, -1024, -1024, 1023, 1023, 65535) == -16384

    # Saturated q keeps its sign through the projection
    p1, p2 = model.dual_step(-16384, 16383, -16384, 1023, 0, False, False, 65535)
    assert p1 == 512 and p2 == 0, (p1, p2)
    p1, p2 = model.dual_step(16383, -16384, -16384, -1024, -1024, False, False, 65535)
    assert p1 == p2 and -363 <= p1 <= -361, (p1, p2)

    # The threshold saturates at full-scale gradient
    assert model.usat(model.rshift(65535 * 2 * 1020 * 1020, 19), 16) == 65535

    # w saturates at s22.20 in the middle thresholding case
    v1, v2 = model.threshold_step(0, 0, 1, 0, 32767, 65535, 1475)
    assert (v1, v2) == (-512, 0), (v1, v2)
    v1, v2 = model.threshold_step(0, 0, 1, 0, -32768, 65535, 1475)
    assert (v1, v2) == (512, 0), (v1, v2)


def test_rsqrt_table():
    assert len(model.RSQRT_TABLE) == 48
    for index, value in enumerate(model.RSQRT_TABLE, start=16):
        assert value == math.floor(2 ** 16 / math.sqrt((index + 0.5) / 16) + 0.5), index
        assert 0 < value < 1 << 17


def test_rsqrt_accuracy():
    table = np.array(model.RSQRT_TABLE, dtype=np.int64)
    worst = 0.0
    worst_m = 0

    # Every normalised mantissa, in exact int64 arithmetic
    for index in range(16, 64):
        m = np.arange(index << 18, (index + 1) << 18, dtype=np.int64)
        y0 = table[index - 16]
        a = (y0 * y0 + (1 << 15)) >> 16
        b = (m * a + (1 << 15)) >> 16
        c = 3 * (1 << 22) - b
        assert (c > 0).all(), f"c <= 0 in table interval {index}"
        y = (y0 * c + (1 << 22)) >> 23
        assert (y < 1 << 17).all()
        error = np.abs(y * np.sqrt(m.astype(np.float64)) / 2 ** 27 - 1)
        position = int(np.argmax(error))
        if error[position] > worst:
            worst = float(error[position])
            worst_m = int(m[position])

        # The plain model agrees with the vector form
        for probe in (0, 1, len(m) // 2, len(m) - 1):
            assert model.rsqrt(int(m[probe]), 22) == (int(y[probe]), 0)

    print(f"  rsqrt worst relative error over every mantissa {worst:.3e} ({-math.log2(worst):.2f} bits) at m = {worst_m:#x}")

    # Random inputs over both uses, including the truncated long inputs of the projection
    rng = random.Random(7)
    worst_random = 0.0
    for frac, largest in ((18, 1 << 27), (4, 2 * 1024 * 1024)):
        for _ in range(1 << 15):
            x = rng.randint(1, largest)
            y, e = model.rsqrt(x, frac)
            exact = 1 / math.sqrt(x * 2.0 ** -frac)
            worst_random = max(worst_random, abs(y * 2.0 ** (-16 - e) / exact - 1))
    print(f"  rsqrt worst relative error over 2**16 random inputs {worst_random:.3e} ({-math.log2(worst_random):.2f} bits)")
    assert worst < 3.8e-4 and worst_random < 3.8e-4


# Warp pass

def test_clamp_keeps_patch_inside():
    engaged = 0
    for x in range(model.WIDTH):
        for u1 in range(-16384, 16384):
            sample_x, _ = model.sample_position(x, 0, u1, 0)
            assert 0 <= sample_x >> 10 and (sample_x >> 10) + 1 < model.BUFFER_WIDTH, (x, u1)
            engaged += sample_x != (x + model.MARGIN) * 1024 + u1
    for y in range(model.HEIGHT):
        for u2 in range(-16384, 16384):
            _, sample_y = model.sample_position(0, y, 0, u2)
            assert 0 <= sample_y >> 10 and (sample_y >> 10) + 1 < model.BUFFER_HEIGHT, (y, u2)
            engaged += sample_y != (y + model.MARGIN) * 1024 + u2
    print(f"  clamp engaged for {engaged} in-range flows")

    # Flows beyond the margin, as offered before intake saturation, are clamped
    for flow in (16896, 32666, -16896, -32666):
        sample_x, sample_y = model.sample_position(0 if flow < 0 else 95, 0 if flow < 0 else 63, flow, flow)
        assert sample_x in (0, model.X_LIMIT) and sample_y in (0, model.Y_LIMIT)


def test_full_scale_gradient_at_margin():
    largest = 0
    full_scale = 0
    for u1, u2 in itertools.product((-16384, 16383), repeat=2):
        sample_x, sample_y = model.sample_position(0, 0, u1, u2)
        x0, y0 = sample_x >> 10, sample_y >> 10
        for a, b, c, d in itertools.product((0, 255), repeat=4):
            buffer = [[0] * model.BUFFER_WIDTH for _ in range(model.BUFFER_HEIGHT)]
            buffer[y0][x0], buffer[y0][x0 + 1], buffer[y0 + 1][x0], buffer[y0 + 1][x0 + 1] = a, b, c, d
            for level in (0, 255):
                gx, gy, rho0, thr = model.warp_pixel([[level]], buffer, 0, 0, u1, u2, 1475)
                largest = max(largest, abs(rho0))
                if abs(gx) == abs(gy) == 1020:
                    full_scale += 1
                    assert thr == 5854, thr
                    assert abs(rho0) >= 2 * 7905, rho0
    print(f"  {full_scale} patches at gx = gy = 255 px, largest rho0 {largest / 2} px at 16 px flow, thr 2927.0 px")
    assert full_scale > 0

    # Both exceed the old 14-bit and 10-bit fields and fit the 16-bit ones without saturating
    assert 8191 < largest < 32767 and largest <= 2 * 8415
    fields = {name: 0 for name in model.FIELD_NAMES}
    fields.update({"u1": -16384, "u2": -16384, "gx": 1020, "gy": 1020, "rho0": 2 * 8415, "thr": 5854})
    assert model.unpack_pixel(model.pack_pixel(fields)) == fields


# Iteration

def test_iteration_directed():
    # A 1 px bump in u1 at (10, 10), tau/theta 1.0 and theta 0.25
    params = model.Parameters(tau_theta=8192, theta=16384, lambda_theta=1475)
    state = model.State()
    centre = 10 * model.WIDTH + 10
    state.u1[centre] = 1024
    new = model.iterate(state, params)

    assert new.pu1[centre - 1] == 512 and new.pu2[centre - model.WIDTH] == 512
    y, e = model.rsqrt(2 * 512 * 512, 18)
    projected = model.rshift(-512 * y, 16 + e)
    assert new.pu1[centre] == new.pu2[centre] == projected, (new.pu1[centre], projected)
    divergence = 2 * projected - 512 - 512
    assert new.u1[centre] == 1024 + model.rshift(16384 * divergence, 15)
    assert new.u1[centre + 1] == model.rshift(16384 * -projected, 15)
    assert all(value == 0 for value in new.u2 + new.pv1 + new.pv2)
    print(f"  projected dual {projected}, new centre flow {new.u1[centre]}")


def test_window_borders():
    rng = random.Random(3)
    params = model.Parameters()
    state = model.State()
    state.u1 = [rng.randrange(-16384, 16384) for _ in range(model.PIXELS)]
    state.u2 = [rng.randrange(-16384, 16384) for _ in range(model.PIXELS)]
    state.pu1 = [rng.randrange(-512, 513) for _ in range(model.PIXELS)]
    state.pv2 = [rng.randrange(-512, 513) for _ in range(model.PIXELS)]
    new = model.iterate(state, params)
    for y in range(model.HEIGHT):
        index = y * model.WIDTH + model.WIDTH - 1
        assert new.pu1[index] == 0 and new.pv1[index] == 0
    for x in range(model.WIDTH):
        index = (model.HEIGHT - 1) * model.WIDTH + x
        assert new.pu2[index] == 0 and new.pv2[index] == 0


def test_convergence():
    first, buffer, true_flow = model.make_frames("smooth", 11)
    params = model.Parameters(warps=4, iterations=20)
    state, _ = model.run_job(first, buffer, params)
    start = model.endpoint_error(model.State(), true_flow)
    final = model.endpoint_error(state, true_flow)
    print(f"  mean endpoint error {start:.3f} px at zero flow, {final:.3f} px after 4 x 20")
    assert final < 0.25 and final < start / 5


# Formats

def test_packing():
    rng = random.Random(5)
    for _ in range(2000):
        fields = {}
        for name, _, bits, signed in model.STATE_FIELDS:
            fields[name] = rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1)) if signed else rng.randrange(1 << bits)
        assert model.unpack_pixel(model.pack_pixel(fields)) == fields
    fields["thr"] = -1
    try:
        model.pack_pixel(fields)
    except ValueError:
        pass
    else:
        raise AssertionError("pack_pixel took a negative threshold")

    # Word address 4 * y + j of tile k holds columns 8k + 2j and 8k + 2j + 1
    state = model.State()
    state.u1 = list(range(model.PIXELS))
    words = state.words()
    low, high = model.unpack_word(words[5][4 * 7 + 2])
    assert model.unpack_pixel(low)["u1"] == 7 * model.WIDTH + 44
    assert model.unpack_pixel(high)["u1"] == 7 * model.WIDTH + 45
    assert model.State.from_words(words).u1 == state.u1

    # Flow beats go tile by tile, two a row
    beats = model.flow_beats(state.u1, [-value for value in state.u1])
    assert len(beats) == model.FLOW_BEATS
    assert beats[130] & 0xFFFF == model.WIDTH + 8
    assert model.to_signed(beats[130] >> 16, 16) == -(model.WIDTH + 8)
    assert model.to_signed(beats[131] >> 112, 16) == -(model.WIDTH + 15)
    assert model.flow_from_beats(beats)[0] == state.u1


def test_frame_beats():
    first, buffer, _ = model.make_frames("random", 9)
    assert len(model.frame_beats(first)) == model.FRAME0_BEATS
    assert len(model.frame_beats(buffer)) == model.FRAME1_BEATS
    assert model.frame_beats(first)[0] & 255 == first[0][0]
    assert model.frame_from_beats(model.frame_beats(buffer), model.BUFFER_WIDTH) == buffer


# Stored cases

def test_cases_match_model():
    names = sorted(path.name for path in CASES.iterdir() if (path / "params.hex").exists())
    assert names, "no cases found"
    for name in names:
        beat_misses, word_misses = compare_case(model, name)
        print(f"  case {name}: {beat_misses} flow beats and {word_misses} state words differ")
        assert beat_misses == 0 and word_misses == 0, f"case {name} differs from the model"


def test_wrong_rounding_is_caught():
    wrong = load_model("ofe_model_ties_toward_zero")
    wrong.rshift = rshift_toward_zero
    try:
        check_rounding(wrong.rshift)
    except AssertionError as error:
        print(f"  rounding check failed as expected: {error}")
    else:
        raise AssertionError("the rounding check passed a model with ties toward zero")
    for name in ("short", "ties"):
        beat_misses, word_misses = compare_case(wrong, name)
        print(f"  case {name} on that model: {beat_misses} flow beats and {word_misses} state words differ")
        assert beat_misses > 0 and word_misses > 0


def test_cases_regenerate():
    scratch = Path(tempfile.mkdtemp(prefix="ofe_model_cases_"))
    names = sorted(path.name for path in CASES.iterdir() if (path / "params.hex").exists())
    for name in names:
        with open(CASES / name / "params.hex") as handle:
            command = handle.readline().split("generated by ", 1)[1].split()
        assert command[:2] == ["model/ofe_model.py", "case"], command
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            model.main(command[1:] + ["--out-dir", str(scratch / name)])
        stored = sorted(path.name for path in (CASES / name).iterdir())
        written = sorted(path.name for path in (scratch / name).iterdir())
        assert stored == written, f"{name}: files {stored} against {written}"
        for file_name in stored:
            assert (CASES / name / file_name).read_bytes() == (scratch / name / file_name).read_bytes(), \
                f"{name}/{file_name} differs from a fresh run of its own command"
        print(f"  case {name}: {len(stored)} files regenerate unchanged")
    shutil.rmtree(scratch)


# Unit test vectors

def write_vectors(unit, count, scratch):
    path = scratch / f"{unit}.vec"
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        model.main(["vectors", unit, "--count", str(count), "--seed", "3", "--out", str(path)])
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by model/ofe_model.py vectors"), lines[0]
    return [line.split() for line in lines[1:]]


def field(value, low, bits):
    return model.to_signed(value >> low, bits)


def test_vectors():
    scratch = Path(tempfile.mkdtemp(prefix="ofe_model_vectors_"))

    # Reciprocal square root against floating point
    lines = write_vectors("rsqrt", 1000, scratch)
    assert len(lines) > 6144 + 1000
    worst = 0.0
    for x, frac, y, e in ([int(word, 16) for word in line] for line in lines):
        exponent = model.to_signed(e, 8)
        assert (y, exponent) == model.rsqrt(x, frac)
        worst = max(worst, abs(y * 2.0 ** (-16 - exponent) * math.sqrt(x * 2.0 ** -frac) - 1))
    assert worst < 3.8e-4
    print(f"  rsqrt: {len(lines)} lines, worst relative error {worst:.3e}")

    # Lane front end, decoded field by field
    lines = write_vectors("lane", 2000, scratch)
    reached = set()
    for line in lines:
        state, east, south, last_col, last_row, tau_theta, lambda_theta, duals, relaxed = (int(word, 16) for word in line)
        fields = model.unpack_pixel(state)
        east_flow = (field(east, 0, 15), field(east, 15, 15))
        south_flow = (field(south, 0, 15), field(south, 15, 15))
        new_duals, new_relaxed = model.lane_result(fields, east_flow, south_flow, bool(last_col), bool(last_row),
                                                   tau_theta, lambda_theta)
        assert new_duals == tuple(field(duals, 11 * lane, 11) for lane in range(4)), line
        assert new_relaxed == (field(relaxed, 0, 17), field(relaxed, 17, 17)), line
        reached.add(model.threshold_case(fields["u1"], fields["u2"], fields["gx"], fields["gy"], fields["rho0"],
                                         fields["thr"]))
        for u, p1, p2, index in (("u1", "pu1", "pu2", 0), ("u2", "pv1", "pv2", 1)):
            d1 = 0 if last_col else east_flow[index] - fields[u]
            d2 = 0 if last_row else south_flow[index] - fields[u]
            if (tau_theta * d1 < 0 and (-tau_theta * d1) % (1 << 14) == 1 << 13
                    or tau_theta * d2 < 0 and (-tau_theta * d2) % (1 << 14) == 1 << 13):
                reached.add("negative tie")
            q1 = model.sat(fields[p1] + model.rshift(tau_theta * d1, 14), 14)
            q2 = model.sat(fields[p2] + model.rshift(tau_theta * d2, 14), 14)
            if 8191 in (abs(q1), abs(q2)) or -8192 in (q1, q2):
                reached.add("dual saturated")
            q1 = 0 if last_col else q1
            q2 = 0 if last_row else q2
            reached.add("projected" if q1 * q1 + q2 * q2 > 1 << 18 else "unprojected")
    wanted = {"above", "below", "inside", "flat", "projected", "unprojected", "dual saturated", "negative tie"}
    print(f"  lane: {len(lines)} lines, reached {', '.join(sorted(reached))}")
    assert wanted <= reached, f"lane vectors miss {wanted - reached}"

    # Flow step
    lines = write_vectors("flow", 1000, scratch)
    saturated = 0
    for line in lines:
        v1, v2, own, west, north, theta, flow = (int(word, 16) for word in line)
        own = [field(own, 11 * lane, 11) for lane in range(4)]
        west = [field(west, 11 * lane, 11) for lane in range(4)]
        north = [field(north, 11 * lane, 11) for lane in range(4)]
        u1 = model.flow_step(field(v1, 0, 17), own[0], own[1], west[0], north[1], theta)
        u2 = model.flow_step(field(v2, 0, 17), own[2], own[3], west[2], north[3], theta)
        assert (u1, u2) == (field(flow, 0, 15), field(flow, 15, 15)), line
        saturated += u1 in (-16384, 16383) or u2 in (-16384, 16383)
    print(f"  flow: {len(lines)} lines, {saturated} saturate")
    assert 0 < saturated < len(lines)
    shutil.rmtree(scratch)


def test_case_coverage():
    counter = load_model("ofe_model_counting")
    exact = counter.rshift
    negative_ties = [0]

    def counting_rshift(a, k):
        if k > 0 and a < 0 and (-a) % (1 << k) == 1 << (k - 1):
            negative_ties[0] += 1
        return exact(a, k)

    counter.rshift = counting_rshift
    for name in ("workload", "ties"):
        negative_ties[0] = 0
        first, buffer, params, initial_flow = counter.load_case(CASES / name)
        counter.run_job(first, buffer, params, initial_flow)
        print(f"  case {name}: {negative_ties[0]} negative ties")
        assert negative_ties[0] > 0

    # The first warp pass of the edges case samples at the buffer edge with full-scale gradients
    first, buffer, params, initial_flow = model.load_case(CASES / "edges")
    at_edge = 0
    full_scale = 0
    for y in range(model.HEIGHT):
        for x in range(model.WIDTH):
            index = y * model.WIDTH + x
            u1 = model.sat(initial_flow[0][index], 15)
            u2 = model.sat(initial_flow[1][index], 15)
            sample_x, sample_y = model.sample_position(x, y, u1, u2)
            if sample_x in (0, model.X_LIMIT) or sample_y in (0, model.Y_LIMIT):
                at_edge += 1
                gx, gy, _, _ = model.warp_pixel(first, buffer, x, y, u1, u2, params.lambda_theta)
                full_scale += max(abs(gx), abs(gy)) >= 1016
    print(f"  case edges: {at_edge} samples on the buffer edge, {full_scale} of them at full-scale gradient")
    assert at_edge > 0 and full_scale > 0


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failures = 0
    for name, function in tests:
        started = time.time()
        print(f"{name} ...", flush=True)
        try:
            function()
        except (Exception, SystemExit) as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}", flush=True)
        else:
            print(f"PASS {name} ({time.time() - started:.1f} s)", flush=True)
    print(f"{len(tests) - failures} of {len(tests)} model tests passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
