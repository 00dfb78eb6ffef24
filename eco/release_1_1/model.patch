--- a/model/bgcal.py
+++ b/model/bgcal.py
@@ -32,7 +32,7 @@
 SKEW_FIRST, SKEW_LAST = 0x040, 0x04F
 SLOTS_GRANTED = 0x050
 SIGNS_SENT = 0x051
-ID_VALUE = 0x4243_0001
+ID_VALUE = 0x4243_0002
 
 TARGET_TOP = 8
 TARGET_ALL = 15
@@ -189,11 +189,14 @@
         self.valid_history = np.zeros(HISTORY, dtype=np.int64)
         self.data_history = np.zeros((HISTORY, LANES), dtype=np.int64)
         self.y_history = np.zeros((HISTORY, LANES), dtype=np.int64)
+        self.clip_history = np.zeros((HISTORY, LANES), dtype=bool)
         self.done = [0] * LANES
+        self.clips_noted = [0] * LANES
         self.grants = []
         self.signs = []
         ready = all(lane.ready for lane in self.lanes)
         self.ready_pipe = [ready] * 3
+        self.ready_since = -(1 << 62) if ready else None
         self.slot_pending = False
         self.grant_log = []
         self.sign_log = []
@@ -284,6 +287,7 @@
         valid = np.concatenate((self.valid_history, adc_valid))
         data = np.concatenate((self.data_history, adc_data))
         y = np.concatenate((self.y_history, np.zeros((cycles, LANES), dtype=np.int64)))
+        clip = np.concatenate((self.clip_history, np.zeros((cycles, LANES), dtype=bool)))
         size = len(valid)
         valid_list = valid.tolist()
 
@@ -306,10 +310,26 @@
                 return
             low, high = start - base, last_vector - base + 1
             edges = np.arange(start, last_vector + 1, dtype=np.int64) + lane_l3
-            y[low:high, p] = lanes[p].correct_at(edges, data[low:high, p], lane_prev[p][low:high],
-                                                 lane_next[p][low:high])
+            y[low:high, p], clip[low:high, p] = lanes[p].correct_at(edges, data[low:high, p], lane_prev[p][low:high],
+                                                                    lane_next[p][low:high], with_clips=True)
             done[p] = last_vector + 1
 
+        lane_l10 = L1_EDGE + lane_model.L10_OFFSET
+
+        def note_clips(p, last_vector):
+            # hand lane p the clips of its corrected samples up to last_vector, by stage-L10 edge
+            compute(p, last_vector)
+            start = self.clips_noted[p]
+            last_vector = min(last_vector, done[p] - 1)
+            if last_vector < start or self.ready_since is None:
+                return
+            low, high = start - base, last_vector - base + 1
+            clipping = np.nonzero(clip[low:high, p] & (valid[low:high] == 1))[0] + start
+            for n in clipping.tolist():
+                if n + lane_l10 >= self.ready_since:
+                    lanes[p].note_clip(n + lane_l10)
+            self.clips_noted[p] = last_vector + 1
+
         write_schedule = {}
         for cycle, target, address, value in writes:
             write_schedule.setdefault(cycle, []).append((target, address, value))
@@ -436,16 +456,20 @@
             # lane_ready passes the spine and egress registers before it gates the east output
             ready_east[t - first] = self.ready_pipe[0]
             self.ready_pipe = self.ready_pipe[1:] + [all(lane.ready for lane in lanes)]
+            if self.ready_since is None and self.ready_pipe[-1]:
+                self.ready_since = t
 
             if read_schedule:
                 for target, address in read_schedule.get(t, ()):
+                    if target < LANES and address == lane_model.LANE_STATUS:
+                        note_clips(target, t - lane_l10)
                     result.reads.append((t, target, address, self.read(target, address, t)))
             if trace_every and (t - first) % trace_every == 0:
                 result.trace.append((t, self.coefficients()))
 
         # finish every sample that has reached stage L3
         for p in range(LANES):
