Integration notes
=================

``bgcal`` is a hard block of 405.702 x 225.72 um that you place once per
receive channel. It contains eight copies of the lane partition
``bgcal_lane`` (76.41 x 106.38 um, lanes ``u_lane0`` to ``u_lane7``) in two
rows along a spine, with the lanes' layout merged into its GDS. Its signals
use M2 to M7, its grid ends in an M8 and M9 mesh that the bumps feed, and its
abstract blocks every layer, so nothing of yours routes over it. What the
block does, and its ports, registers and resets, are given in
:doc:`specification` and :doc:`interface`. The layout is derived in
:doc:`floorplan`.

The views that you receive are those of release 1.2, or of release 2.1 for
the 1.2 GHz grade (see Releases 2.0 and 2.1 below). Release 1.0 was signed
off after the kit's late release, which barred every fractional-drive SLVT
cell and every hold buffer and raised extracted capacitance per unit length
by 12% on M1 to M3 and by 8% on M4 to M7. An ECO took that release on the
routed databases of both levels. Release 1.1 then came as a functional ECO on
those databases: the lane's output maps -8192 to -8191, ``LANE_STATUS`` bit 2
is the clip flag ``CLIPPED``, and ``ID`` reads 0x4243_0002 (see Releases in
:doc:`specification`). No port, pin, memory, clock, mode or latency changed,
and the lanes' pins, the memories and the lanes' places stayed where they
were. Release 1.2 holds ``cfg_in_ready`` and ``cfg_out_valid`` low while the
configuration parser's synchronized reset is asserted, so that no word moves
after a ``crst_n`` pulse of two ``cclk`` cycles (see Releases 1.2 and 2.1 in
:doc:`specification`). It was taken as a functional ECO on release 1.1's top
and keeps release 1.1's lanes. Each release and each level has a sign-off
configuration of its own with the same limits, and Sign-off results below
gives where those runs stand.

Which views changed from release 1.1 to 1.2:

.. list-table::
   :header-rows: 1

   * - view
     - change
   * - top database, DEF, GDS, netlist, parasitics
     - the cells of the patch (5 added, none removed, resized or moved),
       their wires and the fillers beside them
       (``runs/release-1.2-2.1-eco.rst``)
   * - top Liberty timing views
     - the arcs to ``cfg_in_ready`` and ``cfg_out_valid`` gain a path from
       the synchronized reset; same pins
   * - lane views, abstracts, constraints
     - unchanged

Which views changed from release 1.0 to 1.1:

.. list-table::
   :header-rows: 1

   * - view
     - change
   * - databases, DEF, GDS, netlists, parasitics
     - both levels: the cells of the patch (lane 63 added and 8 removed, top
       11 added, 8 removed and 1 resized), their wires and the fillers beside
       them (``runs/release-1.1-eco.rst``)
   * - Liberty timing views
     - both levels: new arcs' figures from the patched layouts, same pins
   * - abstracts
     - unchanged at both levels (equal to release 1.0's but for comment
       lines)
   * - constraints
     - unchanged

After scan, with ``scan_mode`` and ``scan_en`` low again, assert both
``srst_n`` and ``crst_n`` before functional use, each for at least two
``cclk`` cycles while both clocks run. Scan leaves chain contents in the
pipeline registers, so until ``srst_n`` has been asserted ``dfe_data`` can
show 0x2000 with ``dfe_valid`` high, which the block never presents in the
functional mode after ``srst_n``. It also leaves the packet parser (chain 2)
in the pattern's state, which only ``crst_n`` clears. Until then the parser
can send a response to no request, take your next header as write data, or
hold ``cfg_in_ready`` low for good.

Delivered views
---------------

``make handoff`` copies the views into ``build/handoff/``, one folder a level,
and writes ``MANIFEST.txt`` beside them with the sha256 of every file, the
commit and each level's sign-off verdict. It builds nothing and fails when a
file is missing, so ``make release-1.2-signoff`` must have run first
(``HANDOFF_RELEASE=1.1`` collects release 1.1 after ``make
release-1.1-signoff``, and ``HANDOFF_RELEASE=1.0`` release 1.0 after ``make
eco-signoff``). You can check
your copy with ``grep -v '^#' MANIFEST.txt | sha256sum -c``.

