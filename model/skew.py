# Skew estimator model

PHASES = 8

# register offsets from top address 0x040
WINDOW = 0x0
THRESH = 0x1
WINDOWS = 0x2
LAST = 0x3

WINDOW_RESET = 0x1_0000
THRESH_RESET = 0x0000_8000

# edges after the spine register edge V that presents the window's last vector
STEP_EDGE = 4

UP = 0b01
DOWN = 0b11


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# top eight bits of a 14-bit corrected word
def truncate(y):
    return signed(y, 14) >> 6


def step_code(difference, threshold):
    if difference > threshold:
        return UP
    if difference < -threshold:
        return DOWN
    return 0


def unpack(word, width=14):
    return [(word >> (width * p)) & ((1 << width) - 1) for p in range(PHASES)]


# Cycle model of bgcal_skew_est. Call clock() once per sclk edge with the inputs seen
# before that edge (y as eight 14-bit words or one packed int); the attributes then
# hold the register values after it.
class SkewEstimator:

    def __init__(self):
        self.reset()

    def reset(self):
        self.valid1 = 0
        self.previous1 = 0
        self.t1 = [0] * PHASES
        self.last7 = 0
        self.ok2 = 0
        self.product2 = [0] * PHASES
        self.count = 0
        self.close3 = 0
        self.acc = [0] * PHASES
        self.skew_step = 0
        self.last = 0
        self.windows = 0
        self.window = WINDOW_RESET
        self.threshold = THRESH_RESET
        self.reg_rdata = 0

    # skew_step as +1, -1 or 0 per lane
    def steps(self):
        codes = [(self.skew_step >> (2 * p)) & 3 for p in range(PHASES)]
        return [1 if c == UP else -1 if c == DOWN else 0 for c in codes]

    def read(self, offset):
        if offset == WINDOW:
            return self.window
        if offset == THRESH:
            return self.threshold
        if offset == WINDOWS:
            return self.windows
        if offset == LAST:
            return self.last
        return 0

    def clock(self, enable=0, y_valid=0, y=0, reg_write=0, reg_read=0, reg_addr=0, reg_wdata=0,
              rst_n=1):
        if not rst_n:
            self.reset()
            return
        if isinstance(y, int):
            y = unpack(y)
        take = bool(enable and y_valid)
        nxt = {}

        # input register, with lane 7 of the vector before
        nxt["valid1"] = int(take)
        nxt["previous1"] = self.valid1 if enable else 0
        if take:
            nxt["t1"] = [truncate(word) for word in y]
            nxt["last7"] = self.t1[7]

        # pair products, pair 7 joins lane 7 before to lane 0 now
        nxt["ok2"] = int(bool(enable and self.valid1 and self.previous1))
        if self.valid1:
            products = [self.t1[p] * self.t1[p + 1] for p in range(PHASES - 1)]
            products.append(self.last7 * self.t1[0])
            nxt["product2"] = products

        # accumulate, the first vector of a window loads
        nxt["close3"] = 0
        if not enable:
            nxt["count"] = 0
        elif self.ok2:
            base = [0] * PHASES if self.count == 0 else self.acc
            nxt["acc"] = [base[p] + self.product2[p] for p in range(PHASES)]
            if self.count + 1 >= self.window:
                nxt["count"] = 0
                nxt["close3"] = 1
            else:
                nxt["count"] = self.count + 1

        # compare each lane's two pairs as the window closes, lane 0 never
        if self.close3 and enable:
            code = 0
            for p in range(1, PHASES):
                code |= step_code(self.acc[p] - self.acc[p - 1], self.threshold) << (2 * p)
            nxt["skew_step"] = code
            nxt["last"] = code
            nxt["windows"] = (self.windows + 1) & 0xFFFF_FFFF
        else:
            nxt["skew_step"] = 0

        # registers
        if reg_write:
            if reg_addr == WINDOW:
                nxt["window"] = reg_wdata & 0xF_FFFF
            elif reg_addr == THRESH:
                nxt["threshold"] = reg_wdata & 0xFFFF_FFFF
        nxt["reg_rdata"] = self.read(reg_addr & 15) if reg_read else 0

        for name, value in nxt.items():
            setattr(self, name, value)
