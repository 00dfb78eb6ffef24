Lane memories at the slow and fast corners
==========================================

The lane's four memories, the coefficient banks ``u_coef_bank0`` and
``u_coef_bank1`` (``fakeregfile_128x64``) and the accumulator banks
``u_acc_bank_a`` and ``u_acc_bank_b`` (``fakeram_256x64``), have typical
views only. Their clock-to-output is 218 ps and their setup and hold 50 ps at
every corner, and the lane's constraints derate their cell delays by 10%.
This run asked how their paths fare if the memories slow down and speed up as
the kit's own flops do. ``scripts/memory_corners.py`` measured the flops'
corner ratios in the installed Liberty, wrote scaled copies of the two memory
views into ``build/memory_corners/libs``, and timed every pin group of every
memory in OpenSTA on the netlist and extracted parasitics of the lane's
sign-off run (``build/signoff/bgcal_lane``, the layout of commit ``49af0d7``): setup at SS with the SS copies,
hold at FF with the FF copies, functional and shift modes, one mode and
corner a session, propagated clocks, and the mode's two constraint files as
sign-off reads them. The same eight sessions ran with the unscaled views for
comparison. The tables come from that run (``make check-memory-corners
CHECK_STAGE=routed``), the ECO'd lane's figures from the same check with
``CHECK_STAGE=eco``, and the fixes from what-if sessions in OpenSTA that were
not kept as scripts. All of them are estimates, since the memories have no
characterized slow or fast view.

Ratios
------

The ratios are those of the scan flops that the lane uses (``SDFHx1`` to
``SDFHx3`` in LVT, RVT and SLVT, which replace ``DFFHQNx1`` to ``DFFHQNx3``).
They are read at one point of the 7 x 7 tables, 20 ps on the clock and data
pins and 2.88 fF on ``QN``. That is the grid point nearest the routed lane's
median flop (16 ps and 2.6 fF at TT). Clock-to-output is the mean of the rise
and fall delays, and setup and hold are the largest of the ``D`` pin's
conditional arcs and edges.

.. list-table::
   :header-rows: 1

   * - flop
     - clock-to-QN at TT (ps)
     - SS / TT
     - FF / TT
     - setup at TT (ps)
     - SS / TT
     - hold at TT and FF (ps)
   * - ``SDFHx1`` to ``x3``, LVT
     - 51.2 to 56.0
     - 1.400 to 1.417
     - 0.745 to 0.762
     - 16.2 to 16.4
     - 1.467 to 1.497
     - 1.8 to 5.0, 4.6 to 5.7
   * - ``SDFHx1`` to ``x3``, RVT
     - 65.9 to 72.9
     - 1.470 to 1.481
     - 0.717 to 0.722
     - 21.0
     - 1.544 to 1.719
     - 2.1 to 2.5, 1.3 to 5.3
   * - ``SDFHx1`` to ``x3``, SLVT
     - 42.1 to 46.7
     - 1.352 to 1.376
     - 0.771 to 0.795
     - 13.8 to 14.0
     - 1.482 to 1.500
     - 6.0 to 7.0, 6.6 to 6.9

At the centre of the tables (40 ps, 5.76 fF) the clock-to-output ratios stay
within 0.01 of these, and the setup ratios fall to 1.25 to 1.59. Each scaled
copy takes the pessimistic end across the nine flops.

.. list-table::
   :header-rows: 1

   * - copy
     - scaled arcs
     - ratio
     - memory figure
   * - SS
     - clock-to-output, delay and transition
     - 1.481 (``SDFHx1`` RVT)
     - 218 to 323 ps
   * - SS
     - setup
     - 1.720 (``SDFHx1`` RVT)
     - 50 to 86 ps
   * - FF
     - clock-to-output, delay and transition
     - 0.717 (``SDFHx1`` RVT)
     - 218 to 156 ps
   * - FF
     - hold
     - 1.332
     - 50 to 66.6 ps

The flops' hold constraints are a few picoseconds at every corner, and their
FF / TT ratios run from 0.52 to 3.01 with no trend, so the FF hold ratio is
the sum of the nine FF holds over the sum of the nine TT holds. The tables
below give, for each memory input, the hold ratio at which its worst path
would fail. The memories' constraint tables are flat, so the slack moves by
50 ps for each unit of the ratio.