.. list-table::
   :header-rows: 1
   :widths: 26 36 18 20

   * - file
     - content
     - written by
     - checked by
   * - ``bgcal_lane/final.odb``
     - routed lane database of release 1.1, which release 1.2 keeps
     - ``make release-1.1-lane``
     - none, written with ``final.def`` in one session
   * - ``bgcal_lane/final.def``
     - routed lane, with fill and taps
     - ``make release-1.1-lane``
     - release 1.2 sign-off of ``bgcal_lane``
   * - ``bgcal_lane/final.gds``
     - lane layout, the memories as empty cells
     - ``make release-1.1-lane``
     - release 1.2 sign-off of ``bgcal_lane`` (DRC, LVS)
   * - ``bgcal_lane/final.v``
     - lane netlist without fill and taps
     - ``make release-1.1-lane``
     - ``make checks CHECK_STAGE=release_1_2``
   * - ``bgcal_lane/bgcal_lane_{ss,tt,ff}.spef``
     - lane parasitics, extracted with the kit update's rules
     - ``make release-1.2-lane-signoff``
     - the same run
   * - ``bgcal_lane/{func,shift}.sdc``, ``{func,shift}_case.sdc``
     - lane constraints by mode
     - source, ``constraints/bgcal_lane/``
     - release 1.2 sign-off of ``bgcal_lane``
   * - ``bgcal_lane/bgcal_lane.lef``
     - lane abstract, M1 to M5 blocked, M6 open between the supply straps
     - ``make release-1.1-lane``
     - release 1.2 sign-off of ``bgcal``, which reads it for every lane
   * - ``bgcal_lane/bgcal_lane_{ss,tt,ff}.lib``
     - lane timing views
     - ``make release-1.1-lane``
     - release 1.2 sign-off of ``bgcal``
   * - ``bgcal/final.odb``
     - routed top database of release 1.2, the lanes as blocks
     - ``make release-1.2``
     - none, written with ``final.def`` in one session
   * - ``bgcal/final.def``
     - routed top, with fill and taps
     - ``make release-1.2``
     - release 1.2 sign-off of ``bgcal``
   * - ``bgcal/final.gds``
     - whole block, with the release 1.1 lane layout merged at every lane place
     - ``make release-1.2``
     - release 1.2 sign-off of ``bgcal`` (DRC, LVS)
   * - ``bgcal/final.v``
     - top netlist, the lanes as instances of ``bgcal_lane``
     - ``make release-1.2``
     - ``make checks CHECK_STAGE=release_1_2``
   * - ``bgcal/bgcal_{ss,tt,ff}.spef``
     - top parasitics, the lanes left out
     - ``make release-1.2-top-signoff``
     - the same run
   * - ``bgcal/{func,shift}.sdc``, ``{func,shift}_case.sdc``
     - block constraints by mode
     - source, ``constraints/bgcal/``
     - release 1.2 sign-off of ``bgcal``
   * - ``bgcal/bgcal.lef``
     - block abstract, every layer blocked, supply pins on the grid
     - ``make release-1.2``
     - none
   * - ``bgcal/bgcal_{ss,tt,ff}.lib``
     - block timing views, lanes included
     - ``make release-1.2``
     - none
   * - ``derate.sdc``
     - on-chip variation, 5% both ways, read by every mode file
     - source, ``constraints/``
     - both release 1.2 sign-offs

The release 1.2 sign-off runs are ``signoff run signoff/bgcal_lane_1_2.toml``
and ``signoff run signoff/bgcal_1_2.toml`` (``make release-1.2-lane-signoff``
and ``make release-1.2-top-signoff``), recorded in
``runs/release-1.2-2.1-eco.rst``. Each level's
parasitics name the nets of its ``final.v``, and the top's parasitics stop at
the lanes' pins, so you time ``bgcal`` flat by reading both netlists and both
parasitics, as ``scripts/flat_timing.tcl`` does. The three corner files of a
level hold the same extraction, because the kit has one set of extraction
rules, and the corners differ in the cell views only.

