Grade 1.2 GHz: sign-off
=======================

Both levels of the grade, built with their new grids
(``runs/grade-power-grids.rst``) by ``make g12-lane g12-top THREADS=8`` on
15 cores, ended a whole run of their configurations
(``signoff/bgcal_lane_g12.toml``, ``signoff/bgcal_g12.toml``) in SIGNOFF PASS
with ``--record`` on the sources of commit ``434b5bb``, the lane first, since
the top reads the lane's run for its ``levels`` check and for the lanes'
power. Both then ended a whole run with ``--release`` in SIGNOFF PASS on the
same layouts (``--out build/signoff/bgcal_lane_g12_release`` and
``bgcal_g12_release``, so that the recorded runs stayed for the project's
checks). The grade's RTL is release 1.1's, and no timing report called for a
change.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bgcal_lane_g12``
     - ``bgcal_g12``
   * - setup slack, worst of both modes at SS
     - +41.5 ps, ``u_basis`` cube multiplier
     - +27.0 ps, tone loop (``u_tone.i2_digits_q[2]`` to ``u_tone.ad3_q[27]``)
   * - hold slack, worst of both modes at FF
     - +14.3 ps
     - +13.9 ps, ``crst_n`` into the crossing in the shift mode
   * - power at TT on the workload
     - 34.6 mW
     - 288.3 mW with the eight lanes
   * - static IR drop, VDD and VSS
     - 0.473% and 0.453% (share 1%)
     - 1.652% and 1.553% (share 2%)
   * - throughput, latency, update latency
     - 9.604 GS/s, 16, 8
     - 9.604 GS/s, 16, 8
   * - pins, pin order, outline against release 1.1's DEF
     - 0 changes
     - 0 changes
   * - mutants (all, control)
     - 29 of 30, 20 of 20
     - 30 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.5%, 99.3%
     - 99.4%, 98.1%
   * - DRC windows judged, markers
     - 36 of 88, none judged
     - 189 of 943, none judged
   * - synthesized cells, cell area
     - 13,408, 2,287.3 um2
     - 20,164, 4,588.5 um2

The surviving mutants are release 1.1's (the lane's accumulator bank with an
inverted clock pin; the top's settle counter bit and the coefficient bank's
read enable held on), with the arguments in the bench notes. The ``rtl``
check rests 383 of the lane's 7,290 and 301 of the top's 12,258 compare
points on random cycles, as at release 1.1.

Lines from the four whole runs:

.. code-block:: text

   bgcal_lane_g12 --record
   PASS  slack        36 of 36 items passed, 127 s
   PASS  frozen       3 of 3 items passed, 151 s
   PASS  ir           2 of 2 items passed, 983 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bgcal_lane_g12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   bgcal_g12 --record
   PASS  frozen       3 of 3 items passed, 477 s
   PASS  slack        36 of 36 items passed, 539 s
   PASS  ir           2 of 2 items passed, 1296 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS bgcal_g12: 30 passed; not applicable: antenna, rebuilt, faults, record
   bgcal_lane_g12 --release
   SIGNOFF PASS bgcal_lane_g12: 30 passed; not applicable: antenna, rebuilt, levels, faults
   bgcal_g12 --release
   SIGNOFF PASS bgcal_g12: 31 passed; not applicable: antenna, rebuilt, faults

Project checks
--------------

``make checks CHECK_STAGE=g12`` on the same layouts and recorded runs, all
passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - lane 4 chains, top 35 chains (21,909 flops) shift through
   * - four-state reset
     - RTL and the grade's netlists, no control output unknown
   * - targets, lane
     - SLVT 11.8%, hold buffers 4.33%, utilization 54.0%, signals on M1 to M5
   * - targets, top
     - SLVT 22.9%, hold buffers 3.52%, channels 5.96 to 6.01 um and spine
       11.88 um, signals on M1 to M7, M8 and M9 supply only
   * - flat timing, functional
     - +27.0 ps setup at SS, +14.3 ps hold at FF, every one of 21,941
       registers clocked, ``sclk`` skew 39.0 ps over 21,767 registers
   * - flat timing, scan shift
     - +609.8 ps setup, +9.0 ps hold
   * - combined IR drop
     - VDD 2.125%, VSS 2.005%, at most 3%
   * - memory corners (scaled views)
     - worst +44.0 ps setup, +18.7 ps hold; bank B's read into the update
       (finding G4) +50.7 ps
   * - coupling between the levels
     - lane setup 43.42 to 43.11 ps, top unchanged, no slack negative

Not checked: the DRC windows outside the default draw, crosstalk between
switching wires, and the memories beyond their typical-only views.