The 10% derate stays on top of the scaling. A scaled copy is still the
typical view multiplied by a ratio that was measured on other cells, not a
characterized corner, and the sign-off command asks for at least 10% on
typical-only views for that uncertainty. In these sessions the
memories' derate also takes the place of the 5% on-chip variation that every
other cell gets, so it adds 5% beyond it. It acts on the clock-to-output only
(setup and hold checks are not derated), which puts the SS clock-to-output at
355 ps and the FF one at 141 ps. The sessions read the constraints unchanged.

Results
-------

No memory path fails with the typical views. With the scaled views one group
fails: setup out of ``u_acc_bank_b`` at SS in the functional mode, by 10.8
ps at three endpoints of the accumulator update. Everything else passes. The
tables give the worst slack of every pin group in the functional mode, with
the worst path of the scaled run. Register names are given without their
``$_DFF_P_`` and similar suffixes, and each memory by its wrapper
(``u_acc_bank_a`` stands for ``u_acc_bank_a.u_macro``). In the shift mode
setup slack is at least 9,105 ps on every group.

Setup at SS:

.. list-table::
   :header-rows: 1

   * - memory
     - pins
     - typical (ps)
     - scaled (ps)
     - worst path, scaled
   * - u_acc_bank_a
     - ``addr_in``
     - +274.3
     - +238.3
     - ``u_table.clearing/QN`` to ``u_acc_bank_a/addr_in[4]``
   * - u_acc_bank_a
     - ``ce_in``
     - +363.9
     - +327.9
     - ``u_update.phase[0]/QN`` to ``u_acc_bank_a/ce_in``
   * - u_acc_bank_a
     - ``rd_out``
     - +166.6
     - +49.9
     - ``u_acc_bank_a/rd_out[32]`` to ``u_update.h1_next[8]/D``
   * - u_acc_bank_a
     - ``wd_in``
     - +186.1
     - +150.2
     - ``u_update.phase[4]/QN`` to ``u_acc_bank_a/wd_in[46]``
   * - u_acc_bank_a
     - ``we_in``
     - +399.8
     - +363.8
     - ``u_update.phase[4]/QN`` to ``u_acc_bank_a/we_in``
   * - u_acc_bank_b
     - ``addr_in``
     - +285.2
     - +249.2
     - ``u_table.clearing/QN`` to ``u_acc_bank_b/addr_in[4]``
   * - u_acc_bank_b
     - ``ce_in``
     - +383.0
     - +347.0
     - ``u_update.phase[0]/QN`` to ``u_acc_bank_b/ce_in``
   * - u_acc_bank_b
     - ``rd_out``
     - +106.6
     - -10.8
     - ``u_acc_bank_b/rd_out[32]`` to ``u_update.h3_next[9]/D``
   * - u_acc_bank_b
     - ``wd_in``
     - +196.1
     - +160.1
     - ``u_update.phase[4]/QN`` to ``u_acc_bank_b/wd_in[46]``
   * - u_acc_bank_b
     - ``we_in``
     - +411.2
     - +375.2
     - ``u_update.phase[4]/QN`` to ``u_acc_bank_b/we_in``
   * - u_coef_bank0
     - ``raddr_in``
     - +550.7
     - +514.7
     - ``u_basis.x_l2[5]/QN`` to ``u_coef_bank0/raddr_in[0]``
   * - u_coef_bank0
     - ``rdata_out``
     - +651.0
     - +533.7
     - ``u_coef_bank0/rdata_out[47]`` to ``u_correct.h2_l4[15]/D``
   * - u_coef_bank0
     - ``ren_in``
     - +603.2
     - +567.2
     - ``u_basis.d_l2[12]/QN`` to ``u_coef_bank0/ren_in``
   * - u_coef_bank0
     - ``waddr_in``
     - +410.6
     - +374.6
     - ``u_table.clearing/QN`` to ``u_coef_bank0/waddr_in[4]``
   * - u_coef_bank0
     - ``wdata_in``
     - +321.9
     - +285.9
     - ``u_table.clearing/QN`` to ``u_coef_bank0/wdata_in[31]``
   * - u_coef_bank0
     - ``wen_in``
     - +521.1
     - +485.1
     - ``u_table.state[0]/QN`` to ``u_coef_bank0/wen_in``
   * - u_coef_bank0
     - ``wmask_in``
     - +369.2
     - +333.2
     - ``u_table.clearing/QN`` to ``u_coef_bank0/wmask_in[32]``
   * - u_coef_bank1
     - ``raddr_in``
     - +552.7
     - +516.7
     - ``u_basis.x_l2[5]/QN`` to ``u_coef_bank1/raddr_in[0]``
   * - u_coef_bank1
     - ``rdata_out``
     - +650.7
     - +533.5
     - ``u_coef_bank1/rdata_out[27]`` to ``u_correct.h1_l4[11]/D``
   * - u_coef_bank1
     - ``ren_in``
     - +620.8
     - +584.8
     - ``u_correct.valid[2]/QN`` to ``u_coef_bank1/ren_in``
   * - u_coef_bank1
     - ``waddr_in``
     - +365.6
     - +329.7
     - ``u_table.clearing/QN`` to ``u_coef_bank1/waddr_in[5]``
   * - u_coef_bank1
     - ``wdata_in``
     - +334.6
     - +298.6
     - ``u_table.clearing/QN`` to ``u_coef_bank1/wdata_in[16]``
   * - u_coef_bank1
     - ``wen_in``
     - +479.3
     - +443.3
     - ``u_table.clearing/QN`` to ``u_coef_bank1/wen_in``
   * - u_coef_bank1
     - ``wmask_in``
     - +253.0
     - +217.0
     - ``u_table.clearing/QN`` to ``u_coef_bank1/wmask_in[32]``