Releases 2.0 and 2.1, the 1.2 GHz grade
---------------------------------------

Release 2.0 is the block for converters whose sub-ADCs run at 1.2 GS/s
(9.6 GS/s in all). It is release 1.1's function cycle for cycle, with release
1.1's ports, signal pins, pin order, outlines, memories and lane places, and
you place it in the same footprint. Only ``sclk`` is faster, at 0.833 ns. It
is a new build of release 1.1's RTL at both levels with the kit update's
usable cells and extraction rules (``make g12-lane g12-top``, build folder
``build/g12``), not an ECO, and it has its own sign-off configurations
(``bgcal_lane_g12``, ``bgcal_g12``). ``make handoff HANDOFF_RELEASE=2.0``
collects its views after ``make g12-signoff``, in the same files and names as
the table under Delivered views, from ``build/g12/lane`` and ``build/g12/top``
(``17_final.*`` and ``routed_views/``), ``constraints/bgcal_lane_g12/`` and
``constraints/bgcal_g12/``, and the runs ``build/signoff/bgcal_lane_g12`` and
``build/signoff/bgcal_g12``.

Release 2.1 is release 2.0 with the configuration port mended as in release
1.2, taken as a functional ECO on release 2.0's top (4 cells added), with
release 2.0's lanes. ``make handoff HANDOFF_RELEASE=2.1`` collects it after
``make release-2.1-signoff``: the lane from ``build/g12/lane``, the top from
``build/release_2_1/top`` (``final.*`` and ``views/``), the grade's
constraints, and the runs ``build/signoff/bgcal_lane_2_1`` and
``build/signoff/bgcal_2_1``.

What differs from release 1.1, in both releases of the grade:

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
   * - ``sclk``
     - 0.833 ns; ``cclk`` (2.5 ns) and the shift mode (10 ns) as at 1.1
   * - port budgets
     - ``adc_*`` 450 ps and ``dfe_*`` 400 ps outside, as at 1.0 GHz, which
       leaves 353 ps and 403 ps inside; scan ports 200 ps in and 300 ps out
       in the functional mode; the lane's pin budgets 300 ps both ways (see
       Release 2.0 in :doc:`specification`)
   * - crossings and resets
     - bounded to 833 ps
   * - power grids
     - lane M5 pairs every 2.7 um, top M8 pairs every 6.0 um; the lane's M6
       supply pins, the top's M7 and M9 straps and the bumps as at 1.1
       (Release 2.0 in :doc:`floorplan`)
   * - databases, DEF, GDS, netlists, parasitics
     - new at both levels, from the grade's synthesis, placement and routing
   * - Liberty timing views
     - new, at 0.833 ns, same pins
   * - abstracts
     - the lane's equal to release 1.1's but for comment lines; the top's
       signal pins as at 1.1 and its M8 supply shapes at the new pitch
   * - constraints
     - the grade's own, ``constraints/*_g12/``; every exception of release
       1.1 carried with its reason

Power is 288.3 mW for the block with its eight lanes (34.6 mW a lane) at TT
on the workload, against 239.6 mW at release 1.1, and the static drop with
that power is at most 2.13% on either rail, lane and top together.

Ports
-----

Every delay below is counted from the clock edge as it reaches the block's
registers on average (the constraints take the register nearest the mean
arrival as the reference pin), not from the clock port. An input delay is the
time that your side takes before the pin, and an output delay the time that it
needs after the pin. Early delays are 0 ns throughout.

