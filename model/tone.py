# Tone-replica loop model

import math

# register offsets from top address 0x010
FREQ = 0x00
AMP = 0x01
INIT = 0x02
GAIN = 0x03
LOCK = 0x04
LOCK_TIME = 0x05
STATUS = 0x06
ERROR = 0x07
STATE_X1 = 0x08
STATE_X2 = 0x09
WORD_F = 0x0A
WORD_A = 0x0B
ROT_BASE = 0x10

INIT_RESET = 0x08000
GAIN_RESET = 0x6B0A_0B0A
LOCK_RESET = 0x0200_0100
LOCK_TIME_RESET = 0x0006_0400
ROT_ONE = 1 << 15

STATE_BITS = 20
WORD_ONE = 1 << 17
WORD_A_LOW = WORD_ONE - (1 << 13)
WORD_A_HIGH = WORD_ONE + (1 << 13)
RESIDUE = (1 << 14) - 1
AVG_START = (1 << 24) - 1
COUNT_TOP = (1 << 17) - 1
VOTE_SLOTS = 64
VOTE_FLIP = -32
SAMPLE_RATE = 8.0e9
PHASES = 8

# edges after the slot edge A
REPLICA_EDGE = 13
LOCK_EDGE = 6


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# a shift of 31 turns a path off
def integral_gain(value, shift):
    return 0 if shift == 31 else (value << 8) >> shift


def proportional_gain(value, shift):
    return 0 if shift == 31 else sat(rnd(value << 14, shift), 32)


# effective (kp, ki, kap, kai) with the tracking gear
def shifts_of(gain, gear):
    return (geared(gain & 31, gear), geared((gain >> 8) & 31, 2 * gear),
            geared((gain >> 16) & 31, gear), geared((gain >> 24) & 31, 2 * gear))


def geared(shift, extra):
    return 31 if shift == 31 else min(shift + extra, 30)


def oscillator_step(x1, x2, wf, wa):
    t = rnd(wf * (x1 + x2), 17)
    x1_next = sat(t - x2, STATE_BITS)
    x2_next = sat(rnd(wa * (t + x1), 17), STATE_BITS)
    return x1_next, x2_next


# angle per sample, step angle 8 P theta folded into [0, 2 pi), and its half of the fold
def fold(frequency, period, sample_rate=SAMPLE_RATE):
    theta = 2.0 * math.pi * frequency / sample_rate
    step = math.fmod(PHASES * period * theta, 2.0 * math.pi)
    if step < 0.0:
        step += 2.0 * math.pi
    sigma = 1 if step < math.pi else -1
    return theta, step, sigma


BAND_LIMIT = 15.0 / 17.0


# frequency word and per-phase constants (c_p, d_p) for a tone at frequency (Hz) and slot period P
def rotation_constants(frequency, period, sample_rate=SAMPLE_RATE):
    theta, step, sigma = fold(frequency, period, sample_rate)
    w_f = math.cos(step)
    theta0 = step if sigma > 0 else 2.0 * math.pi - step
    in_band = abs(w_f) <= BAND_LIMIT
    freq_word = clamp(int(round(w_f * (1 << 31))), -(1 << 31), (1 << 31) - 1)
    # g0 = x2 / x1 amplitude ratio = cot(theta0 / 2); d_p = -sigma * sin(p theta) / g0
    half_tan = math.tan(theta0 / 2.0) if 0.0 < theta0 < math.pi else float("inf")
    rot = []
    for p in range(PHASES):
        if p == 0:
            rot.append((ROT_ONE, 0))
            continue
        c = math.cos(p * theta)
        d = -sigma * math.sin(p * theta) * half_tan
        c_word = sat(int(round(c * ROT_ONE)), 18)
        d_word = sat(int(round(d * ROT_ONE)), 18) if math.isfinite(d) else 0
        rot.append((c_word, d_word))
    g0 = 1.0 / half_tan if half_tan not in (0.0, float("inf")) else float("nan")
    return {
        "theta": theta,
        "step": step,
        "sigma": sigma,
        "theta0": theta0,
        "w_f": w_f,
        "g0": g0,
        "in_band": in_band,
        "freq_word": freq_word,
        "rot": rot,
    }


