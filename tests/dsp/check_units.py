#!/usr/bin/env python3
# Tone loop and skew estimator, RTL against model

import argparse
import math
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(ROOT / "model"))

import skew as skew_model  # noqa: E402
import stimulus  # noqa: E402
import tone as tone_model  # noqa: E402

BUILD = ROOT / "build" / "dsp"
GENERATOR = "tests/dsp/check_units.py"

TONE_SOURCES = ["rtl/bgcal_clock_gate.sv", "sim/ICGx1_ASAP7_75t_R.sv", "rtl/bgcal_tone_osc.sv",
                "rtl/bgcal_tone_rotate.sv", "rtl/bgcal_tone.sv", "tests/dsp/tb_tone.sv"]
SKEW_SOURCES = ["rtl/bgcal_clock_gate.sv", "sim/ICGx1_ASAP7_75t_R.sv", "rtl/bgcal_skew_est.sv",
                "tests/dsp/tb_skew.sv"]


def build(top, sources, folder_name=None):
    folder = BUILD / (folder_name or f"obj_{top}")
    paths = [Path(s) if Path(s).is_absolute() else ROOT / s for s in sources]
    for path in paths:
        if not path.is_file():
            raise SystemExit(f"FAIL: missing source {path}")
    if shutil.which("verilator") is None:
        raise SystemExit("FAIL: verilator not found")
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-j", "4",
               "--top-module", top, "--Mdir", str(folder), "-o", top] + [str(p) for p in paths]
    print(f"build {top}", flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise SystemExit(f"FAIL: verilator build of {top}")
    return folder / top


def run_binary(binary, stimulus_file, response_file):
    result = subprocess.run([str(binary), f"+stimulus={stimulus_file}", f"+response={response_file}"],
                            capture_output=True, text=True, timeout=1800)
    text = result.stdout + result.stderr
    return result.returncode == 0 and "%Error" not in text and "Assertion failed" not in text, text


def simulate(binary, stimulus_file, response_file):
    ok, text = run_binary(binary, stimulus_file, response_file)
    if not ok:
        print(text[-4000:])
        raise SystemExit(f"FAIL: simulation of {stimulus_file.name}")
    lines = response_file.read_text().splitlines()
    if not lines or not lines[0].startswith("// generated"):
        raise SystemExit(f"FAIL: no response in {response_file}")
    return [line.split() for line in lines[1:]]


def compare(name, expected, observed, fields):
    if len(expected) != len(observed):
        print(f"  {name}: {len(observed)} cycles simulated, {len(expected)} expected")
        return False
    misses = 0
    for cycle, (want, got) in enumerate(zip(expected, observed)):
        got_values = [int(v, 16) for v in got]
        if want != got_values:
            if misses < 5:
                print(f"  {name}: cycle {cycle} model " + " ".join(f"{f}={v:x}" for f, v in zip(fields, want))
                      + " rtl " + " ".join(f"{f}={v:x}" for f, v in zip(fields, got_values)))
            misses += 1
    if misses:
        print(f"  {name}: {misses} of {len(expected)} cycles differ")
        return False
    return True


def tone_case(name, frequency, period, amplitude, cycles, fold_seed, gap_every=40, opposite=False):
    # start the oscillator (x1 = +INIT at the first slot, cycle 61) against the tone's phase if asked
    phase = 0.1 + fold_seed
    if opposite:
        phase = 1.5 * math.pi - 2.0 * math.pi * frequency * 61 / stimulus.SAMPLE_RATE * 8
    source = stimulus.ToneSource(amplitude, frequency, phase=phase, square=0.004, cube=-0.012,
                                 noise=0.6, seed=fold_seed)
    operations = {0: ("reset",), 1: ("reset",)}
    writes = tone_model.configuration(frequency, period, amplitude)
    writes.append((tone_model.LOCK_TIME, 0x0026_0100))
    for index, (offset, data) in enumerate(writes):
        operations[3 + index] = ("write", offset, data)

    # read every offset now and then, restart the loop once, reset once
    reads = [o for o in range(64)]
    for index, cycle in enumerate(range(200, cycles, 97)):
        operations.setdefault(cycle, ("read", reads[index % len(reads)]))
    stop = cycles // 2
    operations[stop + 40] = ("write", tone_model.GAIN, tone_model.loop_gains(amplitude, frequency, period))
    operations[cycles - 3000] = ("reset",)
    for index, (offset, data) in enumerate(writes):
        operations[cycles - 2990 + index] = ("write", offset, data)
    run_windows = [(60, stop), (stop + 7, cycles - 3001), (cycles - 2900, cycles)]
    rows = stimulus.tone_cycles(source, period, cycles, run_windows, operations, gap_every=gap_every,
                                seed=fold_seed)
    return name, rows


def run_tone_model(rows, model=None):
    model = model or tone_model.Tone()
    expected = []
    lock_cycle = None
    flips = 0
    for cycle, row in enumerate(rows):
        polarity = model.polarity
        model.clock(**row)
        flips += int(model.polarity != polarity and model.run1)
        expected.append([model.replica & 0x7FFF, model.lock, model.reg_rdata])
        if model.lock and lock_cycle is None:
            lock_cycle = cycle
    return expected, lock_cycle, flips


def skew_case(cycles):
    skews = [0.0, 2.0e-12, -1.5e-12, 0.0, 1.0e-12, -2.0e-12, 0.5e-12, 0.0]
    source = stimulus.ToneSource(0.8, 1.1e9, phase=0.4, square=0.003, cube=-0.01, noise=0.5, skew=skews,
                                 seed=11)
    tau = [0, 40, -30, 0, 25, -60, 10, 0]
    operations = {0: ("reset",), 1: ("reset",), 3: ("write", skew_model.WINDOW, 700),
                  4: ("write", skew_model.THRESH, 3000)}
    for index, cycle in enumerate(range(100, cycles, 53)):
        operations.setdefault(cycle, ("read", index % 16))
    operations[cycles // 2] = ("write", skew_model.WINDOW, 0)
    operations[cycles // 2 + 20] = ("write", skew_model.WINDOW, 333)
    operations[cycles - 2500] = ("reset",)
    operations[cycles - 2490] = ("write", skew_model.WINDOW, 400)
    enable_windows = [(10, cycles // 3), (cycles // 3 + 50, cycles)]
    rows = stimulus.skew_cycles(source, cycles, tau, enable_windows, operations, gap_every=30)
    return rows


def run_skew_model(rows):
    model = skew_model.SkewEstimator()
    expected = []
    pulses = 0
    for row in rows:
        model.clock(**row)
        expected.append([model.skew_step, model.reg_rdata])
        pulses += int(model.skew_step != 0)
    return expected, pulses


# Remove the oscillator's settle guard and give it slots two cycles apart: the
# multicycle assertion must stop the simulation.
def assertion_mutant():
    folder = BUILD / "mutant"
    folder.mkdir(parents=True, exist_ok=True)
    text = (ROOT / "rtl" / "bgcal_tone_osc.sv").read_text()
    guard = "(settle_q == 2'd0)"
    if guard not in text:
        print("  step_spacing: guard not found in the oscillator")
        return False
    mutant = folder / "bgcal_tone_osc.sv"
    mutant.write_text(text.replace(guard, "1'b1"))
    sources = [s if not s.endswith("bgcal_tone_osc.sv") else str(mutant) for s in TONE_SOURCES]
    binary = build("tb_tone", sources, "obj_tone_mutant")
    source = stimulus.ToneSource(0.5, 1.2987e9, seed=4)
    rows = stimulus.tone_cycles(source, 2, 400, [(20, 400)], {0: ("reset",)})
    stimulus_file = folder / "fast_slots.stim"
    stimulus.write_table(stimulus_file, stimulus.TONE_FIELDS, rows, GENERATOR)
    ok, text = run_binary(binary, stimulus_file, folder / "fast_slots.resp")
    fired = (not ok) and "step_spacing" in text
    print(f"  step_spacing: {'fired as expected' if fired else 'DID NOT FIRE'} on slots two cycles apart "
          "without the settle guard", flush=True)
    return fired


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=40000)
    parser.add_argument("--inject", action="store_true",
                        help="compare against a model with one gain shift off by one; the check must fail")
    args = parser.parse_args()
    BUILD.mkdir(parents=True, exist_ok=True)

    tone_binary = build("tb_tone", TONE_SOURCES)
    skew_binary = build("tb_skew", SKEW_SOURCES)

    cases = [
        tone_case("tone_first_half", 1.2987e9, 4, 0.9, args.cycles, 1),
        tone_case("tone_second_half", 3.7123e9, 5, 0.5, args.cycles, 2),
        tone_case("tone_band_edge", 0.6457e9, 4, 0.7, args.cycles, 3),
        tone_case("tone_opposite_start", 1.3292e9, 4, 0.8, args.cycles, 4, opposite=True),
    ]
    passed = 0
    failed = 0
    for name, rows in cases:
        stimulus_file = BUILD / f"{name}.stim"
        response_file = BUILD / f"{name}.resp"
        stimulus.write_table(stimulus_file, stimulus.TONE_FIELDS, rows, GENERATOR)
        print(f"run {name}: {len(rows)} cycles", flush=True)
        observed = simulate(tone_binary, stimulus_file, response_file)
        model = tone_model.Tone()
        if args.inject:
            original = tone_model.shifts_of
            tone_model.shifts_of = lambda gain, gear: tuple(
                s + 1 if i == 0 and s < 30 else s for i, s in enumerate(original(gain, gear)))
        expected, lock_cycle, flips = run_tone_model(rows, model)
        if args.inject:
            tone_model.shifts_of = original
        ok = compare(name, expected, observed, ("replica", "lock", "reg_rdata"))
        updates = sum(1 for a, b in zip(expected, expected[1:]) if a[0] != b[0])
        print(f"  {name}: {'match' if ok else 'MISMATCH'}, first lock at cycle {lock_cycle}, "
              f"{updates} replica updates, {flips} polarity flips", flush=True)
        passed += int(ok)
        failed += int(not ok)

    rows = skew_case(args.cycles // 2)
    stimulus_file = BUILD / "skew_pairs.stim"
    response_file = BUILD / "skew_pairs.resp"
    stimulus.write_table(stimulus_file, stimulus.SKEW_FIELDS, rows, GENERATOR)
    print(f"run skew_pairs: {len(rows)} cycles", flush=True)
    observed = simulate(skew_binary, stimulus_file, response_file)
    expected, pulses = run_skew_model(rows)
    if args.inject:
        expected = [[e[0] ^ (0b01 << 2) if e[0] else e[0], e[1]] for e in expected]
    ok = compare("skew_pairs", expected, observed, ("skew_step", "reg_rdata"))
    print(f"  skew_pairs: {'match' if ok else 'MISMATCH'}, {pulses} step pulses", flush=True)
    passed += int(ok)
    failed += int(not ok)

    if args.inject:
        ok = assertion_mutant()
        passed += int(ok)
        failed += int(not ok)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
