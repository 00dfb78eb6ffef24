# Bluefin-BGCAL lane model

import re
from pathlib import Path

import numpy as np

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "bgcal_pkg.sv"


def package_corr_order():
    text = PACKAGE.read_text()
    match = re.search(r"localparam\s+int\s+CORR_ORDER\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError(f"CORR_ORDER not found in {PACKAGE}")
    return int(match.group(1))


# register map
TABLE_TOP = 0x3FF
OFFSET_ACC = 0x400
GAIN_ACC = 0x401
C2_ACC = 0x402
C3_ACC = 0x403
C4_ACC = 0x404
TAU = 0x405
STEP_A = 0x406
STEP_B = 0x407
STEP_C = 0x408
GRANTS_TAKEN = 0x409
GRANTS_DROPPED = 0x40A
UPDATES_DONE = 0x40B
LANE_STATUS = 0x40C

STEP_MASK = {STEP_A: 0x1F1F_1F1F, STEP_B: 0x1F1F_1F1F, STEP_C: 0x0000_071F}
STEP_RESET = {STEP_A: 0x1F1F_1F1F, STEP_B: 0x1F1F_1F1F, STEP_C: 0x0000_001F}
COEFFICIENT_REGISTERS = {OFFSET_ACC: "offset", GAIN_ACC: "gain", C2_ACC: "c2", C3_ACC: "c3", C4_ACC: "c4"}
ACC_RESET = {"offset": 0, "gain": 0x4000_0000, "c2": 0, "c3": 0, "c4": 0}

# edges after the grant (stage L1 edge G)
SIGN_EDGE = 15
SUM_EDGE = 16
WRITE_EDGE = 17

# stage offsets from L1
L3_OFFSET = 2
L11_OFFSET = 10

# tau is written this many edges after the skew step reaches the lane input register
TAU_STEP_EDGES = 1

CLEAR_CYCLES = 256


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def basis(x, prev, nxt):
    """Basis terms of one sample or of arrays of samples (numpy int64)."""
    x2 = sat(rnd(x * x, 7), 16)
    x3 = sat(rnd(x2 * x, 11), 16)
    x4 = sat(rnd(x2 * x2, 15), 16)
    d = nxt - prev
    dx = sat(rnd(d * x, 8), 16)
    offset_binary = x + 2048
    seg = offset_binary >> 5
    f = (offset_binary & 31) - 16
    if isinstance(d, np.ndarray):
        sgn = (d < 0).astype(np.int64)
    else:
        sgn = 1 if d < 0 else 0
    return {"x": x, "x2": x2, "x3": x3, "x4": x4, "d": d, "dx": dx, "seg": seg, "f": f, "sgn": sgn}


def correction_sum(terms, coefficients, words, order):
    """Correction sum s from basis terms, per-phase coefficients and table words (h0, h1, h2, h3)."""
    h0, h1, h2, h3 = words
    s = coefficients["offset"] + rnd(coefficients["gain"] * terms["x"], 10)
    s = s + rnd(coefficients["c2"] * terms["x2"], 15)
    if order >= 3:
        s = s + rnd(coefficients["c3"] * terms["x3"], 15)
    if order >= 4:
        s = s + rnd(coefficients["c4"] * terms["x4"], 15)
    s = s + h0 + rnd(h1 * terms["f"], 4) + rnd(h2 * terms["d"], 11) + rnd(h3 * terms["dx"], 15)
    s = s - rnd(coefficients["tau"] * terms["d"], 11)
    return s


def output_word(s):
    return sat(rnd(s, 2), 14)


class Lane:
    """State of one lane: coefficient registers, tables, steps, counters and the updates in flight.

    The owner calls clock(t) once per sclk edge, in order, after the edge's grant,
    sign and step inputs are given. A value written at edge t is seen by samples
    whose stage-L3 edge is t + 1 or later. Every change is also kept in a short
    history, so that correct_at() can correct a block of samples afterwards,
    each with the values that stood at its own stage-L3 edge.
    """

    def __init__(self, order=None, ready=True, extra_delay=0):
        self.order = package_corr_order() if order is None else order
        if self.order not in (2, 3, 4):
            raise ValueError(f"CORR_ORDER {self.order} is outside 2 to 4")
        self.extra_delay = extra_delay
        self.reset(ready)

    # reset and clear
    def reset(self, ready=True):
        self.acc = dict(ACC_RESET)
        self.tau = 0
        self.steps = dict(STEP_RESET)
        self.table_acc = np.zeros((2, 128, 4), dtype=np.int64)
        self.coef_bank = np.zeros((2, 128, 4), dtype=np.int64)
        self.grants_taken = 0
        self.grants_dropped = 0
        self.updates_done = 0
        self.updates = []
        self.pending_access = []
        self.tau_step = None
        self.clear_left = 0 if ready else CLEAR_CYCLES
        self.ready = ready
        self.base_coefficients = self.snapshot()
        self.base_bank = self.coef_bank.reshape(256, 4).copy()
        self.coefficient_history = []
        self.table_history = []
        self.last_change = None

    # coefficient values
    def coefficients(self):
        values = {name: acc >> 16 for name, acc in self.acc.items()}
        if self.order < 3:
            values["c3"] = 0
        if self.order < 4:
            values["c4"] = 0
        values["tau"] = self.tau
        return values

    def snapshot(self):
        values = self.coefficients()
        return (values["offset"], values["gain"], values["c2"], values["c3"], values["c4"], values["tau"])

    def mu(self, name):
        fields = {
            "offset": (STEP_A, 0), "gain": (STEP_A, 8), "c2": (STEP_A, 16), "c3": (STEP_A, 24),
            "c4": (STEP_B, 0), "h0": (STEP_B, 8), "h1": (STEP_B, 16), "h2": (STEP_B, 24),
            "h3": (STEP_C, 0),
        }
        register, shift = fields[name]
        return (self.steps[register] >> shift) & 0x1F

    def tau_shift(self):
        return (self.steps[STEP_C] >> 8) & 7

    # change history
    def _note_coefficients(self, edge):
        entry = (edge, self.snapshot())
        if self.coefficient_history and self.coefficient_history[-1][0] == edge:
            self.coefficient_history[-1] = entry
        else:
            self.coefficient_history.append(entry)
        self._note_change(edge)

    def _note_table(self, edge, sgn, seg):
        self.table_history.append((edge, sgn * 128 + seg, tuple(int(w) for w in self.coef_bank[sgn, seg])))
        self._note_change(edge)

    def _note_change(self, edge):
        if self.last_change is None or edge < self.last_change:
            self.last_change = edge

    def take_last_change(self):
        """Earliest edge changed since the last call, or None."""
        edge = self.last_change
        self.last_change = None
        return edge

    def compact(self, edge):
        """Fold history up to this edge into the base, once no sample with a stage-L3 edge at or before it is left."""
        while self.coefficient_history and self.coefficient_history[0][0] <= edge:
            self.base_coefficients = self.coefficient_history.pop(0)[1]
        keep = []
        for entry in self.table_history:
            if entry[0] <= edge:
                self.base_bank[entry[1]] = entry[2]
            else:
                keep.append(entry)
        self.table_history = keep

    # datapath
    def correct(self, x, prev, nxt):
        """Corrected words of samples whose stage-L3 edge sees the present values."""
        terms = basis(x, prev, nxt)
        words = self.coef_bank[terms["sgn"], terms["seg"]]
        if isinstance(x, np.ndarray):
            words = (words[:, 0], words[:, 1], words[:, 2], words[:, 3])
        else:
            words = tuple(int(w) for w in words)
        return output_word(correction_sum(terms, self.coefficients(), words, self.order))

    def correct_one(self, x, prev, nxt):
        return int(self.correct(int(x), int(prev), int(nxt)))

    def correct_at(self, l3_edges, x, prev, nxt):
        """Corrected words of samples with the given stage-L3 edges (all after the last compact())."""
        terms = basis(x, prev, nxt)

        # per-phase values standing at each sample's edge
        if self.coefficient_history:
            edges = np.array([entry[0] for entry in self.coefficient_history], dtype=np.int64)
            values = np.array([self.base_coefficients] + [entry[1] for entry in self.coefficient_history],
                              dtype=np.int64)
            chosen = values[np.searchsorted(edges, l3_edges, side="left")]
            columns = [chosen[:, k] for k in range(6)]
        else:
            columns = list(self.base_coefficients)
        coefficients = dict(zip(("offset", "gain", "c2", "c3", "c4", "tau"), columns))

        # table words standing at each sample's edge
        address = terms["sgn"] * 128 + terms["seg"]
        words = self.base_bank[address]
        if self.table_history:
            change_edge = np.array([entry[0] for entry in self.table_history], dtype=np.int64) + 1
            change_address = np.array([entry[1] for entry in self.table_history], dtype=np.int64)
            change_words = np.array([entry[2] for entry in self.table_history], dtype=np.int64)
            keys = (change_address << 32) | change_edge
            order = np.argsort(keys, kind="stable")
            keys = keys[order]
            index = np.searchsorted(keys, (address << 32) | l3_edges, side="right") - 1
            safe = np.maximum(index, 0)
            match = (index >= 0) & (change_address[order][safe] == address)
            words = np.where(match[:, None], change_words[order][safe], words)
        words = (words[:, 0], words[:, 1], words[:, 2], words[:, 3])
        return output_word(correction_sum(terms, coefficients, words, self.order))

    # grants
    def port_busy(self, edge):
        return any(edge <= update["grant"] + WRITE_EDGE + self.extra_delay for update in self.updates)

    def grant(self, edge, x, prev, nxt, smp_valid, upd_enable, table_access=False):
        """Grant registered at stage L1 on this edge with its sample. Returns True if accepted.

        table_access tells that a table access holds the accumulator port on this edge.
        """
        # Let updates overlap only in the loop-delay study, where the sign path is longer than a lane's slot spacing.
        busy = table_access or bool(self.pending_access) or (self.port_busy(edge) and self.extra_delay == 0)
        if not (smp_valid and upd_enable) or busy or not self.ready:
            self.grants_dropped = (self.grants_dropped + 1) & 0xFFFF_FFFF
            return False
        terms = basis(int(x), int(prev), int(nxt))
        self.updates.append({"grant": edge, "terms": terms, "sign_valid": False, "neg": 0, "sums": None})
        self.grants_taken = (self.grants_taken + 1) & 0xFFFF_FFFF
        return True

    def sign(self, edge, valid, neg):
        """upd_sign_valid and upd_sign as the lane input register takes them on this edge."""
        for update in self.updates:
            if edge == update["grant"] + SIGN_EDGE + self.extra_delay:
                update["sign_valid"] = bool(valid)
                update["neg"] = int(neg)

    def step(self, edge, direction):
        """skew_step as the lane input register takes it on this edge (01 up, 11 down)."""
        if direction in (0b01, 0b11):
            self.tau_step = (edge + TAU_STEP_EDGES, 1 if direction == 0b01 else -1)

    def idle(self):
        return not self.updates and self.tau_step is None and not self.pending_access and self.ready

    def next_event(self, edge):
        """First edge after this one on which clock() has work, or None."""
        if self.pending_access or not self.ready:
            return edge + 1
        events = []
        for update in self.updates:
            retire = update["grant"] + self.extra_delay
            events.append(retire + SUM_EDGE if retire + SUM_EDGE > edge else retire + WRITE_EDGE)
        if self.tau_step is not None:
            events.append(self.tau_step[0])
        return min(events) if events else None

    # clock edge
    def clock(self, edge, writes=()):
        """Apply the lane's state changes of one edge. writes are (address, data) landing here."""
        if not self.ready:
            self.clear_left -= 1
            if self.clear_left <= 0:
                self.ready = True
        busy = self.port_busy(edge)

        # retire updates
        # The table word is read when the sum is formed. The hardware reads it at
        # G+2, which gives the same word because the update owns the port until G+17.
        retired = []
        for update in self.updates:
            age = edge - update["grant"] - self.extra_delay
            if age == SUM_EDGE and update["sign_valid"]:
                update["sums"] = self._sums(update)
            if age == WRITE_EDGE:
                if update["sums"] is not None:
                    self._write_update(edge, update, writes)
                retired.append(update)
        for update in retired:
            self.updates.remove(update)

        # step tau unless a write to TAU lands on the same edge
        if self.tau_step is not None and self.tau_step[0] == edge:
            direction = self.tau_step[1]
            self.tau_step = None
            if not any(address == TAU for address, _ in writes):
                self.tau = sat(self.tau + direction * (1 << self.tau_shift()), 16)
                self._note_coefficients(edge)

        # apply register writes, table writes once the accumulator port is free
        for address, data in writes:
            if address <= TABLE_TOP:
                self.pending_access.append((address, data))
            else:
                self.write_register(address, data, edge)
        if not busy and self.pending_access:
            for address, data in self.pending_access:
                self.write_table(address, data, edge)
            self.pending_access = []

    def _sums(self, update):
        terms = update["terms"]
        neg = update["neg"]
        basis_of = {
            "offset": 32767, "gain": terms["x"] * 16, "c2": terms["x2"], "c3": terms["x3"], "c4": terms["x4"],
            "h0": 32767, "h1": terms["f"] * 2048, "h2": terms["d"] * 8, "h3": terms["dx"],
        }
        sums = {}
        names = ["offset", "gain", "c2"] + (["c3"] if self.order >= 3 else []) + (["c4"] if self.order >= 4 else [])
        for name in names:
            sums[name] = self._lms(self.acc[name], basis_of[name], self.mu(name), neg)
        table = [int(v) for v in self.table_acc[terms["sgn"], terms["seg"]]]
        for k in range(4):
            table[k] = self._lms(table[k], basis_of[f"h{k}"], self.mu(f"h{k}"), neg)
        sums["table"] = table
        return sums

    @staticmethod
    def _lms(acc, b, mu, neg):
        if mu == 31:
            return acc
        increment = (b << 16) >> mu
        return sat(acc + increment if neg else acc - increment, 32)

    def _write_update(self, edge, update, writes):
        sums = update["sums"]
        written = {address for address, _ in writes}
        for address, name in COEFFICIENT_REGISTERS.items():
            if name in sums and address not in written:
                self.acc[name] = sums[name]
        self._note_coefficients(edge)
        terms = update["terms"]
        table = np.array(sums["table"], dtype=np.int64)
        self.table_acc[terms["sgn"], terms["seg"]] = table
        self.coef_bank[terms["sgn"], terms["seg"]] = table >> 16
        self._note_table(edge, terms["sgn"], terms["seg"])
        self.updates_done = (self.updates_done + 1) & 0xFFFF_FFFF

    # register access
    def write_register(self, address, data, edge=-1):
        data &= 0xFFFF_FFFF
        if address in COEFFICIENT_REGISTERS:
            name = COEFFICIENT_REGISTERS[address]
            if (name == "c3" and self.order < 3) or (name == "c4" and self.order < 4):
                return
            self.acc[name] = signed(data, 32)
            self._note_coefficients(edge)
        elif address == TAU:
            self.tau = signed(data, 16)
            self._note_coefficients(edge)
        elif address in STEP_MASK:
            self.steps[address] = data & STEP_MASK[address]

    def write_table(self, address, data, edge=-1):
        data &= 0xFFFF_FFFF
        sgn, seg, k = (address >> 9) & 1, (address >> 2) & 127, address & 3
        self.table_acc[sgn, seg, k] = signed(data, 32)
        self.coef_bank[sgn, seg, k] = signed(data >> 16, 16)
        self._note_table(edge, sgn, seg)

    def write(self, address, data, edge=-1):
        """Write at once on the given edge, outside the clocked path (for setting up a case)."""
        if address <= TABLE_TOP:
            self.write_table(address, data, edge)
        else:
            self.write_register(address, data, edge)

    def read(self, address, edge=None):
        if address <= TABLE_TOP:
            sgn, seg, k = (address >> 9) & 1, (address >> 2) & 127, address & 3
            return int(self.table_acc[sgn, seg, k]) & 0xFFFF_FFFF
        if address in COEFFICIENT_REGISTERS:
            name = COEFFICIENT_REGISTERS[address]
            if (name == "c3" and self.order < 3) or (name == "c4" and self.order < 4):
                return 0
            return self.acc[name] & 0xFFFF_FFFF
        if address == TAU:
            return self.tau & 0xFFFF
        if address in STEP_MASK:
            return self.steps[address]
        if address == GRANTS_TAKEN:
            return self.grants_taken
        if address == GRANTS_DROPPED:
            return self.grants_dropped
        if address == UPDATES_DONE:
            return self.updates_done
        if address == LANE_STATUS:
            in_flight = edge is not None and self.port_busy(edge)
            return int(self.ready) | (int(in_flight) << 1)
        return 0


class LaneSim:
    """One lane driven port by port, one call per sclk edge, for checking the lane alone.

    Inputs given to edge(t) are those the lane input register takes on edge t
    (stage L1). cor_valid and cor_data come from the stage-L11 register, so a
    sample taken at edge t leaves after edge t + 10. Register writes are applied
    on the given edge and are not modelled through the lane's register port.
    """

    def __init__(self, order=None, ready=True):
        self.lane = Lane(order, ready)
        self.stages = {}
        self.time = 0

    def edge(self, smp_valid=0, prev=0, cur=0, nxt=0, upd_grant=0, upd_sign_valid=0, upd_sign=0,
             upd_enable=0, skew_step=0, writes=()):
        t = self.time
        lane = self.lane
        if upd_grant:
            lane.grant(t, cur, prev, nxt, smp_valid, upd_enable)
        lane.sign(t, upd_sign_valid, upd_sign)
        lane.step(t, skew_step)

        # correct the sample whose stage-L3 edge is this one, before this edge's writes
        at_l3 = self.stages.get(t - L3_OFFSET)
        if at_l3 is not None and at_l3["valid"]:
            at_l3["y"] = lane.correct_one(at_l3["cur"], at_l3["prev"], at_l3["nxt"])
        lane.clock(t, writes)
        if t % 256 == 0:
            lane.compact(t)

        self.stages[t] = {"valid": bool(smp_valid), "prev": prev, "cur": cur, "nxt": nxt, "y": 0}
        leaving = self.stages.pop(t - L11_OFFSET, None)
        self.time += 1
        if leaving is None:
            return 0, 0
        return int(leaving["valid"]), leaving["y"] if leaving["valid"] else 0