# TONE_GAIN with both proportional gains near 2^bandwidth and both integral gains
# near 2^(2 bandwidth - 1), for a tone of amplitude (fraction of full scale)
def loop_gains(amplitude, frequency, period, sample_rate=SAMPLE_RATE, bandwidth=-6):
    constants = rotation_constants(frequency, period, sample_rate)
    loop = amplitude * amplitude
    if 0.0 < constants["theta0"] < math.pi:
        phase = loop * constants["g0"] / math.sin(constants["theta0"])
    else:
        phase = loop
    kp = clamp(int(round(math.log2(phase) + 4 - bandwidth)), 0, 30)
    ki = clamp(int(round(math.log2(phase) - 2 - (2 * bandwidth - 1))), 0, 30)
    kap = clamp(int(round(math.log2(loop) + 4 - bandwidth)), 0, 30)
    kai = clamp(int(round(math.log2(loop) - 2 - (2 * bandwidth - 1))), 0, 30)
    return kp | (ki << 8) | (kap << 16) | (kai << 24) | (3 << 29)


# (offset, value) writes that prepare the loop for a tone
def configuration(frequency, period, amplitude, sample_rate=SAMPLE_RATE, bandwidth=-6):
    constants = rotation_constants(frequency, period, sample_rate)
    init = clamp(int(round(amplitude * (1 << 16))), 1, (1 << 19) - 1)
    writes = [(FREQ, constants["freq_word"] & 0xFFFF_FFFF), (AMP, 0), (INIT, init)]
    writes.append((GAIN, loop_gains(amplitude, frequency, period, sample_rate, bandwidth)))
    return writes + constant_writes(constants)


# Constants from the loop's own frequency word (TONE_FREQ read after lock). The
# nominal frequency only picks the half of the fold and the whole turns of 8 P theta.
def refined_constants(freq_word, frequency, period, sample_rate=SAMPLE_RATE):
    nominal = rotation_constants(frequency, period, sample_rate)
    turns = math.floor(PHASES * period * nominal["theta"] / (2.0 * math.pi))
    w_f = max(-1.0, min(1.0, signed(freq_word, 32) / float(1 << 31)))
    theta0 = math.acos(w_f)
    step = theta0 if nominal["sigma"] > 0 else 2.0 * math.pi - theta0
    theta = (2.0 * math.pi * turns + step) / (PHASES * period)
    return rotation_constants(theta * sample_rate / (2.0 * math.pi), period, sample_rate)


def constant_writes(constants):
    writes = []
    for p in range(1, PHASES):
        c_word, d_word = constants["rot"][p]
        writes.append((ROT_BASE + 2 * p, c_word & 0x3FFFF))
        writes.append((ROT_BASE + 2 * p + 1, d_word & 0x3FFFF))
    return writes


