# Bluefin-BGCAL top model
#
# The configuration domain is not modelled cycle by cycle. Packets, cclk and the
# request crossing are left out, and a register access is applied in the sample
# domain on a given sclk edge, as if the register bus had just delivered it.

import numpy as np

import lane as lane_model
import skew as skew_model
import tone as tone_model
from lane import Lane

LANES = 8
LATENCY = 16

# edges after the west input edge e of a vector
ALIGN_EDGE = 2
L1_EDGE = 4
SKEW_STEP_TO_LANE = 2

# edges after the grant's stage-L1 edge G
ERROR_INPUT_EDGE = 12
SIGN_REGISTER_EDGE = 13

# top register map
ID = 0x000
CTRL = 0x001
UPD_PERIOD = 0x002
STATUS = 0x003
TONE_FIRST, TONE_LAST = 0x010, 0x03F
SKEW_FIRST, SKEW_LAST = 0x040, 0x04F
SLOTS_GRANTED = 0x050
SIGNS_SENT = 0x051
ID_VALUE = 0x4243_0001

TARGET_TOP = 8
TARGET_ALL = 15

CTRL_WINDOW = 1
CTRL_ADAPT = 2
CTRL_SKEW = 4
CTRL_RUN = 8

HISTORY = 40
SPECULATE = 256


class ToneLoop:
    """The tone-replica loop model as the top drives it. A register write lands on the next edge."""

    def __init__(self):
        self.model = tone_model.Tone()
        self.writes = []

    @property
    def replica(self):
        return self.model.replica

    @property
    def lock(self):
        return bool(self.model.lock)

    def write(self, address, data):
        self.writes.append((address, data))

    def write_now(self, address, data):
        # Clock the loop once with run low to take the write, so this belongs in set-up only.
        self.model.clock(reg_write=1, reg_addr=address, reg_wdata=data)

    def read(self, address):
        return self.model.read(address)

    def edge(self, t, run, slot, slot_lane, x0, x0_valid):
        if self.writes:
            address, data = self.writes.pop(0)
            self.model.clock(int(run), int(slot), slot_lane, x0, int(x0_valid), reg_write=1, reg_addr=address,
                             reg_wdata=data)
        else:
            self.model.clock(int(run), int(slot), slot_lane, x0, int(x0_valid))


class IdealTone:
    """Stand-in for the tone-replica loop: an exact replica of a known tone, locked at once.

    The replica is 4 (a cos(w m) + b sin(w m)) for sample m = 8n + p, in y LSBs
    and 15 bits, with (a, b) the fundamental of lane 0's raw samples. It takes
    the slot on edge A and presents the replica from edge A + 13, as the tone
    loop does. Its registers read as zero.
    """

    def __init__(self, cosine, sine, omega):
        self.cosine = cosine
        self.sine = sine
        self.omega = omega
        self.replica = 0
        self.lock = False
        self.pending = []

    @classmethod
    def fit(cls, lane0_samples, omega, start=0):
        m = LANES * (start + np.arange(len(lane0_samples)))
        columns = np.column_stack([np.cos(omega * m), np.sin(omega * m), np.ones(len(m))])
        solution, *_ = np.linalg.lstsq(columns, np.asarray(lane0_samples, dtype=float), rcond=None)
        return cls(solution[0], solution[1], omega)

    def edge(self, t, run, slot, slot_lane, x0, x0_valid):
        self.lock = bool(run)
        if slot:
            m = LANES * (t - ALIGN_EDGE) + slot_lane
            value = 4.0 * (self.cosine * np.cos(self.omega * m) + self.sine * np.sin(self.omega * m))
            self.pending.append((t + 13, int(np.clip(np.floor(value + 0.5), -16384, 16383))))
        while self.pending and self.pending[0][0] <= t:
            self.replica = self.pending.pop(0)[1]

    def read(self, address):
        return 0

    def write(self, address, data):
        pass

    def write_now(self, address, data):
        pass


class SkewLoop:
    """The skew estimator model as the top drives it. A register write lands on the next edge."""

    def __init__(self):
        self.model = skew_model.SkewEstimator()
        self.writes = []

    @property
    def skew_step(self):
        return self.model.skew_step

    def write(self, address, data):
        self.writes.append((address, data))

    def write_now(self, address, data):
        # Clock the estimator once disabled to take the write, so this belongs in set-up only.
        self.model.clock(reg_write=1, reg_addr=address, reg_wdata=data)

    def read(self, address):
        return self.model.read(address)

    def edge(self, t, enable, y_valid, y):
        words = [int(word) for word in y] if y is not None else [0] * LANES
        if self.writes:
            address, data = self.writes.pop(0)
            self.model.clock(int(enable), int(y_valid), words, reg_write=1, reg_addr=address, reg_wdata=data)
        else:
            self.model.clock(int(enable), int(y_valid), words)


