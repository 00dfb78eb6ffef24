Lane size at order 4
====================

The lane was resized for ``CORR_ORDER`` 4 and laid out through detailed
placement (``make lane-timing``), then resized a second time once the routed
lane had measured its own growth.

Synthesis gave 13,314 cells, 2,265 of them flops, and 1,856 um2 of standard
cells besides the 1,966 um2 of memories. With the growth factors planned for
order 3 (1.13 to placement, 1.13 more to routing) the core came to 8,176 um2,
and the die to 77.544 by 108.00 um, kept about 0.9 times as wide as tall so
that the top stays 1.8 to 1. The lane met timing at placement::

   setup sclk  worst slack     37.2 ps  TNS        0.0 ps  failing ends 0
   hold  worst slack 13.4 ps (before the clock tree and hold repair)
   cells SLVT    1127    8.3%
   cells all  13587
   pass: utilization 49.7% placed, 53.0% expected routed, target 53 +- 3%

Routed, the same outline held 51.4% (cells, taps and memories over the
core): the cells grew only 1.05 times from placement to routing, since the
memories' early clock halved the hold buffers and setup repair had little to
do. The core was therefore sized again from the measured factors, 1.13 and
1.05, to 7,919 um2, and the die set to 76.41 by 106.38 um (core 7,932 um2).

.. list-table::
   :header-rows: 1

   * - die
     - placed setup (ps)
     - placed utilization
     - routed setup, SS (ps)
     - routed hold, FF (ps)
     - routed utilization
   * - 77.544 x 108.00 um
     - +37.2
     - 49.7%
     - +32.9
     - +15.3
     - 51.4%
   * - 76.41 x 106.38 um
     - +42.9
     - 51.3%
     - +40.4
     - +15.2
     - 52.9%

The routed figures come from the flow's own extraction with the kit's rules
(``17_final`` report), at SS and FF with 5% derates and the uncertainties in.
The top's outline follows from the lane's abstract, so it moves from
396.846 x 218.16 um to 405.702 x 225.72 um. The top was not rebuilt here.
