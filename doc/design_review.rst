Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below gives the failing case that was
shown, its severity, the fix now in :doc:`specification`, and the testbench run
(``+test=NAME`` in ``tb/bgcal_tb.sv``) or flow run that covers it. The column
"when" says whether that test or run exists at the trial netlist or comes with
the first full layout pass.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - when
   * - R1
     - With ``upd_period`` = 4, lane 0's sign reaches the lanes while lanes 1
       to 3 still have updates in flight, so all four apply it and no
       coefficient converges.
     - high
     - ``upd_sign_valid`` goes to the granted lane alone, and every update
       retires at a fixed cycle (G+16) after its grant.
     - run ``adapt``: adaptation at ``upd_period`` = 4, every lane's
       coefficients against the reference model
     - trial netlist
   * - R2
     - With ``y = ... - tau * d`` the LMS rule drove ``tau`` away from a late
       lane's skew, and three loops integrated the same ``d`` term.
     - high
     - ``tau`` is stepped only by the skew estimator, a late lane gets a
       positive step, lane 0 is never stepped, and ``tau`` is held while a
       calibration window is open.
     - run ``skew``: known per-phase skew from the model, each ``tau``'s sign
       and final value
     - trial netlist
   * - R3
     - The replica followed the corrected output that the gain LMS fitted to
       it, so gain and amplitude had a line of equilibria.
     - medium
     - The tone-replica loop locks to lane 0's raw samples, and lane 0 is the
       reference for gain and timing.
     - run ``adapt`` and the model's calibration script: every lane's gain
       settles within the stated band
     - trial netlist
   * - R4
     - A 3.5 GHz tone gives ``8 theta = 7 pi`` and ``w_f = -1``; at 3.7 GHz the
       state turns the wrong way; two multiplies in the oscillator's loop take
       about 2 ns at SS.
     - high
     - The oscillator steps once a slot as a four-cycle multicycle path under an
       assertion, the rotation constants take the fold's sign and the state
       scaling, and the specification states the tone band.
     - run ``tone``: tones in each half of the fold and near a band edge; the
       multicycle assertion in ``bgcal_tone``; placed timing of the oscillator
     - trial netlist
   * - R5
     - ``srst_n`` alone left ``cfg_in_ready`` high, and ``crst_n`` alone let a
       stale acknowledge pair with the next request.
     - high
     - Each reset is synchronized into the other domain, the crossing is held
       in reset on both sides, ``cfg_in_ready`` follows the sample-side ready,
       and an outstanding request is answered as aborted.
     - runs ``srst`` and ``crst``: each reset alone in mid-request, and a
       request in the first cycle after each reset ends
     - trial netlist
   * - R6
     - An update waited for a sign that never came when the window closed, and
       a grant on an invalid cycle adapted from an X sample.
     - high
     - A lane accepts a grant only with a valid sample, ``upd_enable`` and a
       free port. Every update retires at a fixed cycle, and ``upd_period`` is
       held at 4 or more.
     - run ``table``: window closed and ``adc_valid`` dropped with updates in
       flight, then a table access
     - trial netlist
   * - R7
     - A table write and a grant met on the single-port accumulator bank, so
       one was lost or an entry was corrupted.
     - medium
     - An update in flight owns the port, a table access waits, and a grant
       that meets a table access is dropped and counted.
     - run ``table``: table writes during adaptation against the model, dropped
       grants read from ``GRANTS_DROPPED``
     - trial netlist
   * - R8
     - A 10-bit lane address could not hold the table and the registers, and a
       read to all lanes ORed eight words.
     - medium
     - ``reg_addr`` is 11 bits with the table at 0x000 to 0x3FF, and all lanes
       is a write-only target acknowledged after all eight lanes.
     - run ``regmap``: the register map walked end to end, and a read to all
       lanes answered with status 1
     - trial netlist
   * - R9
     - A write packet that lost its data word took the next header as data, and
       both sides hung.
     - medium
     - A write whose data word does not arrive within 256 ``cclk`` cycles is
       discarded and answered with status 2.
     - run ``packet``: a cut packet followed by a good one
     - trial netlist
   * - R10
     - The lane outline was sized at 52.7% before scan, hold buffers and repair.
     - medium
     - The lane is sized from its routed area, and 53% is measured on the
       routed layout.
     - the utilization check on the routed lane (52.9%, lane sign-off and
       ``scripts/check_targets.py``)
     - first full pass (exists)
   * - R11
     - ``c3 * x^3`` at 16 by 34 bits needs about 854 ps before wiring, against
       970 ps.
     - medium
     - ``x2`` and ``x3`` are rounded to 16 bits, and any wider product takes two
       stages; the lane takes 11 cycles and the block 16 of 19.
     - placed timing at SS of the lane after trial synthesis
     - trial netlist
