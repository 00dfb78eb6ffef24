Bluefin-BGCAL specification
===========================

Bluefin-BGCAL corrects the eight phases of an 8 GS/s time-interleaved ADC. Each
of the eight sub-ADCs runs at 1.0 GS/s, so the block takes one 8-sample vector
every cycle of the 1.0 GHz sample clock ``sclk`` and returns one corrected
vector every cycle, with no stall. One lane partition, ``bgcal_lane``, corrects
one phase and is hardened once and placed eight times (``u_lane0`` to
``u_lane7``). The top level, ``bgcal``, holds the ingress and egress pipelines,
the error path, the skew estimator, the update scheduler, the configuration
logic in the 400 MHz configuration clock ``cclk``, and the tone-replica loop.

The kit is ASAP7. Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, hold
at SS and FF, and power at TT. Ports, registers and packets are specified in
:doc:`interface`. The correction model and the tone-replica loop follow "A
PLL-Based Digital Technique for Orthogonal Correction of ADC Non-Linearity"
(Sections II and III).

Size
----

The polynomial order is 4 (``CORR_ORDER`` in ``rtl/bgcal_pkg.sv``). Trial
synthesis gave 9,172, 10,996 and 13,053 cells a lane at orders 2, 3 and 4,
against a planned 25,000. Order 4 comes nearest, so it was taken, and the
planned size is corrected to about 13,000 cells a lane and 19,000 of the top's
own, about 124,000 cells with the 32 memories. The floorplan, its sizes and its
margins are derived in :doc:`floorplan`.

RTL freeze
----------

The RTL is frozen at commit ``5da4faa``, after the first whole sign-off of
both levels and the directed runs for the second review of the plan. A later
change to ``rtl/`` needs a reason from a sign-off report, a review finding or
a failing test, and its commit names that reason.

Releases
--------

This specification describes release 1.2 and its 1.2 GHz grade, release 2.1,
which mend the configuration port of releases 1.1 and 2.0 (see Releases 1.2
and 2.1 below).
Release 1.0 was signed off after the kit's late release and handed over, so
release 1.1 is taken as a functional ECO on the routed databases of 1.0 at
both levels. The sources in
``rtl/``, ``model/``, ``tb/`` and ``tests/`` stay at release 1.0, and the
change is a patch in ``eco/release_1_1/`` that the build applies to a copy.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - lane output at ``rnd(s, 2) = -8192``
     - -8192 (0x2000)
     - -8191 (0x2001)
   * - lane output on negative overflow
     - -8192
     - -8191
   * - ideal lane at ``x = -2048``
     - ``y = 4x = -8192``
     - ``y = -8191``, the only exception to ``y = 4x``
   * - ``LANE_STATUS`` bit 2
     - reads 0
     - ``CLIPPED``, write one to clear
   * - ``ID``
     - 0x4243_0001
     - 0x4243_0002

No port, pin, memory, clock, mode, pipeline depth or latency changes between
releases 1.0 and 1.1.

Release 2.0, the 1.2 GHz grade
------------------------------

Release 2.0 serves converters whose sub-ADCs run at 1.2 GS/s, 9.6 GS/s in
all. It is release 1.1 with a faster ``sclk``, with the same function and
registers cycle for cycle and the same ports, pins, pin order, outlines and
memories. It is built again from release 1.1's sources at both levels, with
the kit update's usable cells and extraction rules, and has its own sign-off
configurations (``bgcal_lane_g12`` and ``bgcal_g12``).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 2.0
   * - ``sclk`` period
     - 1.0 ns (1.0 GHz)
     - 0.833 ns (1.2 GHz)
   * - sample rate ``fs`` and throughput
     - 8 GS/s
     - 9.6 GS/s
   * - sample period ``T = 1 / fs``
     - 125 ps
     - 104.2 ps
   * - ``cclk`` period
     - 2.5 ns
     - 2.5 ns
   * - ``shift`` mode
     - both clocks at 10 ns
     - both clocks at 10 ns
   * - ``sclk`` uncertainty
     - setup 30 ps, hold 10 ps
     - setup 30 ps, hold 10 ps
   * - ``adc_*`` input delay
     - 450 ps
     - 450 ps
   * - ``dfe_*`` output delay
     - 400 ps
     - 400 ps
   * - ``sclk`` period left for the ``adc_*`` paths
     - 520 ps
     - 353 ps
   * - ``sclk`` period left for the ``dfe_*`` paths
     - 570 ps
     - 403 ps
   * - ``cfg_*`` delays
     - 1.1 ns in, 1.0 ns out
     - 1.1 ns in, 1.0 ns out
   * - latency (limit 19 cycles)
     - 16 cycles
     - 16 cycles
   * - update latency (limit 18 cycles)
     - 8 cycles
     - 8 cycles
   * - power estimate of each ``fakeregfile_128x64``
     - 2.5 mW
     - 3.0 mW
   * - power estimate of each ``fakeram_256x64``
     - 1.0 mW
     - 1.2 mW

