// Testbench reference arithmetic

package bgcal_tb_pkg;

  import bgcal_pkg::*;

  typedef struct {
    int offset;
    int gain;
    int c2;
    int c3;
    int c4;
    int tau;
  } lane_coef_t;

  // round half up, then shift
  function automatic longint rnd(longint value, int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  // clip to an n-bit two's-complement range
  function automatic longint sat(longint value, int bits);
    longint top;
    longint bottom;
    top = (64'sd1 <<< (bits - 1)) - 1;
    bottom = -(64'sd1 <<< (bits - 1));
    if (value > top) return top;
    if (value < bottom) return bottom;
    return value;
  endfunction

  function automatic int sext(longint value, int bits);
    longint masked;
    masked = value & ((64'sd1 <<< bits) - 1);
    if (masked >= (64'sd1 <<< (bits - 1))) masked = masked - (64'sd1 <<< bits);
    return int'(masked);
  endfunction

  // table address of a sample
  function automatic int segment_of(int x);
    return ((x + 2048) >> 5) & 127;
  endfunction

  function automatic int slope_sign_of(int xp, int xn);
    return (xn - xp < 0) ? 1 : 0;
  endfunction

  function automatic lane_coef_t reset_coef();
    lane_coef_t coef;
    coef.offset = 0;
    coef.gain = 16384;
    coef.c2 = 0;
    coef.c3 = 0;
    coef.c4 = 0;
    coef.tau = 0;
    return coef;
  endfunction

  // corrected word of one lane, as the specification's Correction section gives it
  function automatic int correct(int x, int xp, int xn, lane_coef_t coef, int h0, int h1, int h2, int h3);
    longint x2;
    longint x3;
    longint x4;
    longint d;
    longint dx;
    longint f;
    longint s;
    x2 = sat(rnd(longint'(x) * x, 7), 16);
    x3 = sat(rnd(x2 * x, 11), 16);
    x4 = sat(rnd(x2 * x2, 15), 16);
    d = longint'(xn) - xp;
    dx = sat(rnd(d * x, 8), 16);
    f = longint'((x + 2048) & 31) - 16;
    s = longint'(coef.offset);
    s += rnd(longint'(coef.gain) * x, 10);
    s += rnd(longint'(coef.c2) * x2, 15);
    if (CORR_ORDER >= 3) s += rnd(longint'(coef.c3) * x3, 15);
    if (CORR_ORDER >= 4) s += rnd(longint'(coef.c4) * x4, 15);
    s += h0;
    s += rnd(longint'(h1) * f, 4);
    s += rnd(longint'(h2) * d, 11);
    s += rnd(longint'(h3) * dx, 15);
    s -= rnd(longint'(coef.tau) * d, 11);
    return int'(sat(rnd(s, 2), 14));
  endfunction

  // xorshift generator, so that runs repeat whatever the simulator seeds
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // packet words
  function automatic logic [31:0] header(logic [3:0] opcode, logic [3:0] target, logic [10:0] address);
    return {opcode, target, 13'd0, address};
  endfunction

endpackage
