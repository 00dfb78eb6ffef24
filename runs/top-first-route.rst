Top: first clock tree and global route
======================================

The top's stages after placement were tried once, in a scratch build folder
and with the routed lane's views (``make top-cts top-global-route
TOP=build/top_trial LANE_VIEWS=build/lane/routed_views THREADS=4``), from the
top RTL as it stood at 01:09, to find what blocks routing. The top's own
build folder was not touched.

With the routed lane (76.41 x 106.38 um) the die is 405.702 x 225.72 um. The
top placed with 27,916 cells and met timing on ideal clocks::

   setup sclk  worst slack      4.0 ps  TNS        0.0 ps  failing ends 0
   setup cclk  worst slack    842.9 ps  TNS        0.0 ps  failing ends 0
   hold  worst slack 2.0 ps (before the clock tree and hold repair)

Clock tree
----------

The tree builder kept the lanes' clock pins on the tree and balanced them by
the insertion delay of their timing views, 180 to 212 ps at SS. It built 305
buffers on ``sclk`` in up to 12 levels and 23 on ``cclk``. Its own figures
were 13.6 ps of skew in the ``sclk`` tree, latencies of 193 to 391 ps with the
lanes' insertion counted, and the top's registers 111.6 ps apart by the
timer with derates. The stage report reads::

   registers SS: 3780 flops, clock arrival 126.6 to 382.0 ps (mean 365.3), early to late 296.5 ps
   registers FF: 3780 flops, clock arrival 68.5 to 246.2 ps (mean 226.4), early to late 200.9 ps

The lower ends are the ``cclk`` registers. The lanes' pins are reached at
about 111 ps and the top's registers at a mean
of 365 ps, so the tree delays the top's registers to meet the lanes' inner
registers. Setup then failed by 362 ps, all on ``scan_en``, which the flow's
constraints leave free at the 1 ns period with a 500 ps input budget:
the input delay counts from the top registers' late mean, and the lanes'
pins are clocked early. Sign-off holds ``scan_en`` low in the functional
mode, and the shift mode has a 10 ns period.

Global route
------------

The global route did not converge. It ended with 61,504 tracks of
overflow, 7% of the die asked for more than detailed routing can fill, and
the worst gcell, at (242.8, 79.8) um, for 308% of it.

.. list-table::
   :header-rows: 1

   * - layer
     - usage
     - overflow
   * - M2 (horizontal)
     - 21.6%
     - 24,704
   * - M4 (horizontal)
     - 25.1%
     - 19,739
   * - M6 (horizontal)
     - 23.7%
     - 16,906
   * - M3, M5, M7 (vertical)
     - 14.3%, 10.1%, 6.1%
     - 155 together

The overflow is horizontal. The lanes block M1 to M6, M7 runs north and
south, and M8 and M9 carry only power, so every east-west wire must pass
through the 11.88 um spine. There the gcells hold 24 or 25 horizontal tracks
and the routes ask for 33 or 34, beside columns 1 and 2 (x near 179 and
260 um). Detailed routing was not started.

What is open
------------

The spine cannot carry the top's east-west wiring as the netlist stands. A
fix lies in the top's floorplan and buses, not in the route settings, so it
is left to the top's owner with these figures. The flow's ``scan_en`` budget
at the 1 ns period also needs a decision for the top. The spine trunk of the
clock, the top's drop at the bumps and detailed routing were not tried.
