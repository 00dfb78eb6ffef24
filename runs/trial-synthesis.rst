Trial synthesis of the lane
===========================

The lane was synthesized at each correction order that the specification
allows, from commit ``dd5c17b`` with only ``CORR_ORDER`` changed in a scratch
copy of ``rtl/bgcal_pkg.sv``, by the project's synthesis script at the slow
corner (SS, LVT, RVT and SLVT views, memories last).

.. list-table::
   :header-rows: 1

   * - ``CORR_ORDER``
     - cells
     - flops
     - cells and memories (um2)
     - worst slack, estimate (ps)
   * - 2
     - 9,172
     - 1,666
     - 3,250
     - -616
   * - 3
     - 10,996
     - 1,665
     - 3,449
     - -649
   * - 4
     - 13,053
     - 2,236
     - 3,795
     - -99

The memories account for 1,966 um2 of each area. The slack figures are the
synthesis estimate with ideal clocks and wires by fan-out, before any repair,
and do not predict placed timing (the order-3 lane met +41.7 ps once placed).

Decision
--------

The plan estimated 25,000 cells a lane. No order comes near it: the planned
figure assumed wider products than the specification now uses, since every
product is 16 by 16 bits or less. Order 4 comes nearest and was taken, and the
specification now states the lane at about 13,000 cells and the block at about
124,000 cells with 32 memories, in place of the planned 215,000. The design was
neither padded nor cut. The order change was committed as ``85eb29f``, with the
testbench cases regenerated from the model at order 4.
