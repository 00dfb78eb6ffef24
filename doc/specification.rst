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
     - full scale is 2^13, so an ideal lane gives ``y = 4x``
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
   y = sat(rnd(s, 2), 14)

``h0`` to ``h3`` are the four 16-bit words of the table entry at
``(sgn, seg)``. The sum is exact in 24 bits, so only the final conversion
saturates. The polynomial order is the package parameter ``CORR_ORDER``
(2 to 4). At order 2 the ``c3`` term, its multiplier and its updater are
absent, and at order 4 the ``c4`` term is added.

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
cycles, and then raises ``lane_ready``.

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
Otherwise the grant is dropped and counted. An update that was accepted
retires at G+16 whatever arrives, and is applied only if ``upd_sign_valid`` is
high at G+15. With ``upd_period`` at 4 or more, one lane is granted at most once
every 32 cycles, which is longer than the 18-cycle window, so a lane never
holds two updates.

Scheduler and error path
~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler counts slots of ``upd_period`` cycles (values below 4 are held
at 4) while the tone loop runs, and slot k belongs to lane ``k mod 8``. The
tone-replica oscillator steps once a slot. The grant travels with the aligned
vector, and it is issued only if ``upd_enable`` is high and that vector and
both neighbours of the granted phase are valid. Otherwise the slot passes
unused. ``upd_enable`` is high when the calibration window is open, adaptation
is enabled and the tone-replica loop reports lock.

The error path takes the granted lane's word from the egress at G+12, together
with the replica for that sample, and registers ``neg`` at G+13. The sign is
broadcast on ``upd_sign``, and ``upd_sign_valid`` goes to the granted lane
alone. It is high if the grant was issued, the granted word was valid and
``upd_enable`` is still high.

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

The tone-replica loop sits in the west strip and locks to lane 0's raw
samples, so the replica does not depend on the coefficients that the LMS
adapts. It gives the error path the replica ``r`` (in ``y`` units, 15 bits)
for every granted sample.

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
     - 1.0 ns (10 ns in ``shift``)
     - west
     - samples, lanes, error path, estimator, scheduler, tone loop, register bus
   * - ``cclk``
     - 2.5 ns (10 ns in ``shift``), asynchronous to ``sclk``
     - east
     - packet parser, responses, timeout, the configuration side of the crossing

``srst_n`` resets the sample domain and ``crst_n`` the configuration domain.
Both are asynchronous active-low inputs. Each is synchronized in its own domain
by a two-flop synchronizer and then distributed as a synchronous reset, and is
also synchronized into the other domain, where it holds that side of the
request crossing in reset. In ``scan_mode`` the synchronizer outputs are
bypassed by the reset ports, so that the tester controls reset. Every other
register has a synchronous reset or none, because the kit's scan flops have no
asynchronous reset.
