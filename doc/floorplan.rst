Floorplan
=========

This note gives the sizes, placements and budgets that the layout scripts in
``flow/`` use, and how each was derived. The scripts find every macro, lane,
port and unit by query, so the figures below are the only numbers that you
change when the design moves. The lane is laid out first and enters the top
as a hardened block, with its abstract and timing views written from the
placed lane. Figures that rest on those views, or on the memories'
typical-only views, are estimates until the lane is routed.

Lane
----

Size
~~~~

The lane is sized from its synthesized cell area and the routed utilization
of 53% that the specification asks for, counted as cells and macros over the
core.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells after synthesis (``CORR_ORDER`` 3)
     - 11,012, of which 1,929 flops
   * - standard-cell area after synthesis
     - 1,541 um2
   * - growth from synthesis to placement (scan flops, repair), measured
     - 1.13
   * - growth from placement to routing (clock tree, hold buffers within the
       8% limit, final repair), planned
     - 1.13
   * - standard-cell area when routed, 1,541 x 1.275
     - 1,965 um2
   * - macros: two ``fakeregfile_128x64`` (8.36 x 33.6 um) and two
       ``fakeram_256x64`` (16.72 x 42.0 um)
     - 1,966 um2
   * - core at 53%, (1,965 + 1,966) / 0.53
     - 7,417 um2
   * - core chosen, 73.116 x 101.52 um
     - 7,423 um2
   * - die, with a 0.54 um margin on each side
     - 74.196 x 102.60 um

The height is a whole number of row pairs, so that the lane sits on the top's
rows both upright and mirrored, and the width a whole number of sites. The
lane is taller than it is wide: the memory stack takes 77.6 um of the core's
height and leaves 24 um of full-width rows along the pin edge, and a narrower
lane leaves the top's strips room for the tone loop. The placed lane holds
cells, taps and macros at 50.6% of the core, and the floorplan check expects
53% once it is routed.

Macros
~~~~~~

The four memories stand in two columns against the west and east edges, at
the north end, away from the pin edge. Each column holds one accumulator bank
against the north edge and one coefficient bank below it, 2 um apart. The
coefficient banks are read by the datapath in every cycle, so they stand
nearer the middle of the lane. The memories' pins all lie on one side edge, so
the west column is mirrored (``MY``) and the east column is upright (``R0``),
and every pin edge faces the logic between the columns. Of each pair, the
instance that sorts first by name goes west.

Rows are cut 2 um around every macro, which keeps cells off the macros and
leaves room for their pins. During global placement a strip 6 um wide in front
of each macro's pin edge is held to 30% density, and the limit is lifted for
legalization.

Pins
~~~~

All pins lie on the south edge, which faces the spine (the south-row lanes
are mirrored at the top, so their south edge faces north). They sit on M5 at
least 0.192 um apart.

.. list-table::
   :header-rows: 1

   * - pins
     - part of the south edge
   * - inputs (samples, update, skew, register bus, ``rst_n``, scan)
     - 4% to 48% of the width, west of ``sclk``
   * - ``sclk``
     - 49% to 51%
   * - outputs (``cor_*``, ``reg_ready``, ``reg_rvalid``, ``reg_rdata``,
       ``lane_ready``, ``scan_out``)
     - 52% to 96%, east of ``sclk``

Port budgets
~~~~~~~~~~~~

Each lane port meets a spine register that stands in the spine beside the
lane's column, at most about 50 um of wire away along the pin edge. Budgets
are counted from the mean clock arrival at the registers, so the top's clock
skew across the hierarchy (at most 100 ps) is part of the outside share.

.. list-table::
   :header-rows: 1

   * - direction
     - outside the lane
     - budget
   * - spine register to lane input
     - clock-to-output 65 ps, buffer 50 ps, 50 um of wire 10 ps, skew 100 ps:
       225 ps
     - input delay 300 ps (early 20 ps), which leaves 670 ps inside
   * - lane output to spine register
     - 50 um of wire and a buffer 60 ps, setup 30 ps, skew 100 ps: 190 ps
     - output delay 300 ps (early 0 ps), which leaves 670 ps inside

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs carry 10 fF (50 um of
spine wire and one register pin). In the shift mode every port gets 2.5 ns of
the 10 ns period.