The port delays are the ADC back end's time from its clock to the pin and the
DFE's time from the pin to its capture. A faster clock shortens neither, so
they stay as at 1.0 GHz, and the grade's port paths get what is left of the
shorter period after the 30 ps uncertainty. The memories carry no power data,
so their estimates scale with the clock. Everything else in this specification
holds for both grades. The rules that depend on the sample rate (the tone's
angles and band, the skew estimator's signal and threshold) are written in
terms of ``fs`` and ``T``.

Timing budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every budget below is taken from the 0.833 ns period, less the 30 ps setup
uncertainty, and checked against the grade's own placed and routed layouts;
none is release 1.1's scaled.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - ``adc_*`` to the west input register
     - 353 ps
     - 833 - 450 - 30; the port delay is the back end's and stays absolute
   * - east output register to ``dfe_*``
     - 403 ps
     - 833 - 400 - 30
   * - spine register to a lane pin, and a lane pin to a spine register
     - 300 ps outside the lane, 503 ps inside
     - clock to output 65 ps, a buffer 50 ps and 50 um of wire 10 ps, plus
       100 ps of skew across the hierarchy, is 225 ps one way and 190 ps the
       other; both are given 300 ps, as at 1.0 GHz, so the lane keeps
       833 - 300 - 30 = 503 ps for its port paths
   * - ``scan_in`` and ``scan_en``, ``scan_mode`` in the functional mode
     - 200 ps outside
     - the scan ports carry no data while ``scan_en`` is low; with
       ``scan_out`` at 300 ps outside, a chain's last flop keeps about 0.5 ns
       to its port, as at 1.0 GHz, since a chain can end across the die
   * - ``cfg_*``
     - 1.1 ns in, 1.0 ns out, of the 2.5 ns ``cclk``
     - unchanged; ``cclk`` is not faster at the grade
   * - request and acknowledge crossings, ``sclk`` to ``cclk`` and back
     - at most 833 ps (``set_max_delay``), no hold check
     - the four-phase handshake holds the word until it is acknowledged,
       so the data need arrive only within one ``sclk`` period
   * - ``srst_n``, ``crst_n`` to their synchronizers
     - at most 833 ps
     - asynchronous inputs, bounded to one sample period
   * - tone oscillator state back into ``x1_q``, ``x2_q``
     - 4 periods, 3.33 ns (setup 4, hold 3)
     - 2.76 ns at SS at the grade's placement, 3.03 ns on its routed wires;
       the spacing rule in Tone-replica loop, Timing, keeps four cycles
       between a load and the next step
   * - accumulator bank read into the update
     - one period, 803 ps
     - on the memory-corner check's scaled SS views (355 ps of access) the
       path keeps its single cycle, because the grade's synthesis makes the
       logic after the read shorter; no multicycle path is added
   * - coefficient bank read into the correction
     - one period, 803 ps
     - the same scaled views; the memory-corner check times every memory
       path of the lane at SS and FF
   * - static IR drop, with the grade's power
     - 1% in the lane, 2% at the top, 3% together on each rail
     - the shares of release 1.1; both grids are designed again for the
       grade's power (see Release 2.0 in :doc:`floorplan`)

The memories' power estimates scale with the clock (3.0 and 1.2 mW, as
above), and so does every cell's switching power, so the grids carry about
1.2 times release 1.1's current.

Releases 1.2 and 2.1
--------------------

Releases 1.2 and 2.1 are releases 1.1 and 2.0 with one change at the
configuration port. ``cfg_in_ready`` and ``cfg_out_valid`` are ANDed with the
parser's synchronized ``crst_n``, so both are low on every ``cclk`` edge on
which the parser is in reset. Each is taken as a functional ECO on the routed
top of the release it mends, and keeps that release's lanes, which have no
change. The patches are in ``eco/release_1_2/``.

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.1 and 2.0
     - releases 1.2 and 2.1
   * - ``cfg_in_ready`` and ``cfg_out_valid`` on the third ``cclk`` edge
       after ``crst_n`` falls
     - the parser's values from before the reset
     - low
   * - after a ``crst_n`` pulse that is low on exactly two ``cclk`` edges
     - a header or a word of the discarded response can move on the first
       edge after the rise
     - no word moves up to and including the second edge after the rise

``ID`` stays 0x4243_0002, and no register, port, pin, memory, clock, mode or
latency changes. The rest of this specification holds for all four releases,
except where a rule names the release.

Number formats
--------------

All samples and coefficients are two's complement. The table below gives the
scale of each quantity, so that a value ``v`` of the format stands for
``v / 2^F`` of full scale.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - meaning
   * - ``x`` (ADC sample)
     - 12
     - full scale is 2^11
   * - ``y`` (corrected sample)
     - 14
     - full scale is 2^13, so an ideal lane gives ``y = 4x``; -8192 is
       never output (see Correction)
   * - correction sum ``s``
     - 24
     - full scale is 2^15 (one LSB is a quarter of a ``y`` LSB)
   * - ``d = x[p+1] - x[p-1]``
     - 13
     - ``x`` LSBs
   * - ``x2``, ``x3``, ``x4``, ``dx``
     - 16
     - full scale is 2^15
   * - ``f`` (position in segment)
     - 5
     - -16 to +15
   * - ``gain``
     - 16
     - 2^14 is 1.0
   * - ``offset``, ``h0``
     - 16
     - ``s`` LSBs
   * - ``c2``, ``c3``, ``c4``, ``h3``
     - 16
     - 2^15 is 1.0
   * - ``h1``
     - 16
     - ``s`` LSBs per 16 steps of ``f``
   * - ``h2``, ``tau``
     - 16
     - 2^15 is 1.0, applied to ``d`` in ``s`` LSBs per 16 ``x`` LSBs

Rounding is always "add half, then shift right arithmetically"
(``rnd(v, k) = (v + 2^(k-1)) >>> k``), and ``sat(v, n)`` clips to the n-bit
two's-complement range.

Basis terms
~~~~~~~~~~~

Lane p takes its own sample ``x`` and its neighbours ``xp = x[p-1]`` and
``xn = x[p+1]`` (see Ingress for lanes 0 and 7 and for the edges of a valid
run).

.. code-block:: text

   x2  = sat(rnd(x * x, 7), 16)
   x3  = sat(rnd(x2 * x, 11), 16)
   x4  = sat(rnd(x2 * x2, 15), 16)          (CORR_ORDER = 4 only)
   d   = xn - xp                            (13 bits, exact)
   dx  = sat(rnd(d * x, 8), 16)
   ob  = x + 2048                           (offset binary, 0 to 4095)
   seg = ob[11:5]                           (table address, 0 to 127)
   f   = ob[4:0] - 16                       (-16 to +15)
   sgn = 1 if d < 0, else 0                 (selects the slope-sign bank)

Correction
~~~~~~~~~~

.. code-block:: text

   s = offset
     + rnd(gain * x, 10)
     + rnd(c2 * x2, 15) + rnd(c3 * x3, 15) [+ rnd(c4 * x4, 15)]
     + h0 + rnd(h1 * f, 4) + rnd(h2 * d, 11) + rnd(h3 * dx, 15)
     - rnd(tau * d, 11)
   y = max(sat(rnd(s, 2), 14), -8191)

