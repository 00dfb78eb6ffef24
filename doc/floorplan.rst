Floorplan
=========

This note gives the sizes, placements and budgets that the layout scripts in
``flow/`` use, and how each was derived. The scripts find every macro, lane,
port and unit by query, so the figures below are the only numbers that you
change when the design moves. The lane is laid out first and enters the top
as a hardened block, with its abstract and timing views. The top reads those
of the placed lane until it takes the routed lane's (see Views), and figures
that rest on the placed lane's views, or on the memories' typical-only views,
are estimates.

Lane
----

Size
~~~~

The lane is sized from its synthesized cell area and the routed utilization
of 53% that the specification asks for. Utilization is counted on the routed
layout as standard cells and taps, with fill excluded, plus macros, over the
core. The growth factors below were measured on the lane at order 4.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells after synthesis (``CORR_ORDER`` 4)
     - 13,314, of which 2,265 flops
   * - standard-cell area after synthesis
     - 1,856 um2
   * - growth from synthesis to placement (scan flops, port buffers,
       repair), measured
     - 1.133
   * - growth from placement to routing (clock tree, hold buffers, repair on
       global routes and on the extracted wires), measured
     - 1.045
   * - standard-cell area when routed, 1,856 x 1.184
     - 2,197 um2
   * - taps
     - 33 um2
   * - macros: two ``fakeregfile_128x64`` (8.36 x 33.6 um) and two
       ``fakeram_256x64`` (16.72 x 42.0 um)
     - 1,966 um2
   * - core at 53%, (2,197 + 33 + 1,966) / 0.53
     - 7,917 um2
   * - core chosen, 75.33 x 105.30 um
     - 7,932 um2
   * - die, with a 0.54 um margin on each side
     - 76.41 x 106.38 um

The height is a whole number of row pairs, so that the lane sits on the top's
rows both upright and mirrored, and the width a whole number of sites. The
ratio of height to width follows from the top's outline: with the strips and
channels below, four lane columns and two lane rows give the top the
specified 1.8 to 1 only if the lane is about 0.9 times as wide as it is tall,
less 19 um. The memory stack takes 77.6 um of the core's height and leaves
27.7 um of full-width rows along the pin edge. The placed lane holds cells and
macros at 51.3% of the core, and the routed lane 52.9% with taps counted.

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

Each memory is then moved by a few nanometres so that its pin edge stands a
set gap from the nearest M5 track outside it, 10 nm in the west column and
30 nm in the east. The pins are M4 squares at the memory's edge, and the
memory's own M4 supply stripes end 24 nm inside them. When an M5 track runs
over the pins, the router drops its vias there, and their M4 landings reach
the stripe ends: the first routed lane left 438 spacing markers along the west
coefficient bank. With the gaps above no track crosses a west pin, and the
router reaches every pin from outside the memory. The east gap is the one that
the site grid gave and that routed clean.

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
the 10 ns period. Every switching port gets a ``BUFx2_ASAP7_75t_R`` of its
own at detailed placement, which repair keeps, so that the top sees one
driver or one load at each pin. The flow's constraints time the inputs' hold
against the shift mode's early budget of 0 ps, so that hold repair covers
both modes.

Power grid
~~~~~~~~~~

