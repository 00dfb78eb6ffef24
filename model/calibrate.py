#!/usr/bin/env python3
# Calibration window on the modelled converter

import argparse
import math
import time
from multiprocessing import Pool

import numpy as np

import adc
import bgcal
import lane as lane_model
import tone as tone_model

# default step exponents and skew settings
STEPS = {"offset": 15, "gain": 15, "c2": 16, "c3": 16, "c4": 17, "h0": 20, "h1": 20, "h2": 31, "h3": 31}
TAU_SHIFT = 3
UPD_PERIOD = 4
ESTIMATOR_WINDOW = 4096
ESTIMATOR_THRESHOLD = 0x1900

# calibration sequence: windows with the skew estimator held, and estimator runs between them
SEQUENCE = [("window", 100_000), ("skew", 200_000), ("window", 200_000), ("skew", 100_000), ("window", 400_000)]
CHUNK = 50_000
TRACE = 10_000
RECORD = 1024
DELAY_WINDOW = 600_000
DELAY_RECORDS = 4

# modelled converter
AMPLITUDE = 0.9
GAIN = [1.0, 1.012, 0.991, 1.006, 0.994, 1.015, 0.985, 1.003]
OFFSET = [1.5, 4.0, -3.0, 2.0, -1.0, -2.5, 3.0, -4.0]
SKEW_PS = [0.0, 1.5, -1.0, 0.8, -1.8, 0.5, 1.2, -0.6]
A2 = [1.2e-3, 1.0e-3, 1.4e-3, 0.9e-3, 1.1e-3, 1.3e-3, 1.0e-3, 1.2e-3]
A3 = -3e-3
INL = 0.5
NOISE = 0.5
SEED = 11

CTRL_WINDOW = bgcal.CTRL_WINDOW | bgcal.CTRL_ADAPT | bgcal.CTRL_RUN
CTRL_SKEW = bgcal.CTRL_SKEW | bgcal.CTRL_RUN
CTRL_IDLE = bgcal.CTRL_RUN


def step_registers(steps, tau_shift=TAU_SHIFT):
    step_a = steps["offset"] | steps["gain"] << 8 | steps["c2"] << 16 | steps["c3"] << 24
    step_b = steps["c4"] | steps["h0"] << 8 | steps["h1"] << 16 | steps["h2"] << 24
    step_c = steps["h3"] | tau_shift << 8
    return step_a, step_b, step_c


def converter():
    return adc.Adc(seed=SEED, gain=GAIN, offset=OFFSET, skew=np.array(SKEW_PS) * 1e-12, a2=A2, a3=A3,
                   inl_amplitude=INL, noise=NOISE)


def tone_frequency():
    return adc.coherent_frequency(977e6, RECORD * bgcal.LANES)


def expected_tau(frequency):
    """tau that cancels each lane's skew against lane 0 for a tone, from d = 2 A sin(w Ts) cos(w t)."""
    omega = 2 * math.pi * frequency
    period = 1 / adc.SAMPLE_RATE
    return [round(32768 * omega * (skew - SKEW_PS[0]) * 1e-12 / (2 * math.sin(omega * period))) for skew in SKEW_PS]


class Bench:
    def __init__(self, steps=STEPS, extra_delay=0, order=None):
        self.frequency, self.cycles = tone_frequency()
        self.converter = converter()
        self.model = bgcal.Bgcal(order=order, tone=bgcal.ToneLoop(), extra_delay=extra_delay)
        for offset, value in tone_model.configuration(self.frequency, UPD_PERIOD, AMPLITUDE):
            self.model.write(bgcal.TARGET_TOP, bgcal.TONE_FIRST + offset, value)
        self.model.write(bgcal.TARGET_TOP, bgcal.SKEW_FIRST, ESTIMATOR_WINDOW)
        self.model.write(bgcal.TARGET_TOP, bgcal.SKEW_FIRST + 1, ESTIMATOR_THRESHOLD)
        self.model.write(bgcal.TARGET_TOP, bgcal.UPD_PERIOD, UPD_PERIOD)
        for address, value in zip((lane_model.STEP_A, lane_model.STEP_B, lane_model.STEP_C), step_registers(steps)):
            self.model.write(bgcal.TARGET_ALL, address, value)
        self.trace = []

    def run(self, ctrl, cycles):
        """Run with CTRL set, returning the figures of the last record of corrected output."""
        self.model.write(bgcal.TARGET_TOP, bgcal.CTRL, ctrl)
        figures = None
        for _ in range(0, cycles, CHUNK):
            data = self.converter.sample(CHUNK, [(AMPLITUDE, self.frequency, 0.3)], start=self.model.time)
            result = self.model.run(np.ones(CHUNK, dtype=np.int64), data, trace_every=TRACE)
            self.trace += result.trace
            record = result.dfe_data[-RECORD:].reshape(-1)
            figures = adc.figures(record, self.cycles)
        return figures


def calibrate(steps=STEPS, extra_delay=0, sequence=SEQUENCE, order=None, report=print):
    bench = Bench(steps, extra_delay, order)
    raw = bench.run(CTRL_IDLE, CHUNK)
    report(f"delay {extra_delay:5d}: raw SFDR {raw['sfdr']:.1f} dB, SINAD {raw['sinad']:.1f} dB")
    phases = [("raw", CHUNK, raw)]
    started = time.time()
    for name, cycles in sequence:
        figures = bench.run(CTRL_WINDOW if name == "window" else CTRL_SKEW, cycles)
        phases.append((name, cycles, figures))
        report(f"delay {extra_delay:5d}: {name} {cycles} cycles to cycle {bench.model.time}, SFDR {figures['sfdr']:.1f} dB,"
               f" SINAD {figures['sinad']:.1f} dB ({time.time() - started:.0f} s)")
    final = bench.run(CTRL_IDLE, CHUNK)
    phases.append(("held", CHUNK, final))
    return bench, phases