``h0`` to ``h3`` are the four 16-bit words of the table entry at
``(sgn, seg)``. The sum is exact in 24 bits, so only the final conversion
saturates. The output range is symmetric, -8191 to +8191, because the logic
that follows the block negates and mixes the corrected samples, and -8192 has
no positive counterpart in 14 bits. An ideal lane (gain 1.0, every other
coefficient zero, as after ``srst_n``) therefore gives ``y = 4x`` for every
``x`` except ``x = -2048``, which gives -8191. The error path and the LMS
update see the output after this mapping.

A valid sample clips when ``rnd(s, 2)`` lies outside [-8192, +8191], that is
when it overflows 14 bits. Each clip sets the lane's ``CLIPPED`` flag
(``LANE_STATUS`` bit 2). The mapping of -8192 to -8191 alone is not a clip, so
the flag stays clear at unity gain over the whole input range. The flag is set
on the clipping sample's stage-L10 edge (e+13, three cycles before the sample
is presented on ``dfe_data``), and a sample with ``smp_valid`` low never sets
it.

Release 1.0 output ``sat(rnd(s, 2), 14)``, including -8192, and had no
``CLIPPED`` flag.

These output rules hold in the functional mode (``scan_mode`` and
``scan_en`` low) from the end of ``srst_n`` on. In scan shift, and after scan
until ``srst_n`` has been asserted, the pipeline registers hold chain
contents, so ``dfe_data`` can show 0x2000 with ``dfe_valid`` high. The packet
parser is on the ``cclk`` chain and only ``crst_n`` resets it. After scan,
with ``scan_mode`` and ``scan_en`` low again, both ``srst_n`` and ``crst_n``
must therefore be asserted before functional use, each for at least two
``cclk`` cycles while both clocks run.

The polynomial order is the package parameter ``CORR_ORDER`` (2 to 4). At
order 2 the ``c3`` term, its multiplier and its updater are absent, and at
order 4 the ``c4`` term is added.

Pipeline and latency
--------------------

The latency from the ``sclk`` edge that samples ``adc_data`` to the edge that
presents the corrected word on ``dfe_data`` is 16 cycles for every lane and in
every mode, against the limit of 19. Every lane sees the same number of
registers on both sides of it, so equal latency follows from the structure.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - level
   * - e
     - west input register (``adc_valid``, ``adc_data``)
     - top, west strip
   * - e+1
     - hold register, and phase 7 of the previous vector
     - top, west strip
   * - e+2
     - alignment register (vector, neighbours, valids, grant)
     - top, west strip
   * - e+3
     - spine register beside the lane's column
     - top, spine
   * - e+4 to e+14
     - lane stages L1 (input register) to L11 (output register)
     - lane
   * - e+15
     - spine register beside the lane's column
     - top, spine
   * - e+16
     - east output register (``dfe_valid``, ``dfe_data``)
     - top, east strip

The three spare cycles are held in reserve for placement.

Ingress
~~~~~~~

The hold register keeps vector n for one cycle while the input register takes
vector n+1, so the alignment register can give lane 7 its next neighbour,
phase 0 of vector n+1, and lane 0 its previous neighbour, phase 7 of vector
n-1. All eight samples of a vector share ``adc_valid``. When the vector before
(or after) is invalid, lane 0's ``smp_prev`` (or lane 7's ``smp_next``) is
replaced by the lane's own sample, so ``d = 0`` at that edge. When the vector
itself is invalid, ``smp_valid`` is low and the sample fields are don't-care.

Egress
~~~~~~

``dfe_valid`` is the lanes' ``cor_valid`` (all eight are equal) registered at
the east edge, and it is forced low until every lane reports ``lane_ready``.
While ``dfe_valid`` is low, ``dfe_data`` is zero.

Lane stages
~~~~~~~~~~~

The lane's pipeline must follow these visibility rules, because the reference
model and the testbench depend on them.

* A sample uses the coefficient values (registers and table word) that stand at
  its stage-L3 edge: its table word is read from the coefficient bank on that
  edge, and the per-phase coefficient registers are sampled on the same edge.
* A coefficient bank read and write of the same word on one edge returns the
  old word.
* ``cor_data`` leaves the stage-L11 register.
* A lane takes a register access on one edge, W, whether it is a write or a
  read. A ``GAIN_ACC`` write taken on W is first used by the sample whose L3
  edge is W+1, and a clear of ``CLIPPED`` taken on W meets the clip of the
  sample whose L10 edge is W, which is the sample whose L3 edge is W-7. A
  clip on W wins, so the flag stays set. A read of ``LANE_STATUS`` taken on W
  returns the flag as it stood before W, so a clip on W is seen by the next
  read.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - per lane
     - total
     - use
   * - ``fakeregfile_128x64`` (1R1W)
     - 2
     - 16
     - coefficient banks, bank b for slope sign b, word ``{h3, h2, h1, h0}``
   * - ``fakeram_256x64`` (single port)
     - 2
     - 16
     - accumulator banks at address ``{sgn, seg}``, bank A word
       ``{acc_h1, acc_h0}`` and bank B word ``{acc_h3, acc_h2}``

Each accumulator is 32 bits and its top 16 bits are the coefficient. Every
macro sits behind a wrapper (``bgcal_coef_bank``, ``bgcal_acc_bank``), and so
do clock gates (``bgcal_clock_gate``) and synchronizers (``bgcal_sync``). The
kit ships no usable simulation model for either macro, so the project's own
models are in ``sim/``. The macros' timing views are typical-only, so they
take a 10% derate, and timing and power figures that rest on them are
estimates.

After ``srst_n`` the lane clears both coefficient banks and both accumulator
banks. It writes one word a cycle on each macro, so the clear takes 256
cycles, and then raises ``lane_ready``. Until then the lane takes every sample
as invalid, so no word that read an uncleared coefficient leaves it as valid.

Adaptation
----------

Every coefficient except ``tau`` has a sign-error LMS updater in the lane.
Each coefficient ``theta`` is the top half of a 32-bit accumulator ``acc``
with basis term ``b`` and step exponent ``mu`` (0 to 30, a field of the lane's
step registers). For an applied update with error sign ``neg`` (1 when the
corrected word was below the replica):

.. code-block:: text

   inc = (b * 2^16) >>> mu                      (b sign-extended to 32 bits)
   acc = sat(acc + inc, 32)   if neg = 1
   acc = sat(acc - inc, 32)   if neg = 0