M1 and M2 carry the rails. M5 straps (0.12 um, 5.4 um pitch) run north and
south and M6 straps (0.288 um, 5.4 um pitch) east and west, and the M6 straps
are the lane's supply pins, which the top reaches from M7. The M5 pairs are
centred 1.74 um from the die's west edge and every 5.4 um after it, which
keeps them at least 0.5 um clear of every memory's pin edge. A strap over a
pin edge drops its via onto the memory's M4 supply pin at the pin's end, and
that via's M4 landing stood 32 nm from the signal pins' wires (``M4.S.2``,
found by the top's DRC inside the west accumulator banks). The M6 straps
alternate between the rails every 2.7 um, with VDD centred 2.16 um above the
lane's south edge. Mirrored about the x axis in the top's south row, the lane
then keeps every M6 strap exactly on a top strap of the same rail, as it does
upright in the north row (see the top's power grid). The memories'
supply pins run on M4 and join the M5 straps over them. Signals use M2 to M5
and the clock M4 to M5, so that M6 holds nothing but the straps. The routed
lane's abstract then blocks M1 to M5 whole and M6 only at the straps, and the
top routes its east-west wiring on M6 over the lanes. The views stage opens
M6 in the abstract only after it has found no signal wire or via on M6 in the
routed lane.

Clock tree
~~~~~~~~~~

``sclk`` drives one tree of ``BUFx12f_ASAP7_75t_L`` buffers, at most 24
registers a leaf, estimated on M5's resistance and with its skew bounded to
25 ps. The memories' clock pins are taken off the clock net while the tree is
built, because the tree builder would give them a tree of their own, clocked
well apart from the registers. Each memory then gets one buffer of the same
kind beside its clock pins, fed from the tree two levels above the nearest
leaf buffer. A memory's clock pin loads a leaf ten times as much as a
register, and on a shared leaf it ran 40 ps late and pulled that leaf's
registers with it.

The memories are clocked 29 to 39 ps ahead of the registers' mean at SS, and
this skew is deliberate. Their inputs need 50 ps of hold, and the longest
paths out of the memories start 240 ps after their clock, while the paths
into them keep over 190 ps of setup slack. Against a memory clock on a leaf,
this halved the hold buffers (871 to 486 after the tree).

.. list-table::
   :header-rows: 1

   * - routed lane, extracted
     - SS
     - FF
   * - registers' clock arrival, midway between early and late
     - 169 to 184 ps, mean 178 ps
     - 97 to 112 ps, mean 105 ps
   * - memories' clock arrival, midway between early and late
     - 139 to 149 ps
     - 86 to 91 ps

Timing repair
~~~~~~~~~~~~~

Each stage after the tree times the slow (SS) and fast (FF) corners
together. Setup is repaired with a margin of 20 ps after the tree and 10 ps
on the global routes, and hold with 15 ps and 10 ps, with plain buffers only:
the kit's hold buffers and fractional drives are barred from the start. After
detailed routing the wires are extracted and the constraints read again,
because the port budgets count from the register whose clock arrives nearest
the mean. Hold is then padded to 8 ps on the extracted wires and the changed
nets are routed again.

Routing
~~~~~~~

Global routing holds back 30% of M2, 25% of M3, 20% of M4 and 15% of M5 for
the detailed router's vias and pin access. The routed lane has no overflow,
no rule marker and no antenna violation, and its wires run on M2 to M5 only.
Every gap in the rows is filled with ``FILLER`` and ``FILLERxp5``
cells of the threshold of the cells beside it, and the taps stay.

Views
~~~~~

The top reads the lane's abstract and its SS, TT and FF timing views. Those
of the placed lane (``make lane-views``) serve until the lane is routed; those
of the routed lane (``make lane-routed-views``) are written from the
extracted final layout, each in a session with that corner alone and from
the constraints without any driving cell, which the timing model would count
into every arc. ``LANE_VIEWS`` selects the set that the top reads.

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
     - 4 x 76.41 um
   * - three vertical channels (power, clock drops)
     - 5.994 um each
   * - east strip (egress, error path, estimator, scheduler, register bus,
       ``cclk`` domain)
     - 32.40 um
   * - spine, between the rows
     - 11.88 um
   * - die
     - 405.702 x 225.72 um, 1.80 times as wide as tall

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

M1 and M2 rails and M5 straps serve the strips, spine and channels. M6
straps in the lane's pattern (0.288 um, the rails alternating every 2.7 um,
VDD centred 2.16 um above the die's south edge) cross the strips, spine and
channels and stop at each lane's edge, where the lane's own M6 straps go on
in the same pattern. The north row stands at 118.80 um, a whole number of
5.4 um pitches, and the south row's mirrored straps fall on the pattern too,
because twice the VDD offset plus the spine's height (2 x 2.16 + 11.88 =
16.2 um) is a whole number of pitches. Every M6 track over the die is
therefore either a strap of the one pattern or free for the top's signals. M7 straps (0.544 um)
run over the whole die in VDD and VSS pairs every 5.4 um and join the M6
straps, and an M8 and M9 mesh (2.0 um wide, the widest the rules allow, 1.0 um
apart, a pair every 10.8 um) carries the supply from the bumps. The cuts
between M6 and M7, and between M8 and M9, are spread to meet the via spacing
rules. Signals use M2 to M7.

The M7 pitch is set by the lanes. The drop analysis takes a lane's current
from its M6 straps at the lane's centre line, and M7 pairs every 5.4 um keep
that point within 2.7 um of an M7 strap. With pairs every 10.8 um and M8 and
M9 straps of 1.6 um every 21.6 um the drop was 4.6% at the lanes; the grid
above gives 1.92% (``runs/top-first-signoff.rst``).

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

The top's stages after placement are the lane's scripts with the top's
settings. ``sclk`` and ``cclk`` get trees of ``BUFx12f_ASAP7_75t_L``
buffers under a ``BUFx16f_ASAP7_75t_L`` root. The lanes' clock pins stay on
the ``sclk`` tree, which balances them by the insertion delay of the lane's
timing views (about 177 ps at SS for the routed lane), so that the lanes'
registers and the top's meet within the 100 ps skew limit. The root stands at
``sclk``'s pin on the west edge, and the tree's upper levels run east along
the spine, with drops north and south to the lanes' pins and into both strips.
Flat timing reads 60.2 ps of skew over every ``sclk`` register of both levels
(SS, functional mode).

Signals route on M2 to M7 and nothing but the grid uses M8 and M9. East-west
wiring runs in the spine on M2, M4 and M6, and over the lanes on M6 between
their straps; M7 runs north and south over everything. The final stage
streams the routed lane's layout into the top's, and places each lane's
layout where the DEF places the lane, mirrored ones included.

Bumps
~~~~~

The grid is fed only at the bumps, which stand over the M9 straps. The
straps come in VDD and VSS pairs 10.8 um apart, a bump column stands on every
other pair, and the rails take alternate columns from west to east, so that a
VDD column and a VSS column lie 18.6 or 24.6 um apart. In each column the bumps stand 43.2 um apart, from 17.28 um
above the die's south edge for VDD and half a pitch higher for VSS, so each
rail's bumps lie 43.2 um apart both ways and the nearest bumps of the two
rails about 30 um apart. A pad is 16 um across and feeds its strap at its
centre and 6 um to either side. No pad reaches past the die's edge, which
leaves the westmost strap pair without a bump.

.. list-table::
   :header-rows: 1

   * - rail
     - columns (x of the M9 strap)
     - rows (y of the pad centre)
     - bumps
   * - VDD
     - 50.74 um, then every 43.2 um to 396.34 um
     - 17.28 um, then every 43.2 um to 190.08 um
     - 45
   * - VSS
     - 26.14 um, then every 43.2 um to 371.74 um
     - 38.88 um, then every 43.2 um to 211.68 um
     - 45

``make top-bumps`` writes the feed points from the placed top's straps into
``signoff/bgcal_bumps.toml``, which the top's sign-off configuration includes.
Run it again when the die or the grid moves.

The pitch was chosen from the lane's sign-off power, 28.8 mW a lane at TT,
which puts the die near 2.6 W/mm2 with the top's own logic (239 mW in the
top's sign-off). At 1.6 W/mm2 and 50 um between each rail's bumps, with feed
points on the straps under a 16 um pad, this kit's grid has been seen to drop
1.3%. Scaled by power density and the square of the pitch, 43.2 um gives
about 1.6%. The sign-off analysis reads 1.92% with the grid above, inside the
top's 2% share, and 2.72% with the lane's own 0.87% added rail by rail
(``scripts/ir_combined.py``), inside 3%.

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

Release 2.0, the 1.2 GHz grade
------------------------------

The grade keeps release 1.1's outlines, rows, memory and lane places, signal
pins and pin order at both levels: its floorplans read every signal pin's
place from release 1.1's routed DEF (``flow/g12/released_pins.py``). Its
settings (``flow/settings/bgcal_lane_g12.tcl``, ``bgcal_g12.tcl``) and
floorplans (``flow/floorplan/*_g12.tcl``) source release 1.1's and change
only what the faster clock needs. The grids are designed again, because the
grade draws about 1.2 times release 1.1's current.

Power grids
~~~~~~~~~~~

On release 1.1's grids the grade's routed lane dropped 1.038% on VDD and
0.967% on VSS, at the accumulator bank column, against its 1% share, and the
grade's routed top 2.152% and 2.309%, at the lanes, against 2%. Together the
rails reached about 3.2% and 3.3%.

* Lane: the M5 pairs stand every 2.7 um instead of every 5.4 um, from the
  same place 1.74 um from the west edge, so that three pairs cross each
  register file and a pair passes each memory's row ends. Every pair stays at
  least 0.44 um clear of a memory's pin edge (0.2 um is needed). M5 carries
  signals too, and the routed lane keeps its timing with the denser straps.
  The M6 straps, which are the lane's supply pins, keep release 1.1's pattern
  and pitch, so the lane's M6 pattern still falls on the top's M6 and M7
  straps upright in the north row and mirrored in the south row, as under
  Top, Power grid.
* Top: the M8 pairs stand every 6.0 um instead of every 10.8 um, the closest
  that two 2.0 um straps 1.0 um apart allow, and carry the bumps' current
  across the M7 straps over the lanes. M7 keeps its 5.4 um pitch, because it
  is the top's vertical signal layer, and M9 and the bumps do not move, so
  ``signoff/bgcal_g12_bumps.toml`` holds the same feed points as at release
  1.1.

.. list-table::
   :header-rows: 1

   * - rail
     - lane, before
     - lane, after
     - top, before
     - top, after
     - together, after (limit 3%)
   * - VDD
     - 1.038%
     - 0.473%
     - 2.152%
     - 1.652%
     - 2.125%
   * - VSS
     - 0.967%
     - 0.453%
     - 2.309%
     - 1.553%
     - 2.005%

The figures are the sign-off's ``ir`` check with the grade's power, on the
routed layouts (``runs/grade-power-grids.rst``).