Hold at FF, both modes:

.. list-table::
   :header-rows: 1

   * - memory
     - pins
     - functional, typical (ps)
     - functional, scaled (ps)
     - shift, typical (ps)
     - shift, scaled (ps)
     - hold ratio that fails
     - worst path, functional, scaled
   * - u_acc_bank_a
     - ``addr_in``
     - +65.4
     - +48.8
     - +70.3
     - +53.7
     - 2.31
     - ``u_update.address[7]/QN`` to ``u_acc_bank_a/addr_in[7]``
   * - u_acc_bank_a
     - ``ce_in``
     - +78.1
     - +61.5
     - +78.1
     - +61.5
     - 2.56
     - ``u_update.phase[1]/QN`` to ``u_acc_bank_a/ce_in``
   * - u_acc_bank_a
     - ``rd_out``
     - +174.2
     - +117.0
     - +189.9
     - +117.0
     - 
     - ``u_acc_bank_a/rd_out[52]`` to ``u_acc_bank_b/wd_in[52]``
   * - u_acc_bank_a
     - ``wd_in``
     - +20.7
     - +4.1
     - +100.8
     - +84.2
     - 1.41
     - ``u_update.h0_next[20]/QN`` to ``u_acc_bank_a/wd_in[20]``
   * - u_acc_bank_a
     - ``we_in``
     - +79.7
     - +63.1
     - +89.5
     - +72.9
     - 2.59
     - ``reg_write_q/QN`` to ``u_acc_bank_a/we_in``
   * - u_acc_bank_b
     - ``addr_in``
     - +55.6
     - +39.0
     - +66.2
     - +49.6
     - 2.11
     - ``u_update.address[7]/QN`` to ``u_acc_bank_b/addr_in[7]``
   * - u_acc_bank_b
     - ``ce_in``
     - +72.6
     - +56.0
     - +72.6
     - +56.0
     - 2.45
     - ``u_update.phase[1]/QN`` to ``u_acc_bank_b/ce_in``
   * - u_acc_bank_b
     - ``rd_out``
     - +175.6
     - +119.8
     - +195.2
     - +122.5
     - 
     - ``u_acc_bank_b/rd_out[57]`` to ``u_update.h3_next[25]/D``
   * - u_acc_bank_b
     - ``wd_in``
     - +21.0
     - +4.4
     - +105.4
     - +88.8
     - 1.42
     - ``u_update.h3_next[4]/QN`` to ``u_acc_bank_b/wd_in[36]``
   * - u_acc_bank_b
     - ``we_in``
     - +76.3
     - +59.7
     - +86.1
     - +69.5
     - 2.53
     - ``reg_write_q/QN`` to ``u_acc_bank_b/we_in``
   * - u_coef_bank0
     - ``raddr_in``
     - +29.2
     - +12.6
     - +29.2
     - +12.6
     - 1.58
     - ``u_basis.x_l2[8]/QN`` to ``u_coef_bank0/raddr_in[3]``
   * - u_coef_bank0
     - ``rdata_out``
     - +172.2
     - +116.0
     - +172.2
     - +116.0
     - 
     - ``u_coef_bank0/rdata_out[4]`` to ``u_correct.h0_l4[4]/D``
   * - u_coef_bank0
     - ``ren_in``
     - +44.8
     - +28.2
     - +44.8
     - +28.2
     - 1.90
     - ``u_correct.valid[2]/QN`` to ``u_coef_bank0/ren_in``
   * - u_coef_bank0
     - ``waddr_in``
     - +25.6
     - +9.0
     - +40.9
     - +24.3
     - 1.51
     - ``u_update.address[2]/QN`` to ``u_coef_bank0/waddr_in[2]``
   * - u_coef_bank0
     - ``wdata_in``
     - +36.2
     - +19.6
     - +87.4
     - +70.8
     - 1.72
     - ``u_update.h2_next[27]/QN`` to ``u_coef_bank0/wdata_in[43]``
   * - u_coef_bank0
     - ``wen_in``
     - +26.4
     - +9.8
     - +37.3
     - +20.7
     - 1.53
     - ``u_update.address[7]/QN`` to ``u_coef_bank0/wen_in``
   * - u_coef_bank0
     - ``wmask_in``
     - +37.0
     - +20.4
     - +79.3
     - +62.7
     - 1.74
     - ``reg_addr_q[1]/QN`` to ``u_coef_bank0/wmask_in[46]``
   * - u_coef_bank1
     - ``raddr_in``
     - +28.5
     - +11.9
     - +28.5
     - +11.9
     - 1.57
     - ``u_basis.x_l2[8]/QN`` to ``u_coef_bank1/raddr_in[3]``
   * - u_coef_bank1
     - ``rdata_out``
     - +175.2
     - +118.8
     - +175.2
     - +118.8
     - 
     - ``u_coef_bank1/rdata_out[55]`` to ``u_correct.h3_l4[7]/D``
   * - u_coef_bank1
     - ``ren_in``
     - +45.8
     - +29.2
     - +45.8
     - +29.2
     - 1.92
     - ``u_correct.valid[2]/QN`` to ``u_coef_bank1/ren_in``
   * - u_coef_bank1
     - ``waddr_in``
     - +24.1
     - +7.5
     - +43.2
     - +26.6
     - 1.48
     - ``u_update.address[4]/QN`` to ``u_coef_bank1/waddr_in[4]``
   * - u_coef_bank1
     - ``wdata_in``
     - +28.7
     - +12.1
     - +83.5
     - +66.9
     - 1.57
     - ``u_update.h2_next[27]/QN`` to ``u_coef_bank1/wdata_in[43]``
   * - u_coef_bank1
     - ``wen_in``
     - +41.1
     - +24.5
     - +47.7
     - +31.1
     - 1.82
     - ``u_update.address[7]/QN`` to ``u_coef_bank1/wen_in``
   * - u_coef_bank1
     - ``wmask_in``
     - +72.4
     - +55.8
     - +110.3
     - +93.7
     - 2.45
     - ``reg_addr_q[1]/QN`` to ``u_coef_bank1/wmask_in[47]``

