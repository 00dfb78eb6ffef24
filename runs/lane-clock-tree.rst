Lane clock tree and the memories' clock
=======================================

The first clock tree of the lane (``flow/11_cts.tcl``, die 77.544 x 108.00 um)
was built with the memories' clock pins taken off ``sclk``, and three ways of
clocking the memories afterwards were compared at the same tree. The tree
itself was the same each time: 144 ``BUFx12f_ASAP7_75t_L`` buffers, six
levels, 7.5 ps of skew by the tree builder and 182 to 190 ps of latency at
SS.

First the memories' pins were hung on the nearest leaf. The clock pin of a
memory loads 25 fF, against about 0.5 fF for a register, and the report
showed the memory as the latest sink of the tree::

   157.2         network latency u_regs.mu_h3[4]$_SDFF_PP1_/CLK
           229.0 network latency u_coef_bank1.u_macro/rclk

The accumulator banks had also landed on a leaf behind a clock gate, because
the leaf search followed every clock net. A buffer of the memory's own, fed
from the net above the leaf, brought the memory to 225 ps and changed little.

The memories' paths were then read. Paths into the memories had 200 to 275
ps of setup slack, paths out of the accumulator banks 80 to 110 ps, and the
memories' inputs need 50 ps of hold. Each memory's buffer was therefore fed
two levels above the leaf, from the ungated tree alone, which clocks the
memories ahead of the registers on purpose.

.. list-table::
   :header-rows: 1

   * - memory clock
     - memory latency, SS (ps)
     - hold buffers
     - hold buffer area
     - setup SS (ps)
     - slack out of ``u_acc_bank_b`` (ps)
   * - on the nearest leaf
     - 229
     - 878
     - 3.24%
     - +39.2
     - not read
   * - own buffer, fed above the leaf
     - 225
     - 871
     - 3.24%
     - +39.4
     - +79.8
   * - own buffer, fed two levels higher
     - 132
     - 486
     - 1.68%
     - +41.0
     - +153.1

The last was kept. On the routed lane at its final size the memories are
clocked 29 to 39 ps ahead of the registers' mean at SS, paths into them keep
over 190 ps of setup slack, and hold into them is +20 ps at FF.