class RunResult:
    def __init__(self, first, cycles):
        self.first = first
        self.dfe_valid = np.zeros(cycles, dtype=np.int64)
        self.dfe_data = np.zeros((cycles, LANES), dtype=np.int64)
        self.reads = []
        self.trace = []


class Bgcal:
    """Cycle model of the sample domain of bgcal.

    Cycle n is sclk edge n. run() takes adc_valid and adc_data for a block of
    cycles, the vector of cycle n being the one the west input register takes
    on edge n, and returns dfe_valid and dfe_data as they stand after each
    edge. Calls to run() continue one another. Lanes correct their samples in
    blocks between coefficient changes, so the cost per cycle is small.
    """

    def __init__(self, order=None, tone=None, skew=None, ready=True, extra_delay=0):
        self.lanes = [Lane(order, ready, extra_delay) for _ in range(LANES)]
        self.order = self.lanes[0].order
        self.extra_delay = extra_delay
        self.tone = tone
        self.skew = skew if skew is not None else SkewLoop()
        self.ctrl = 0
        self.upd_period = 4
        self.slots_granted = 0
        self.signs_sent = 0
        self.slot_count = 0
        self.slot_index = 0
        self.upd_enable = False
        self.time = 0
        self.valid_history = np.zeros(HISTORY, dtype=np.int64)
        self.data_history = np.zeros((HISTORY, LANES), dtype=np.int64)
        self.y_history = np.zeros((HISTORY, LANES), dtype=np.int64)
        self.done = [0] * LANES
        self.grants = []
        self.signs = []
        ready = all(lane.ready for lane in self.lanes)
        self.ready_pipe = [ready] * 3
        self.slot_pending = False
        self.grant_log = []
        self.sign_log = []
        self.step_log = []

    # register access
    def write(self, target, address, data):
        """Write at once, between runs, as if it landed on the last edge run."""
        self._write(target, address, data)
        for p, lane in enumerate(self.lanes):
            changed = lane.take_last_change()
            if changed is not None:
                first_changed = max(changed - (L1_EDGE + lane_model.L3_OFFSET) + 1, self.time - LATENCY)
                self.done[p] = min(self.done[p], first_changed)

    def _write(self, target, address, data, lane_writes=None):
        data &= 0xFFFF_FFFF
        if target == TARGET_TOP:
            if address == CTRL:
                self.ctrl = data & 0xF
            elif address == UPD_PERIOD:
                self.upd_period = max(4, data & 0xFF)
            elif TONE_FIRST <= address <= TONE_LAST and self.tone is not None:
                if lane_writes is None:
                    self.tone.write_now(address - TONE_FIRST, data)
                else:
                    self.tone.write(address - TONE_FIRST, data)
            elif SKEW_FIRST <= address <= SKEW_LAST:
                if lane_writes is None:
                    self.skew.write_now(address - SKEW_FIRST, data)
                else:
                    self.skew.write(address - SKEW_FIRST, data)
            return
        targets = range(LANES) if target == TARGET_ALL else [target]
        for p in targets:
            if lane_writes is None:
                self.lanes[p].write(address, data, self.time - 1)
            else:
                lane_writes.setdefault(p, []).append((address, data))

    def read(self, target, address, edge=None):
        """Read a register. edge tells which edge LANE_STATUS is read after (default the last one run)."""
        edge = self.time - 1 if edge is None else edge
        if target == TARGET_TOP:
            if address == ID:
                return ID_VALUE
            if address == CTRL:
                return self.ctrl
            if address == UPD_PERIOD:
                return self.upd_period
            if address == STATUS:
                ready = [lane.ready for lane in self.lanes]
                lock = self.tone is not None and self.tone.lock
                value = int(lock) | (int(all(ready)) << 1) | (int(self.upd_enable) << 2)
                return value | sum(int(r) << (8 + p) for p, r in enumerate(ready))
            if TONE_FIRST <= address <= TONE_LAST:
                return self.tone.read(address - TONE_FIRST) if self.tone is not None else 0
            if SKEW_FIRST <= address <= SKEW_LAST:
                return self.skew.read(address - SKEW_FIRST)
            if address == SLOTS_GRANTED:
                return self.slots_granted
            if address == SIGNS_SENT:
                return self.signs_sent
            return 0
        return self.lanes[target].read(address, edge)

    def coefficients(self):
        """Coefficient values of every lane: offset, gain, c2, c3, c4 and tau."""
        return [lane.coefficients() for lane in self.lanes]

    # simulation
    def run(self, adc_valid, adc_data, writes=(), reads=(), trace_every=0):
        """Simulate len(adc_valid) cycles.

        writes are (cycle, target, address, data) and reads (cycle, target,
        address), on absolute cycles. A write lands on its edge, and a read
        returns the value after its edge.
        """
        adc_valid = np.asarray(adc_valid, dtype=np.int64)
        adc_data = np.asarray(adc_data, dtype=np.int64).reshape(-1, LANES)
        cycles = len(adc_valid)
        first = self.time
        last = first + cycles - 1
        base = first - HISTORY
        result = RunResult(first, cycles)

        # join the carried history to this block
        valid = np.concatenate((self.valid_history, adc_valid))
        data = np.concatenate((self.data_history, adc_data))
        y = np.concatenate((self.y_history, np.zeros((cycles, LANES), dtype=np.int64)))
        size = len(valid)
        valid_list = valid.tolist()

        # align samples and substitute missing neighbours
        prev0 = data[:, 0].copy()
        prev0[1:] = np.where(valid[:-1] == 1, data[:-1, 7], data[1:, 0])
        next7 = data[:, 7].copy()
        next7[:-1] = np.where(valid[1:] == 1, data[1:, 0], data[:-1, 7])
        lane_prev = [prev0] + [data[:, p - 1] for p in range(1, LANES)]
        lane_next = [data[:, p + 1] for p in range(LANES - 1)] + [next7]
        lane_l3 = L1_EDGE + lane_model.L3_OFFSET
        done = self.done
        lanes = self.lanes

        def compute(p, last_vector):
            # correct lane p's samples up to last_vector from the lane's history
            start = done[p]
            last_vector = min(last_vector, base + size - 2)
            if last_vector < start:
                return
            low, high = start - base, last_vector - base + 1
            edges = np.arange(start, last_vector + 1, dtype=np.int64) + lane_l3
            y[low:high, p] = lanes[p].correct_at(edges, data[low:high, p], lane_prev[p][low:high],
                                                 lane_next[p][low:high])
            done[p] = last_vector + 1

        write_schedule = {}
        for cycle, target, address, value in writes:
            write_schedule.setdefault(cycle, []).append((target, address, value))
        read_schedule = {}
        for cycle, target, address in reads:
            read_schedule.setdefault(cycle, []).append((target, address))

        ready_east = np.zeros(cycles, dtype=bool)
        tone = self.tone
        skew = self.skew
        grants = self.grants
        signs = self.signs
        data_rows = data.tolist()
        prev_rows = np.column_stack(lane_prev).tolist()
        next_rows = np.column_stack(lane_next).tolist()
        wake = [lane.next_event(first - 1) for lane in lanes]
        sign_edge = lane_model.SIGN_EDGE + self.extra_delay

        for t in range(first, first + cycles):
            i = t - base
            run_before = self.ctrl & CTRL_RUN
            enable_before = self.upd_enable
            lock_before = tone.lock if tone is not None else False
            top_writes = write_schedule.get(t)

            # granted sample at stage L3, and the error-path input register at G+12
            for entry in signs:
                age = t - entry[0]
                if age == lane_model.L3_OFFSET:
                    n = entry[0] - L1_EDGE - base
                    q = entry[1]
                    entry[2] = lanes[q].correct_one(data_rows[n][q], prev_rows[n][q], next_rows[n][q])
                elif age == ERROR_INPUT_EDGE:
                    entry[3] = tone.replica if tone is not None else 0

            # slot registered with the aligned vector, and the slot counter behind it
            slot = self.slot_pending
            slot_lane = self.slot_index & 7
            if run_before:
                self.slot_pending = self.slot_count == 0
                self.slot_count = self.upd_period - 1 if self.slot_count == 0 else self.slot_count - 1
                if slot:
                    self.slot_index += 1
            else:
                self.slot_pending = False
                self.slot_count = 0
                self.slot_index = 0
            if slot:
                n = i - ALIGN_EDGE
                neighbours = (valid_list[n] and (slot_lane != 0 or valid_list[n - 1])
                              and (slot_lane != 7 or valid_list[n + 1]))
                if enable_before and neighbours:
                    self.slots_granted = (self.slots_granted + 1) & 0xFFFF_FFFF
                    grants.append((t + L1_EDGE - ALIGN_EDGE, slot_lane, enable_before))

            # register writes landing on this edge
            lane_writes = {}
            if top_writes:
                for target, address, value in top_writes:
                    if target != TARGET_TOP or TONE_FIRST <= address <= SKEW_LAST:
                        self._write(target, address, value, lane_writes)

            # tone loop takes lane 0's raw sample of the aligned vector
            if tone is not None:
                tone.edge(t, bool(run_before), slot, slot_lane, data_rows[i - ALIGN_EDGE][0],
                          bool(valid_list[i - ALIGN_EDGE]))

            # grant reaches stage L1
            while grants and grants[0][0] == t:
                _, q, enable = grants.pop(0)
                n = i - L1_EDGE
                table_access = any(address <= lane_model.TABLE_TOP for address, _ in lane_writes.get(q, ()))
                accepted = lanes[q].grant(t, data_rows[n][q], prev_rows[n][q], next_rows[n][q], valid_list[n],
                                          enable, table_access)
                self.grant_log.append((t, q, accepted))
                signs.append([t, q, 0, 0])
                if accepted:
                    wake[q] = lanes[q].next_event(t - 1)

            # error-path sign register
            while signs and signs[0][0] + SIGN_REGISTER_EDGE == t:
                g, q, word, replica = signs.pop(0)
                neg = int(word - replica < 0)
                sign_valid = bool(valid_list[g - L1_EDGE - base]) and enable_before
                if sign_valid:
                    self.signs_sent = (self.signs_sent + 1) & 0xFFFF_FFFF
                self.sign_log.append((t, q, sign_valid, neg))
                lanes[q].sign(g + sign_edge, sign_valid, neg)

            # skew estimator on the spine-out register
            n = t - LATENCY
            if self.ctrl & CTRL_SKEW and not self.ctrl & CTRL_WINDOW:
                if min(done) <= n:
                    for p in range(LANES):
                        compute(p, n + SPECULATE)
                skew.edge(t, True, bool(valid_list[n - base]) and self.ready_pipe[0], y[n - base])
            else:
                skew.edge(t, False, False, None)
            if skew.skew_step:
                self.step_log.append((t, skew.skew_step))
                for p in range(1, LANES):
                    direction = (skew.skew_step >> (2 * p)) & 3
                    if direction:
                        lanes[p].step(t + SKEW_STEP_TO_LANE, direction)
                        wake[p] = lanes[p].next_event(t)

            # lane state changes of this edge
            for p in range(LANES):
                if wake[p] == t or p in lane_writes:
                    lane = lanes[p]
                    lane.clock(t, lane_writes.get(p, ()))
                    changed = lane.take_last_change()
                    if changed is not None and done[p] > changed - lane_l3 + 1:
                        done[p] = changed - lane_l3 + 1
                    wake[p] = lane.next_event(t)

            # top registers and the registered upd_enable
            self.upd_enable = bool(self.ctrl & CTRL_WINDOW) and bool(self.ctrl & CTRL_ADAPT) and bool(lock_before)
            if top_writes:
                for target, address, value in top_writes:
                    if target == TARGET_TOP and address in (CTRL, UPD_PERIOD):
                        self._write(target, address, value)

            # lane_ready passes the spine and egress registers before it gates the east output
            ready_east[t - first] = self.ready_pipe[0]
            self.ready_pipe = self.ready_pipe[1:] + [all(lane.ready for lane in lanes)]

            if read_schedule:
                for target, address in read_schedule.get(t, ()):
                    result.reads.append((t, target, address, self.read(target, address, t)))
            if trace_every and (t - first) % trace_every == 0:
                result.trace.append((t, self.coefficients()))

        # finish every sample that has reached stage L3
        for p in range(LANES):
            compute(p, last - lane_l3)
            lanes[p].compact(last)

        # east output register
        vectors = np.arange(first, first + cycles) - LATENCY - base
        out_valid = valid[vectors].astype(bool) & ready_east
        result.dfe_valid = out_valid.astype(np.int64)
        result.dfe_data = np.where(out_valid[:, None], y[vectors], 0)

        # carry the pipeline into the next run
        self.valid_history = valid[-HISTORY:].copy()
        self.data_history = data[-HISTORY:].copy()
        self.y_history = y[-HISTORY:].copy()
        self.time = first + cycles
        return result