The failing path starts at the accumulator bank's read port and runs through
a nine-stage ripple of full adders into the next accumulator value, as the
report shows::

   Startpoint: u_acc_bank_b.u_macro
   Endpoint: u_update.h3_next[9]$_DFF_P_
     156.3 ^ u_acc_bank_b.u_macro/clk (fakeram_256x64)
     511.5 v u_acc_bank_b.u_macro/rd_out[32] (fakeram_256x64)
     564.7 ^ _17177_/CON (FAx1_ASAP7_75t_R)
     ...
    1072.3 ^ _17293_/SN (FAx1_ASAP7_75t_R)
    1111.2 ^ u_update.h3_next[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    1100.4   data required time
     -10.8   slack (VIOLATED)

The other two endpoints are ``u_update.h2_next[16]`` (-2.5 ps) and
``h2_next[17]`` (-1.6 ps), both from ``rd_out[8]``. Without the 10% derate,
with the memory at the 5% of every other cell, the worst path would keep
+5.3 ps. The thinnest hold margins are at the accumulator banks' write data,
+4.1 ps, which would fail at a hold ratio of 1.41.

The same run on the kit-update ECO's lane (``build/signoff/bgcal_lane_eco``,
with its scaled wires) fails at the same three endpoints, by 13.7, 5.0 and 4.0
ps. Every other group moves by less than 18 ps, and hold into the memories
is then +4.6 ps at the least.

