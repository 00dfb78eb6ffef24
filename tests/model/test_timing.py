# Latency, ingress, egress and update timing

import numpy as np

import adc
import bgcal
import lane as lane_model
from lane import LaneSim


def run_lane(sim, cycles, grant_at=None, sign_at=None, neg=1, writes=None, x=100):
    outputs = []
    for t in range(cycles):
        outputs.append(sim.edge(smp_valid=1, prev=x - 7, cur=x, nxt=x + 7,
                                upd_grant=int(t == grant_at), upd_enable=1,
                                upd_sign_valid=int(t == sign_at), upd_sign=neg,
                                writes=(writes or {}).get(t, ())))
    return outputs


def offset_step_lane():
    sim = LaneSim(order=3)
    sim.lane.write(lane_model.STEP_A, 0x1F1F_1F0A)
    return sim


def test_lane_output_leaves_after_ten_edges():
    sim = LaneSim(order=3)
    outputs = [sim.edge(smp_valid=int(t == 3), prev=5, cur=10 if t == 3 else 0, nxt=15) for t in range(20)]
    assert [t for t, (valid, _) in enumerate(outputs) if valid] == [13]
    assert outputs[13][1] == 40


def test_update_is_seen_from_the_eighteenth_edge():
    sim = offset_step_lane()
    grant = 5
    outputs = run_lane(sim, 60, grant_at=grant, sign_at=grant + 15)
    words = [word for _, word in outputs]

    # the sample taken at L1 edge u has its stage-L3 edge at u + 2 and leaves after edge u + 10
    old, new = words[grant + 15 + 10], words[grant + 16 + 10]
    assert old == 400
    assert new > old
    assert sim.lane.read(lane_model.UPDATES_DONE) == 1
    assert sim.lane.read(lane_model.GRANTS_TAKEN) == 1


def test_sign_outside_its_edge_is_ignored():
    for sign_edge in (5 + 14, 5 + 16, None):
        sim = offset_step_lane()
        run_lane(sim, 60, grant_at=5, sign_at=sign_edge)
        assert sim.lane.read(lane_model.UPDATES_DONE) == 0
        assert sim.lane.read(lane_model.OFFSET_ACC) == 0


def test_grant_during_update_is_dropped():
    sim = offset_step_lane()
    for t in range(60):
        sim.edge(smp_valid=1, prev=1, cur=2, nxt=3, upd_grant=int(t in (5, 22, 23)), upd_enable=1)
    assert sim.lane.read(lane_model.GRANTS_TAKEN) == 2
    assert sim.lane.read(lane_model.GRANTS_DROPPED) == 1


def test_table_write_waits_for_update():
    sim = offset_step_lane()
    address = ((100 + 2048) >> 5) << 2
    outputs = run_lane(sim, 60, grant_at=5, sign_at=20, writes={10: [(address, 0x0040_0000)]})
    words = [word for _, word in outputs]

    # the write lands on G+18, so samples from stage-L3 edge G+19 see h0 = 64
    offset = sim.lane.read(lane_model.OFFSET_ACC) >> 16
    assert words[5 + 16 + 10] == lane_model.rnd(1600 + offset, 2)
    assert words[5 + 17 + 10] == lane_model.rnd(1600 + offset + 64, 2)


def test_configuration_write_wins_over_update():
    sim = offset_step_lane()
    sim.lane.write(lane_model.STEP_A, 0x1F1F_0A0A)
    run_lane(sim, 60, grant_at=5, sign_at=20, writes={22: [(lane_model.OFFSET_ACC, 0x0123_0000)]})
    assert sim.lane.read(lane_model.OFFSET_ACC) == 0x0123_0000
    assert sim.lane.read(lane_model.GAIN_ACC) != 0x4000_0000


def random_stream(cycles, seed):
    rng = np.random.default_rng(seed)
    valid = (rng.random(cycles) < 0.8).astype(np.int64)
    data = rng.integers(-2048, 2048, (cycles, 8))
    return valid, data


