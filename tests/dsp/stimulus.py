# Tone and skew stimulus for the DSP unit checks

import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import tone as tone_model  # noqa: E402

FULL_SCALE = 2048
SAMPLE_RATE = 8.0e9
PHASES = 8

TONE_FIELDS = ("rst_n", "run", "slot", "slot_lane", "x0", "x0_valid",
               "reg_write", "reg_read", "reg_addr", "reg_wdata")
SKEW_FIELDS = ("rst_n", "enable", "y_valid", "reg_write", "reg_read", "reg_addr", "reg_wdata", "y")


# A modelled interleaved ADC on one tone: amplitude * sin(2 pi f t + phase)
# through u + square u^2 + cube u^3, plus Gaussian noise in LSBs, rounded and
# clipped to 12 bits. skew[p] (seconds, positive is late) moves phase p's
# instant. Samples are drawn once and kept, so every reader sees the same code.
class ToneSource:

    def __init__(self, amplitude, frequency, phase=0.3, square=0.0, cube=0.0, noise=0.0,
                 skew=None, seed=1):
        self.amplitude = amplitude
        self.frequency = frequency
        self.phase = phase
        self.square = square
        self.cube = cube
        self.noise = noise
        self.skew = list(skew) if skew else [0.0] * PHASES
        self.random = random.Random(seed)
        self.codes = {}

    def sample(self, vector, lane=0):
        key = (vector, lane)
        code = self.codes.get(key)
        if code is None:
            t = (PHASES * vector + lane) / SAMPLE_RATE + self.skew[lane]
            u = self.amplitude * math.sin(2.0 * math.pi * self.frequency * t + self.phase)
            level = (u + self.square * u * u + self.cube * u * u * u) * FULL_SCALE
            if self.noise:
                level += self.random.gauss(0.0, self.noise)
            code = max(-2048, min(2047, int(math.floor(level + 0.5))))
            self.codes[key] = code
        return code

    def forget(self, before):
        for key in [k for k in self.codes if k[0] < before]:
            del self.codes[key]

    # Ideal replica in y units: the tone's fundamental at the lane's nominal instant.
    def fundamental(self, vector, lane):
        amplitude = self.amplitude + 0.75 * self.cube * self.amplitude ** 3
        t = (PHASES * vector + lane) / SAMPLE_RATE
        return 4.0 * FULL_SCALE * amplitude * math.sin(2.0 * math.pi * self.frequency * t + self.phase)


def idle(fields):
    row = {name: 0 for name in fields}
    row["rst_n"] = 1
    return row


# Per-cycle inputs of bgcal_tone.
#
# run_windows is a list of (first, last) cycles with run high. Slots follow
# the scheduler: the first in the cycle after run is first seen, then every
# P cycles, slot_lane counting k mod 8 from 0 at each start. x0 is lane 0 of
# vector c in cycle c. operations maps a cycle to ("write", offset, data),
# ("read", offset) or ("reset",). gap_every > 0 drops x0_valid on about one
# slot in gap_every.
def tone_cycles(source, period, cycles, run_windows, operations=(), gap_every=0, seed=5):
    rng = random.Random(seed)
    operations = dict(operations)
    rows = []
    count = 0
    lane = 0
    run_seen = 0
    for c in range(cycles):
        row = idle(TONE_FIELDS)
        run = int(any(first <= c <= last for first, last in run_windows))
        operation = operations.get(c)
        if operation is not None:
            if operation[0] == "reset":
                row["rst_n"] = 0
            elif operation[0] == "write":
                row["reg_write"] = 1
                row["reg_addr"], row["reg_wdata"] = operation[1], operation[2] & 0xFFFF_FFFF
            elif operation[0] == "read":
                row["reg_read"] = 1
                row["reg_addr"] = operation[1]
        row["run"] = run
        row["x0"] = source.sample(c) & 0xFFF
        row["x0_valid"] = 1
        if run_seen and run:
            if count == 0:
                row["slot"] = 1
                row["slot_lane"] = lane
                lane = (lane + 1) & 7
                if gap_every and rng.randrange(gap_every) == 0:
                    row["x0_valid"] = 0
            count = period - 1 if count == 0 else count - 1
        else:
            count = 0
            lane = 0
        run_seen = run
        rows.append(row)
        source.forget(c - 4)
    return rows


# A lane's corrected word with unit gain and only its skew term: y = rnd(16 x - rnd(tau d, 11), 2).
def lane_word(x, left, right, tau):
    d = right - left
    s = 16 * x - tone_model.rnd(tau * d, 11)
    return tone_model.sat(tone_model.rnd(s, 2), 14)


def corrected_vector(source, vector, tau):
    xs = [source.sample(vector, p) for p in range(PHASES)]
    before = source.sample(vector - 1, PHASES - 1)
    after = source.sample(vector + 1, 0)
    words = []
    for p in range(PHASES):
        left = xs[p - 1] if p else before
        right = xs[p + 1] if p < PHASES - 1 else after
        words.append(lane_word(xs[p], left, right, tau[p]))
    return words


# Per-cycle inputs of bgcal_skew_est: vector c in cycle c, y_valid dropped on
# about one cycle in gap_every, enable high inside enable_windows.
def skew_cycles(source, cycles, tau, enable_windows, operations=(), gap_every=0, seed=7):
    rng = random.Random(seed)
    operations = dict(operations)
    rows = []
    for c in range(cycles):
        row = idle(SKEW_FIELDS)
        row["enable"] = int(any(first <= c <= last for first, last in enable_windows))
        row["y_valid"] = 0 if gap_every and rng.randrange(gap_every) == 0 else 1
        row["y"] = corrected_vector(source, c, tau)
        operation = operations.get(c)
        if operation is not None:
            if operation[0] == "reset":
                row["rst_n"] = 0
            elif operation[0] == "write":
                row["reg_write"] = 1
                row["reg_addr"], row["reg_wdata"] = operation[1], operation[2] & 0xFFFF_FFFF
            elif operation[0] == "read":
                row["reg_read"] = 1
                row["reg_addr"] = operation[1]
        rows.append(row)
        source.forget(c - 2)
    return rows


def pack(words, width=14):
    value = 0
    for p, word in enumerate(words):
        value |= (word & ((1 << width) - 1)) << (width * p)
    return value


def write_table(path, fields, rows, generator):
    with open(path, "w") as handle:
        handle.write(f"// generated by {generator}: one line per sclk cycle, fields {' '.join(fields)}\n")
        for row in rows:
            values = []
            for name in fields:
                value = row[name]
                if isinstance(value, (list, tuple)):
                    values.append(f"{pack(value):x}")
                else:
                    values.append(f"{value & 0xFFFF_FFFF:x}")
            handle.write(" ".join(values) + "\n")