Fix
---

Two local changes were first tried in OpenSTA on the ECO'd lane, with the
scaled views. Neither needs a new cycle or an RTL change:

.. list-table::
   :header-rows: 1

   * - change
     - setup out of ``u_acc_bank_b``, SS
     - hold into the memories, FF
   * - none
     - -13.7 ps
     - +4.6 ps
   * - 27 RVT cells on the six paths within 30 ps swapped to LVT
     - +39.5 ps
     - +4.6 ps
   * - each memory's clock buffer fed one level higher in the tree
     - +40.8 ps
     - +36.5 ps

Either would have mended this one layout only. The fix that landed gives the
flow itself the scaled memories instead, so that every repair of the lane
sees them: the lane's flow constraints (``constraints/bgcal_lane/flow_case.sdc``,
which sign-off does not read) derate the memories' cell delays by 1.63 late
(1.481 with the 10% on top) and 0.65 early (0.717 less 10%), their setup
checks by 1.72 and their hold checks by 1.33. The repair then sized the
accumulator paths and padded the memory inputs' hold. The lane was rebuilt
from its sources with that change, and the check was run again on the new
sign-off netlist and parasitics (``make check-memory-corners
CHECK_STAGE=routed``, 192 items, all passed):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst scaled setup, SS, out of ``u_acc_bank_b`` (``rd_out``)
     - -10.8 ps
     - +96.9 ps
   * - worst scaled setup, SS, out of ``u_acc_bank_a`` (``rd_out``)
     - +49.9 ps
     - +120.5 ps
   * - worst scaled hold, FF, into a memory
     - +4.1 ps (``u_acc_bank_a/wd_in``)
     - +18.4 ps (``u_acc_bank_a/wd_in``)
   * - lane setup slack at sign-off, SS (typical memory views)
     - +56.1 ps
     - +49.2 ps
   * - hold buffers, share of cell area
     - 2.48%
     - 3.46%
   * - utilization
     - 52.9%
     - 53.2%

The kit-update ECO reads the same flow constraints, so its repair keeps the
memory paths in the same state on the scaled wires.

What was not covered
--------------------

- The memories' own timing (access, write-through, minimum period and pulse
  width) is not modelled by the views, and the minimum period of 157 ps was
  not scaled.
- The output transitions were scaled by the clock-to-output ratio, while the
  flops' transitions change by 1.46 to 1.60 at SS and 0.70 to 0.82 at FF.
- The lane's sign-off run wrote one extraction as ``SS.spef``, ``TT.spef``
  and ``FF.spef`` (the three files are identical), so both corners were timed
  on the same wires.
- The top level was not timed with the scaled views. No lane port reaches or
  leaves a memory without a register: the fan-in of every memory input and
  the fan-out of every memory output, traced through every arc in both
  modes, hold no port. The lane's timing views therefore carry no memory arc,
  and the top's timing of the lane's ports is unaffected by the memories.
  Flat timing across the hierarchy still reads the typical views.
- The TT corner, and setup at FF or hold at SS, were not run.

``make check-memory-corners`` repeats this run on the routed and on the
ECO'd lane. ``make check-memory-corners-case`` shows that it fails with
memories three times slower than typical and on a lane without
``u_acc_bank_b`` (``tests/cases/memory_corners_bad``).
