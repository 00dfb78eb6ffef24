--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -17,6 +17,11 @@
 line of every file names the generator, the case and the ``CORR_ORDER`` it was
 made for.
 
+Release 1.1 changes the output at -8192 and adds reads of ``LANE_STATUS``
+after the ``plain``, ``gaps`` and ``saturate`` cases, so its build makes every
+file again in the patched copy of the sources (``make release-1.1-sources``)
+instead of carrying them in a patch.
+
 Record format
 -------------
 
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -129,7 +129,8 @@
         load_lane_coefficients(case, rng, lane)
         load_table(case, rng, lane, 4, limit=2000)
     for lane in range(8):
-        for address in (lane_model.GAIN_ACC, lane_model.TAU, lane_model.GRANTS_TAKEN, case.writes[-1][1]):
+        for address in (lane_model.GAIN_ACC, lane_model.TAU, lane_model.GRANTS_TAKEN, case.writes[-1][1],
+                        lane_model.LANE_STATUS):
             case.read(lane, address)
     cycles = 2000
     return case.run(np.ones(cycles), tone_and_noise(rng, cycles))
@@ -144,6 +145,8 @@
     load_table(case, rng, bgcal.TARGET_ALL, 32)
     for lane in (0, 7):
         case.read(lane, lane_model.TAU)
+    for lane in range(8):
+        case.read(lane, lane_model.LANE_STATUS)
     cycles = 2000
     valid = np.ones(cycles, dtype=np.int64)
     position = 20
@@ -167,6 +170,8 @@
     for lane in (0, 2, 5):
         case.read(lane, lane_model.GAIN_ACC)
     case.read(lane, case.writes[-1][1])
+    for lane in range(8):
+        case.read(lane, lane_model.LANE_STATUS)
     cycles = 1500
     data = tone_and_noise(rng, cycles, amplitude=0.99)
     data[::7] = np.where(rng.random((len(data[::7]), 8)) < 0.5, 2047, -2048)
@@ -358,9 +363,11 @@
         path = Path(args.out) / f"{name}.hex"
         path.write_text("\n".join(lines) + "\n")
         data = result.dfe_data[result.dfe_valid == 1]
-        clipped = int(np.sum((data == 8191) | (data == -8192)))
+        clipped = int(np.sum(np.abs(data) == 8191))
+        flagged = sum(1 for line in lines if line.startswith("3") and int(line[2:5], 16) == lane_model.LANE_STATUS
+                      and int(line[-8:], 16) & lane_model.STATUS_CLIPPED)
         print(f"{name}: {len(lines)} lines, {int(result.dfe_valid.sum())} valid vectors, "
-              f"{clipped} clipped words -> {path}")
+              f"{clipped} words at +-8191, {flagged} lanes read as clipped -> {path}")
 
 
 if __name__ == "__main__":
