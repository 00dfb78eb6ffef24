Runs
====

One row per run that decided something. Slacks are in ps at SS with 5% OCV,
and hold is at SS with ideal clocks before the clock tree and at FF after
it. Areas are in um2 of standard cells. Each run has a record beside this
file.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - `trial-synthesis`_
     - 2026-12-19
     - lane
     - synthesis, orders 2 to 4
     - -616 / -649 / -99 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,284 / 1,541 / 1,829
   * - `first-placement`_
     - 2026-12-19
     - lane
     - detailed placement (order 3)
     - +41.7
     - 0
     - +12.3
     - 0.099 (placement)
     - not run
     - 1,741
   * - `first-placement`_
     - 2026-12-19
     - top
     - detailed placement
     - -18.7
     - -21.0
     - +12.2
     - placement converged
     - not run
     - 2,673 own cells
   * - `lane-order4-size`_
     - 2026-12-20
     - lane
     - detailed placement, 77.544 x 108.00 um
     - +37.2
     - 0
     - +13.4
     - not routed
     - not run
     - 2,097
   * - `lane-clock-tree`_
     - 2026-12-20
     - lane
     - clock tree
     - +41.0
     - 0
     - +15.0
     - not routed
     - not run
     - 2,174
   * - `lane-memory-pins`_
     - 2026-12-20
     - lane
     - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 438 to 0
     - 2,191
   * - `lane-routed-hold`_
     - 2026-12-20
     - lane
     - repair on the routed wires
     - +32.9
     - 0
     - +15.3
     - 0
     - 0
     - 2,203
   * - `lane-order4-size`_
     - 2026-12-20
     - lane
     - final layout, 76.41 x 106.38 um
     - +40.4
     - 0
     - +15.2
     - 0
     - 0
     - 2,197
   * - `lane-first-signoff`_
     - 2026-12-20
     - lane
     - sign-off, OPEN (gatesim) in the first runs
     - +52.2
     - 0
     - +14.4
     - 0
     - 0
     - 2,197
   * - `lane-first-signoff`_
     - 2026-12-20
     - lane
     - sign-off, PASS
     - +48.0
     - 0
     - +14.7
     - 0
     - 0
     - 2,197
   * - `top-first-route`_
     - 2026-12-20
     - top
     - global route, not converged
     - -362.2 after the tree (scan_en)
     - -122,092
     - +14.9
     - 61,504 tracks
     - not run
     - 3,842 own cells
   * - `top-first-signoff`_
     - 2026-12-20
     - lane
     - final layout, signals on M2 to M5
     - +43.9
     - 0
     - +13.5
     - 0
     - 0
     - 2,195
   * - `top-first-signoff`_
     - 2026-12-20
     - top
     - global route, lane abstract open on M6
     - +0.0 (repaired to)
     - 0
     - +11.8
     - within free tracks
     - not run
     - 4,584 own cells
   * - `top-first-signoff`_
     - 2026-12-20
     - top
     - detailed route, first
     - +33.2
     - 0
     - +15.1
     - 0
     - 4,590 (route)
     - 4,597
   * - `top-first-signoff`_
     - 2026-12-20
     - top
     - sign-off, first pass (no DRC), FAIL
     - +59.6
     - 0
     - -270.5 (shift)
     - 0
     - 0 (route)
     - 4,590
   * - `top-first-signoff`_
     - 2026-12-20
     - top
     - sign-off, second pass (no DRC), FAIL (design, sdc)
     - +35.3
     - 0
     - +14.3
     - 0
     - 0 (route)
     - 4,612
   * - `top-first-signoff`_
     - 2026-12-20
     - top
     - sign-off, whole, FAIL (DRC)
     - +35.3
     - 0
     - +14.3
     - 0
     - 12 (M4.S.2, in lanes)
     - 4,612
   * - `memory-corners`_
     - 2026-12-20
     - lane
     - memory paths with scaled views, before and after the flow's memory repair
     - -10.8 / +96.9 (scaled, out of u_acc_bank_b)
     - n/a
     - +4.1 / +18.4 (scaled, into the memories)
     - n/a
     - n/a
     - 2,195 / 2,222
   * - `top-lane-coupling`_
     - 2026-12-20
     - both
     - extraction with the other level's wires, rebuilt layouts
     - lane +51.8 to +51.0, top +65.6 unchanged
     - n/a
     - lane +15.0 to +15.2
     - n/a
     - n/a
     - n/a
   * - `second-signoff`_
     - 2026-12-20
     - lane
     - sign-off, whole, PASS
     - +49.2
     - 0
     - +13.1
     - 0
     - 0
     - 2,222
   * - `second-signoff`_
     - 2026-12-20
     - top
     - sign-off, whole, PASS
     - +63.7
     - 0
     - +13.7
     - 0
     - 0
     - 4,566
   * - `kit-update-eco`_
     - 2026-12-20
     - lane
     - ECO on the scaled wires, sign-off whole, PASS, and with --release
     - +44.2
     - 0
     - +13.8
     - 0
     - 0
     - 2,223
   * - `kit-update-eco`_
     - 2026-12-20
     - top
     - ECO on the scaled wires, sign-off whole, FAIL (levels: no lane run named)
     - +60.0
     - 0
     - +14.5
     - 0
     - 0
     - 4,568
   * - `kit-update-eco`_
     - 2026-12-20
     - top
     - ECO sign-off again with the lane's run named, PASS, and with --release
     - +60.0
     - 0
     - +14.5
     - 0
     - 0
     - 4,568
   * - `bench-survivors`_
     - 2026-12-20
     - lane
     - ECO sign-off again on the bench with vote, counters and crst_stale at 2 ns, PASS
     - +44.2
     - 0
     - +13.8
     - 0
     - 0
     - 2,223
   * - `bench-survivors`_
     - 2026-12-20
     - top
     - ECO sign-off again on the same bench, PASS
     - +60.0
     - 0
     - +14.5
     - 0
     - 0
     - 4,568
   * - `release-1.1-eco`_
     - 2026-12-21
     - lane
     - functional ECO, repair resized 1,992 cells on placement-estimated wires (rerun)
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
   * - `release-1.1-eco`_
     - 2026-12-21
     - lane
     - functional ECO, fill of whole rows changed 2.31% of the instances (rerun)
     - +44.2
     - 0
     - +13.8
     - 0
     - 0
     - 2,228
   * - `release-1.1-eco`_
     - 2026-12-21
     - lane
     - release 1.1, sign-off whole with --record, PASS
     - +44.2
     - 0
     - +13.8
     - 0
     - 0
     - 2,228
   * - `release-1.1-eco`_
     - 2026-12-21
     - top
     - release 1.1, sign-off whole with --record, PASS
     - +60.0
     - 0
     - +15.4
     - 0
     - 0
     - 4,568
   * - `release-1.1-eco`_
     - 2026-12-21
     - lane, top
     - release 1.1, sign-off whole with --release, PASS at both levels
     - +44.2, +60.0
     - 0
     - +13.8, +15.4
     - 0
     - 0
     - 2,228, 4,568
   * - `grade-first-build`_
     - 2026-12-21
     - lane
     - 1.2 GHz grade, detailed placement, release 1.1's settings
     - +41.8
     - 0
     - not recorded
     - not routed
     - not run
     - not recorded
   * - `grade-first-build`_
     - 2026-12-21
     - top
     - 1.2 GHz grade, detailed placement, release 1.1's settings
     - -157.0
     - not recorded
     - not recorded
     - not routed
     - not run
     - not recorded
   * - `grade-first-build`_
     - 2026-12-21
     - lane, top
     - 1.2 GHz grade, detailed placement, scan port budgets, high effort, leakage price 0.2
     - +38.3, +10.7
     - 0, 0
     - not recorded
     - not routed
     - not run
     - not recorded
   * - `grade-first-build`_
     - 2026-12-21
     - lane, top
     - 1.2 GHz grade, routed, setup repaired in the ECO stage; release 1.1's grids
     - +38.1, +15.2
     - 0, 0
     - +14.5, +14.0
     - 0
     - 0
     - 15,152 and 36,266 cells
   * - `grade-power-grids`_
     - 2026-12-21
     - lane
     - 1.2 GHz grade, routed with the grade's grid (M5 every 2.7 um), sign-off whole with --record, PASS
     - +41.5
     - 0
     - +14.3
     - 0 short of tracks
     - 0
     - 2,287
   * - `grade-power-grids`_
     - 2026-12-21
     - top
     - 1.2 GHz grade, routed with the grade's grid (M8 every 6.0 um), sign-off whole with --record, PASS
     - +27.0
     - 0
     - +13.9
     - 0 short of tracks
     - 0
     - 4,589
   * - `grade-signoff`_
     - 2026-12-21
     - lane, top
     - 1.2 GHz grade, sign-off whole with --release, PASS at both levels; project checks pass
     - +41.5, +27.0
     - 0
     - +14.3, +13.9
     - 0 short of tracks
     - 0
     - 2,287, 4,589
   * - `release-1.2-2.1-eco`_
     - 2026-12-21
     - top
     - releases 1.2 and 2.1, configuration port mended by functional ECO, first patch with repairs over the whole top
     - +33.6, -7.7 (flow's report)
     - 0, -7.7
     - +15.5, +15.2 (flow's report)
     - not routed again beyond the patch
     - 0
     - 4,569, 4,591
   * - `release-1.2-2.1-eco`_
     - 2026-12-21
     - lane, top
     - releases 1.2 and 2.1, repairs held to the patch, sign-off whole with --record and --release, PASS at every level; project checks pass
     - 1.2: +44.2, +60.0; 2.1: +41.5, +27.0
     - 0
     - 1.2: +13.8, +15.4; 2.1: +14.3, +14.8
     - 0 short of tracks
     - 0
     - 1.2: 2,228, 4,569; 2.1: 2,287, 4,589

.. _trial-synthesis: trial-synthesis.rst
.. _first-placement: first-placement.rst
.. _lane-order4-size: lane-order4-size.rst
.. _lane-clock-tree: lane-clock-tree.rst
.. _lane-memory-pins: lane-memory-pins.rst
.. _lane-routed-hold: lane-routed-hold.rst
.. _lane-first-signoff: lane-first-signoff.rst
.. _top-first-route: top-first-route.rst
.. _top-first-signoff: top-first-signoff.rst
.. _memory-corners: memory-corners.rst
.. _top-lane-coupling: top-lane-coupling.rst
.. _second-signoff: second-signoff.rst
.. _kit-update-eco: kit-update-eco.rst
.. _bench-survivors: bench-survivors.rst
.. _release-1.1-eco: release-1.1-eco.rst
.. _grade-first-build: grade-first-build.rst
.. _grade-power-grids: grade-power-grids.rst
.. _grade-signoff: grade-signoff.rst
.. _release-1.2-2.1-eco: release-1.2-2.1-eco.rst
