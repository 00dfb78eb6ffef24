# Sample-rate rules of both grades

import math
import random

import numpy as np
import pytest

import adc
import skew
import tone

RATE_1_0_GHZ = 8.0e9
RATE_1_2_GHZ = 9.6e9
BAND = ((0.078, 0.422), (0.578, 0.922))
REPLICA_LIMIT = 2.0


# the specification's band test, frac(8 P f / fs)
def in_band_by_rule(frequency, period, sample_rate):
    turns = 8 * period * frequency / sample_rate
    position = turns - math.floor(turns)
    return any(low <= position <= high for low, high in BAND)


# Run the tone loop on lane 0 of a tone sampled at sample_rate, set up by the
# model's configuration for configured_rate. Returns the lock cycle and each
# lane's rms replica error in y LSBs from settle cycles after lock.
def run_loop(frequency, period, amplitude, sample_rate, configured_rate, cycles=30000, settle=8000):
    noise = random.Random(3)

    def sample(vector, lane):
        t = (8 * vector + lane) / sample_rate
        return 2048 * amplitude * math.sin(2 * math.pi * frequency * t + 0.7)

    # configure with the run bit clear
    loop = tone.Tone()
    for offset, data in tone.configuration(frequency, period, amplitude, sample_rate=configured_rate):
        loop.clock(reg_write=1, reg_addr=offset, reg_wdata=data)

    # slots as the scheduler gives them, first one cycle after run is seen
    pending = {}
    errors = [[] for _ in range(8)]
    lock_cycle = None
    count = 0
    lane = 0
    for cycle in range(cycles):
        slot = int(cycle > 0 and count == 0)
        slot_lane = lane
        if cycle > 0:
            if slot:
                lane = (lane + 1) & 7
            count = period - 1 if count == 0 else count - 1
        if slot:
            pending[cycle + tone.REPLICA_EDGE - 1] = (cycle, slot_lane)

        x0 = min(2047, max(-2048, math.floor(sample(cycle, 0) + noise.gauss(0.0, 0.5) + 0.5)))
        loop.clock(run=1, slot=slot, slot_lane=slot_lane, x0=x0 & 0xFFF, x0_valid=1)
        if loop.lock and lock_cycle is None:
            lock_cycle = cycle

        # compare each replica with its sample's fundamental
        done = pending.pop(cycle, None)
        if done is not None and lock_cycle is not None and cycle > lock_cycle + settle:
            vector, phase = done
            errors[phase].append(loop.replica - 4 * sample(vector, phase))

    rms = [math.sqrt(sum(e * e for e in lane) / len(lane)) if lane else math.inf for lane in errors]
    print(f"{frequency / 1e6:.1f} MHz, P={period}, fs {sample_rate / 1e9:.1f} GS/s: lock at {lock_cycle}, "
          f"replica error {' '.join(f'{r:.2f}' for r in rms)}")
    return lock_cycle, rms


def test_900_mhz_at_p4_is_unusable_at_9_6_gsps():
    constants = tone.rotation_constants(900e6, 4, sample_rate=RATE_1_2_GHZ)
    step = constants["step"]
    assert min(step, 2 * math.pi - step) < 1e-9
    assert constants["w_f"] == pytest.approx(1.0, abs=1e-12)
    assert not constants["in_band"]
    assert not in_band_by_rule(900e6, 4, RATE_1_2_GHZ)
    assert tone.configuration(900e6, 4, 0.9, sample_rate=RATE_1_2_GHZ)[0] == (tone.FREQ, 0x7FFF_FFFF)

    # the loop never locks on it
    lock_cycle, _ = run_loop(900e6, 4, 0.9, RATE_1_2_GHZ, RATE_1_2_GHZ)
    assert lock_cycle is None


def test_900_mhz_at_p4_is_usable_at_8_gsps():
    constants = tone.rotation_constants(900e6, 4, sample_rate=RATE_1_0_GHZ)
    assert constants["in_band"]
    assert constants["w_f"] == pytest.approx(math.cos(2 * math.pi * 0.6), abs=1e-12)
    assert in_band_by_rule(900e6, 4, RATE_1_0_GHZ)