--- a/tests/model/test_clip.py
+++ b/tests/model/test_clip.py
@@ -0,0 +1,163 @@
+# Output mapping and the CLIPPED flag
+
+import numpy as np
+
+import bgcal
+import lane as lane_model
+from lane import LaneSim, clips, output_word
+
+STATUS = lane_model.LANE_STATUS
+CLEAR = lane_model.STATUS_CLIPPED
+
+
+def test_clip_bounds_of_the_rounded_sum():
+    # rnd(s, 2) of 32765 is 8191, of 32766 is 8192; of -32770 is -8192, of -32771 is -8193
+    s = np.array([32765, 32766, -32768, -32770, -32771])
+    assert clips(s).tolist() == [False, True, False, False, True]
+    assert output_word(s).tolist() == [8191, 8191, -8191, -8191, -8191]
+
+
+def ramp_lane(sim, values, gain=None, offset=None):
+    if gain is not None:
+        sim.lane.write(lane_model.GAIN_ACC, gain)
+    if offset is not None:
+        sim.lane.write(lane_model.OFFSET_ACC, offset)
+    words = []
+    for x in list(values) + [0] * 12:
+        valid, word = sim.edge(smp_valid=1, prev=int(x), cur=int(x), nxt=int(x))
+        if valid:
+            words.append(word)
+    return words[:len(values)] if len(words) >= len(values) else words
+
+
+def test_unity_gain_ramp_never_clips():
+    sim = LaneSim(order=4)
+    x = np.arange(-2048, 2048)
+    words = ramp_lane(sim, x)
+    assert words[0] == -8191
+    assert words[-1] == 8188
+    assert words[1:] == (4 * x[1:]).tolist()
+    assert sim.lane.read(STATUS) == 0x1
+
+
+def test_offsets_on_the_bounds():
+    # gain 1.0 gives s = 16x + offset; rnd(s, 2) of x = 2047 reaches 8192 from an offset of +14,
+    # and that of x = -2048 reaches -8193 from an offset of -3
+    for offset, x, flagged, word in ((13, 2047, False, 8191), (14, 2047, True, 8191),
+                                     (-2, -2048, False, -8191), (-3, -2048, True, -8191)):
+        sim = LaneSim(order=4)
+        words = ramp_lane(sim, [x, 0], offset=(offset << 16) & 0xFFFF_FFFF)
+        assert words[0] == word
+        assert sim.lane.read(STATUS) == (0x5 if flagged else 0x1), (offset, x)
+
+
+def test_gain_above_one_clips_both_ways():
+    for x, word in ((2047, 8191), (-2048, -8191), (1700, 8191), (-1700, -8191)):
+        sim = LaneSim(order=4)
+        words = ramp_lane(sim, [100, x, 100], gain=0x5000_0000)
+        assert words == [500, word, 500]
+        assert sim.lane.read(STATUS) == 0x5
+
+
+def clip_and_clear(clear_edge, grant_edge=5):
+    """A clip taken at stage L1 on grant_edge, and a clearing write landing on clear_edge."""
+    sim = LaneSim(order=4)
+    sim.lane.write(lane_model.GAIN_ACC, 0x5000_0000)
+    for t in range(40):
+        x = 2047 if t == grant_edge else 100
+        writes = [(STATUS, CLEAR)] if t == clear_edge else ()
+        sim.edge(smp_valid=1, prev=x, cur=x, nxt=x, writes=writes)
+    return sim.lane.read(STATUS)
+
+
+def test_clip_on_the_clearing_edge_wins():
+    # the sample taken at L1 on edge 5 clips on its L10 edge, 14
+    assert clip_and_clear(13) == 0x5
+    assert clip_and_clear(14) == 0x5
+    assert clip_and_clear(15) == 0x1
+    assert clip_and_clear(30) == 0x1
+
+
+def test_status_write_masks():
+    sim = LaneSim(order=4)
+    ramp_lane(sim, [-2048, 0], gain=0x5000_0000)
+    assert sim.lane.read(STATUS) == 0x5
+    for value in (0x0000_0003, 0xFFFF_FFFB, 0x0):
+        sim.edge(writes=[(STATUS, value)])
+        assert sim.lane.read(STATUS) == 0x5
+    sim.edge(writes=[(STATUS, 0xFFFF_FFFF)])
+    assert sim.lane.read(STATUS) == 0x1
+
+
+def test_invalid_sample_never_clips():
+    sim = LaneSim(order=4)
+    sim.lane.write(lane_model.GAIN_ACC, 0x7FFF_0000)
+    for _ in range(20):
+        sim.edge(smp_valid=0, prev=2047, cur=2047, nxt=2047)
+    assert sim.lane.read(STATUS) == 0x1
+
+
+def clipping_stream(cycles, seed=7):
+    rng = np.random.default_rng(seed)
+    data = rng.integers(-1200, 1200, (cycles, 8))
+    spikes = rng.random((cycles, 8)) < 0.01
+    spikes[-20:] = False
+    data = np.where(spikes, np.where(rng.random((cycles, 8)) < 0.5, 2047, -2048), data)
+    return np.ones(cycles, dtype=np.int64), data
+
+
+def test_top_aligns_gain_writes_and_clears_with_the_lane_stages():
+    # A GAIN_ACC write landing on W is first used by the vector whose L3 edge is W + 1
+    # (sampled on edge W - 5), and a clear landing on W meets the clip of the vector
+    # sampled on W - 13.
+    valid = np.ones(80, dtype=np.int64)
+    data = np.full((80, 8), 1000, dtype=np.int64)
+    model = bgcal.Bgcal(order=4)
+    result = model.run(valid, data, writes=[(40, 2, lane_model.GAIN_ACC, 0x6000_0000)])
+    words = result.dfe_data[:, 2]
+    assert words[40 - 6 + 16] == 4000
+    assert words[40 - 5 + 16] == 6000
+    for shift, expected in ((-1, 0x1), (0, 0x5), (1, 0x5)):
+        data[:, 2] = 1000
+        data[30, 2] = 2047
+        model = bgcal.Bgcal(order=4)
+        model.write(2, lane_model.GAIN_ACC, 0x6000_0000)
+        model.run(valid, data, writes=[(30 + 13 - shift, 2, STATUS, CLEAR)])
+        assert model.read(2, STATUS) == expected, shift
+
+
+def test_clear_to_all_lanes_and_reset():
+    valid, data = clipping_stream(600)
+    model = bgcal.Bgcal(order=4)
+    model.write(bgcal.TARGET_ALL, lane_model.GAIN_ACC, 0x5000_0000)
+    model.run(valid, data)
+    assert [model.read(p, STATUS) for p in range(8)] == [0x5] * 8
+    model.write(bgcal.TARGET_ALL, STATUS, CLEAR)
+    assert [model.read(p, STATUS) for p in range(8)] == [0x1] * 8
+    quiet = np.zeros((40, 8), dtype=np.int64)
+    model.run(np.ones(40, dtype=np.int64), quiet)
+    assert [model.read(p, STATUS) for p in range(8)] == [0x1] * 8
+    fresh = bgcal.Bgcal(order=4)
+    assert [fresh.read(p, STATUS) for p in range(8)] == [0x1] * 8
+
+
+def test_flag_reads_match_across_split_runs():
+    valid, data = clipping_stream(900, seed=11)
+    clears = [(cycle, p, STATUS, CLEAR) for cycle, p in ((200, 3), (401, 0), (402, 5), (650, 7))]
+    reads = [(cycle, p, STATUS) for cycle in range(100, 900, 37) for p in range(8)]
+
+    def model():
+        instance = bgcal.Bgcal(order=4)
+        instance.write(bgcal.TARGET_ALL, lane_model.GAIN_ACC, 0x4400_0000)
+        return instance
+
+    whole = model().run(valid, data, writes=clears, reads=reads)
+    split = model()
+    parts = []
+    for start, stop in ((0, 333), (333, 640), (640, 900)):
+        parts += split.run(valid[start:stop], data[start:stop],
+                           writes=[entry for entry in clears if start <= entry[0] < stop],
+                           reads=[entry for entry in reads if start <= entry[0] < stop]).reads
+    assert parts == whole.reads
+    assert any(value == 0x5 for *_, value in whole.reads)
+    assert any(value == 0x1 for *_, value in whole.reads)
--- a/tests/model/test_formats.py
+++ b/tests/model/test_formats.py
@@ -31,11 +31,13 @@
     assert terms["x2"] == 32736 and terms["x4"] == 32704
 
 
