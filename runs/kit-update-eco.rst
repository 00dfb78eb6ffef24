Kit-update ECO
==============

After first sign-off the kit's late release took every fractional-drive SLVT
cell and every dedicated hold buffer out of the usable set, and raised
extracted capacitance per unit length by 12% on M1 to M3 and by 8% on M4 to
M7, with resistance unchanged. ``make kit-update`` derives that release from
the installed kit into ``build/kit/``, and ``make eco`` takes it on the routed
databases of both levels (``flow/eco/``). This record covers the ECO of the
layouts that the second whole sign-off passed (commit ``e11001d``), run on 15
cores at 8 threads.

The release
-----------

``scripts/kit_update.py`` read 73 Liberty files (LVT, RVT and SLVT at SS, TT
and FF, 633 cells, 211 at each threshold) and banned 77 cells: 65 SLVT cells
with a fractional drive (``xp`` or ``x<N>p<N>``) and the 12 hold buffers
``HB1xp67`` to ``HB4xp67`` of the three thresholds. The filler
``FILLERxp5_ASAP7_75t_SL`` has no Liberty view and no drive, so it is not on
the list and stays in the fill. The scaled extraction rules multiply both
capacitance columns of every table of M1 to M3 by 1.12 and of M4 to M7 by
1.08, and leave resistance byte for byte. A wire of each layer, extracted with
both rule sets, held its capacitance ratio within 0.5% of its factor and its
resistance equal (54 of 54 nets); the same check fails the unscaled rules on
42 of 54 nets.

None of the banned cells was in either layout, because the flow has barred
``*xp*`` and ``*x1p*`` cells since its first synthesis. The swap stage
therefore swapped nothing, and the ECO is a repair on the heavier wires.

The ECO
-------

Each level reads its routed start database, swaps banned cells one for one
(none here), extracts with the scaled rules, repairs slew, capacitance, setup
and hold with every unchanged cell locked in place, routes again only the nets
whose pins changed or that reach a new or resized cell, fills, and writes its
database, DEF, GDS, netlist, parasitics and views. The top reads the ECO'd
lane's views and streams the ECO'd lane's layout. The flow's own timing
(``reports/eco_*.txt``, SS setup and FF hold, functional mode, 5% OCV):

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS, start, kit wires (ps)
     - start, scaled wires
     - after the repair
     - hold at FF, start, scaled wires
     - after the repair
     - cells added, resized
     - nets routed again
   * - lane
     - +44.7
     - +37.0
     - +37.0
     - +14.0
     - +14.0
     - 10, 1
     - 22
   * - top
     - +44.4
     - +34.2
     - +33.8
     - +15.5
     - +15.5
     - 23, 12
     - 65

Both repairs left no route marker and no antenna violation. Most of the
added cells are buffers on nets that the heavier wires had pushed near their
slew or capacitance limits. Each level's ECO took under four minutes.

Sign-off
--------

Each ECO'd level went through its own configuration (``signoff/bgcal_lane_eco.toml``,
``signoff/bgcal_eco.toml``): the level's locked limits, the scaled rules at
every corner, ``[frozen]`` pins, pin order, outline, logic and placement
against the start DEF, and goals holding the bench latency at 16 cycles and
the update latency at 8. A whole run with ``--record`` came first, then a
whole run with ``--release``, on commit ``e11001d``'s
sources with the ECO stages of this record and the sign-off configurations
of commit ``37771a7``.

::

   SIGNOFF PASS bgcal_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bgcal_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bgcal_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bgcal_eco: 31 passed; not applicable: antenna, rebuilt, faults

The top's first whole run ended ``SIGNOFF FAIL`` on one check::

   FAIL  levels       0 of 1 items passed
           fail bgcal_lane: no run of its own has judged this GDS; see 'signoff help levels'