.. list-table::
   :header-rows: 1
   :widths: 10 34 10 23 23

   * - edge
     - ports
     - clock
     - functional mode (ns)
     - scan shift mode (ns)
   * - west
     - ``sclk``
     - clock
     - 1.0 GHz
     - 100 MHz
   * - west
     - ``srst_n``
     - none
     - at most 1.0 from the pin, no hold check
     - input 2.5, against ``sclk``
   * - west
     - ``adc_valid``, ``adc_data[95:0]``
     - ``sclk``
     - input 0.45
     - input 2.5
   * - east
     - ``dfe_valid``, ``dfe_data[111:0]``
     - ``sclk``
     - output 0.40
     - output 2.5
   * - east
     - ``cfg_in_valid``, ``cfg_in_data[31:0]``, ``cfg_out_ready``
     - ``cclk``
     - input 1.1
     - input 2.5
   * - east
     - ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data[31:0]``
     - ``cclk``
     - output 1.0
     - output 2.5
   * - east
     - ``cclk``
     - clock
     - 400 MHz
     - 100 MHz
   * - east
     - ``crst_n``
     - none
     - at most 1.0 from the pin, no hold check
     - input 2.5, against ``sclk``
   * - south
     - ``scan_en``, ``scan_mode``
     - ``sclk``
     - held at 0, input 0.25
     - held at 1
   * - south
     - ``scan_in[34:0]`` except ``[2]``
     - ``sclk``
     - input 0.25
     - input 2.5
   * - south
     - ``scan_out[34:0]`` except ``[2]``
     - ``sclk``
     - output 0.5
     - output 2.5
   * - south
     - ``scan_in[2]``, ``scan_out[2]``
     - ``cclk``
     - input 0.25, output 0.5
     - input 2.5, output 2.5

Pins sit on M4 on the west and east edges and on M5 on the south edge, at
least 0.384 um apart. The constraints assume that a ``BUFx2_ASAP7_75t_R``
drives every input and that every output carries 4 fF, in both modes. Each
switching port has a ``BUFx2_ASAP7_75t_R`` of its own at the pin inside the
block, so you see one buffer input or one buffer output at every pin. The
shortest reset pulse and the first transfer accepted after each reset are
given in :doc:`interface` (Resets).

The lane's ports face the spine inside the block and are not yours to
connect. Their budgets (0.30 ns in and out, 10 fF loads) are derived in
:doc:`floorplan` (Port budgets).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - uncertainty, setup and hold
   * - ``sclk``
     - 1.0 ns (1.0 GHz)
     - 10 ns (100 MHz)
     - 30 ps and 10 ps (75 ps setup in shift)
   * - ``cclk``, asynchronous to ``sclk``
     - 2.5 ns (400 MHz)
     - 10 ns (100 MHz)
     - 75 ps and 10 ps

The paths between ``sclk`` and ``cclk`` cross inside the block through
synchronizers and a four-phase handshake, bounded to 1 ns and without hold
checks in both modes, so you need nothing between the two clocks beyond
declaring them asynchronous. While ``sclk`` is stopped, a request waits, and
it is answered once ``sclk`` runs again. Only the two modes below are
constrained and signed off.

.. list-table::
   :header-rows: 1

   * - mode
     - files
     - case analysis
     - what else the mode holds
   * - functional
     - ``func.sdc``, ``func_case.sdc``
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - resets bounded to 1 ns without hold checks, and four cycles for the
       setup of the tone oscillator's state (the file gives the reason)
   * - scan shift
     - ``shift.sdc``, ``shift_case.sdc``
     - ``scan_en`` = 1, ``scan_mode`` = 1
     - both clocks at 10 ns, every port 2.5 ns outside, both resets timed as
       tester inputs against ``sclk``

Each mode file reads ``derate.sdc`` one folder up, which the hand-off folder
carries, and the sign-off command's ``sdc.tcl`` at its installed path, which
defines ``at_mean_arrival``. Outside this machine you need that file, or a
procedure of the same name that returns ``-clock`` and the reference register
pin.

The timing views are of the functional mode, written one corner a session
from the flow's constraints (``scan_mode`` held at 0, ``scan_en`` left free)
and without driving cells on the ports. They carry the clock trees' insertion
delays as clock tree path arcs, which your clock tree must balance. At an
input transition of 20 ps the top's views give these rising-edge figures.

.. list-table::
   :header-rows: 1

   * - corner
     - ``sclk``, earliest and latest register
     - ``cclk``, earliest and latest register
   * - SS
     - 326 and 438 ps
     - 95 and 109 ps
   * - TT
     - 254 and 338 ps
     - 70 and 80 ps
   * - FF
     - 213 and 282 ps
     - 56 and 65 ps

