#!/usr/bin/env python3
# Crowfoot-OFE reference model

import argparse
import math
import random
import sys
import time
from dataclasses import dataclass
from pathlib import Path

WIDTH = 96
HEIGHT = 64
MARGIN = 16
BUFFER_WIDTH = WIDTH + 2 * MARGIN
BUFFER_HEIGHT = HEIGHT + 2 * MARGIN
TILES = 12
STRIPE = 8
WORDS_PER_TILE = 256
PIXELS = WIDTH * HEIGHT

FRAME0_BEATS = HEIGHT * WIDTH // 16
FRAME1_BEATS = BUFFER_HEIGHT * BUFFER_WIDTH // 16
FLOW_BEATS = PIXELS // 4

# Width of the relaxed flow vc in the lane vectors
RELAXED_BITS = 17

REPOSITORY = Path(__file__).resolve().parent.parent


# Rounding and saturation

def rshift(a, k):
    if k <= 0:
        return a << -k
    half = 1 << (k - 1)
    if a >= 0:
        return (a + half) >> k
    return -((half - a) >> k)


def sat(a, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if a < low:
        return low
    if a > high:
        return high
    return a


def usat(a, bits):
    high = (1 << bits) - 1
    if a < 0:
        return 0
    if a > high:
        return high
    return a


def to_unsigned(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << bits):
        raise ValueError(f"{value} does not fit {bits} bits")
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# Reciprocal square root

def rsqrt_table_entry(index):
    # round(2**18 / sqrt(index + 0.5)) in integers; the root is irrational, so no tie occurs
    root = math.isqrt((1 << 39) // (2 * index + 1))
    return (root + 1) // 2


RSQRT_TABLE = [rsqrt_table_entry(index) for index in range(16, 64)]


def rsqrt(x, frac):
    if x <= 0 or frac % 2:
        raise ValueError(f"rsqrt({x}, {frac}) is outside the unit's range")

    # Normalise to [2**22, 2**24)
    length = x.bit_length()
    shift = 2 * ((24 - length) // 2)
    m = x << shift if shift >= 0 else x >> -shift
    e = 11 - (shift + frac) // 2

    # Look up and refine
    y0 = RSQRT_TABLE[(m >> 18) - 16]
    a = rshift(y0 * y0, 16)
    b = rshift(m * a, 16)
    c = 3 * (1 << 22) - b
    y = rshift(y0 * c, 23)
    return y, e


# Lane arithmetic

def dual_step(u, u_east, u_south, p1, p2, last_col, last_row, tau_theta):
    d1 = 0 if last_col else u_east - u
    d2 = 0 if last_row else u_south - u
    q1 = sat(p1 + rshift(tau_theta * d1, 14), 14)
    q2 = sat(p2 + rshift(tau_theta * d2, 14), 14)

    # Hold the dual normal to the window border at zero
    if last_col:
        q1 = 0
    if last_row:
        q2 = 0

    n2 = q1 * q1 + q2 * q2
    if n2 <= 1 << 18:
        return q1, q2
    y, e = rsqrt(n2, 18)
    return rshift(q1 * y, 16 + e), rshift(q2 * y, 16 + e)


def threshold_case(u1, u2, gx, gy, rho0, thr):
    rho = rho0 * 2048 + gx * u1 + gy * u2
    limit = thr * 2048
    if rho < -limit:
        return "below"
    if rho > limit:
        return "above"
    if gx == 0 and gy == 0:
        return "flat"
    return "inside"


def threshold_step(u1, u2, gx, gy, rho0, thr, lambda_theta):
    v1, v2 = threshold_relaxed(u1, u2, gx, gy, rho0, thr, lambda_theta)
    return sat(v1, 17), sat(v2, 17)


def threshold_relaxed(u1, u2, gx, gy, rho0, thr, lambda_theta):
    rho = rho0 * 2048 + gx * u1 + gy * u2
    g2 = gx * gx + gy * gy
    limit = thr * 2048

    if rho < -limit:
        return u1 + rshift(lambda_theta * gx, 8), u2 + rshift(lambda_theta * gy, 8)
    if rho > limit:
        return u1 - rshift(lambda_theta * gx, 8), u2 - rshift(lambda_theta * gy, 8)
    if g2 == 0:
        return u1, u2

    # Project onto the zero of the data term
    y, e = rsqrt(g2, 4)
    s = rshift(y * y, 16)
    r = rshift(rho, 11)
    w = sat(rshift(r * s, 2 * e - 3), 22)
    return u1 - rshift(w * gx, 12), u2 - rshift(w * gy, 12)


def flow_step(v, p1, p2, p1_west, p2_north, theta):
    divergence = p1 - p1_west + p2 - p2_north
    return sat(v + rshift(theta * divergence, 15), 15)


# Pixel state

STATE_FIELDS = (
    ("u1", 0, 15, True),
    ("u2", 15, 15, True),
    ("pu1", 30, 11, True),
    ("pu2", 41, 11, True),
    ("pv1", 52, 11, True),
    ("pv2", 63, 11, True),
    ("gx", 74, 11, True),
    ("gy", 85, 11, True),
    ("rho0", 96, 16, True),
    ("thr", 112, 16, False),
)

FIELD_NAMES = tuple(field[0] for field in STATE_FIELDS)


def pack_pixel(fields):
    word = 0
    for name, low, bits, signed in STATE_FIELDS:
        value = fields[name]
        if signed and sat(value, bits) != value or not signed and usat(value, bits) != value:
            raise ValueError(f"{name} = {value} does not fit its {bits}-bit field")
        word |= (value & ((1 << bits) - 1)) << low
    return word


def unpack_pixel(word):
    fields = {}
    for name, low, bits, signed in STATE_FIELDS:
        value = (word >> low) & ((1 << bits) - 1)
        fields[name] = to_signed(value, bits) if signed else value
    return fields


def pack_word(pixel_even, pixel_odd):
    return pixel_even | pixel_odd << 128


def unpack_word(word):
    return word & ((1 << 128) - 1), word >> 128


def word_pixels(tile, address):
    y, j = divmod(address, 4)
    x = STRIPE * tile + 2 * j
    return (x, y), (x + 1, y)


class State:
    """Per-pixel fields over the window, each a flat list indexed y * WIDTH + x."""

    def __init__(self):
        for name in FIELD_NAMES:
            setattr(self, name, [0] * PIXELS)

    def copy(self):
        other = State()
        for name in FIELD_NAMES:
            setattr(other, name, list(getattr(self, name)))
        return other

    def pixel(self, x, y):
        index = y * WIDTH + x
        return {name: getattr(self, name)[index] for name in FIELD_NAMES}

    def set_pixel(self, x, y, fields):
        index = y * WIDTH + x
        for name in FIELD_NAMES:
            getattr(self, name)[index] = fields[name]

    def pixel_word(self, x, y):
        return pack_pixel(self.pixel(x, y))

    def words(self):
        tiles = []
        for tile in range(TILES):
            memory = []
            for address in range(WORDS_PER_TILE):
                even, odd = word_pixels(tile, address)
                memory.append(pack_word(self.pixel_word(*even), self.pixel_word(*odd)))
            tiles.append(memory)
        return tiles

    @classmethod
    def from_words(cls, tiles):
        state = cls()
        for tile, memory in enumerate(tiles):
            for address, word in enumerate(memory):
                even, odd = word_pixels(tile, address)
                low, high = unpack_word(word)
                state.set_pixel(*even, unpack_pixel(low))
                state.set_pixel(*odd, unpack_pixel(high))
        return state


# Job parameters

@dataclass
class Parameters:
    tau_theta: int = 6827
    theta: int = 19661
    lambda_theta: int = 1475
    warps: int = 2
    iterations: int = 5
    init_flow: int = 0

    WIDTHS = {"tau_theta": 16, "theta": 16, "lambda_theta": 16, "warps": 4, "iterations": 8, "init_flow": 1}

    def check(self):
        for name, bits in self.WIDTHS.items():
            value = getattr(self, name)
            if not 0 <= value < 1 << bits:
                raise ValueError(f"{name} = {value} does not fit u{bits}")

    def values(self):
        return [getattr(self, name) for name in self.WIDTHS]


# Iteration

def iterate(state, params):
    tau_theta = params.tau_theta
    lambda_theta = params.lambda_theta
    theta = params.theta
    u1, u2 = state.u1, state.u2
    pu1, pu2, pv1, pv2 = state.pu1, state.pu2, state.pv1, state.pv2
    gx, gy, rho0, thr = state.gx, state.gy, state.rho0, state.thr

    new = State()
    new.gx, new.gy, new.rho0, new.thr = list(gx), list(gy), list(rho0), list(thr)
    v1 = [0] * PIXELS
    v2 = [0] * PIXELS

    # Dual and thresholding steps from the flow at the start of the iteration
    for y in range(HEIGHT):
        last_row = y == HEIGHT - 1
        for x in range(WIDTH):
            last_col = x == WIDTH - 1
            index = y * WIDTH + x
            east = index if last_col else index + 1
            south = index if last_row else index + WIDTH
            new.pu1[index], new.pu2[index] = dual_step(
                u1[index], u1[east], u1[south], pu1[index], pu2[index], last_col, last_row, tau_theta)
            new.pv1[index], new.pv2[index] = dual_step(
                u2[index], u2[east], u2[south], pv1[index], pv2[index], last_col, last_row, tau_theta)
            v1[index], v2[index] = threshold_step(
                u1[index], u2[index], gx[index], gy[index], rho0[index], thr[index], lambda_theta)

    # Flow step from the new duals
    for y in range(HEIGHT):
        for x in range(WIDTH):
            index = y * WIDTH + x
            pu1_west = new.pu1[index - 1] if x > 0 else 0
            pv1_west = new.pv1[index - 1] if x > 0 else 0
            pu2_north = new.pu2[index - WIDTH] if y > 0 else 0
            pv2_north = new.pv2[index - WIDTH] if y > 0 else 0
            new.u1[index] = flow_step(v1[index], new.pu1[index], new.pu2[index], pu1_west, pu2_north, theta)
            new.u2[index] = flow_step(v2[index], new.pv1[index], new.pv2[index], pv1_west, pv2_north, theta)

    return new


# Warp pass

X_LIMIT = (BUFFER_WIDTH - 2) * 1024 + 1023
Y_LIMIT = (BUFFER_HEIGHT - 2) * 1024 + 1023


def sample_position(x, y, u1, u2):
    sample_x = min(max((x + MARGIN) * 1024 + u1, 0), X_LIMIT)
    sample_y = min(max((y + MARGIN) * 1024 + u2, 0), Y_LIMIT)
    return sample_x, sample_y


def warp_pixel(first, buffer, x, y, u1, u2, lambda_theta):
    sample_x, sample_y = sample_position(x, y, u1, u2)
    x0, fx = sample_x >> 10, sample_x & 1023
    y0, fy = sample_y >> 10, sample_y & 1023

    # Fetch the bilinear patch
    a = buffer[y0][x0]
    b = buffer[y0][x0 + 1]
    c = buffer[y0 + 1][x0]
    d = buffer[y0 + 1][x0 + 1]

    # Interpolate the sample and the patch gradient
    top = a * 1024 + (b - a) * fx
    bottom = c * 1024 + (d - c) * fx
    warped = top * 1024 + (bottom - top) * fy
    gx = rshift((b - a) * (1024 - fy) + (d - c) * fy, 8)
    gy = rshift((c - a) * (1024 - fx) + (d - b) * fx, 8)

    # Linearise the data term at the current flow
    r12 = rshift(warped, 8) - first[y][x] * 4096 - gx * u1 - gy * u2
    rho0 = sat(rshift(r12, 11), 16)
    thr = usat(rshift(lambda_theta * (gx * gx + gy * gy), 19), 16)
    return gx, gy, rho0, thr


def warp(state, first, buffer, params):
    new = state.copy()
    for y in range(HEIGHT):
        for x in range(WIDTH):
            index = y * WIDTH + x
            gx, gy, rho0, thr = warp_pixel(first, buffer, x, y, state.u1[index], state.u2[index], params.lambda_theta)
            new.gx[index] = gx
            new.gy[index] = gy
            new.rho0[index] = rho0
            new.thr[index] = thr
    return new


# Whole job

def run_job(first, buffer, params, initial_flow=None, report=None):
    params.check()
    state = State()

    # Take the initial flow with intake saturation
    if params.init_flow:
        if initial_flow is None:
            raise ValueError("INIT_FLOW is set but no initial flow was given")
        initial_u1, initial_u2 = initial_flow
        state.u1 = [sat(value, 15) for value in initial_u1]
        state.u2 = [sat(value, 15) for value in initial_u2]

    for warp_pass in range(max(1, params.warps)):
        state = warp(state, first, buffer, params)
        if report:
            report(f"warp pass {warp_pass + 1} done")
        for iteration in range(params.iterations):
            state = iterate(state, params)
        if report and params.iterations:
            report(f"warp pass {warp_pass + 1}: iterations done ({params.iterations})")

    return state, flow_beats(state.u1, state.u2)


# Stream formats

def frame_beats(frame):
    beats = []
    for row in frame:
        for start in range(0, len(row), 16):
            beat = 0
            for lane, value in enumerate(row[start:start + 16]):
                beat |= value << (8 * lane)
            beats.append(beat)
    return beats


def frame_from_beats(beats, width):
    pixels = []
    for beat in beats:
        pixels.extend((beat >> (8 * lane)) & 255 for lane in range(16))
    return [pixels[row:row + width] for row in range(0, len(pixels), width)]


def flow_order():
    for tile in range(TILES):
        for y in range(HEIGHT):
            for half in range(2):
                yield [(STRIPE * tile + 4 * half + lane, y) for lane in range(4)]


def flow_beats(u1, u2):
    beats = []
    for pixels in flow_order():
        beat = 0
        for lane, (x, y) in enumerate(pixels):
            index = y * WIDTH + x
            beat |= (to_unsigned(u1[index], 16) | to_unsigned(u2[index], 16) << 16) << (32 * lane)
        beats.append(beat)
    return beats


def flow_from_beats(beats):
    u1 = [0] * PIXELS
    u2 = [0] * PIXELS
    for beat, pixels in zip(beats, flow_order()):
        for lane, (x, y) in enumerate(pixels):
            value = beat >> (32 * lane)
            u1[y * WIDTH + x] = to_signed(value, 16)
            u2[y * WIDTH + x] = to_signed(value >> 16, 16)
    return u1, u2


# Test frames

def smooth_texture(rng, waves=7):
    components = []
    for _ in range(waves):
        wavelength = rng.uniform(12.0, 40.0)
        angle = rng.uniform(0.0, math.pi)
        components.append((
            rng.uniform(12.0, 30.0),
            2 * math.pi * math.cos(angle) / wavelength,
            2 * math.pi * math.sin(angle) / wavelength,
            rng.uniform(0.0, 2 * math.pi)))

    def texture(px, py):
        value = 128.0
        for amplitude, kx, ky, phase in components:
            value += amplitude * math.sin(kx * px + ky * py + phase)
        return value

    return texture


def smooth_flow_field(rng):
    speed = rng.uniform(1.5, 3.0)
    heading = rng.uniform(0.0, 2 * math.pi)
    base_x = speed * math.cos(heading)
    base_y = speed * math.sin(heading)
    swing_x = rng.uniform(0.3, 0.8)
    swing_y = rng.uniform(0.3, 0.8)
    phase_x = rng.uniform(0.0, 2 * math.pi)
    phase_y = rng.uniform(0.0, 2 * math.pi)

    def field(px, py):
        return (base_x + swing_x * math.sin(2 * math.pi * py / 80.0 + phase_x),
                base_y + swing_y * math.cos(2 * math.pi * px / 120.0 + phase_y))

    return field


def to_pixel(value):
    return min(255, max(0, int(math.floor(value + 0.5))))


def make_frames(kind, seed):
    """Return the first frame, the second frame buffer and the true flow in pixels (or None)."""
    rng = random.Random(seed)
    true_flow = None

    if kind == "smooth":
        texture = smooth_texture(rng)
        field = smooth_flow_field(rng)
        first = [[to_pixel(texture(x, y)) for x in range(WIDTH)] for y in range(HEIGHT)]

        # The second frame moves the texture by the field, sampled at the moved position
        buffer = []
        for row in range(BUFFER_HEIGHT):
            line = []
            for column in range(BUFFER_WIDTH):
                px, py = column - MARGIN, row - MARGIN
                flow_x, flow_y = field(px, py)
                line.append(to_pixel(texture(px - flow_x, py - flow_y)))
            buffer.append(line)

        # Solve x' = x + field(x') for the true flow of each window pixel
        true_flow = []
        for y in range(HEIGHT):
            for x in range(WIDTH):
                moved_x, moved_y = float(x), float(y)
                for _ in range(8):
                    flow_x, flow_y = field(moved_x, moved_y)
                    moved_x, moved_y = x + flow_x, y + flow_y
                true_flow.append((moved_x - x, moved_y - y))

    elif kind == "random":
        first = [[rng.randrange(256) for _ in range(WIDTH)] for _ in range(HEIGHT)]
        buffer = [[rng.randrange(256) for _ in range(BUFFER_WIDTH)] for _ in range(BUFFER_HEIGHT)]

    elif kind == "edges":
        rectangles = []
        for _ in range(12):
            left = rng.randrange(-MARGIN, WIDTH + MARGIN)
            top = rng.randrange(-MARGIN, HEIGHT + MARGIN)
            rectangles.append((left, top, left + rng.randrange(4, 40), top + rng.randrange(4, 30)))
        shift_x, shift_y = rng.randrange(-3, 4), rng.randrange(-3, 4)

        def scene(px, py):
            inside = sum(left <= px < right and top <= py < bottom for left, top, right, bottom in rectangles)
            return 255 if inside % 2 else 0

        first = [[scene(x, y) for x in range(WIDTH)] for y in range(HEIGHT)]
        buffer = [[scene(column - MARGIN - shift_x, row - MARGIN - shift_y) for column in range(BUFFER_WIDTH)]
                  for row in range(BUFFER_HEIGHT)]
        true_flow = [(float(shift_x), float(shift_y))] * PIXELS

    elif kind == "flat":
        # One level step across the second frame gives rho without any gradient
        level = rng.randrange(40, 200)
        step = rng.choice((-40, 40))
        first = [[level] * WIDTH for _ in range(HEIGHT)]
        buffer = [[level if row < BUFFER_HEIGHT // 2 else level + step] * BUFFER_WIDTH for row in range(BUFFER_HEIGHT)]

    elif kind == "maxgrad":
        # Opposite checkerboards give full-scale gradients and a full-scale difference at zero flow
        first = [[255 * ((x + y) & 1) for x in range(WIDTH)] for y in range(HEIGHT)]
        buffer = [[255 * ((column + row) & 1 ^ 1) for column in range(BUFFER_WIDTH)] for row in range(BUFFER_HEIGHT)]

    else:
        raise ValueError(f"unknown frame kind {kind}")

    return first, buffer, true_flow


# Flow values that push the sample onto the buffer edge, before intake saturation
MARGIN_FLOWS = (-16384, 16384, -16896, 16896, -32666, 32666)


def make_initial_flow(rng, true_flow):
    u1 = [0] * PIXELS
    u2 = [0] * PIXELS
    for y in range(HEIGHT):
        for x in range(WIDTH):
            index = y * WIDTH + x
            border = x in (0, WIDTH - 1) or y in (0, HEIGHT - 1)
            if border:
                u1[index] = MARGIN_FLOWS[(x + y) % len(MARGIN_FLOWS)]
                u2[index] = MARGIN_FLOWS[(x + 2 * y + 3) % len(MARGIN_FLOWS)]
            elif true_flow is not None:
                u1[index] = int(math.floor(true_flow[index][0] * 1024 + 0.5))
                u2[index] = int(math.floor(true_flow[index][1] * 1024 + 0.5))
            else:
                u1[index] = rng.randrange(-16384, 16384)
                u2[index] = rng.randrange(-16384, 16384)
    return u1, u2


def endpoint_error(state, true_flow):
    total = 0.0
    for index, (flow_x, flow_y) in enumerate(true_flow):
        total += math.hypot(state.u1[index] / 1024 - flow_x, state.u2[index] / 1024 - flow_y)
    return total / len(true_flow)


# Case files

def write_hex(path, header, values, digits):
    with open(path, "w") as handle:
        handle.write(f"// generated by {header}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def case_command(args):
    words = ["model/ofe_model.py", "case", "--name", args.name, "--seed", str(args.seed),
             "--frames", args.frames, "--warps", str(args.warps), "--iterations", str(args.iterations),
             "--tau-theta", str(args.tau_theta), "--theta", str(args.theta),
             "--lambda-theta", str(args.lambda_theta)]
    if args.init_flow:
        words.append("--init-flow")
    return " ".join(words)


def command_case(args):
    started = time.time()
    header = case_command(args)
    directory = Path(args.out_dir) if args.out_dir else REPOSITORY / "tests" / "cases" / args.name
    directory.mkdir(parents=True, exist_ok=True)
    params = Parameters(args.tau_theta, args.theta, args.lambda_theta, args.warps, args.iterations,
                        int(args.init_flow))
    params.check()

    def report(message):
        print(f"case {args.name}: {message} ({time.time() - started:.1f} s)", flush=True)

    first, buffer, true_flow = make_frames(args.frames, args.seed)
    rng = random.Random(args.seed + 1)
    initial_flow = make_initial_flow(rng, true_flow) if args.init_flow else None
    report(f"{args.frames} frames made")

    state, beats = run_job(first, buffer, params, initial_flow, report)

    # Write the stimulus and the expected results
    with open(directory / "params.hex", "w") as handle:
        handle.write(f"// generated by {header}\n")
        handle.write("// TAU_THETA THETA LAMBDA_THETA WARPS ITERATIONS INIT_FLOW\n")
        for value in params.values():
            handle.write(f"{value:04x}\n")
    write_hex(directory / "frame0.hex", header, frame_beats(first), 32)
    write_hex(directory / "frame1.hex", header, frame_beats(buffer), 32)
    if initial_flow:
        write_hex(directory / "flow_in.hex", header, flow_beats(*initial_flow), 32)
    elif (directory / "flow_in.hex").exists():
        (directory / "flow_in.hex").unlink()
    write_hex(directory / "flow_out.hex", header, beats, 32)
    write_hex(directory / "state_out.hex", header, [word for memory in state.words() for word in memory], 64)
    report(f"written to {directory}")

    if true_flow is not None:
        print(f"case {args.name}: mean endpoint error {endpoint_error(state, true_flow):.3f} px", flush=True)


def read_beats(path, count):
    values = read_hex(path)
    if len(values) != count:
        raise ValueError(f"{path} holds {len(values)} lines, expected {count}")
    return values


def load_case(directory):
    directory = Path(directory)
    params = Parameters(*read_beats(directory / "params.hex", 6))
    first = frame_from_beats(read_beats(directory / "frame0.hex", FRAME0_BEATS), WIDTH)
    buffer = frame_from_beats(read_beats(directory / "frame1.hex", FRAME1_BEATS), BUFFER_WIDTH)
    initial_flow = None
    if params.init_flow:
        initial_flow = flow_from_beats(read_beats(directory / "flow_in.hex", FLOW_BEATS))
    return first, buffer, params, initial_flow


# Unit test vectors

def random_flow(rng):
    if rng.random() < 0.3:
        return rng.randrange(-16384, 16384)
    return rng.randrange(-4096, 4096)


def random_dual(rng):
    if rng.random() < 0.3:
        return rng.randrange(-1024, 1024)
    return rng.randrange(-512, 513)


def random_gradient(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice((-1024, -1020, 1020, 1023))
    if pick < 0.2:
        return rng.randrange(-8, 9)
    return rng.randrange(-1024, 1024)


def pack_duals(pu1, pu2, pv1, pv2):
    return pack_pixel({"u1": 0, "u2": 0, "pu1": pu1, "pu2": pu2, "pv1": pv1, "pv2": pv2,
                       "gx": 0, "gy": 0, "rho0": 0, "thr": 0}) >> 30


def pack_flow(u1, u2):
    return to_unsigned(u1, 15) | to_unsigned(u2, 15) << 15


def rsqrt_inputs(rng, count):
    # Take every value of the top 12 bits of m, low 12 bits clear and set
    for top in range(1 << 10, 1 << 12):
        yield top << 12, 18
        yield top << 12 | 4095, 18

    # Range ends of both uses
    for frac, largest in ((18, 1 << 27), (4, 2 * 1024 * 1024)):
        for bits in range(largest.bit_length()):
            yield 1 << bits, frac
            if bits:
                yield (1 << bits) - 1, frac
        yield largest, frac

    # Random inputs, log-uniform over both uses
    for number in range(count):
        frac, largest = (18, 1 << 27) if number % 2 else (4, 2 * 1024 * 1024)
        bits = rng.randint(1, largest.bit_length())
        yield min(largest, rng.randrange(1 << (bits - 1), 1 << bits)), frac


def lane_vector(rng, category):
    tau_theta = 6827
    lambda_theta = 1475
    if category == "ties":
        tau_theta, lambda_theta = 8192, 128
    elif rng.random() < 0.25:
        tau_theta = rng.randrange(1 << 16)
        lambda_theta = rng.randrange(12288)

    u1, u2 = random_flow(rng), random_flow(rng)
    fields = {"u1": u1, "u2": u2}
    for name in ("pu1", "pu2", "pv1", "pv2"):
        fields[name] = random_dual(rng) if category != "inside_dual" else rng.randrange(-160, 160)
    gx, gy = random_gradient(rng), random_gradient(rng)
    if category == "flat":
        gx = gy = 0
    if category == "full_scale":
        gx, gy = rng.choice((-1020, 1020)), rng.choice((-1020, 1020))
        u1, u2 = rng.choice((-16384, 16383)), rng.choice((-16384, 16383))
        fields["u1"], fields["u2"] = u1, u2
    g2 = gx * gx + gy * gy
    thr = usat(rshift(lambda_theta * g2, 19), 16)
    if rng.random() < 0.1:
        thr = rng.randrange(1 << 16)

    # Aim rho at the requested thresholding case
    limit = thr * 2048
    if category == "inside":
        target = rng.randrange(-limit, limit + 1)
    elif category == "below":
        target = -limit - rng.randrange(1, 1 << 22)
    elif category == "above":
        target = limit + rng.randrange(1, 1 << 22)
    elif category == "flat" and rng.random() < 0.5:
        target = 0
    else:
        target = rng.randrange(-(1 << 26), 1 << 26)
    rho0 = sat(rshift(target - gx * u1 - gy * u2, 11), 16)
    fields.update({"gx": gx, "gy": gy, "rho0": rho0, "thr": thr})

    # Neighbours close to the pixel keep the projection idle, far ones saturate the dual
    spread = {"inside_dual": 64, "saturate": 16384}.get(category, rng.choice((64, 1024, 16384)))
    east = [sat(value + rng.randrange(-spread, spread + 1), 15) for value in (u1, u2)]
    south = [sat(value + rng.randrange(-spread, spread + 1), 15) for value in (u1, u2)]
    last_col = rng.random() < 0.12
    last_row = rng.random() < 0.12
    return fields, east, south, last_col, last_row, tau_theta, lambda_theta


def lane_result(fields, east, south, last_col, last_row, tau_theta, lambda_theta):
    pu1, pu2 = dual_step(fields["u1"], east[0], south[0], fields["pu1"], fields["pu2"], last_col, last_row, tau_theta)
    pv1, pv2 = dual_step(fields["u2"], east[1], south[1], fields["pv1"], fields["pv2"], last_col, last_row, tau_theta)
    v1, v2 = threshold_step(fields["u1"], fields["u2"], fields["gx"], fields["gy"], fields["rho0"], fields["thr"],
                            lambda_theta)
    return (pu1, pu2, pv1, pv2), (v1, v2)


def fits(value, bits):
    return sat(value, bits) == value


def command_vectors(args):
    rng = random.Random(args.seed)
    header = f"model/ofe_model.py vectors {args.unit} --count {args.count} --seed {args.seed}"
    lines = []
    tally = {}

    if args.unit == "rsqrt":
        for x, frac in rsqrt_inputs(rng, args.count):
            y, e = rsqrt(x, frac)
            lines.append(f"{x:07x} {frac:02x} {y:05x} {to_unsigned(e, 8):02x}")
            tally[f"F={frac}"] = tally.get(f"F={frac}", 0) + 1

    elif args.unit == "lane":
        categories = ("inside_dual", "saturate", "below", "above", "inside", "flat", "ties", "full_scale")
        while len(lines) < args.count:
            category = categories[len(lines) % len(categories)]
            vector = lane_vector(rng, category)
            duals, relaxed = lane_result(*vector)
            if not all(fits(value, RELAXED_BITS) for value in relaxed):
                tally["dropped"] = tally.get("dropped", 0) + 1
                continue
            fields, east, south, last_col, last_row, tau_theta, lambda_theta = vector

            # Count the cases that the vector really reaches
            reached = [threshold_case(fields["u1"], fields["u2"], fields["gx"], fields["gy"], fields["rho0"],
                                      fields["thr"])]
            for p1, p2, u, index in (("pu1", "pu2", "u1", 0), ("pv1", "pv2", "u2", 1)):
                q1 = 0 if last_col else sat(fields[p1] + rshift(tau_theta * (east[index] - fields[u]), 14), 14)
                q2 = 0 if last_row else sat(fields[p2] + rshift(tau_theta * (south[index] - fields[u]), 14), 14)
                reached.append("projected" if q1 * q1 + q2 * q2 > 1 << 18 else "unprojected")
                if abs(q1) == 8192 or abs(q2) == 8192 or q1 == 8191 or q2 == 8191:
                    reached.append("dual saturated")
            if tau_theta == 8192 and any((east[index] - fields[u]) % 2 and east[index] < fields[u] and not last_col
                                         for u, index in (("u1", 0), ("u2", 1))):
                reached.append("negative tie")
            for name in set(reached):
                tally[name] = tally.get(name, 0) + 1

            lines.append(" ".join((
                f"{pack_pixel(fields):032x}",
                f"{pack_flow(*east):08x}",
                f"{pack_flow(*south):08x}",
                f"{int(last_col):x}",
                f"{int(last_row):x}",
                f"{tau_theta:04x}",
                f"{lambda_theta:04x}",
                f"{pack_duals(*duals):011x}",
                f"{to_unsigned(relaxed[0], RELAXED_BITS) | to_unsigned(relaxed[1], RELAXED_BITS) << RELAXED_BITS:09x}")))

    elif args.unit == "flow":
        limit = 1 << (RELAXED_BITS - 1)
        for number in range(args.count):
            pick = number % 4
            if pick == 0:
                v = [rng.randrange(-limit, limit) for _ in range(2)]
            else:
                v = [rng.randrange(-12000, 12000) for _ in range(2)]
            own = [random_dual(rng) for _ in range(4)]
            west = [random_dual(rng) for _ in range(4)] if pick != 1 else [0] * 4
            north = [random_dual(rng) for _ in range(4)] if pick != 2 else [0] * 4
            theta = (19661, 16384, rng.randrange(1 << 16))[number % 3]
            u1 = flow_step(v[0], own[0], own[1], west[0], north[1], theta)
            u2 = flow_step(v[1], own[2], own[3], west[2], north[3], theta)
            if abs(u1) >= 16383 or abs(u2) >= 16383:
                tally["flow saturated"] = tally.get("flow saturated", 0) + 1
            lines.append(" ".join((
                f"{to_unsigned(v[0], RELAXED_BITS):05x}",
                f"{to_unsigned(v[1], RELAXED_BITS):05x}",
                f"{pack_duals(*own):011x}",
                f"{pack_duals(*west):011x}",
                f"{pack_duals(*north):011x}",
                f"{theta:04x}",
                f"{pack_flow(u1, u2):08x}")))

    with open(args.out, "w") as handle:
        handle.write(f"// generated by {header}\n")
        handle.write("\n".join(lines) + "\n")
    summary = ", ".join(f"{name} {count}" for name, count in sorted(tally.items()))
    print(f"vectors {args.unit}: {len(lines)} lines written to {args.out} ({summary})", flush=True)


# Command line

VECTOR_HELP = """\
Each file starts with one comment line that names its generator. Every other
line is one vector of space-separated hex fields, negative values in two's
complement at the field width.

rsqrt:  x F y e
        x (7 digits), F (2 digits, 18 or 4), mantissa y (u17.16, 5 digits),
        exponent e (8-bit two's complement, 2 digits). The first 6,144 lines
        take every value of the top 12 bits of m, with the low 12 bits clear
        and set, then come the range ends of both uses and COUNT random
        inputs.
lane:   state east south last_col last_row tau_theta lambda_theta duals relaxed
        state (128-bit pixel state, 32 digits), east and south flow
        ({u2,u1}, 30 bits, 8 digits), last_col and last_row (1 digit each),
        tau_theta and lambda_theta (4 digits each), new duals
        ({pv2,pv1,pu2,pu1} as state bits 73:30, 44 bits, 11 digits),
        relaxed flow ({v2,v1}, two s17.10 values, 34 bits, 9 digits).
        A drawn vector whose relaxed flow does not fit s17.10 is dropped.
flow:   v1 v2 own west north theta flow
        v1 and v2 (s17.10, 5 digits each), the pixel's new duals, the west
        neighbour's and the north neighbour's new duals (each {pv2,pv1,pu2,pu1},
        11 digits, zero at the window border), theta (4 digits), new flow
        ({u2,u1}, 30 bits, 8 digits).
"""


def main(argv=None):
    parser = argparse.ArgumentParser(prog="ofe_model.py", description="Crowfoot-OFE reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    case = commands.add_parser("case", help="write a testbench case to tests/cases/NAME")
    case.add_argument("--name", required=True, help="case folder name")
    case.add_argument("--seed", type=int, default=1, help="seed of the frames and the initial flow")
    case.add_argument("--frames", choices=("smooth", "random", "edges", "flat", "maxgrad"), default="smooth",
                      help="smooth texture moved by a sub-pixel flow field (default), uniform noise, "
                           "moved 0/255 rectangles, flat levels, or opposite 0/255 checkerboards")
    case.add_argument("--warps", type=int, default=Parameters.warps)
    case.add_argument("--iterations", type=int, default=Parameters.iterations)
    case.add_argument("--init-flow", action="store_true",
                      help="send an initial flow: the true flow (or random flow) inside, "
                           "+/-16, 16.5 and 31.9 px on the window border")
    case.add_argument("--tau-theta", type=int, default=Parameters.tau_theta)
    case.add_argument("--theta", type=int, default=Parameters.theta)
    case.add_argument("--lambda-theta", type=int, default=Parameters.lambda_theta)
    case.add_argument("--out-dir", help="write here instead of tests/cases/NAME")

    vectors = commands.add_parser("vectors", help="write unit test vectors",
                                  formatter_class=argparse.RawDescriptionHelpFormatter, description=VECTOR_HELP)
    vectors.add_argument("unit", choices=("rsqrt", "lane", "flow"))
    vectors.add_argument("--count", type=int, default=10000, help="random vectors (rsqrt adds its sweep)")
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("--out", required=True, help="output file")

    args = parser.parse_args(argv)
    if args.command == "case":
        command_case(args)
    else:
        command_vectors(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