-            compute(p, last - lane_l3)
+            note_clips(p, last - lane_l3)
             lanes[p].compact(last)
 
         # east output register
@@ -458,5 +482,6 @@
         self.valid_history = valid[-HISTORY:].copy()
         self.data_history = data[-HISTORY:].copy()
         self.y_history = y[-HISTORY:].copy()
+        self.clip_history = clip[-HISTORY:].copy()
         self.time = first + cycles
         return result
--- a/model/lane.py
+++ b/model/lane.py
@@ -1,5 +1,6 @@
 # Bluefin-BGCAL lane model
 
+import bisect
 import re
 from pathlib import Path
 
@@ -44,6 +45,7 @@
 
 # stage offsets from L1
 L3_OFFSET = 2
+L10_OFFSET = 9
 L11_OFFSET = 10
 
 # tau is written this many edges after the skew step reaches the lane input register
@@ -51,6 +53,15 @@
 
 CLEAR_CYCLES = 256
 
+# LANE_STATUS fields
+STATUS_READY = 0x1
+STATUS_IN_FLIGHT = 0x2
+STATUS_CLIPPED = 0x4
+
+# output range, symmetric about zero
+Y_MAX = 8191
+Y_MIN = -8191
+
 
 def rnd(value, shift):
     return (value + (1 << (shift - 1))) >> shift
@@ -101,7 +112,16 @@
 
 
 def output_word(s):
-    return sat(rnd(s, 2), 14)
+    word = sat(rnd(s, 2), 14)
+    if isinstance(word, np.ndarray):
+        return np.maximum(word, Y_MIN)
+    return max(word, Y_MIN)
+
+
+def clips(s):
+    """True where rnd(s, 2) overflows 14 bits; -8192 itself is no clip."""
+    rounded = rnd(s, 2)
+    return (rounded > Y_MAX) | (rounded < -(Y_MAX + 1))
 
 
 class Lane:
@@ -112,6 +132,10 @@
     whose stage-L3 edge is t + 1 or later. Every change is also kept in a short
     history, so that correct_at() can correct a block of samples afterwards,
     each with the values that stood at its own stage-L3 edge.
