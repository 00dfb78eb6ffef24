Grade 1.2 GHz: power grids
==========================

Finding G3 of the design review: at the grade's power both levels' drops
and their sum exceed the shares that release 1.1's grids met. The grids were
designed again on the grade's routed layouts (``g12.mk``, 8 threads). Every
figure is the sign-off's ``ir`` check with the grade's power (workload at
0.833 ns, TT), and the combined figure is ``scripts/ir_combined.py``.

Before
------

Release 1.1's grids on the grade's first routed layouts
(``runs/grade-first-build.rst``):

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - share
     - worst place
   * - lane (whole sign-off run)
     - 1.038%
     - 0.967%
     - 1%
     - accumulator bank column
   * - top
     - 2.152%
     - 2.309%
     - 2%
     - at the lanes

Release 1.1's own figures were 0.87% and 1.92%, so the drop rose with the
grade's 1.2 times the power, as the review expected: the lane drew 34.6 mW
at the grade against 28.8 mW at release 1.1.

Diagnosis
---------

In the lane the current enters on the M6 straps and reaches the rails
through the M5 pairs, every 5.4 um. The worst drop sat at the accumulator
bank column, where the memories' pins and the logic beside them take their
current through the few M5 pairs that cross them. At the top the lanes'
current enters at their M6 pins, rises through M7 (pairs every 5.4 um) and
runs along M8 and M9 (both 2.0 um wide, the widest the rules allow) to the
bumps; with M8 pairs every 10.8 um, the current of a lane's M7 straps
travels up to 5.4 um along M7 to reach M8.

Changes
-------

* Lane: M5 pairs every 2.7 um (``flow/pdn/bgcal_lane_g12.tcl``). M6 is
  unchanged, so the lane's supply pins and their pattern are release 1.1's,
  and the top's straps meet them as before in both orientations. Every M5
  pair stays at least 0.44 um clear of a memory's pin edge (0.2 um needed).
* Top: M8 pairs every 6.0 um (``flow/pdn/bgcal_g12.tcl``). M7 keeps its
  pitch, since it is the top's vertical signal layer. M9 and the bumps do
  not move, and ``make g12-top-bumps`` writes the same feed points.

After
-----

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - share
     - worst place
     - run
   * - lane
     - 0.473%
     - 0.453%
     - 1%
     - ``u_coef_bank1`` (VDD), ``u_coef_bank0`` (VSS)
     - lane whole sign-off with ``--record``
   * - top
     - 1.652%
     - 1.553%
     - 2%
     - ``u_lane6`` (VDD), ``u_lane1`` (VSS)
     - ``--only ir`` on the routed top, build ``pdn_top_a``
   * - together
     - 2.125%
     - 2.005%
     - 3%
     -
     - the two above, rail by rail

The lane kept its timing with the denser M5 straps: routed setup +26.0 ps at
SS in the flow's own timing and +41.5 ps in the lane's sign-off, hold
+14.3 ps at FF, and the routed lane passed the sign-off's DRC and LVS.

Not tried: M7 pairs at half the pitch at the top, which would lower the top's
drop further but take signal tracks from the top's only vertical routing
layer above M5; the margins above did not call for it.
