#!/usr/bin/env python3
# Skew estimator closed around model lanes

import argparse
import math
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parents[1] / "model"))

import skew as skew_model  # noqa: E402
import stimulus  # noqa: E402

SKEWS_PS = [0.0, 2.0, -1.5, 0.0, 1.0, -2.0, 0.5, -1.0]
FREQUENCY = 1.1037e9
AMPLITUDE = 0.8
TAU_SHIFT = 3
WINDOW = 4000
THRESHOLD = 4000
SAMPLE_PERIOD = 1.0 / stimulus.SAMPLE_RATE


# tau that cancels a skew for this tone: the central difference spans 2T at the sample rate.
def expected_tau(skew):
    omega = 2.0 * math.pi * FREQUENCY
    return (1 << 15) * omega * skew / (2.0 * math.sin(omega * SAMPLE_PERIOD))


def residual_fs(skew, tau):
    omega = 2.0 * math.pi * FREQUENCY
    return (skew - tau * 2.0 * math.sin(omega * SAMPLE_PERIOD) / ((1 << 15) * omega)) * 1e15


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", type=int, default=90)
    args = parser.parse_args()
    skews = [s * 1e-12 for s in SKEWS_PS]
    source = stimulus.ToneSource(AMPLITUDE, FREQUENCY, phase=0.4, square=0.003, cube=-0.01, noise=0.5,
                                 skew=skews, seed=21)
    model = skew_model.SkewEstimator()
    model.clock(reg_write=1, reg_addr=skew_model.WINDOW, reg_wdata=WINDOW)
    model.clock(reg_write=1, reg_addr=skew_model.THRESH, reg_wdata=THRESHOLD)
    tau = [0] * 8
    print(f"tone {FREQUENCY / 1e9} GHz at {AMPLITUDE} of full scale, skews {SKEWS_PS} ps, window {WINDOW} "
          f"vectors, threshold {THRESHOLD}, tau step {1 << TAU_SHIFT}", flush=True)
    windows = 0
    cycle = 0
    while windows < args.windows:
        model.clock(enable=1, y_valid=1, y=stimulus.corrected_vector(source, cycle, tau))
        source.forget(cycle - 2)
        cycle += 1
        if model.windows != windows:
            windows = model.windows
            for p, step in enumerate(model.steps()):
                tau[p] = max(-32768, min(32767, tau[p] + step * (1 << TAU_SHIFT)))
            if windows % 10 == 0:
                print(f"  window {windows}: tau " + " ".join(f"{t:5d}" for t in tau), flush=True)
    print("lane  skew_ps  tau  expected  residual_fs")
    failed = 0
    for p in range(8):
        residual = residual_fs(skews[p], tau[p])
        print(f"  {p}  {SKEWS_PS[p]:+6.2f}  {tau[p]:5d}  {expected_tau(skews[p]):8.1f}  {residual:+8.1f}")
        sign_ok = (SKEWS_PS[p] == 0.0) or (tau[p] > 0) == (SKEWS_PS[p] > 0)
        if p == 0 and tau[p] != 0:
            failed += 1
        elif not sign_ok or abs(residual) > 150.0:
            failed += 1
    print(f"{8 - failed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
