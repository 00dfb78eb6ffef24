Release 1.1 functional ECO
==========================

Release 1.1 stops the lane's output from reaching -8192, adds the clip flag
``CLIPPED`` (``LANE_STATUS`` bit 2) and raises ``ID`` to 0x4243_0002. Release
1.0 was signed off after the kit update and handed over, so the change is taken
as a functional ECO on the kit update's routed databases of both levels
(``build/lane_eco`` and ``build/top_eco``), not by a new build from the RTL.
``rtl/``, ``model/``, ``tb/`` and ``tests/`` stay at release 1.0, and the
change is the patches in ``eco/release_1_1/``. ``make release-1.1`` runs the
stages below on 15 cores at 8 threads, and ``make release-1.1-signoff`` adds
the proofs, the sign-off of both levels and the project's checks.

Changed registers
-----------------

Each level's patched RTL is synthesized with the kit update's usable set (the
77 banned cells barred on top of the flow's own list). Equivalence checking
then compares the released level's synthesized netlist with the patched one,
registers paired by name, and names the registers that the ECO must take
(``tools/eco_points.py``; an undecided or open point would stop it):

.. list-table::
   :header-rows: 1

   * - level
     - register
     - why
   * - lane
     - ``u_correct.corrected_l10[0]``
     - differs: the mapping of -8192 and of a negative overflow to -8191 sets
       bit 0
   * - lane
     - ``u_regs.clipped``
     - new
   * - lane
     - ``u_regs.reg_rdata[2]``
     - its cone reads the new register (``LANE_STATUS`` bit 2)
   * - top
     - ``u_regbus.local_rdata_q[0]``, ``[1]``
     - differ: the ``ID`` constant

Every other register of both levels was proved unchanged by the same run, so
the rest of each released layout stays as it was.

The patch
---------

``scripts/functional_eco.py`` copies each changed register's data cone out of
the patched netlist, back to the registers, memories and ports that both
netlists share, and writes it as calls of the procedures in
``flow/release_1_1/patch.tcl``. That stage, on the released database:

* reuses a released cell of the same function on the same input nets instead
  of adding a copy, and adds the rest;
* makes each new register a scan flop (``SDFHx1``), clocks it from the clock
  net of the nearest flop whose clock passes no gate, and stitches it into that
  flop's chain, right after it;
* takes each input of an added cell from the buffered copy of its net that is
  driven nearest to the cell, so that the released buffer trees serve it;
* removes the gates that then drive nothing;
* places each added cell between the drivers of its inputs and the loads of its
  output, and legalizes with every released cell locked;
* repairs slew, capacitance, setup and hold with the allowed cells, in the
  flow's constraints, which leave ``scan_en`` free so that the shift paths are
  repaired too, and legalizes again with the patched cells locked;
* routes again only the nets whose pins changed or that reach an added or
  resized cell.

The fill stage then puts back every released filler that no added or resized
cell covers, with its name, master and place, and fills the gaps left. The
final and view stages of the kit update (``flow/eco/final.tcl``,
``flow/eco/views.tcl``) write the database, DEF, GDS, netlist, parasitics with
the kit update's rules, abstract and the SS, TT and FF timing views, one corner
a session. The top reads the lane's new views and streams its new layout.

.. list-table::
   :header-rows: 1

   * - level
     - cone cells (reused)
     - added: cone, registers, repair
     - removed
     - resized
     - nets routed again
   * - lane
     - 75 (19)
     - 56, 1, 6 (1 slew, 5 hold)
     - 8
     - 0
     - 140
   * - top
     - 7 (0)
     - 7, 0, 4 (3 slew and length, 1 hold)
     - 8
     - 1
     - 46

The lane's new register ``u_regs.clipped`` went into chain 1 between
``u_table.clear_done`` and ``u_update.phase[0]``, which is now 567 flops long.
``build/release_1_1/LEVEL/patch_changes.txt`` lists every cell added, removed
and resized, and the stitch.

Two first runs failed and were mended before the figures above:

* The repair read placement-estimated wires on every net and resized 1,992
  cells of the lane. It now times the released wires as extracted, as the kit
  update's repair does, and resizes none.
* At the top the added gates of ``local_rdata_q[0]`` read ``u_tone.lock_q``
  at its flop, across the die, and the repair strung seven new buffers there
  (the flow's setup at SS fell from +33.8 to +22.3 ps on that path). Taking
  each input from the nearest buffered copy of its net kept the released
  buffer tree, and the flow's setup is +33.6 ps.
* The fill stage filled every row again, which renamed or changed 3,010
  fillers of the lane beside 63 new cells (2.31% of its instances). Putting
  back the released fillers left 354 changes in all (0.271%).

Proof
-----

``make release-1.1-equiv`` checks each level's netlist after the ECO against
the patched RTL (``tools/equiv.mk``, with the scan outputs taken off, the open
scan inputs tied and ``scan_en`` held low):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - assumptions
   * - lane
     - EQUIVALENT (exit 0), 7 s
     - registers free, one ``sclk`` tick of ``rst_n`` low, 4 memories compared
       at their pins
   * - top
     - EQUIVALENT (exit 0), 14 s
     - registers free, ``srst_n`` and ``crst_n`` low at start, ``scan_mode``
       low, control rule off (two clocks), 8 lanes compared at their pins

Conditions
----------

``make check-eco-1-1`` on the release 1.1 layouts, against the kit update's
layouts as the base:

.. list-table::
   :header-rows: 1

   * - condition
     - lane
     - top
   * - at most 1% of the instances changed, every instance counted
     - 354 of 130,481 (0.271%): 118 added, 220 removed, 16 fillers of another
       master at the same place
     - 98 of 727,625 (0.013%)
   * - the same without filler, decap and tap cells
     - 71 of 14,758 (0.481%): 63 added, 8 removed
     - 20 of 36,229 (0.055%): 11 added, 8 removed, 1 resized
   * - banned instances
     - 0
     - 0, and 0 in each of the 8 lanes
   * - memories, lanes, pins, pin order, outlines
     - 4 memories, 152 pins and the die unchanged
     - 8 lanes, 32 memories, 354 pins and the die unchanged
   * - every flop a scan flop on a chain, every chain shifting
     - 2,266 scan flops on 4 chains; 4 chains shift
     - 3,781 scan flops of its own; 35 chains shift through the lanes
   * - latency and update latency (sign-off bench)
     - 16 and 8 cycles
     - 16 and 8 cycles

Sign-off
--------

Both levels ended a whole run of their release 1.1 configuration with
``--record`` in SIGNOFF PASS on the sources of commit ``01cb555``, the lane
first, since the top's ``levels`` check reads the lane's run, and then a
whole run with ``--release`` in SIGNOFF PASS. Both release 1.0
configurations of the kit update ended a whole run in SIGNOFF PASS again on
the sources of commit ``d72681c`` (their inputs are those of ``01cb555``),
with their record checks passing, and the first configurations
(``signoff/bgcal_lane.toml``, ``signoff/bgcal.toml``) did too on the layouts
before the kit update, on commit ``c86d4b9``. ``make checks CHECK_STAGE=release_1_1``
passed on the release 1.1 layouts: scan shift (4 and 35 chains), four-state
reset of the patched RTL and of both netlists, layout targets, combined IR
drop (VDD 2.657%, VSS 2.727%), flat timing in both modes, memory corners (192
items), coupling and the ECO's conditions.

.. list-table::
   :header-rows: 1

   * - figure
     - lane 1.0
     - lane 1.1
     - top 1.0
     - top 1.1
   * - setup slack at SS (ps)
     - +44.2
     - +44.2
     - +60.0
     - +60.0
   * - hold slack at FF (ps)
     - +13.8
     - +13.8
     - +14.5
     - +15.4
   * - power at TT (mW)
     - 28.79
     - 28.79
     - 239.61
     - 239.65
   * - IR drop
     - 0.867%
     - 0.867%
     - 1.918%
     - 1.919%
   * - placed cells
     - 14,754
     - 14,809
     - 36,221
     - 36,224
   * - lines and branches covered
     - 99.46%, 99.27%
     - 99.48%, 99.30%
     - 99.41%, 98.09%
     - 99.42%, 98.11%
   * - mutants caught, all and control
     - 96.7%, 100%
     - 96.7%, 100%
     - 96.7%, 90%
     - 100%, 90%

The top's hold slack rose from +14.5 to +15.4 ps. At release 1.0 the worst
hold path ran from ``crst_n`` to ``u_cross.armed_q`` in the shift mode at FF.
The input budget counts from the register nearest the mean clock arrival,
which moved from ``u_spine0.bus_addr_q[4]`` to ``u_tone.strobe_q[7]`` with the
patch's clock loads, so that path gained 0.9 ps. The functional hold, on
``cclk`` paths, is +15.5 ps at release 1.0 and +15.4 ps at release 1.1. The ``rtl`` check of the lane rests 384 of 7,290 compare points on
random cycles, as at release 1.0 (the multipliers' high product bits).

Lines from the four whole runs (``signoff run`` with ``--out`` in
``build/signoff/``):

.. code-block:: text

   bgcal_lane_1_1 --record
   PASS  frozen       5 of 5 items passed, 82 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bgcal_lane_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   bgcal_1_1 --record
   PASS  slack        36 of 36 items passed, 406 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS bgcal_1_1: 30 passed; not applicable: antenna, rebuilt, faults, record
   bgcal_lane_1_1 --release
   SIGNOFF PASS bgcal_lane_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   bgcal_1_1 --release
   SIGNOFF PASS bgcal_1_1: 31 passed; not applicable: antenna, rebuilt, faults

From a clean clone of commit ``01a0138``, with an empty build folder,
``make release-1.1 THREADS=8`` rebuilt release 1.0 (both levels and the kit
update's ECO) and then release 1.1 in 468 s. The release 1.1 DEF and netlist
of both levels equal those signed off, line for line apart from the tools'
header comments.

What failed or went unchecked
-----------------------------

* The two first patch runs and the first fill, above; each was rerun with the
  mend named.
* The changed registers come from the checker's diagnosis of the released
  netlist against the patched one. That diagnosis is not a proof that no
  other register differs; the proof is the equivalence of each patched
  netlist with the patched RTL, which passed.
* The DRC deck judges a draw of windows at each level (36 of the lane's 88
  and 189 of the top's 943 a run). Beside the default draw, release 1.1 had
  the lane's ``--seed`` 1 to 3 and the top's ``--seed`` 1 and 2 (``signoff
  run ... --only drc --seed N``), all with no judged marker. How many windows
  the draws covered together was not counted, and whether they covered every
  patched cell was not checked.
* Release 1.1's benches were not run on the gate-level netlists outside the
  sign-off's own ``gatesim`` check, which passed at both levels.
* No adaptive run of the bench produces a corrected word at -8191 or +8191,
  so the error path's sign at a mapped word is not exercised.

Rebuild on a replaced machine
-----------------------------

``make release-1.1 THREADS=8`` from an empty build folder stopped at the
top's changed points: the plain eqcheck run found the same two registers
(``u_regbus.local_rdata_q[0]``, ``[1]``) but left one point undecided at 4
threads (four at 8, 656 at one), and ``tools/eco_points.py`` stops on any
undecided point. The step now asks eqcheck for one sweep over every compare
point (``search: points``), which decides them all at 4 and 8 threads and
names the same points at both levels (lane: ``u_regs.clipped`` new and
``u_correct.corrected_l10[0]``). The rest of the ECO then ran as before.
On those layouts, on the sources of commit ``b0abbdf``, all four
configurations of releases 1.0 and 1.1 ended whole runs in SIGNOFF PASS
(without ``--record``; release 1.1's ``record`` check found its figures
unchanged), and ``make checks CHECK_STAGE=release_1_1`` passed with the same
figures as before (flat skew 26.9 ps, combined IR 2.657% and 2.727%), and
``make release-1.1-lane-equiv release-1.1-top-equiv`` proved both rebuilt
netlists EQUIVALENT to the patched RTL again.