-def test_reset_lane_gives_four_times_x():
+def test_reset_lane_gives_four_times_x_but_at_the_bottom_code():
     lane = lane_model.Lane(order=3)
     x = np.arange(-2048, 2048, dtype=np.int64)
     y = lane.correct(x, x, x)
-    assert np.array_equal(y, 4 * x)
+    assert y[0] == -8191
+    assert np.array_equal(y[1:], 4 * x[1:])
+    assert y[-1] == 8188
 
 
 def test_sum_stays_inside_24_bits():
@@ -65,12 +67,15 @@
         assert lane.read(lane_model.C4_ACC) == (0 if order < 4 else 0x1000_0000)
 
 
-def test_output_saturates():
+def test_output_saturates_symmetrically():
     lane = lane_model.Lane(order=3)
     lane.write(lane_model.GAIN_ACC, 0x7FFF_0000)
     y = lane.correct(np.array([2047, -2048, 1000]), np.array([2047, -2048, 1000]), np.array([2047, -2048, 1000]))
-    assert y.tolist() == [8191, -8192, 8000]
+    assert y.tolist() == [8191, -8191, 8000]
     assert output_word(1 << 20) == 8191
+    assert output_word(-(1 << 20)) == -8191
+    assert output_word(-32768) == -8191
+    assert output_word(np.array([-32768, -32767, -32759])).tolist() == [-8191, -8191, -8190]
 
 
 def test_table_write_sets_accumulator_and_coefficient():
--- a/tests/model/test_timing.py
+++ b/tests/model/test_timing.py
@@ -113,7 +113,7 @@
     assert model.read(bgcal.TARGET_TOP, bgcal.UPD_PERIOD) == 4
     model.write(bgcal.TARGET_TOP, bgcal.UPD_PERIOD, 9)
     assert model.read(bgcal.TARGET_TOP, bgcal.UPD_PERIOD) == 9
-    assert model.read(bgcal.TARGET_TOP, bgcal.ID) == 0x4243_0001
+    assert model.read(bgcal.TARGET_TOP, bgcal.ID) == 0x4243_0002
 
 
 def adapting_model(cycles, seed=1):
