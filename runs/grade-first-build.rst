Grade 1.2 GHz: first build
==========================

Release 2.0 is release 1.1's RTL built anew at 0.833 ns on the kit update's
usable set and extraction rules (``g12.mk``, build folder ``build/g12``). The
first placements ran with release 1.1's synthesis settings (medium effort,
leakage price 0.5) and grids, on 15 cores at 8 threads. Every figure below is
the flow's own timing (``reports/9_timing.txt`` at placement with ideal
clocks, ``reports/17_final.txt`` after routing), at SS with 5% OCV and the
30 ps uncertainty, scan flops and clock gates in, unless a sign-off run is
named.

First placement
---------------

The lane met the grade's period at placement. The top missed it on three
classes of path:

.. list-table::
   :header-rows: 1

   * - level
     - class
     - worst slack
     - path
   * - lane
     - multipliers of the basis (``u_basis``)
     - +41.8 ps
     - ``smp_next_q[0]`` to ``u_basis.d_l2[11]``
   * - lane
     - accumulator read into the update (finding G4)
     - +55.5 ps
     - ``u_acc_bank_b`` read data (355 ps access at SS) to ``u_update.h3_next[5]``
   * - top
     - scan chain end to its port in the functional mode
     - -157.0 ps
     - ``u_skew.acc_q[7]`` (east strip, x = 383 um) to ``scan_out[1]`` (x = 46 um)
   * - top
     - tone rotation multiplier
     - -78.5 ps
     - ``u_tone.u_rotate.single_q[3]`` to ``u_tone.u_rotate.low_q[25]``
   * - top
     - update period register
     - -45.1 ps
     - ``u_regbus.period_q[1]`` to itself

The scan output's path is 340 um of buffered wire from the chain's last flop
to its port. The port carries no functional data in the functional mode, and
at 1.0 GHz its 500 ps budget left the chain end 470 ps. The grade gives the
scan outputs 300 ps and the scan inputs 200 ps outside, which leaves the same
0.5 ns inside. The other two classes are logic depth: mostly RVT cells and
full adders in the rotation multiplier, at 10.4% SLVT.

Levers
------

.. list-table::
   :header-rows: 1

   * - step
     - lane WNS
     - top WNS
     - SLVT lane / top
   * - release 1.1 settings at 0.833 ns
     - +41.8
     - -157.0
     - 13.3% / 10.4%
   * - scan port budgets, synthesis at high effort, leakage price 0.2
     - +38.3
     - +10.7
     - 16.4% / 11.0%

The lower price on leaky cells lets synthesis put SLVT on the short paths
only; both levels stay far below the 32% limit. Cell counts fell (lane 14,640
to 13,893 placed), since high effort maps the adders more compactly.

The tone oscillator's four-cycle path (``u_tone.u_osc`` state back into
``x1_q`` and ``x2_q``) arrives at 2.76 ns at SS at the grade's placement,
against 3.33 ns for four periods (+508 ps of slack). At release 1.0's
placement it arrived at 3.24 ns, so the 3.6 ns in the specification was too
high and the 2 ns in the RTL's comment too low; the specification now gives
the grade's figure.

Routing
-------

The first routed top missed setup by 13.9 ps on two ``adc_data`` input paths,
each padded with six hold buffers that the tree and routing repairs had
added, while the same paths had 67 ps of hold slack at FF. The release's ECO
stage repairs hold only. The grade's ECO stage (``flow/g12/15_eco.tcl``)
repairs setup on the extracted wires first, which resized the buffers and
closed both paths without new hold misses.

The first lane sign-off failed ``frozen``: pin placement follows the netlist,
so the grade's netlist moved 94 of the lane's 150 signal pins (271 of the
top's 354). The grade's floorplans now put every signal pin back where
release 1.1's layout has it (``flow/g12/released_pins.py``), and both levels'
pins equal release 1.1's.

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - hold FF
     - cells
     - SLVT
     - hold buffers
   * - lane, routed
     - +38.1
     - +14.5
     - 15,152
     - 13.2%
     - 3.8% of cell area
   * - top, routed, setup repaired in the ECO stage
     - +15.2
     - +14.0
     - 36,266
     - 20.6%
     - 2.9% of cell area

Sign-off runs on these layouts, with release 1.1's grids: the lane
(``bgcal_lane_g12``, whole run) passed every check but ``ir`` (VDD 1.038%
against 1%, at the accumulator bank column) and ``record``, at +45.1 ps setup
and +14.5 ps hold, 34.63 mW, mutants 29 of 30 and 20 of 20 (the survivor is
release 1.1's, the accumulator bank's inverted clock, argued in the bench
notes), coverage 99.5% of lines and 99.3% of branches. The top's timing
checks (``--only frozen,slack,clocks,electrical,sdc,constrained,exceptions``)
passed at +19.2 ps setup (an ``adc_data`` path, against 353 ps left of the
period) and +9.6 ps hold, with the port registers' skew at most 8.4 ps.
The grids are designed again for the grade's power in
``runs/grade-power-grids.rst``.