The command looks for the lane's own run under the block's name, which held
the start layout's run, so it also counted the lanes' power as zero (9.3 mW
for the block). Each top configuration now names its lane's report
(``lane_report`` in ``[vars]``), and the top's runs were made again. Every
other check of that first run passed, with the same timing as the second.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, start
     - lane, ECO'd
     - top, start
     - top, ECO'd
   * - setup slack, SS
     - +49.2 ps
     - +44.2 ps
     - +63.7 ps
     - +60.0 ps
   * - hold slack, FF
     - +13.1 ps
     - +13.8 ps
     - +13.7 ps
     - +14.5 ps
   * - power at TT
     - 28.75 mW
     - 28.79 mW
     - 239.1 mW
     - 239.6 mW
   * - IR drop (own limit)
     - 0.87% (1%)
     - 0.87% (1%)
     - 1.92% (2%)
     - 1.92% (2%)
   * - frozen check: cells added, removed, resized, moved; nets rerouted
     - 
     - 10, 0, 1, 0; 21
     - 
     - 23, 0, 12, 0; 91
   * - bench latency, update latency (goals)
     - 16, 8 cycles
     - 16, 8 cycles
     - 16, 8 cycles
     - 16, 8 cycles

The frozen check found no change of pins, pin order, outline, logic or
placement at either level. The mutant survivors are those of the default
draw listed in ``tb/README.rst``.

The four conditions
-------------------

``make check-eco CHECK_STAGE=eco`` (``scripts/eco_conditions.py``) holds the
ECO'd layouts to the kit update's conditions:

.. list-table::
   :header-rows: 1

   * - condition
     - result
   * - no banned instance at any level
     - 0 in the lane, 0 in the top's own cells, 0 + 8 x 0 with its lanes
   * - at most 5% of instances changed besides one-for-one swaps
     - lane 11 of 15,888 (0.07%), top 35 of 45,336 (0.08%), no swap; fill
       left out of count and base
   * - memories, lanes and lane pins in place
     - 4 memories a lane x 8 lanes = 32 unmoved, 8 lanes unmoved, 152 lane
       pins and the abstract's pins unchanged, the top's 354 pins unchanged
   * - latencies unchanged in cycles
     - 16 and 8 cycles at both levels, as at the start and in the record

The project's own checks
------------------------

``make checks CHECK_STAGE=eco`` ran on the ECO'd layouts with the ECO
sign-off runs' netlists and scaled parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout targets
     - SLVT 7.5% and 9.1%, hold buffers 3.49% and 2.73% of cell area,
       channels 5.96 to 6.01 um and spine 11.88 um, layers within the
       specification
   * - scan shift
     - 4 lane chains and 35 block chains shift through
   * - four-state reset
     - no control output unknown after reset, RTL and ECO'd netlists
   * - memory corners
     - 192 of 192 items; worst scaled setup +93.1 ps (out of
       ``u_acc_bank_b``), worst scaled hold +19.8 ps (into ``u_acc_bank_a``)
   * - coupling
     - lane setup 46.85 to 45.91 ps with the top's wires over ``u_lane4``,
       top unchanged at 61.97 ps; no slack negative
   * - flat timing
     - worst paths +44.2 ps setup at SS and +13.9 ps hold at FF, equal to the levels' own or better; ``sclk`` skew 26.8 ps over 21,759 registers (SS, functional mode)
   * - combined IR drop
     - VDD 2.66%, VSS 2.73%, at most 3%

DRC beyond the sample
---------------------

The deck judges 36 of the lane's 88 windows and 189 of the top's 943 in each
run. Three further draws of the ECO'd lane (``--only drc --seed`` 1, 2 and 3,
each in its own folder under ``build/signoff/drc_seed``) passed with no
judged marker. Counted by the corners of the window layouts that the runs
wrote, the default draw and the three others covered about 54 distinct
windows of the lane's 88. The top's further draws had to wait for its sign-off runs. Three further draws
(``--seed 1``, ``--seed 2`` and ``--seed 3``, 32 minutes each on 10 to 14
cores) passed with no judged marker. Counted the same way, the default draw
covered 189 distinct windows of the top's 943, with ``--seed 1`` 260, with
``--seed 2`` 324 and with ``--seed 3`` 373; the lane's four draws covered 36,
46, 48 and 54 of its 88. An earlier count of the top's first two draws gave
259, one fewer, by a script that rounded the corners differently. The third
draw of the top ran on the ECO'd databases of commit ``041c70a``, which the
later commits leave unchanged.

Later, on the same databases, the lane took four more draws (``--seed`` 4 to
7, about 29 minutes each on 2 cores) and the top two (``--seed`` 4 and 5,
about 63 minutes each on 5 cores). All passed with no judged marker. The
lane's eight draws covered 57, 58, 59 and 62 of its 88 windows after the
fifth to the eighth, and the top's six 410 and 455 of its 943 after the
fifth and the sixth. A new draw adds fewer windows each time, so the rest of
each layout was not judged.
