Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone. Each finding below gives the failing case that was
shown, its severity, the fix now in :doc:`specification`, and the testbench run
(``+test=NAME`` in ``tb/bgcal_tb.sv``) or flow run that covers it. The column
"when" says whether that test or run exists at the trial netlist or comes with
the first full layout pass. Findings R12 to R15 come from a second review of
the plan, and each was checked on the RTL by the run named. R16 was found by
reasoning about the request crossing, and the run named was added for it.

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
   * - R12
     - ``cfg_in_ready`` was taken to stay high through a ``crst_n`` reset and
       for about two ``cclk`` cycles after it, so that request words would be
       accepted and lost. In releases 1.1 and 2.0 a pulse low on exactly two
       ``cclk`` edges does this: a header moves on the first edge after the
       rise and is never answered, or a held response sends a word of the
       discarded packet there.
     - high
     - ``cfg_in_ready`` and ``cfg_out_valid`` are ANDed with the parser's
       synchronized reset (releases 1.2 and 2.1), so no word moves from the
       third ``cclk`` edge after ``crst_n`` falls to the second after it
       rises. A word taken on the first two edges belongs to the packet that
       the reset discards. The interface description gives these edges.
     - run ``crst_ready``: ``crst_n`` pulses of 10 to 40 ns at five phases
       against a stream that never pauses, ready checked edge by edge, no
       stale response, the first header taken and answered; run
       ``crst_pulse``: pulses of exactly 5 ns and of 7.4 ns with the parser
       idle and with a response held at the port, both streams checked on
       every edge of the reset, the next request answered with its own words
     - exists
   * - R13
     - A table read of lane 3 waits behind an update when ``crst_n`` pulses,
       and the completion of that read could answer the next read, of lane 5.
       After a 5 ns pulse the sample side of the crossing left its reset while
       the cut request was still high, took it again, and answered a lane 5
       read with lane 3's word.
     - medium
     - The sample side of the crossing takes a request only once it has seen
       the request low since its own reset, so a cut request is never carried
       out again and its completion never answers the next request. The
       interface minimum for either reset is two ``cclk`` cycles (5 ns).
     - run ``crst_stale``: ``crst_n`` pulses of 5, 7.5 and 12.5 ns, 0 to 25
       ``cclk`` cycles after a lane 3 table read or write with updates in
       flight, then a lane 5 read, or a write read back; the same with
       ``sclk`` at 2 ns, where the lane 3 access outlasts the pulse and the
       lane 5 request, so that the crossing must also hold the new request
       until the register bus is free
     - exists
   * - R14
     - A write header is taken, ``srst_n`` holds the data word back past the
       packet timeout, and the data word is then taken as a header.
     - medium
     - None needed. The parser keeps ``cfg_in_ready`` high while it waits for
       a data word, so the word is taken at once and the write is answered
       with status 3. The interface description now says so.
     - run ``srst_packet``: a data word that reads as a write to all lanes,
       offered 4 to 250 ``cclk`` cycles after the header while ``srst_n`` is
       held for 300, the next header answered and every gain unchanged; a data
       word that never comes
     - exists
   * - R15
     - Lane 7 granted on the last vector of a valid run, or lane 0 on the
       first, adapts on a slope formed with its own sample in place of the
       missing neighbour.
     - medium
     - None needed. A slot is granted only with both neighbours valid, and a
       slot that passes unused is not counted in ``SLOTS_GRANTED``. The
       specification now says so, and the reference model agrees.
     - run ``edge_grant``: a model case in which every slot of lane 0 opens a
       run and every slot of lane 7 closes one; lanes 0 and 7 see no grant
       and keep every coefficient, and ``SLOTS_GRANTED`` equals the grants
       that the lanes saw
     - exists
   * - R16
     - ``srst_n`` falls after the sample side has raised the acknowledge of a
       read but before the configuration side has taken the read data, up to
       about three ``cclk`` cycles later. A read data register cleared by the
       reset gives status 0 with zero or metastable data.
     - medium
     - The sample side's read data register has no reset and loads only at a
       completion, so the data under the crossing stays stable through the
       reset. The read is answered with status 0 and its data, or with status
       3 when the reset comes before the acknowledge.
     - run ``srst_read``: ``srst_n`` swept from 12 ns before to 12 ns after
       the answer of a lane register read and of a top register read, at two
       phases of ``cclk``, then a read after the table clear
     - exists

Release 1.1
-----------