A step exponent of 31 freezes that coefficient. The basis terms, taken from
the granted sample, are:

.. list-table::
   :header-rows: 1

   * - coefficient
     - ``b``
   * - ``offset``, ``h0``
     - 32767
   * - ``gain``
     - ``x * 16``
   * - ``c2``, ``c3``, ``c4``
     - ``x2``, ``x3``, ``x4``
   * - ``h1``
     - ``f * 2048``
   * - ``h2``
     - ``d * 8``
   * - ``h3``
     - ``dx``

Only the granted sample's table entry ``(sgn, seg)`` is updated, together with
the per-phase ``offset``, ``gain`` and polynomial coefficients.

Update timing
~~~~~~~~~~~~~

Edges are counted from G, the stage-L1 edge on which the lane registers an
accepted grant together with its sample.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - G
     - grant accepted with its sample (stage L1); the accumulator port is owned
       by the update from here
   * - G+2
     - accumulator banks A and B read at ``{sgn, seg}``
   * - G+10
     - the granted word leaves the lane's output register (L11)
   * - G+11
     - spine register
   * - G+12
     - error-path input register: granted word and its replica
   * - G+13
     - sign register, ``neg = (y - replica < 0)``
   * - G+14
     - spine register beside the lane's column
   * - G+15
     - lane input register takes ``upd_sign`` and ``upd_sign_valid``
   * - G+16
     - accumulator sums registered, if the sign was valid
   * - G+17
     - accumulator banks, coefficient bank and coefficient registers
       written; the accumulator port is free after this edge
   * - G+18
     - first stage-L3 edge that uses the new coefficients

The update latency, from the cycle in which the granted word leaves the lane's
output register to the first use of the new word, is 8 cycles against the
limit of 18.

.. list-table::
   :header-rows: 1

   * - step, after the granted word leaves the lane
     - cycles
   * - spine register
     - 1
   * - error-path input register, replica subtraction and sign register
     - 2
   * - spine register back to the column
     - 1
   * - lane input register
     - 1
   * - accumulator add
     - 1
   * - accumulator and coefficient bank write
     - 1
   * - first read of the new word by a following sample
     - 1
   * - total
     - 8

A lane accepts a grant only when ``smp_valid``, ``upd_enable`` and a free
accumulator port (no table access between its read and its write) coincide.
Otherwise the grant is dropped and counted. A lane's ``upd_enable`` passes the
same registers as the grant, so a grant always meets the ``upd_enable`` that
issued it. An update that was accepted retires at G+16 whatever arrives, and is
applied only if ``upd_sign_valid`` is high at G+15. With ``upd_period`` at 4 or
more, one lane is granted at most once every 32 cycles, which is longer than
the 18-cycle window, so a lane never holds two updates. The port stays owned
through G+17 whether or not the update is applied. The step exponents that
apply are those standing at G+16. ``GRANTS_TAKEN`` counts on G+1, and
``LANE_STATUS`` bit 1 is set from G+1 to G+17.

Scheduler and error path
~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler counts slots of ``upd_period`` cycles (values below 4 are held at
4) while the tone loop runs, and slot k belongs to lane ``k mod 8``. The
tone-replica oscillator steps once a slot. Slot numbering starts again at lane
0 whenever the tone loop is stopped, and the first slot strobe comes one cycle
after the run bit is seen. The tone loop and the slot counter see ``CTRL`` bit
3 on the same edge. No slot is strobed on the edge on which the run bit is
seen clear, but a slot strobed on the edge before it still issues its grant
under the conditions below. A write of ``UPD_PERIOD`` while the loop runs
leaves the next slot strobe at the old spacing, and the slots after it follow
the new value. The grant travels with the aligned vector, and it is issued only if
``upd_enable`` is high and that vector and both neighbours of the granted phase
are valid. Otherwise the slot passes unused. Such a slot is no grant, so no
lane sees it, counts it as dropped or adapts from it. In particular the slot of
lane 0 on the first vector of a valid run, and that of lane 7 on the last one,
pass unused, because the lane's outer neighbour is missing and the substituted
sample would give it a false slope ``d``. ``upd_enable`` is a register set when
the calibration window is open, adaptation is enabled and the tone-replica loop
reports lock.

The slot strobe is registered one edge before the alignment register (edge A =
e+1 of the vector it travels with), so the first slot comes two edges after
the run bit lands, and the tone loop's replica for a slot is ready on edge
A+13, two edges before the error path takes it on A+15 (G+12). ``skew_step`` passes a spine
register and the lane's input register, so ``tau`` is written on the third edge
after the estimator's pulse and used by stage-L3 edges from the fourth on.
``lane_ready`` passes three registers before it gates ``dfe_valid``.

The error path takes the granted lane's word from the egress at G+12, together
with the replica for that sample, and registers ``neg`` at G+13. The sign is
broadcast on ``upd_sign``, and ``upd_sign_valid`` goes to the granted lane
alone. It is high if the grant was issued, the granted word was valid and
``upd_enable`` is high as it stands on G+13.

Skew equalizer and estimator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tau`` is stepped only by the skew estimator. A lane that samples late gets a
positive step, and ``tau`` then grows by ``2^tau_shift`` (saturating), since
``y`` subtracts ``tau * d``. Lane 0 is never stepped, which pins the common
delay, and ``tau`` is held while a calibration window is open, so the table's
``d`` terms and ``tau`` do not chase each other. A configuration write of
``tau`` wins over a step on the same edge.

Tone-replica loop
-----------------

The tone-replica loop sits in the west strip and locks to lane 0's raw samples
(phase 0 of the aligned vector, before edge substitution), so the replica does
not depend on the coefficients that the LMS adapts, and lane 0 is the
reference for gain and timing. It gives the error path the replica ``r`` (in
``y`` units, 15 bits) of the sample granted in each slot. The loop follows
Section III of "A PLL-Based Digital Technique for Orthogonal Correction of ADC
Non-Linearity": a digital waveguide oscillator with a frequency word ``w_f``
and an amplitude word ``w_a``, a phase detector with a proportional-integral
filter for phase and frequency, and a second loop of the same form for
amplitude. Its registers are listed in :doc:`interface` (Tone-replica loop
registers).

Setting up a tone
~~~~~~~~~~~~~~~~~