def gain_band_at(bench, end, cycles):
    """Peak-to-peak gain of each lane over the cycles before end, and the last gains."""
    samples = [coefficients for t, coefficients in bench.trace if end - cycles <= t < end]
    gains = np.array([[lane["gain"] for lane in coefficients] for coefficients in samples])
    return gains.max(axis=0) - gains.min(axis=0), gains[-1]


def gain_band(bench, last_cycles):
    """Gain band over the last cycles of the final window, which is followed by one held chunk."""
    return gain_band_at(bench, bench.model.time - CHUNK, last_cycles)


def sign_accounting(model):
    """Check that every valid sign went to the lane granted 13 edges before it, and was applied there alone."""
    accepted = {(edge, lane) for edge, lane, taken in model.grant_log if taken}
    valid_signs = [(edge, lane) for edge, lane, sign_valid, _ in model.sign_log if sign_valid]
    per_lane = [sum(1 for _, lane in valid_signs if lane == p) for p in range(bgcal.LANES)]
    applied = [model.read(p, lane_model.UPDATES_DONE) for p in range(bgcal.LANES)]
    return {
        "signs_sent": model.read(bgcal.TARGET_TOP, bgcal.SIGNS_SENT),
        "updates_applied": sum(applied),
        "each_sign_to_its_grant": all((edge - bgcal.SIGN_REGISTER_EDGE, lane) in accepted for edge, lane in valid_signs),
        "applied_per_lane_equals_signs_per_lane": applied == per_lane,
        "grants_dropped": sum(model.read(p, lane_model.GRANTS_DROPPED) for p in range(bgcal.LANES)),
    }


def delay_case(arguments):
    """One calibration window with a longer update loop, from reset coefficients and a settled tau."""
    extra_delay, tau = arguments
    bench = Bench(extra_delay=extra_delay)
    for p, value in enumerate(tau):
        bench.model.write(p, lane_model.TAU, value)
    bench.run(CTRL_IDLE, CHUNK)
    bench.model.write(bgcal.TARGET_TOP, bgcal.CTRL, CTRL_WINDOW)
    figures = []
    for _ in range(0, DELAY_WINDOW, CHUNK):
        figures.append(bench.run(CTRL_WINDOW, CHUNK))
    last = figures[-DELAY_RECORDS:]
    sfdr = float(np.mean([entry["sfdr"] for entry in last]))
    sinad = float(np.mean([entry["sinad"] for entry in last]))
    band, _ = gain_band_at(bench, bench.model.time, DELAY_RECORDS * CHUNK)
    print(f"loop latency {8 + extra_delay:5d}: SFDR {sfdr:.1f} dB, SINAD {sinad:.1f} dB, gain band {band.max()}",
          flush=True)
    return extra_delay, sfdr, sinad, int(band.max())


def main():
    parser = argparse.ArgumentParser(description="Run a calibration window on the modelled converter")
    parser.add_argument("--delays", type=int, nargs="*", default=[],
                        help="extra update-loop delays (cycles) to sweep after the main run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--order", type=int, default=None, help="CORR_ORDER, default the package's")
    parser.add_argument("--set", nargs="*", default=[], metavar="NAME=MU",
                        help="step exponents to change from the defaults, for example h2=20")
    args = parser.parse_args()
    steps = dict(STEPS)
    for item in args.set:
        name, value = item.split("=")
        if name not in steps:
            parser.error(f"unknown step {name}")
        steps[name] = int(value)
    print("step exponents:", steps, "tau_shift:", TAU_SHIFT)

    # main run at the hardware loop delay
    bench, phases = calibrate(steps=steps, order=args.order)
    model = bench.model
    print()
    print("phase      cycles   SFDR dB  SINAD dB")
    for name, cycles, figures in phases:
        print(f"{name:8s} {cycles:8d} {figures['sfdr']:9.1f} {figures['sinad']:9.1f}")

    band, gains = gain_band(bench, 200_000)
    expected_gain = [gains[0] * GAIN[0] / g for g in GAIN]
    print()
    print("lane  gain  gain/lane0 expected  band(LSB)  tau  expected tau  tau error (ps)")
    frequency_tau = expected_tau(bench.frequency)
    per_ps = frequency_tau[1] / (SKEW_PS[1] - SKEW_PS[0])
    for p, lane in enumerate(model.coefficients()):
        error_ps = (lane["tau"] - frequency_tau[p]) / per_ps
        print(f"{p:4d} {gains[p]:6d} {gains[p] / gains[0]:10.5f} {expected_gain[p] / gains[0]:8.5f} {band[p]:9d}"
              f" {lane['tau']:5d} {frequency_tau[p]:12d} {error_ps:14.2f}")
    print()
    print("update accounting:", sign_accounting(model))
    print("final coefficients:")
    for p, lane in enumerate(model.coefficients()):
        print(f"  lane {p}: {lane}")

    # loop-delay sweep
    if args.delays:
        tau = [lane["tau"] for lane in model.coefficients()]
        with Pool(args.jobs) as pool:
            rows = pool.map(delay_case, [(extra_delay, tau) for extra_delay in args.delays])
        print()
        print(f"loop-delay sweep: one {DELAY_WINDOW}-cycle window from reset coefficients with the tau above,")
        print(f"figures averaged over the last {DELAY_RECORDS} records, gain band over the same cycles")
        print("loop latency (cycles)  SFDR dB  SINAD dB  gain band (LSB)")
        for extra_delay, sfdr, sinad, band in rows:
            print(f"{8 + extra_delay:21d} {sfdr:8.1f} {sinad:9.1f} {band:16d}")


if __name__ == "__main__":
    main()
