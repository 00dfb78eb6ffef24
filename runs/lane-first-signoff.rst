Lane: first whole sign-off
==========================

The routed lane (``build/lane/17_final.def`` and ``17_final.gds``, with the
synthesized netlist ``1_synth.v``) went through the whole sign-off with
``signoff run signoff/bgcal_lane.toml --out build/signoff/bgcal_lane``, five
times in all. Each run took 13 to 16 minutes.

The first run failed three checks::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=correct: fails from ones: %Error: bgcal_tone.sv:465: Assertion failed
           in bgcal_tb.dut.u_tone.filter_spacing: 'assert' failed.
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for bgcal_lane: run once with --record, and commit it

``scan_mode`` is a lane port that nothing inside the lane reads: the lane has
no test mux or reset synchronizer of its own. It is now listed under
``[[allow]]`` in ``signoff/bgcal_lane.toml`` with that reason. Every later run
was made with ``--record``, and ``runs/signoff.csv`` holds the figures of the
last one.

The gate-level runs simulate the lane inside the top's testbench. In the
first three runs each of the 24 (12 tests, synthesized and final netlists)
stopped 2 ns after an all-ones start on the tone loop's assertion
``filter_spacing``, which belongs to the top, while every random start
passed. That item stood in ``signoff/pending``, and the second and third runs
ended ``SIGNOFF OPEN``. The third run checked that the layout stream, which
now writes no time stamps, gives the same result.

Between the third and fourth runs the flow was moved onto OpenROAD's own
commands (the extracted wires now reach the timer through a SPEF file, and
the port buffers are held by ``set_dont_touch``), and the lane was laid out
again. By the fourth run the top's tone loop had changed and all 24 gate-level
runs passed, so the pending row failed as stale. It was removed, and the
fifth run ended::

   SIGNOFF PASS bgcal_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - flow, ``17_final`` report
     - sign-off, fifth run
   * - setup slack, SS
     - +40.4 ps
     - +48.0 ps
   * - hold slack, FF
     - +15.2 ps
     - +14.7 ps (functional and shift modes alike)
   * - hold slack, SS
     - +39.6 ps
     - +39.0 ps
   * - clock latency, SS and FF
     - 178 and 105 ps (register mean)
     - 177 and 106 ps
   * - clock skew
     - 15 ps between register means, SS
     - 16.4 ps
   * - utilization
     - 52.9%
     - 52.9%
   * - router and DRC markers
     - 0
     - 0 and 0 (13,038 markers of the rules that stock blocks break too)
   * - static IR drop
     - not computed
     - 0.82% (limit 1%)
   * - power at TT
     - not computed
     - 28.7 mW, 23.7 mW of it the memories' estimate

Antenna is not applicable on this kit. Through the top's bench, sign-off
found 96.7% of the mutants killed and 99.3% of the branches covered.

A sixth run, made with ``--record`` on commit ``055d53a`` after the bench was
strengthened against surviving mutants, ended the same way, with the same
layout figures::

   SIGNOFF PASS bgcal_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Later runs
----------

The lane was laid out again twice for the top, and each layout went through
the whole sign-off with ``--record``:

- with signals and the clock on M2 to M5 and the M6 straps in the top's
  pattern (commit ``5da4faa``), ending ``SIGNOFF PASS``;
- with the M5 straps moved clear of the memories' pin edges (commit
  ``67600b4``), after the top's DRC found ``M4.S.2`` markers at the west
  accumulator banks that this level's sampled DRC windows had missed::

     SIGNOFF PASS bgcal_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sixth run (``055d53a``)
     - last run (``67600b4``)
   * - setup slack, SS
     - +48.0 ps
     - +56.1 ps
   * - hold slack, FF
     - +14.7 ps
     - +13.6 ps
   * - clock skew and latency, SS
     - 16.4 and 177 ps
     - 15.8 and 177 ps
   * - static IR drop
     - 0.82%
     - 0.87%
   * - utilization
     - 52.9%
     - 52.9%
   * - power at TT
     - 28.7 mW
     - 28.75 mW
   * - coverage, lines and branches
     - 99.5% and 99.3%
     - 99.5% and 99.3%
   * - mutants killed, all and control
     - 96.7% and 100%
     - 96.7% and 100%

The DRC deck runs on a sample of windows (36 of 88 here), so a clean lane run
does not prove the whole lane clean. After the change the deck was also run on
clips along all four memory pin edges of the lane's GDS, and found no
``M4.S.2``; the clips' other markers lie on their cut edges.