# Cycle model of bgcal_tone. Call clock() once per sclk edge with the inputs seen
# before that edge; the attributes then hold the register values after it.
class Tone:

    def __init__(self):
        self.reset()

    def reset(self):
        # input stage
        self.run1 = 0
        self.slot1 = 0
        self.lane1 = 0
        self.x01 = 0
        self.xv1 = 0
        self.strobe = [0] * 13

        # oscillator
        self.settle = 3
        self.x1 = INIT_RESET
        self.x2 = 0
        self.wf = 0
        self.wa = WORD_ONE

        # detector and rotation
        self.e2 = 0
        self.q2 = 0
        self.i2 = 0
        self.v2 = 0
        self.ra2 = 0
        self.rb2 = 0
        self.rc2 = 0
        self.rd2 = 0
        self.pd3 = 0
        self.ad3 = 0
        self.v3 = 0
        self.mag3 = 0
        self.pc3 = 0
        self.pq3 = 0

        # loop filter
        self.shift = shifts_of(GAIN_RESET, 0)
        self.facc = 0
        self.aacc = 0
        self.pdf = 0
        self.adf = 0
        self.pf4 = 0
        self.pa4 = 0
        self.v4 = 0
        self.v5 = 0
        self.delta4 = 0
        self.pc4 = 0
        self.pq4 = 0
        self.wfn = 0
        self.wan = WORD_ONE
        self.resf = 0
        self.resa = 0

        # polarity vote
        self.polarity = 0
        self.agree2 = 0
        self.vote = 0
        self.votes = 0

        # lock detector
        self.avg = AVG_START
        self.count = 0
        self.narrow = 0
        self.lock = 0

        # replica chain
        self.pc5 = 0
        self.pq5 = 0
        self.r6 = 0
        self.r9 = 0
        self.replica = 0

        # configuration
        self.init = INIT_RESET
        self.gain = GAIN_RESET
        self.lock_cfg = LOCK_RESET
        self.lock_time = LOCK_TIME_RESET
        self.rot_c = [ROT_ONE] * PHASES
        self.rot_d = [0] * PHASES
        self.reg_rdata = 0

    def read(self, offset):
        if offset == FREQ:
            return self.facc & 0xFFFF_FFFF
        if offset == AMP:
            return self.aacc & 0xFFFF_FFFF
        if offset == INIT:
            return self.init & 0xFFFF_FFFF
        if offset == GAIN:
            return self.gain
        if offset == LOCK:
            return self.lock_cfg
        if offset == LOCK_TIME:
            return self.lock_time
        if offset == STATUS:
            return (self.lock | (self.narrow << 1) | (self.run1 << 2) | (self.polarity << 3)
                    | (self.count << 8))
        if offset == ERROR:
            return self.avg
        if offset == STATE_X1:
            return self.x1 & 0xFFFF_FFFF
        if offset == STATE_X2:
            return self.x2 & 0xFFFF_FFFF
        if offset == WORD_F:
            return self.wf & 0xFFFF_FFFF
        if offset == WORD_A:
            return self.wa
        if ROT_BASE <= offset < ROT_BASE + 2 * PHASES:
            p = (offset - ROT_BASE) >> 1
            value = self.rot_d[p] if offset & 1 else self.rot_c[p]
            return value & 0xFFFF_FFFF
        return 0

    def clock(self, run=0, slot=0, slot_lane=0, x0=0, x0_valid=0, reg_write=0, reg_read=0,
              reg_addr=0, reg_wdata=0, rst_n=1):
        if not rst_n:
            self.reset()
            return
        kp, ki, kap, kai = self.shift
        lock_thr = self.lock_cfg & 0xFFFF
        unlock_thr = self.lock_cfg >> 16
        lock_count = self.lock_time & 0xFFFF
        avg_shift = (self.lock_time >> 16) & 15
        strobe = self.strobe
        x0 = signed(x0, 12)

        # oscillator control
        init_load = not self.run1
        step = self.slot1 and self.run1 and self.settle == 0
        load = init_load or step

        # compute every register's next value from the present ones
        nxt = {}
        nxt["run1"] = int(bool(run))
        nxt["slot1"] = int(bool(slot and run))
        if slot and run:
            nxt["lane1"] = slot_lane & 7
            nxt["x01"] = x0
            nxt["xv1"] = int(bool(x0_valid))
        nxt["strobe"] = [0, 0, self.slot1] + strobe[2:12]
        nxt["settle"] = 3 if load else max(self.settle - 1, 0)

        if init_load:
            nxt["x1"] = self.init
            nxt["x2"] = 0
            nxt["wf"] = self.wfn
            nxt["wa"] = self.wan
        elif step:
            nxt["x1"], nxt["x2"] = oscillator_step(self.x1, self.x2, self.wf, self.wa)
            nxt["wf"] = self.wfn
            nxt["wa"] = self.wan

        # stage 2: error, detector operands, rotation operands
        if self.slot1:
            scaled = -(self.x01 << 5) if self.polarity else self.x01 << 5
            nxt["agree2"] = int((scaled < 0) == (self.x1 < 0))
            nxt["e2"] = sat(rnd(scaled - self.x1, 2), 16)
            nxt["q2"] = sat(rnd(self.x2, 8), 12)
            nxt["i2"] = sat(rnd(scaled + self.x1, 8), 12)
            nxt["v2"] = self.xv1
            nxt["ra2"] = self.x1
            nxt["rb2"] = self.x2
            nxt["rc2"] = self.rot_c[self.lane1]
            nxt["rd2"] = self.rot_d[self.lane1]

        # stage 3: products
        if strobe[2]:
            nxt["pd3"] = self.e2 * self.q2
            nxt["ad3"] = self.e2 * self.i2
            nxt["v3"] = self.v2
            nxt["mag3"] = abs(self.e2)
            nxt["pc3"] = self.rc2 * self.ra2
            nxt["pq3"] = self.rd2 * self.rb2

        # stage 3: vote on the sign of the input against x1, flip while acquiring
        if not self.run1:
            nxt["polarity"] = 0
            nxt["vote"] = 0
            nxt["votes"] = 0
        elif strobe[2] and self.v2:
            vote = self.vote + (1 if self.agree2 else -1)
            if self.votes == VOTE_SLOTS - 1:
                nxt["votes"] = 0
                nxt["vote"] = 0
                if vote < VOTE_FLIP and not self.narrow:
                    nxt["polarity"] = 1 - self.polarity
            else:
                nxt["votes"] = self.votes + 1
                nxt["vote"] = vote

        # stage 4: detector low-pass, loop filter on its previous output
        low_pass = self.gain >> 29
        if strobe[3] and self.v3 and self.run1:
            nxt["pdf"] = self.pdf + ((self.pd3 - self.pdf) >> low_pass)
            nxt["adf"] = self.adf + ((self.ad3 - self.adf) >> low_pass)
            nxt["facc"] = sat(self.facc + integral_gain(self.pdf, ki), 32)
            nxt["aacc"] = sat(self.aacc + integral_gain(self.adf, kai), 32)
        if not self.run1:
            nxt["pdf"] = 0
            nxt["adf"] = 0
            nxt["pf4"] = 0
            nxt["pa4"] = 0
        elif strobe[3]:
            nxt["pf4"] = proportional_gain(self.pdf, kp) if self.v3 else 0
            nxt["pa4"] = proportional_gain(self.adf, kap) if self.v3 else 0
        if strobe[3]:
            nxt["v4"] = self.v3
            nxt["delta4"] = (self.mag3 << 8) - self.avg
            nxt["pc4"] = self.pc3
            nxt["pq4"] = self.pq3

        # stage 5: dithered words, error average
        if strobe[4] or not self.run1:
            total = self.facc + self.pf4 + self.resf
            nxt["wfn"] = sat(total >> 14, 18)
            nxt["resf"] = total & RESIDUE if self.run1 else 0
            total = self.aacc + self.pa4 + self.resa
            nxt["wan"] = clamp(WORD_ONE + (total >> 14), WORD_A_LOW, WORD_A_HIGH)
            nxt["resa"] = total & RESIDUE if self.run1 else 0
        if not self.run1:
            nxt["avg"] = AVG_START
        elif strobe[4] and self.v4:
            nxt["avg"] = self.avg + (self.delta4 >> avg_shift)
        if strobe[4]:
            nxt["v5"] = self.v4
            nxt["pc5"] = self.pc4
            nxt["pq5"] = self.pq4

        # stage 6: lock counter
        if not self.run1:
            nxt["count"] = 0
            nxt["narrow"] = 0
            nxt["lock"] = 0
        elif strobe[5] and self.v5:
            level = self.avg >> 8
            if level >= unlock_thr:
                nxt["count"] = 0
                nxt["narrow"] = 0
                nxt["lock"] = 0
            elif level < lock_thr:
                count = min(self.count + 1, COUNT_TOP)
                nxt["count"] = count
                nxt["narrow"] = int(self.narrow or count >= lock_count)
                nxt["lock"] = int(self.lock or count >= 2 * lock_count)

        # replica value (A+6) and hold chain
        if strobe[5]:
            rotated = rnd(self.pc5 + self.pq5, 18)
            nxt["r6"] = sat(-rotated if self.polarity else rotated, 15)
        if strobe[8]:
            nxt["r9"] = self.r6
        if strobe[12]:
            nxt["replica"] = self.r9

        # effective shifts, one cycle after the gear or the gains change
        gear = (self.lock_time >> 20) & 15 if self.narrow else 0
        nxt["shift"] = shifts_of(self.gain, gear)

        # register interface, a write wins over the loop
        if reg_write:
            data = reg_wdata & 0xFFFF_FFFF
            if reg_addr == FREQ:
                nxt["facc"] = signed(data, 32)
            elif reg_addr == AMP:
                nxt["aacc"] = signed(data, 32)
            elif reg_addr == INIT:
                nxt["init"] = signed(data, STATE_BITS)
            elif reg_addr == GAIN:
                nxt["gain"] = data & 0xFF1F_1F1F
            elif reg_addr == LOCK:
                nxt["lock_cfg"] = data
            elif reg_addr == LOCK_TIME:
                nxt["lock_time"] = data & 0x00FF_FFFF
            elif ROT_BASE + 2 <= reg_addr < ROT_BASE + 2 * PHASES:
                p = (reg_addr - ROT_BASE) >> 1
                key = "rot_d" if reg_addr & 1 else "rot_c"
                table = list(getattr(self, key))
                table[p] = signed(data, 18)
                nxt[key] = table
        nxt["reg_rdata"] = self.read(reg_addr & 63) if reg_read else 0

        for name, value in nxt.items():
            setattr(self, name, value)