def test_top_latency_and_edge_substitution():
    valid, data = random_stream(400, 3)
    model = bgcal.Bgcal(order=3)
    model.write(bgcal.TARGET_ALL, lane_model.TAU, 0x0800)
    result = model.run(valid, data)
    reference = lane_model.Lane(order=3)
    reference.write(lane_model.TAU, 0x0800)
    for n in range(1, 383):
        assert result.dfe_valid[n + 16] == valid[n]
        if not valid[n]:
            assert not result.dfe_data[n + 16].any()
            continue
        prev0 = data[n - 1, 7] if valid[n - 1] else data[n, 0]
        next7 = data[n + 1, 0] if valid[n + 1] else data[n, 7]
        row = np.concatenate(([prev0], data[n], [next7]))
        expected = [reference.correct_one(row[p + 1], row[p], row[p + 2]) for p in range(8)]
        assert result.dfe_data[n + 16].tolist() == expected


def test_upd_period_holds_at_four():
    model = bgcal.Bgcal(order=3)
    model.write(bgcal.TARGET_TOP, bgcal.UPD_PERIOD, 0x102)
    assert model.read(bgcal.TARGET_TOP, bgcal.UPD_PERIOD) == 4
    model.write(bgcal.TARGET_TOP, bgcal.UPD_PERIOD, 9)
    assert model.read(bgcal.TARGET_TOP, bgcal.UPD_PERIOD) == 9
    assert model.read(bgcal.TARGET_TOP, bgcal.ID) == 0x4243_0001


def adapting_model(cycles, seed=1):
    frequency, _ = adc.coherent_frequency(977e6, 8192)
    converter = adc.Adc(seed=seed, noise=0.5, gain=[1, 1.01, 0.99, 1.0, 1.0, 1.02, 0.98, 1.0], a3=-3e-3)
    data = converter.sample(cycles, [(0.9, frequency, 0.3)])
    tone = bgcal.IdealTone.fit(data[:, 0], 2 * np.pi * frequency / adc.SAMPLE_RATE)
    model = bgcal.Bgcal(order=3, tone=tone)
    model.write(bgcal.TARGET_ALL, lane_model.STEP_A, 0x1010_0F0F)
    model.write(bgcal.TARGET_ALL, lane_model.STEP_B, 0x1F1F_141F)
    model.write(bgcal.TARGET_TOP, bgcal.CTRL, bgcal.CTRL_WINDOW | bgcal.CTRL_ADAPT | bgcal.CTRL_RUN)
    return model, data


def test_each_sign_goes_to_its_granted_lane():
    model, data = adapting_model(3000)
    valid = np.ones(3000, dtype=np.int64)
    valid[1000:1003] = 0
    valid[2960:] = 0
    model.run(valid, data)
    granted = [lane for _, lane, accepted in model.grant_log if accepted]
    signed = [lane for _, lane, sign_valid, _ in model.sign_log if sign_valid]
    assert signed == granted[:len(signed)]
    assert all((b - a) % 8 == 1 for a, b in zip(granted[:200], granted[1:200]))
    done = sum(model.read(p, lane_model.UPDATES_DONE) for p in range(8))
    assert done == model.read(bgcal.TARGET_TOP, bgcal.SIGNS_SENT)
    assert model.read(bgcal.TARGET_TOP, bgcal.SLOTS_GRANTED) == len(model.grant_log)


def test_split_runs_match_one_run():
    whole, data = adapting_model(2500)
    valid = np.ones(2500, dtype=np.int64)
    one = whole.run(valid, data)
    split, _ = adapting_model(2500)
    first = split.run(valid[:1234], data[:1234])
    second = split.run(valid[1234:], data[1234:])
    assert np.array_equal(np.concatenate((first.dfe_data, second.dfe_data)), one.dfe_data)
    assert split.coefficients() == whole.coefficients()