The oscillator steps once a slot, every ``P = max(4, UPD_PERIOD)`` cycles, so
one step spans ``8 P`` samples. For a tone at ``f`` the angle per sample is
``theta = 2 pi f / fs``, with ``fs`` the sample rate (8 GS/s, or 9.6 GS/s in
release 2.0), and the step angle ``Theta`` is ``8 P theta`` folded into
[0, 2 pi). The oscillator only knows ``w_f = cos(Theta)``, so its
state turns by ``theta0 = arccos(w_f)``, forward when ``Theta`` lies in
(0, pi) (``sigma = +1``) and backward when it lies in (pi, 2 pi)
(``sigma = -1``). The loop locks in both cases, and the sign only enters the
rotation constants.

To calibrate with a tone of amplitude ``a`` (a fraction of full scale):

#. Clear the run bit (``CTRL`` bit 3) and choose ``P`` so that the tone lies
   in the band below.
#. Write ``TONE_FREQ = round(2^31 cos(Theta))``, ``TONE_AMP = 0``,
   ``TONE_INIT = round(2^16 a)``, ``TONE_GAIN`` and the rotation constants of
   phases 1 to 7.
#. Set the run bit and wait for lock (``STATUS`` bit 0). Adaptation starts
   only once lock is asserted.
#. If ``f`` is known to worse than about 1 ppm, read ``TONE_FREQ`` after lock
   and write the rotation constants again, computed from the frequency that
   the loop found.

The functions ``configuration`` and ``refined_constants`` of the model's tone
module (``model/tone.py``) compute every value above. Both take ``fs`` as
their ``sample_rate`` argument, which is 8 GS/s unless you give it, so for
release 2.0 you pass 9.6 GS/s. ``UPD_PERIOD`` sets the step angle, so you
clear the run bit before you change it and set the loop up again.
``TONE_INIT`` must be
within a factor of four of the tone's amplitude, because the loop gains scale
with the product of both amplitudes.

Tone band
~~~~~~~~~

The tone must give ``|w_f| <= 15/17``, that is ``theta0`` between 28.07 and
151.93 degrees, or ``frac(8 P f / fs)`` within [0.078, 0.422] or
[0.578, 0.922]. At the band edges the state scaling ``g0 = cot(theta0 / 2)``,
the ratio of the amplitudes of ``x2`` and ``x1``, reaches 4 or 1/4, which sets
the headroom of ``x2`` and the range of the rotation constants. Outside the
band lane 0 can still lock while the replica of other phases is wrong by
hundreds of LSBs. A tone at ``7 fs / 16`` (3.5 GHz at 8 GS/s, 4.2 GHz at
9.6 GS/s) gives ``Theta = 0`` (``w_f = +1``) for every even ``P`` and
``Theta = pi`` (``w_f = -1``) for every odd ``P``, so it cannot be used at
all. You should also keep ``Theta`` away from ``2 pi m / n`` with ``n`` up to
8, because harmonic ``n - 1`` or ``n + 1`` of lane 0's distortion then folds
onto the tone in the decimated loop.

The divisor ``fs / 8`` is 1 GHz at 8 GS/s and 1.2 GHz at 9.6 GS/s, so a tone
and ``P`` chosen for one grade must be checked again for the other. At
9.6 GS/s a tone at 900 MHz with P = 4 gives ``frac(8 P f / fs) = frac(3.0) =
0``, that is ``Theta = 0`` and ``w_f = +1``, and it cannot be used. At 8 GS/s
the same tone gives 0.6 and lies in the band.

Rotation constants
~~~~~~~~~~~~~~~~~~

Software writes the constants, and phase 0 is fixed at ``(2^15, 0)``. For
phase ``p`` the replica is ``c_p x1 + d_p x2`` with

.. code-block:: text

   c_p = sat(round(2^15 cos(p theta)), 18)
   d_p = sat(round(-sigma 2^15 sin(p theta) tan(theta0 / 2)), 18)

The factor ``tan(theta0 / 2) = 1 / g0`` undoes the unequal scaling of the two
state words, and ``sigma`` turns the rotation round for a state that turns
backward. After lock the loop's own word gives ``theta0 = arccos(TONE_FREQ /
2^31)``, and ``theta = (2 pi m + Theta) / 8 P`` with the whole turns ``m``
taken from the nominal frequency.

Fixed-point definition
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - scale
   * - ``x1``, ``x2`` (state)
     - 20
     - 8 per ``y`` LSB, full scale is 2^16
   * - ``w_f``
     - 18, signed
     - 2^17 is 1.0
   * - ``w_a``
     - 18, unsigned
     - 2^17 is 1.0, held within 1 +- 1/16
   * - ``e``
     - 16
     - half ``y`` LSBs
   * - ``q``, ``i``
     - 12
     - 2^8 state LSBs
   * - ``pd``, ``ad``, ``pdf``, ``adf``
     - 28
     - ``e`` times ``q`` or ``i``
   * - ``F``, ``A`` (``TONE_FREQ``, ``TONE_AMP``)
     - 32
     - 2^31 is 1.0 of ``w_f`` and of ``w_a - 1``
   * - ``c_p``, ``d_p``
     - 18
     - 2^15 is 1.0

One step of the oscillator is

.. code-block:: text

   t   = rnd(w_f * (x1 + x2), 17)
   x1' = sat(t - x2, 20)
   x2' = sat(rnd(w_a * (t + x1), 17), 20)

While the run bit is clear the state is held at ``x1 = TONE_INIT``,
``x2 = 0``, and the words are loaded from the filter every cycle. The terms
``pdf``, ``adf``, ``pf`` and ``pa`` and the 64-slot vote are then held at
zero too. In each slot, with lane 0's sample ``x0`` and the state before
that slot's step:

.. code-block:: text

   u   = 32 * x0, negated while the polarity bit is set
   e   = sat(rnd(u - x1, 2), 16)
   q   = sat(rnd(x2, 8), 12)
   i   = sat(rnd(u + x1, 8), 12)
   pd  = e * q                               phase detector
   ad  = e * i                               power detector, (2 x0)^2 - r0^2

A slot whose ``x0_valid`` is low leaves the low-pass filters, the
accumulators, the vote and the lock counter alone. Its words are still formed,
with ``pf = pa = 0``, and the residues advance.
On every other slot, with ``pdf`` and ``adf`` taken before their own update:

.. code-block:: text

   pdf' = pdf + ((pd - pdf) >>> LP)          LP = TONE_GAIN[31:29]
   adf' = adf + ((ad - adf) >>> LP)
   F'   = sat(F + ((pdf * 2^8) >>> KI), 32)
   A'   = sat(A + ((adf * 2^8) >>> KAI), 32)
   pf   = sat(rnd(pdf * 2^14, KP), 32)
   pa   = sat(rnd(adf * 2^14, KAP), 32)

A shift of 31 turns its path off, and ``rnd(v, 0) = v``. The words for a later
step are dithered by first-order error feedback, with 14-bit residues ``rf``
and ``ra`` that start at 0 and are held at 0 while the loop is stopped, so the
words do not depend on how long the set-up took:

.. code-block:: text

   s    = F + pf + rf,   w_f = sat(s >>> 14, 18),   rf = s mod 2^14
   s    = A + pa + ra,   w_a = clamp(2^17 + (s >>> 14), 2^17 - 2^13, 2^17 + 2^13),
                         ra = s mod 2^14

The replica of the slot's phase ``p``, from the same state as ``e``, is

.. code-block:: text

   r       = rnd(c_p * x1 + d_p * x2, 18), negated while the polarity bit is set
   replica = sat(r, 15)

The clamp on ``w_a`` limits the amplitude to about 3% per step, so that one
step can never empty the state, which would stop the oscillator for good. The
low-pass filter removes the ripple at twice the tone that the detectors carry
while the loop acquires. Without it that ripple reaches ``w_f`` through the
proportional path and holds the loop away from lock at some step angles.

Loop gains
~~~~~~~~~~

With ``a`` the tone's amplitude as a fraction of full scale, the gains per
step are

.. list-table::
   :header-rows: 1

   * - path
     - gain
     - reset shift
   * - phase, proportional (rad per rad)
     - ``a^2 g0 2^(4 - KP) / sin(theta0)``
     - 10
   * - phase, integral
     - ``a^2 g0 2^(-2 - KI) / sin(theta0)``
     - 11
   * - amplitude, proportional (relative)
     - ``a^2 2^(4 - KAP)``
     - 10
   * - amplitude, integral
     - ``a^2 2^(-2 - KAI)``
     - 11

The function ``loop_gains`` of the model's tone module sets both proportional
gains near 2^-6 and both integral gains near 2^-13, which gives a damping
factor near 0.7. Once the loop tracks (see Lock), every proportional shift
grows by ``GEAR`` and every integral shift by ``2 GEAR``, up to 30, with a
shift of 31 left off. ``GEAR`` is 0 at reset, because the low-pass filter
already keeps the per-phase bias of the replica below 0.1 LSB and narrower
gains let the oscillator's rounding wander near ``theta0 = 150`` degrees.

Lock
~~~~

The loop averages ``|e|`` over the valid slots in a 24-bit register that
starts at ``2^24 - 1`` whenever the run bit is clear:

.. code-block:: text

   avg'  = avg + (((|e| * 2^8) - avg) >>> LSH)
   level = avg >>> 8

On each valid slot a level at or above ``UNLOCK_LEVEL`` clears the quiet count,
the tracking gains and lock. A level below ``LOCK_LEVEL`` adds one to the count
(which stops at 2^17 - 1), turns the tracking gains on once the count reaches
``LOCK_COUNT`` and asserts lock once it reaches ``2 LOCK_COUNT``. The count
is compared with ``LOCK_COUNT`` and ``2 LOCK_COUNT`` (at or above) on every
valid slot whose level is below ``LOCK_LEVEL``, so a new ``LOCK_COUNT``
applies from the next such slot, and a larger one does not clear the tracking
gains or lock. A level in between holds all three. The count, the tracking
gains and lock clear while the run bit is clear.

A sinusoidal detector can hang near 180 degrees, so the loop also votes, on
each valid slot, whether ``u`` and ``x1`` have the same sign. After 64 votes
it toggles the polarity bit if fewer than 16 agreed and the tracking gains
are off, and starts the next 64. The polarity bit negates ``u`` and the
replica, so the state need not jump. It clears while the run bit is clear.

In the model, tones across the band reach the tracking gains 5,000 to 8,000
cycles after the run bit is set, and lock follows 4,096 cycles later (P = 4,
``LOCK_COUNT`` = 1024). The loop counts in cycles and sees the tone's
frequency only through its step angle, so these counts hold at both grades,
and lock comes about 10 us after the start at 1.0 GHz and about 9 us at
1.2 GHz. After lock the replica differs from the tone's fundamental by 0.5 to
1.1 ``y`` LSB rms, with a per-phase bias below 0.1 LSB.

Timing
~~~~~~

Edges are counted from A, the edge on which the scheduler registers the slot
strobe, one edge before the alignment register takes the vector that the slot
grants.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - A+1
     - input register: ``slot``, ``slot_lane``, ``x0``, ``x0_valid``, ``run``
   * - A+2
     - oscillator step and load of ``w_f`` and ``w_a``; ``e``, ``q``, ``i``,
       the sign vote and the rotation operands from the state before the step
   * - A+3
     - ``pd``, ``ad``, ``|e|``, vote count and polarity; ``c_p * x1`` in two
       halves
   * - A+4
     - ``pdf``, ``adf``, ``F``, ``A``, ``pf``, ``pa``, ``|e|`` against the
       average; ``d_p * x2``
   * - A+5
     - next ``w_f`` and ``w_a``; ``avg``
   * - A+6
     - quiet count, tracking gains, lock; replica value
   * - A+9
     - replica value held
   * - A+13
     - ``replica`` updated, held until the next slot's A+13

The sample of slot k first changes the oscillator's step from state k+3 to
state k+4: one slot in the low-pass filter, one in the filter and words, and
one because a word loaded on a step serves the step after. With this delay and
the low-pass filter the phase loop at the reset gains (2^-6 and 2^-13, ``LP``
= 3) crosses over at 0.017 rad per step with a phase margin of 55 degrees and
a gain margin of 26 dB. At four times both gains the margin falls to 28
degrees, so ``loop_gains`` stays at 2^-6. ``lock`` changes on edge A+6 of a
slot.