Power grid
~~~~~~~~~~

M1 and M2 carry the rails. M5 straps (0.12 um, 5.4 um pitch) run north and
south and M6 straps (0.288 um, 5.4 um pitch) east and west, and the M6 straps
are the lane's supply pins, which the top reaches from M7. The memories'
supply pins run on M4 and join the M5 straps over them. Signals use M2 to M6,
the clock M4 to M6.

Top
---

Outline
~~~~~~~

The top holds two rows of four lane columns, lanes 2c and 2c+1 in column c
(column 0 in the west). The even lanes stand north of the spine upright and
the odd lanes south of it mirrored about the x axis, so that every lane's pin
edge faces the spine.

.. list-table::
   :header-rows: 1

   * - part
     - width or height
   * - west strip (ingress, tone loop)
     - 48.60 um
   * - four lane columns
     - 4 x 74.196 um
   * - three vertical channels (power, clock drops)
     - 5.994 um each
   * - east strip (egress, error path, estimator, scheduler, register bus,
       ``cclk`` domain)
     - 32.40 um
   * - spine, between the rows
     - 11.88 um
   * - die
     - 396.846 x 218.16 um, 1.82 times as wide as tall

Channels and spine stay under the 12 um limit. The top's own logic has
2,673 um2 of cells after synthesis (18,659 cells, of which 3,559 flops), and
the tone loop and the estimator hold about two thirds of it. The strips'
widths follow from the aspect ratio once the lanes are set, and they leave the
tone loop, the largest unit, a compact region instead of a thin column.

Units
~~~~~

Each unit is held to a region while it is placed. The middle band spans
36 um on either side of the spine's centre.

.. list-table::
   :header-rows: 1

   * - region
     - units
   * - west strip, north of the middle band
     - tone loop (near lane 0, whose raw samples it follows)
   * - west strip, middle band
     - ingress, at the west end of the spine
   * - east strip, middle band
     - egress, error path, estimator, scheduler, register bus, request
       crossing and packet parser
   * - spine beside column c
     - spine registers of column c

Registers carry their unit's name after synthesis and the gates between them
do not, so each unnamed cell joins the region that most of the cells it drives
belong to, which follows the logic back from the registers it feeds. A cell
that reaches no region that way takes its drivers' region. The regions are
lifted after global placement, so that repair buffers and legalization can use
every row. The west strip's south part and the channels hold the remaining
cells.

Pins
~~~~

``sclk`` enters at mid-height on the west edge, beside ``srst_n`` and the
sample bus. The corrected samples, the configuration streams, ``cclk`` and
``crst_n`` leave on the east edge, and the scan ports on the south edge. Pins
sit on M4 (west, east) and M5 (south).

Power grid
~~~~~~~~~~

M1 and M2 rails and M5 and M6 straps serve the strips, spine and channels.
M7 straps (0.544 um, 10.8 um pitch) run over the whole die and join the
lanes' M6 pins, and an M8 and M9 mesh (1.6 um, 21.6 um pitch) carries the
supply from the bumps. The cuts between M6 and M7, and between M8 and M9, are
spread to meet the via spacing rules. Signals use M2 to M7.

Scan
----

Every flop becomes a scan flop after the floorplan (``SDFHx1`` to ``SDFHx3``,
whose only output is QN, so data inverts from each flop to the next). After
global placement the flops of each clock are sorted from west to east into
stripes, one a chain. A chain runs north through the west half of its stripe
and back south through the east half, so that it starts and ends at the south
edge. A chain never ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - level
     - chains
   * - lane
     - 4 on ``sclk`` (``scan_in[3:0]``, ``scan_out[3:0]``)
   * - top
     - 2 on ``sclk`` (chains 0 and 1), 1 on ``cclk`` (chain 2); the lanes'
       chains go straight to ports 3 to 34

Checks
------

``make check-floorplan`` holds the placed lane and top and the flow's settings
to these targets: utilization, keep-outs around macros, pin edges, macro
orientation, lane rows and channels, scan chains and routing layers. It also
counts the SLVT share against the project's aim of 25%.
``make check-floorplan-case`` runs it on a bad set of settings kept in
``tests/cases/floorplan_bad`` and passes only if the check fails.