def test_block_correction_matches_lane_by_lane():
    model, data = adapting_model(2000)
    valid = np.ones(2000, dtype=np.int64)
    result = model.run(valid, data)
    for q in (0, 3, 7):
        sim = LaneSim(order=3)
        sim.lane.write(lane_model.STEP_A, 0x1010_0F0F)
        sim.lane.write(lane_model.STEP_B, 0x1F1F_141F)
        grants = {t: accepted for t, lane, accepted in model.grant_log if lane == q}
        signs = {t + 2: (sign_valid, neg) for t, lane, sign_valid, neg in model.sign_log if lane == q}
        for u in range(4, 1990):
            n = u - 4
            prev = data[n - 1, 7] if q == 0 else data[n, q - 1]
            nxt = data[n + 1, 0] if q == 7 else data[n, q + 1]
            sign_valid, neg = signs.get(u, (0, 0))
            valid_out, word = sim.edge(smp_valid=1, prev=prev, cur=data[n, q], nxt=nxt, upd_grant=int(u in grants),
                                       upd_enable=1, upd_sign_valid=int(sign_valid), upd_sign=neg)
            if u >= 14:
                assert word == result.dfe_data[u - 10 + 12, q]


def skewed_model(cycles, window=1024):
    frequency, _ = adc.coherent_frequency(977e6, 8192)
    skew_ps = np.array([0.0, 3.0, -2.0, 1.5, -3.0, 2.5, -1.0, 2.0])
    converter = adc.Adc(seed=4, noise=0.5, skew=skew_ps * 1e-12)
    model = bgcal.Bgcal(order=3)
    model.write(bgcal.TARGET_ALL, lane_model.STEP_C, 0x0000_051F)
    model.write(bgcal.TARGET_TOP, bgcal.SKEW_FIRST, window)
    model.write(bgcal.TARGET_TOP, bgcal.SKEW_FIRST + 1, 0x400)
    model.write(bgcal.TARGET_TOP, bgcal.CTRL, bgcal.CTRL_SKEW)
    return model, converter.sample(cycles, [(0.9, frequency, 0.3)]), skew_ps


def test_skew_steps_follow_the_skew_and_hold_in_a_window():
    # Take a window of 1024 vectors, a whole number of tone periods, so that the tone's beat cancels.
    model, data, skew_ps = skewed_model(14000)
    model.run(np.ones(12000, dtype=np.int64), data[:12000])
    tau = [lane["tau"] for lane in model.coefficients()]
    assert tau[0] == 0
    assert all(np.sign(tau[p]) == np.sign(skew_ps[p]) for p in range(1, 8))
    model.write(bgcal.TARGET_TOP, bgcal.CTRL, bgcal.CTRL_SKEW | bgcal.CTRL_WINDOW)
    model.run(np.ones(2000, dtype=np.int64), data[12000:])
    assert [lane["tau"] for lane in model.coefficients()] == tau


def test_split_runs_match_with_the_estimator():
    whole, data, _ = skewed_model(3000, window=128)
    one = whole.run(np.ones(3000, dtype=np.int64), data)
    split, _, _ = skewed_model(3000, window=128)
    parts = [split.run(np.ones(stop - start, dtype=np.int64), data[start:stop])
             for start, stop in ((0, 700), (700, 1901), (1901, 3000))]
    assert np.array_equal(np.concatenate([part.dfe_data for part in parts]), one.dfe_data)
    assert whole.step_log == split.step_log and len(whole.step_log) > 10


def test_tau_write_wins_over_step():
    sim = LaneSim(order=3)
    sim.edge(skew_step=0b01)
    sim.edge(writes=[(lane_model.TAU, 0x0123)])
    assert sim.lane.read(lane_model.TAU) == 0x0123
    sim.edge(skew_step=0b11)
    sim.edge()
    assert sim.lane.read(lane_model.TAU) == 0x0122