These were read from release 1.0's top timing views (``make eco-top-views``),
which no sign-off run reads; the views of later releases were not read for
them. Time the shift mode, and the functional mode with sign-off accuracy, on
the netlists and parasitics instead.

Supply and bumps
----------------

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins in the
abstract are the whole grid, and power enters only through bumps over the
M9 straps. The M8 and M9 straps are 2.0 um wide, in ``VDD`` and ``VSS`` pairs
1.0 um apart, a pair every 10.8 um. A bump column stands on every other M9
pair and the rails take alternate columns. Each pad is 16 um across and feeds
its strap at its centre and 6 um to either side, and no pad reaches past the
die's edge, so the westmost pair has no bump.

.. list-table::
   :header-rows: 1

   * - rail
     - columns (x of the M9 strap)
     - rows (y of the pad centre)
     - bumps
   * - ``VDD``
     - 50.74 um, then every 43.2 um to 396.34 um (9)
     - 17.28 um, then every 43.2 um to 190.08 um (5)
     - 45
   * - ``VSS``
     - 26.14 um, then every 43.2 um to 371.74 um (9)
     - 38.88 um, then every 43.2 um to 211.68 um (5)
     - 45

Each rail's bumps therefore lie 43.2 um apart both ways, and the nearest bumps
of the two rails about 30 um apart. The plan is set in
``flow/settings/bgcal.tcl`` (Bumps), and ``make top-bumps`` writes its 135
feed points a rail into ``signoff/bgcal_bumps.toml``, which the top's sign-off
reads. The ECO kept the grid, so the plan stands. If your package feeds the
block in another way, its drop has to be computed again.

The specification's limit of 3% static IR drop per rail covers both levels,
because their drops add. The lane's sign-off holds it to 1% and the top's to
2%. The drop runs from the bump feed points down to the cells, so your own
grid and package come on top of it.

.. list-table::
   :header-rows: 1

   * - run
     - lane, own limit 1%
     - top, own limit 2%
     - together, limit 3%
   * - second sign-off of both levels, the ECO's start, commit ``e11001d``
       (``runs/second-signoff.rst``)
     - 0.87%, worst rail
     - 1.92%, worst rail
     - ``VSS`` 2.72%, ``VDD`` 2.65% (``scripts/ir_combined.py``)
   * - ECO sign-off (``runs/kit-update-eco.rst``)
     - ``VDD`` 0.87%, ``VSS`` 0.81%
     - 1.92%
     - VDD 2.66%, VSS 2.73%
   * - release 1.1 sign-off (``runs/release-1.1-eco.rst``)
     - ``VDD`` 0.87%, ``VSS`` 0.81%
     - 1.92%
     - VDD 2.66%, VSS 2.73%
   * - release 1.2 sign-off (``runs/release-1.2-2.1-eco.rst``)
     - ``VDD`` 0.87%, ``VSS`` 0.81%
     - ``VDD`` 1.79%, ``VSS`` 1.92%
     - VDD 2.66%, VSS 2.73%

The power at TT is in Sign-off results below.

Scan
----

Every flop is a scan flop (``SDFHx1`` to ``SDFHx3``), whose only output is
``QN``, so data inverts from each flop to the next. The block has 35 chains,
each with a port of its own at both ends. Chains start and end at the south
edge, and none ends on a synchronizer's first stage. In ``scan_mode`` the
reset ports bypass the reset synchronizers, so the tester controls both
resets.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - chain
     - flops
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``sclk``
     - top, chain 0
     - 1,819
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``sclk``
     - top, chain 1
     - 1,820
   * - ``scan_in[2]``, ``scan_out[2]``
     - ``cclk``
     - top, chain 2
     - 142
   * - ``scan_in[4p+3]`` to ``[4p+6]``, the same ``scan_out``
     - ``sclk``
     - lane p, chains 0 to 3
     - 566, 567, 566 and 567

