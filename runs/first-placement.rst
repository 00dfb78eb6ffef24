First placement of both levels
==============================

The lane (order 3) and the top were synthesized, floorplanned, swapped to scan
flops, placed, stitched and timed at SS with 5% OCV, ideal clocks and the
uncertainties in, from commit ``dd5c17b`` (``make lane-timing top-timing``).

Lane
----

.. code-block:: text

   setup sclk  worst slack     41.7 ps  TNS        0.0 ps  failing ends 0
   hold  worst slack 12.3 ps (before the clock tree and hold repair)
   cells SLVT     967    8.7%
   u_regs     41.7 ps   u_regs.grants_dropped[0] -> u_regs.grants_dropped[31]
   u_correct  61.7 ps   u_correct.g_c3.c3_l5[9] -> u_correct.g_c3.u_c3.low_product_q[15]

The lane met timing at placement with 50.6% utilization in a 74.2 by 102.6 um
die. The worst path is the 32-bit dropped-grant counter, not the datapath.

Top
---

.. code-block:: text

   setup sclk  worst slack    -18.7 ps  TNS      -21.0 ps  failing ends 2
   bounds worst slack    -71.0 ps  failing ends 5
   u_lane3   -71.0 ps   srst_n -> u_lane3/rst_n
   u_skew    -18.7 ps   u_skew.product2_q[50] -> u_skew.acc_q[133]

Two faults were found. The scan-mode reset bypass was built by synthesis as a
hazard-free selection with a consensus term, so case analysis on ``scan_mode``
could not cut ``srst_n`` from the lanes' resets, and the ``srst_n`` bound
failed by 71 ps. The lanes' reset pins also had only 71 to 81 ps of slack
against a 470 ps requirement in the lane's view, because the lane fanned the
reset out straight from its pin.

Fixes
-----

The lane now registers its reset at the pin. At the top the bypass is a single
kit cell behind a wrapper, each spine column registers the reset for its two
lanes, and the paths of the estimator, the tone loop's gain shifts and the
register decode that moved most between floorplans were pipelined near their
users. The figures after these fixes are in the next record.