The oscillator's registers ``x1``, ``x2``, ``w_f`` and ``w_a``
(``u_tone/u_osc/x1_q``, ``x2_q``, ``wf_q``, ``wa_q``) load only on a step or
while the loop is stopped. Two multiplies and two additions lie between them
and ``x1_q`` and ``x2_q``, 3.24 ns at SS in release 1.0's placement and
2.76 ns in the grade's (3.03 ns on the grade's routed wires), so that path
is timed as a four-cycle multicycle path (setup 4, hold 3), 4 ns at 1.0 GHz
and 3.33 ns at the grade. A step never follows a load of
these registers within three cycles: a settle counter skips a step that would
(only the first slot after the run bit is set can), and a concurrent
assertion in ``bgcal_tone_osc`` checks the rule in every simulation.

Skew estimator
--------------

The skew estimator runs on the corrected vector at the spine register before
the egress (``y_valid``, edge e+15) while the estimator is enabled (``CTRL``
bit 2) and no calibration window is open (``CTRL`` bit 0). It keeps the top eight bits of every word,
``t_p = y_p >>> 6``. For each vector whose predecessor arrived, valid, in the
cycle before, it adds the product of each adjacent pair to a 36-bit sum:
``t_p t_(p+1)`` for pairs 0 to 6 and, for pair 7, lane 7 of the predecessor
times lane 0 of the vector. The first vector of a window loads the sums
instead. When ``SKEW_WINDOW`` vectors have been added the window closes, and
for lanes 1 to 7

.. code-block:: text

   D_p = S_p - S_(p-1)
   step = +1 (01) if D_p > SKEW_THRESH, -1 (11) if D_p < -SKEW_THRESH, else 0 (00)

Lane 0 always gets 00. A lane that samples late sits closer to its right
neighbour than to its left one, so its pair with the right neighbour
correlates more, ``D_p`` is positive, and ``tau`` grows, which is the sign
that the lane's ``y = ... - tau * d`` needs. Because lane 0 is never stepped,
the loop settles where every lane matches lane 0.

If V is the edge on which the spine register presents the window's last
vector, the estimator registers it on V+1, the products on V+2 and the sums
on V+3, and ``skew_step`` is a one-cycle pulse from edge V+4. The sums are
read on the edge on which the next window's first vector loads them, so no
vector is lost between windows. Clearing ``enable`` clears the vector count
and suppresses the pulse, so a window that a calibration window interrupts
starts again from zero. Around a change of ``CTRL`` bits 0 or 2, which vectors
are counted, and whether a window that closes within a few edges of the change
gives its pulse, is free.

For a tone of amplitude ``A_t`` (in ``t`` LSBs, 128 at full scale) and angular
frequency ``w``, a lane late by ``dt`` gives ``D = A_t^2 w sin(w T) dt`` per
vector, with ``T = 1 / fs`` the sample period (125 ps at 8 GS/s, 104.2 ps at
9.6 GS/s). One step of ``tau`` by ``2^tau_shift`` moves the lane by
``2^tau_shift 2 sin(w T) / (2^15 w)``, so you should set ``SKEW_THRESH`` near
half of ``SKEW_WINDOW A_t^2 2 sin(w T)^2 2^tau_shift / 2^15``. For example, 0.8
of full scale at 1.1 GHz with ``tau_shift`` = 3 gives about 3 per vector per
step at 8 GS/s, so a window of 4000 vectors wants a threshold near 6000. At
9.6 GS/s the same tone gives about 2.2 per vector per step and a threshold
near 4500. The truncation needs the input to dither it: a test tone whose samples
repeat within a few vectors (``f`` a ratio of small integers to ``fs``) gives
``D`` a fixed bias. ``D`` also carries the gain difference of a lane's two
neighbours, so the lanes' gains should have converged before the estimator
runs. A step reaches ``tau`` some 20 cycles later, which a window of thousands
of vectors does not notice.

Configuration
-------------

Configuration and readback use in-band packets on two 32-bit valid/ready
streams in ``cclk`` (see :doc:`interface`). One request is outstanding at a
time. The configuration domain passes each request to the sample domain
through one four-phase handshake crossing, with the request word held stable
until it is acknowledged, and the sample domain carries it to the lanes on one
shared register bus along the spine. Each lane has its own ``reg_valid``, and
the read data of all lanes is ORed along the spine.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - edge
     - domain
   * - ``sclk``
     - 1.0 ns, 0.833 ns in release 2.0 (10 ns in ``shift``)
     - west
     - samples, lanes, error path, estimator, scheduler, tone loop, register bus
   * - ``cclk``
     - 2.5 ns (10 ns in ``shift``), asynchronous to ``sclk``
     - east
     - packet parser, responses, timeout, the configuration side of the crossing

``srst_n`` resets the sample domain and ``crst_n`` the configuration domain.
``srst_n`` clears every lane's ``CLIPPED`` flag, and ``crst_n`` keeps it.
Both are asynchronous active-low inputs. Each is synchronized in its own domain
by a two-flop synchronizer and then distributed as a synchronous reset, and is
also synchronized into the other domain, where it holds that side of the
request crossing in reset. In ``scan_mode`` the synchronizer outputs are
bypassed by the reset ports, so that the tester controls reset. Every other
register has a synchronous reset or none, because the kit's scan flops have no
asynchronous reset.

Adaptation performance
----------------------

The reference model in ``model/`` follows the lanes and the top bit for bit in
the sample domain. It does not model the configuration domain cycle by cycle:
packets, ``cclk`` and the request crossing are left out, and a register access
lands on a chosen ``sclk`` edge. The script ``model/calibrate.py`` runs a
calibration on the modelled converter of ``model/adc.py`` and made every figure
in this section (``python3 model/calibrate.py --delays 0 10 32 64 128 256 512
768 1024 1536 2048``). It takes about eight minutes on four cores. The script
models the converter at 8 GS/s only, so every figure in this section is at
8 GS/s, and release 2.0 has no calibration run of its own.

