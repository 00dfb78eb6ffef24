#!/usr/bin/env python3
# Tone loop lock across the fold, by the model

import argparse
import math
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parents[1] / "model"))

import stimulus  # noqa: E402
import tone as tone_model  # noqa: E402

# frequency (Hz), P, amplitude, error of the frequency that software assumes, and what must happen;
# a case with an error reads TONE_FREQ after lock and writes constants refined from it
TONES = [
    ("first half", 1.2987e9, 4, 0.9, 0.0, "lock"),
    ("second half", 3.7123e9, 4, 0.9, 0.0, "lock"),
    ("second half, P=5", 3.7423e9, 5, 0.5, 0.0, "lock"),
    ("near low edge", 0.5207e9, 4, 0.9, 0.0, "lock"),
    ("near high edge", 0.6457e9, 4, 0.7, 0.0, "lock"),
    ("small tone", 1.2987e9, 4, 0.05, 0.0, "lock"),
    ("word off by 20 ppm", 2.1711e9, 4, 0.8, 20e-6, "lock"),
    ("outside the band", 2.2222e9, 7, 0.5, 0.0, "out of band"),
    ("fold at w_f = +1", 3.5e9, 4, 0.9, 0.0, "out of band"),
]

LIMIT_RMS = 2.0
SETTLE = 8000


def run(frequency, period, amplitude, word_error, cycles, seed):
    assumed = frequency * (1.0 + word_error)
    source = stimulus.ToneSource(amplitude, frequency, phase=0.7 + seed, square=0.005, cube=-0.01,
                                 noise=0.5, seed=seed)
    writes = tone_model.configuration(assumed, period, amplitude)
    operations = {0: ("reset",)}
    for index, (offset, data) in enumerate(writes):
        operations[2 + index] = ("write", offset, data)
    rows = stimulus.tone_cycles(source, period, cycles, [(40, cycles)], operations)
    model = tone_model.Tone()
    pending = {}
    errors = [[] for _ in range(8)]
    lock_cycle = None
    narrow_cycle = None
    measure_from = None
    refine_at = None
    refine_writes = []
    for cycle, row in enumerate(rows):
        # read the frequency word after lock, then write the refined constants
        if refine_at is not None and cycle == refine_at:
            row = dict(row, reg_read=1, reg_addr=tone_model.FREQ)
        elif refine_writes and refine_at is not None and cycle > refine_at + 1:
            offset, data = refine_writes.pop(0)
            row = dict(row, reg_write=1, reg_addr=offset, reg_wdata=data)
        if row["slot"]:
            pending[cycle + tone_model.REPLICA_EDGE - 1] = (cycle, row["slot_lane"])
        model.clock(**row)
        if refine_at is not None and cycle == refine_at:
            refined = tone_model.refined_constants(model.reg_rdata, assumed, period)
            refine_writes = tone_model.constant_writes(refined)
            measure_from = cycle + SETTLE
        if model.narrow and narrow_cycle is None:
            narrow_cycle = cycle
        if model.lock and lock_cycle is None:
            lock_cycle = cycle
            if word_error:
                refine_at = cycle + 4000
            else:
                measure_from = cycle + SETTLE
        slot = pending.pop(cycle, None)
        if slot is not None and measure_from is not None and cycle > measure_from:
            vector, lane = slot
            errors[lane].append(model.replica - source.fundamental(vector, lane))
    rms = [math.sqrt(sum(e * e for e in lane) / len(lane)) if lane else float("nan") for lane in errors]
    return lock_cycle, narrow_cycle, rms, refine_at is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=60000)
    args = parser.parse_args()
    print(f"replica error is the rms of replica - fundamental in y LSBs, per lane, "
          f"from {SETTLE} cycles after lock")
    passed = 0
    failed = 0
    for index, (name, frequency, period, amplitude, word_error, expect) in enumerate(TONES):
        constants = tone_model.rotation_constants(frequency, period)
        lock_cycle, narrow_cycle, rms, refined = run(frequency, period, amplitude, word_error, args.cycles,
                                                     index + 1)
        worst = max(rms) if lock_cycle is not None else float("nan")
        print(f"{name}: {frequency / 1e9:.4f} GHz, P={period}, amplitude {amplitude}, "
              f"8P theta = {math.degrees(constants['step']):.1f} deg, sigma {constants['sigma']:+d}, "
              f"theta0 {math.degrees(constants['theta0']):.1f} deg, w_f {constants['w_f']:+.3f}, "
              f"{'in' if constants['in_band'] else 'outside'} band")
        if lock_cycle is None:
            print(f"  no lock in {args.cycles} cycles")
        else:
            print(f"  lock at cycle {lock_cycle} ({lock_cycle / 1000:.1f} us), "
                  + ("constants refined from TONE_FREQ, " if refined else "")
                  + "replica error per lane " + " ".join(f"{r:.2f}" for r in rms))
        if expect == "lock":
            ok = constants["in_band"] and lock_cycle is not None and worst < LIMIT_RMS
        else:
            ok = not constants["in_band"]
            if lock_cycle is not None:
                print(f"  lane 0 locks, but the worst lane is off by {worst:.0f} LSB rms: the band is needed")
        print(f"  {'ok' if ok else 'MISS'} ({expect})", flush=True)
        passed += int(ok)
        failed += int(not ok)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