The change of release 1.1 (clip handling, taken by functional ECO) had the
same review, from the requirements, the plan's release 1.1 section and the
release 1.0 design. Its findings C1 to C5 are below. The runs named are those
of the patched testbench (``eco/release_1_1/tb.patch``), which the release
1.1 sign-off configurations run, and the checks are the project's own on the
release 1.1 layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - when
   * - C1
     - After ``srst_n`` the gain is 1.0 and ``s = 16x``, so ``x = -2048``
       gives ``rnd(s, 2) = -8192``. With a flag bound of [-8191, +8191] the
       clip flag fires at unity gain with nothing miscalibrated, never at
       ``x = +2047``, and the model's tests of ``y = 4x`` expect -8192.
     - medium
     - ``CLIPPED`` flags only values outside [-8192, +8191]. -8192 is mapped
       to -8191 without a flag, and the exception at ``x = -2048`` is written
       into the specification and the patched model tests.
     - run ``clip``: every code at unity gain on every lane, both ends, and
       gains above 1.0 that overflow upward and downward; the patched model
       tests; an assertion over every run that ``dfe_data`` never carries
       0x2000 while ``dfe_valid`` is high
     - exists
   * - C2
     - The testbench imports the RTL package and expects ``ID_VALUE``, so a
       mistyped 0x4243_0020 passes the bench, equivalence and sign-off.
     - medium
     - The testbench expects the specification's literal 0x4243_0002, typed
       into the bench.
     - run ``regmap`` reads ``ID``; the bench was seen to fail on a copy of
       the RTL whose package holds 0x4243_0020
     - exists
   * - C3
     - Synthesis maps flops to non-scan cells, and the scan swap is a flow
       stage that the ECO does not run, so a new flop lands without SI and SE.
       The floorplan check built its flop set from scan cells only and still
       passed.
     - medium
     - The ECO swaps every new flop for the scan flop, stitches it into the
       nearest chain of its clock and repairs hold with ``scan_en`` free.
       The project's checks classify every sequential cell from its Liberty
       and fail on a non-scan flop at any level, or on a flop off a chain.
     - ``make check-eco-1-1`` on the release 1.1 layouts (scan and scan
       shift), and ``make check-eco-1-1-case``, which fails on a lane with
       one non-scan flop and on flops taken off a chain
     - exists
   * - C4
     - Software polls the eight lanes one at a time. A clip on lane 0 after
       its read is erased by a later write to all lanes, and after ``crst_n``
       drops a clear's response, a repeated clear erases a new clip.
     - low
     - The interface gives the clearing procedure: a write to one lane after a
       read that saw its flag set, a write to all lanes only to initialize,
       and a read again after ``crst_n`` instead of a repeated clear.
     - runs ``clip`` (a clip and a clearing write on one lane edge and on the
       edges beside it, a clip after a read and before the clear) and
       ``clip_reset`` (``srst_n`` and ``crst_n`` alone with flags set, and a
       clear cut by ``crst_n``)
     - exists
   * - C5
     - Every flop is a scan flop, so scan shift shows chain bits at
       ``dfe_data``, and the functional mode entered without ``srst_n`` can
       present 0x2000 with ``dfe_valid`` high.
     - low
     - The claim is limited to the functional mode after ``srst_n``, and the
       integration notes say that ``srst_n`` follows scan.
     - none needed beyond the notes (:doc:`specification`, Correction, and
       :doc:`handoff`, Scan)
     - exists

A further risk had no failing case: synthesis barred the ``*xp*`` and
``*x1p*`` cells but not ``CKINVDCx5p33``, ``CKINVDCx6p67`` or
``CKINVDCx9p33`` in SLVT, which the kit update bans. The ECO's synthesis
therefore reads the kit update's list of banned cells, and ``make
check-eco-1-1`` finds no banned instance at either level.

Release 2.0, the 1.2 GHz grade
-------------------------------

