# Number formats and the correction sum

import numpy as np

import lane as lane_model
from lane import basis, correction_sum, output_word, rnd, sat


def test_rounding_adds_half_then_shifts():
    assert rnd(5, 1) == 3
    assert rnd(-5, 1) == -2
    assert rnd(-6, 2) == -1
    assert rnd(np.array([5, -5, -6]), 1).tolist() == [3, -2, -3]


def test_saturation_clips_to_width():
    assert sat(40000, 16) == 32767
    assert sat(-40000, 16) == -32768
    assert sat(np.array([8192, -8193, 5]), 14).tolist() == [8191, -8192, 5]


def test_basis_terms_at_the_extremes():
    terms = basis(-2048, 2047, -2048)
    assert terms["x2"] == 32767
    assert terms["x3"] == -32767
    assert terms["d"] == -4095
    assert terms["dx"] == 32760
    assert terms["seg"] == 0 and terms["f"] == -16 and terms["sgn"] == 1
    terms = basis(2047, -2048, 2047)
    assert terms["seg"] == 127 and terms["f"] == 15 and terms["sgn"] == 0
    assert terms["x2"] == 32736 and terms["x4"] == 32704


def test_reset_lane_gives_four_times_x():
    lane = lane_model.Lane(order=3)
    x = np.arange(-2048, 2048, dtype=np.int64)
    y = lane.correct(x, x, x)
    assert np.array_equal(y, 4 * x)


def test_sum_stays_inside_24_bits():
    rng = np.random.default_rng(5)
    x = rng.integers(-2048, 2048, 20000)
    prev = rng.integers(-2048, 2048, 20000)
    nxt = rng.integers(-2048, 2048, 20000)
    terms = basis(x, prev, nxt)
    for order in (2, 3, 4):
        for value in (-32768, 32767):
            coefficients = {name: value for name in ("offset", "gain", "c2", "c3", "c4", "tau")}
            s = correction_sum(terms, coefficients, (value,) * 4, order)
            assert np.all(np.abs(s) < (1 << 23))


def test_orders_add_their_terms():
    x = np.array([1500, -1700, 900])
    for order, expected_terms in ((2, 0), (3, 1), (4, 2)):
        lane = lane_model.Lane(order=order)
        lane.write(lane_model.C3_ACC, 0x1000_0000)
        lane.write(lane_model.C4_ACC, 0x1000_0000)
        y = lane.correct(x, x, x)
        reference = lane_model.Lane(order=order).correct(x, x, x)
        changed = int(np.any(y != reference))
        assert changed == (expected_terms > 0)
        assert lane.read(lane_model.C3_ACC) == (0 if order < 3 else 0x1000_0000)
        assert lane.read(lane_model.C4_ACC) == (0 if order < 4 else 0x1000_0000)


def test_output_saturates():
    lane = lane_model.Lane(order=3)
    lane.write(lane_model.GAIN_ACC, 0x7FFF_0000)
    y = lane.correct(np.array([2047, -2048, 1000]), np.array([2047, -2048, 1000]), np.array([2047, -2048, 1000]))
    assert y.tolist() == [8191, -8192, 8000]
    assert output_word(1 << 20) == 8191


def test_table_write_sets_accumulator_and_coefficient():
    lane = lane_model.Lane(order=3)
    address = (1 << 9) | (37 << 2) | 2
    lane.write(address, 0xFFFE_1234)
    assert lane.read(address) == 0xFFFE_1234
    assert lane.coef_bank[1, 37].tolist() == [0, 0, -2, 0]


def test_step_registers_keep_their_fields():
    lane = lane_model.Lane(order=3)
    lane.write(lane_model.STEP_A, 0xFFFF_FFFF)
    lane.write(lane_model.STEP_C, 0xFFFF_FFFF)
    assert lane.read(lane_model.STEP_A) == 0x1F1F_1F1F
    assert lane.read(lane_model.STEP_C) == 0x0000_071F
    lane.write(lane_model.TAU, 0x0001_8000)
    assert lane.read(lane_model.TAU) == 0x8000
    assert lane.coefficients()["tau"] == -32768