+
+    The CLIPPED flag is kept as the stage-L10 edges of clipping samples and
+    the edges of clearing writes, so that its value after any edge can be
+    read once the samples up to that edge have been corrected.
     """
 
     def __init__(self, order=None, ready=True, extra_delay=0):
@@ -141,6 +165,8 @@
         self.coefficient_history = []
         self.table_history = []
         self.last_change = None
+        self.clip_edges = []
+        self.clear_edges = []
 
     # coefficient values
     def coefficients(self):
@@ -195,6 +221,8 @@
         """Fold history up to this edge into the base, once no sample with a stage-L3 edge at or before it is left."""
         while self.coefficient_history and self.coefficient_history[0][0] <= edge:
             self.base_coefficients = self.coefficient_history.pop(0)[1]
+        self.clip_edges = _keep_from_last(self.clip_edges, edge)
+        self.clear_edges = _keep_from_last(self.clear_edges, edge)
         keep = []
         for entry in self.table_history:
             if entry[0] <= edge:
@@ -203,6 +231,24 @@
                 keep.append(entry)
         self.table_history = keep
 
+    # CLIPPED flag
+    def note_clip(self, edge):
+        """A valid sample that clips, by its stage-L10 edge. Edges must come in order."""
+        if not self.clip_edges or self.clip_edges[-1] < edge:
+            self.clip_edges.append(edge)
+
+    def note_clear(self, edge):
+        if not self.clear_edges or self.clear_edges[-1] < edge:
+            self.clear_edges.append(edge)
+
+    def clipped(self, edge=None):
+        """The CLIPPED flag after this edge. A clip on the edge of a clearing write wins."""
+        clip = _last_at_or_before(self.clip_edges, edge)
+        if clip is None:
+            return False
+        clear = _last_at_or_before(self.clear_edges, edge)
+        return clear is None or clip >= clear
+
     # datapath
     def correct(self, x, prev, nxt):
         """Corrected words of samples whose stage-L3 edge sees the present values."""
@@ -217,8 +263,18 @@
     def correct_one(self, x, prev, nxt):
         return int(self.correct(int(x), int(prev), int(nxt)))
 
-    def correct_at(self, l3_edges, x, prev, nxt):
-        """Corrected words of samples with the given stage-L3 edges (all after the last compact())."""
+    def correct_one_clip(self, x, prev, nxt):
+        """Corrected word of one sample and whether it clips."""
+        terms = basis(int(x), int(prev), int(nxt))
+        words = tuple(int(w) for w in self.coef_bank[terms["sgn"], terms["seg"]])
+        s = correction_sum(terms, self.coefficients(), words, self.order)
+        return int(output_word(s)), bool(clips(s))
+
+    def correct_at(self, l3_edges, x, prev, nxt, with_clips=False):
+        """Corrected words of samples with the given stage-L3 edges (all after the last compact()).
+
+        With with_clips, also returns whether each sample clips.
+        """
         terms = basis(x, prev, nxt)
 
         # per-phase values standing at each sample's edge
@@ -247,7 +303,10 @@
             match = (index >= 0) & (change_address[order][safe] == address)
             words = np.where(match[:, None], change_words[order][safe], words)
         words = (words[:, 0], words[:, 1], words[:, 2], words[:, 3])
-        return output_word(correction_sum(terms, coefficients, words, self.order))
+        s = correction_sum(terms, coefficients, words, self.order)
+        if with_clips:
+            return output_word(s), clips(s)
+        return output_word(s)
 
     # grants
     def port_busy(self, edge):
@@ -390,6 +449,8 @@
             self._note_coefficients(edge)
         elif address in STEP_MASK:
             self.steps[address] = data & STEP_MASK[address]
+        elif address == LANE_STATUS and data & STATUS_CLIPPED:
+            self.note_clear(edge)
 
     def write_table(self, address, data, edge=-1):
         data &= 0xFFFF_FFFF
@@ -426,10 +487,26 @@
             return self.updates_done
         if address == LANE_STATUS:
             in_flight = edge is not None and self.port_busy(edge)
-            return int(self.ready) | (int(in_flight) << 1)
+            value = int(self.ready) * STATUS_READY | int(in_flight) * STATUS_IN_FLIGHT
+            return value | int(self.clipped(edge)) * STATUS_CLIPPED
         return 0
 
 
+def _last_at_or_before(edges, edge):
+    if not edges:
+        return None
+    if edge is None:
+        return edges[-1]
+    position = bisect.bisect_right(edges, edge)
+    return edges[position - 1] if position else None
+
+
+def _keep_from_last(edges, edge):
+    """Drop every edge before the last one at or before this edge."""
+    position = bisect.bisect_right(edges, edge)
+    return edges[max(position - 1, 0):]
+
+
 class LaneSim:
     """One lane driven port by port, one call per sclk edge, for checking the lane alone.
 
@@ -456,7 +533,9 @@
         # correct the sample whose stage-L3 edge is this one, before this edge's writes
         at_l3 = self.stages.get(t - L3_OFFSET)
         if at_l3 is not None and at_l3["valid"]:
-            at_l3["y"] = lane.correct_one(at_l3["cur"], at_l3["prev"], at_l3["nxt"])
+            at_l3["y"], clipped = lane.correct_one_clip(at_l3["cur"], at_l3["prev"], at_l3["nxt"])
+            if clipped and lane.ready:
+                lane.note_clip(t - L3_OFFSET + L10_OFFSET)
         lane.clock(t, writes)
         if t % 256 == 0:
             lane.compact(t)