# 922.8 MHz and 1027.2 MHz lie at 0.076 and 0.424 of a turn, just outside the band
def test_band_edge_of_the_grade_by_rule_and_model():
    for frequency, inside in ((922.8e6, False), (924e6, True), (1026e6, True), (1027.2e6, False)):
        assert in_band_by_rule(frequency, 4, RATE_1_2_GHZ) == inside
        assert tone.rotation_constants(frequency, 4, sample_rate=RATE_1_2_GHZ)["in_band"] == inside


# 924 MHz and 1026 MHz lie at 0.08 and 0.42 of a turn at P = 4
@pytest.mark.parametrize("frequency", [924e6, 1026e6])
def test_tone_just_inside_the_band_locks_at_9_6_gsps(frequency):
    lock_cycle, rms = run_loop(frequency, 4, 0.9, RATE_1_2_GHZ, RATE_1_2_GHZ)
    assert lock_cycle is not None
    assert max(rms) < REPLICA_LIMIT


# Edges are skipped where the rule's rounded bounds (0.078, 0.422) differ
# from |w_f| <= 15/17 by less than 1e-4 of a turn.
@pytest.mark.parametrize("sample_rate", [RATE_1_0_GHZ, RATE_1_2_GHZ])
def test_band_rule_in_fs_matches_the_model(sample_rate):
    compared = 0
    for period in (4, 5, 7):
        for frequency in np.arange(10e6, sample_rate / 2, 1.37e6):
            turns = 8 * period * frequency / sample_rate
            position = turns - math.floor(turns)
            if min(abs(position - edge) for pair in BAND for edge in pair) < 1e-4:
                continue
            constants = tone.rotation_constants(frequency, period, sample_rate=sample_rate)
            assert in_band_by_rule(frequency, period, sample_rate) == constants["in_band"], frequency
            compared += 1
    assert compared > 5000


# Drive the estimator with an ideal lane's output (y = 4x) of a converter
# whose lane 3 samples late, and compare D per vector with
# A_t^2 w sin(w T) dt.
@pytest.mark.parametrize("sample_rate, period_ps", [(RATE_1_0_GHZ, 125.0), (RATE_1_2_GHZ, 104.2)])
@pytest.mark.parametrize("late_ps", [4.0, -4.0])
def test_skew_signal_uses_the_sample_period(sample_rate, period_ps, late_ps):
    period = 1.0 / sample_rate
    assert round(period * 1e12, 1) == period_ps

    vectors = 8192
    frequency = 1.1003e9
    amplitude = 0.8
    delays = np.zeros(8)
    delays[3] = late_ps * 1e-12
    converter = adc.Adc(seed=2, skew=delays, noise=0.5, sample_rate=sample_rate)
    codes = converter.sample(vectors + 1, [(amplitude, frequency, 0.3)])

    # one window, the first vector has no predecessor
    estimator = skew.SkewEstimator()
    estimator.clock(reg_write=1, reg_addr=skew.WINDOW, reg_wdata=vectors)
    estimator.clock(reg_write=1, reg_addr=skew.THRESH, reg_wdata=0x7FFF_FFFF)
    for vector in codes:
        estimator.clock(enable=1, y_valid=1, y=[(4 * int(code)) & 0x3FFF for code in vector])
    for _ in range(4):
        estimator.clock(enable=1, y_valid=0)
    assert estimator.windows == 1

    measured = (estimator.acc[3] - estimator.acc[2]) / vectors
    omega = 2 * math.pi * frequency
    expected = (amplitude * 128) ** 2 * omega * math.sin(omega * period) * late_ps * 1e-12
    print(f"fs {sample_rate / 1e9:.1f} GS/s, lane 3 late by {late_ps} ps: D {measured:.1f} per vector, "
          f"expected {expected:.1f} with T = {period * 1e12:.1f} ps")
    assert measured == pytest.approx(expected, rel=0.04)