The modelled converter has gain mismatch up to 1.5%, offsets up to 4 LSB,
timing skews from -1.8 to +1.5 ps, a second-order term near 1e-3 and a
third-order term of -3e-3 of full scale on every phase, an INL pattern of
about 0.5 LSB and 0.5 LSB rms noise. The tone is 0.9 of full scale at
977.5 MHz, coherent with a record of 8192 samples. ``CORR_ORDER`` is 4 and
``UPD_PERIOD`` is 4.

Default settings
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - ``mu_offset``, ``mu_gain``
     - 15
   * - ``mu_c2``, ``mu_c3``
     - 16
   * - ``mu_c4``
     - 17
   * - ``mu_h0``, ``mu_h1``
     - 20
   * - ``mu_h2``, ``mu_h3``
     - 31 (frozen)
   * - ``tau_shift``
     - 3
   * - ``STEP_A``, ``STEP_B``, ``STEP_C``
     - 0x1010_0F0F, 0x1F14_1411, 0x0000_031F
   * - ``SKEW_WINDOW``, ``SKEW_THRESH``
     - 4096 vectors, 0x1900

``SKEW_THRESH`` is half the signal of one ``tau`` step over the window, as Skew
estimator gives it, for the run's tone at 8 GS/s. At 9.6 GS/s the same tone and
window give about 0x1280. ``h2`` and ``h3`` stay frozen by default, because
their ``d`` terms take up skew that the estimator is there to correct. With
both at 20 (``--set h2=20 h3=20``) the same sequence ended 0.5 dB lower in SFDR
and in SINAD. Table steps of 18 (``--set h0=18 h1=18``) ended 1.5 dB lower in
SFDR and 1.3 dB lower in SINAD, because each table entry is updated rarely and
its dither does not average out.

Convergence
~~~~~~~~~~~

Skew dominates the error until ``tau`` is set, and the sign of that error then
weights the other updates towards the peaks of the tone. Calibration windows
and estimator runs therefore alternate, starting with a short window that
settles gain and offset for the estimator. Each figure below is taken from the
last 1024 vectors of corrected output of its phase.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - SFDR (dB)
     - SINAD (dB)
   * - reset coefficients
     - 50,000
     - 41.2
     - 38.5
   * - window
     - 100,000
     - 49.3
     - 43.6
   * - estimator
     - 200,000
     - 64.3
     - 59.0
   * - window
     - 200,000
     - 77.5
     - 64.7
   * - estimator
     - 100,000
     - 74.4
     - 64.6
   * - window
     - 400,000
     - 75.3
     - 64.8
   * - held (window closed)
     - 50,000
     - 74.3
     - 64.8

The remaining SINAD is mostly set by the converter's noise, quantization and
INL.

.. list-table:: Per-lane results at the end
   :header-rows: 1

   * - lane
     - gain
     - gain band (LSB)
     - gain ratio to lane 0, model / mismatch
     - ``tau``
     - ``tau`` for the skew
     - ``tau`` error (ps)
   * - 0
     - 16356
     - 6
     - 1.00000 / 1.00000
     - 0
     - 0
     - 0.00
   * - 1
     - 16165
     - 6
     - 0.98832 / 0.98814
     - 216
     - 217
     - -0.01
   * - 2
     - 16504
     - 8
     - 1.00905 / 1.00908
     - -152
     - -145
     - -0.05
   * - 3
     - 16259
     - 9
     - 0.99407 / 0.99404
     - 104
     - 116
     - -0.08
   * - 4
     - 16455
     - 5
     - 1.00605 / 1.00604
     - -264
     - -261
     - -0.02
   * - 5
     - 16115
     - 9
     - 0.98527 / 0.98522
     - 56
     - 72
     - -0.11
   * - 6
     - 16595
     - 9
     - 1.01461 / 1.01523
     - 176
     - 174
     - 0.01
   * - 7
     - 16310
     - 7
     - 0.99719 / 0.99701
     - -88
     - -87
     - -0.01

The gain band is the peak-to-peak gain over the last 200,000 cycles of the
final window. Every lane's gain settles within 9 LSB peak to peak (0.06%), and
its ratio to lane 0's gain is within 0.05% of the modelled mismatch, so the
common gain does not drift. The ``tau`` for the skew is the value that cancels
a lane's skew against lane 0 at the tone frequency,
``2^15 w (skew_p - skew_0) / (2 sin(w T))`` with ``w = 2 pi f`` and
``T = 1 / fs``, about 145 per ps at 8 GS/s (about 169 per ps for the same
tone at 9.6 GS/s). Every ``tau`` has the sign of its lane's skew and ends
within 0.11 ps of it. With ``UPD_PERIOD`` at 4, the scheduler
sent 174,991 signs with ``upd_sign_valid``, and the lanes applied 174,991
updates, each in the lane granted 13 edges before its sign.

Update loop delay
~~~~~~~~~~~~~~~~~

The model can lengthen the sign path by a number of cycles and then lets
updates of one lane overlap, each adding its step to the accumulators as they
stand when it retires. Each row below is one 600,000-cycle window from reset
coefficients, with ``tau`` set as above, and gives the mean figures of the last
four records of 1024 vectors.

.. list-table::
   :header-rows: 1

   * - update latency (cycles)
     - SFDR (dB)
     - SINAD (dB)
     - gain band (LSB)
   * - 8 (design)
     - 76.1
     - 64.9
     - 9
   * - 18 (limit)
     - 76.1
     - 64.9
     - 9
   * - 40
     - 76.0
     - 64.8
     - 8
   * - 72
     - 75.9
     - 64.9
     - 9
   * - 136
     - 76.1
     - 64.7
     - 9
   * - 264
     - 76.6
     - 64.5
     - 10
   * - 520
     - 75.9
     - 64.1
     - 15
   * - 776
     - 70.2
     - 62.1
     - 14
   * - 1032
     - 63.8
     - 59.1
     - 19
   * - 1544
     - 62.4
     - 56.8
     - 22
   * - 2056
     - 61.5
     - 56.1
     - 15

Up to a latency of 24 cycles an update is in use before the lane's next
granted sample, 32 cycles after the last, reaches stage L3, so no update is
stale and the result is that of the design. With the default steps the loop
tolerates about 500 cycles of update latency within 1 dB of SFDR and SINAD, and
it loses 6 dB of SFDR near 776 cycles. The 8 cycles of the design and the
limit of 18 are far inside that bound.