The lengths were counted along the chains of the release 1.1 netlists. They
equal those of the flow's scan stitching, but for the lanes' chain 1, which
the release 1.1 ECO lengthened by its new flop (``u_regs.clipped``). After
scan, assert both ``srst_n`` and ``crst_n`` before functional use (see
above). The longest chain takes 18.2 us to load at 100 MHz.

Estimates
---------

The figures below rest on estimates, and any result that depends on them is
an estimate too.

* The memories have typical-only timing views. The lane's constraints derate
  their cell delays by 10% both ways, and every path through them at SS and
  FF is an estimate. The lane's flow repairs the memory paths as if the
  memories slowed and sped up like the kit's scan flops, and with the views
  scaled that way, on top of the derate, every memory path passes on the
  ECO'd lane (``make check-memory-corners``, ``runs/memory-corners.rst``).
* The memories have no layout, so the GDS holds them as empty cells of the
  macros' names, and nothing inside them was checked.
* The memories carry no power data. Power and IR drop count each 128x64 bank
  at 2.5 mW and each 256x64 bank at 1.0 mW, the specification's estimates.
  They make up 23.7 of the lane's 28.8 mW in the release 1.1 sign-off.
* The kit update's capacitance is applied by scaling every table of the kit's
  extraction rules by its layer's factor, with resistance unchanged. Coupling
  between wires on two layers is read from the lower wire's table, so an M4
  wire running along M3 wires gains a little more than 8%, which errs on the
  slow side (``make kit-update`` checks 54 test wires against the factors).
* The DRC deck judges a sample of windows at each level, 36 of the lane's 88
  and 189 of the top's 943 in each sign-off run. Markers of rules that
  stock blocks break too are not judged.

Sign-off results
----------------

Slacks are at SS with 5% OCV for setup and at FF for hold, the worst of both
modes, on parasitics extracted with the kit update's rules. Power is at TT on
the testbench's sustained workload. The figures come from the whole runs of
the release 1.2 configurations with ``--record`` (``runs/release-1.2-2.1-eco.rst``,
``runs/signoff.csv``); the runs with ``--release`` followed on the same
layouts. Release 1.1's figures are in ``runs/release-1.1-eco.rst``, and
release 1.2's slacks and power equal them to the tenth of a picosecond and
milliwatt.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bgcal_lane``
     - ``bgcal``
   * - verdict, recorded run
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - verdict, ``--release``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack
     - +44.2 ps
     - +60.0 ps
   * - hold slack
     - +13.8 ps
     - +15.4 ps
   * - power, the top's with its eight lanes
     - 28.8 mW
     - 239.6 mW
   * - cells changed by release 1.2 (added, removed, resized; none moved)
     - none (release 1.1's lane)
     - 5, 0, 0
   * - netlist proved equal to the release's RTL
     - EQUIVALENT
     - EQUIVALENT

Open items
----------

* The DRC deck judges a sample of windows. On release 1.0, seven further
  draws of the lane and five of the top passed with no judged marker: 62 of
  the lane's 88 windows and 455 of the top's 943 were judged in all
  (``runs/kit-update-eco.rst``). Release 1.1 had the default draw and the
  lane's ``--seed`` 1 to 3 and the top's ``--seed`` 1 and 2, all with no
  judged marker (``runs/release-1.1-eco.rst``). The other windows were not
  judged.
* The top's abstract and timing views are written from the same database as
  its ``final.def``, but no run reads them back. Check them in your own flow
  against the netlists and parasitics before you rely on them.
* Each level is extracted alone, so the parasitics leave out the coupling
  between the top's M6 and M7 wires and the lanes' M4 and M5 wires under
  them. ``make check-coupling`` adds it as grounded capacitance. On the
  release 1.1 layouts the lane's worst setup went from 46.84 to 45.91 ps
  with the top's wires over ``u_lane4``, the top's did not move, and no slack
  turned negative (``runs/top-lane-coupling.rst``).
  Crosstalk between switching wires was not analysed.
* The constraints need the sign-off command's ``sdc.tcl`` (see Clocks and
  modes).
* The memories need characterized views and their own layout before tape-out
  (see Estimates).
