Runs
====

One row per run that decided something. Slacks are in ps at SS with 5% OCV
(hold before the clock tree is at SS with ideal clocks), areas in um2 of
standard cells. Each run has a record beside this file.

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

.. _trial-synthesis: trial-synthesis.rst
.. _first-placement: first-placement.rst