The 1.2 GHz grade had the same review, from the requirements, the released
specification, RTL, constraints and run records, the grade's plan and its
limits and testbench, hunting faults against the budgets, at the limits, and
in errors and mode changes. Its findings G1 to G5 are below. The runs named
are those of the grade's sign-off configurations (``bgcal_lane_g12`` and
``bgcal_g12``) and the checks those of ``make checks CHECK_STAGE=g12``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - when
   * - G1
     - The clip runs send each request 10 or 40 ``sclk`` edges after a phase
       edge, stepping along ``cclk`` falling edges. At three ``sclk`` edges
       a ``cclk`` period the step overshoots (9 then 12, 39 then 42), and
       every clearing write and read of those runs fails. The model cases'
       phase search and the packet run's same-cycle answers rest on the same
       five-to-two ratio.
     - high
     - The grade's bench is the release 1.1 bench with one patch
       (``g12/tb.patch``) that finds the clocks' phase from simulated time,
       counts the offsets from both periods and places the ``sclk`` edges
       from absolute time, so that the period is exactly 0.833 ns (the
       released generator rounded it to 0.834 ns). It removes and loosens no
       check.
     - the twelve bench entries of both grade configurations at 0.833 ns and
       2.5 ns; ``make -f tools/bench.mk g12-bench-1ghz``, the patched bench
       on release 1.1 at 1.0 ns (24 of 24 runs pass, and it was seen to fail
       on a copy with a wrong ``ID``); a check in the patch that every rising
       ``sclk`` edge lies on the period's grid, seen to fail on the released
       generator
     - exists
   * - G2
     - 450 ps and 400 ps are the back end's launch-to-pin and the DFE's
       pin-to-capture times, which a faster clock does not shorten. Port
       budgets scaled with the period (375 ps and 333 ps) would pass an SDC
       that takes 75 ps and 67 ps from the neighbours.
     - high
     - The grade keeps 450 ps and 400 ps, leaving 353 ps and 403 ps for the
       port paths (specification, Release 2.0, the 1.2 GHz grade).
     - the grade's sign-off ``sdc`` and ``slack`` checks on the port paths;
       the worst ``adc_data`` path has +19.2 ps at SS in the first routed
       top
     - exists
   * - G3
     - At 1.2 times the power the lane's drop on release 1.1's grid reaches
       about 1.04% (share 1%), the top's about 2.3% (share 2%) and the rails
       together about 3.2% and 3.3% (limit 3%). The top's M8 and M9 straps
       are already at their widest.
     - medium
     - Both grids designed again together: the lane's M5 pairs every 2.7 um,
       its M6 straps (its supply pins) kept in release 1.1's pattern so that
       the top's straps meet them upright and mirrored, and the top's M8
       pairs every 6.0 um (see Release 2.0 in :doc:`floorplan`).
     - the grade's ``ir`` checks at both levels and ``make checks
       CHECK_STAGE=g12`` (combined drop with the grade's power): before,
       lane 1.038% and 0.967%, top 2.152% and 2.309%; after, lane 0.473%
       and 0.453%, top 1.652% and 1.553%, together 2.125% and 2.005%
       (``runs/grade-power-grids.rst``); the combined check fails on a lane
       whose power was taken at 1.0 GHz and on a top whose power leaves the
       lanes out
     - exists
   * - G4
     - The plan budgeted the coefficient read into the correction, which has
       about +367 ps at the grade. The accumulator read into the update
       (``u_acc_bank_b`` read data to ``u_update``), on the scaled SS memory
       model with 355 ps of access, had +93 ps at 1.0 GHz and about -74 ps at
       0.833 ns with release 1.1's netlist.
     - medium
     - The plan names that path. Synthesized for 0.833 ns, its logic is
       shorter, and the path is timed in one cycle, so no multicycle path is
       needed.
     - the grade's memory-corner check, which times the path on its own:
       +70.3 ps at the scaled SS corner on the first routed lane and +50.7 ps
       on the signed-off lane, and fails it by 299.3 ps on the check's slow
       bad case
     - exists
   * - G5
     - The tone band is written as ``frac(P f / 1 GHz)`` and the step angle
       against 8 GHz, so at 9.6 GS/s a 900 MHz tone with P = 4 passes the
       band test while its true step angle is zero (``w_f = +1``, unusable).
       The skew threshold uses T = 125 ps.
     - medium
     - The specification states these rules in terms of the sample rate
       ``fs`` and ``T = 1 / fs`` (104.2 ps at the grade).
     - ``tests/model/test_grade_rates.py``: the 900 MHz case, the band edges
       and lock just inside them at 9.6 GS/s, and the skew signal with
       T = 104.2 ps; seen to fail with the band rule written against 1 GHz
       and with T held at 125 ps
     - exists

The question that reading could not settle, the tone oscillator's four-cycle
path, is settled by the grade's first timing run: 2.76 ns at SS at the
grade's placement and 3.03 ns on its routed wires, against 3.33 ns for four
periods, where the specification had given about 3.6 ns and the RTL's
comment about 2 ns (``runs/grade-first-build.rst``). The specification and
the grade's constraints now give those figures.
