Coupling between the top's wires and the lanes' wires
=====================================================

The top routes its east-west wiring on M6 over the eight lanes, between the
lanes' M6 straps, and its north-south wiring on M7. The lane routes its
signals on M2 to M5. Each level is extracted alone, so the lanes' M5 nets
carry none of the capacitance of the top's M6 wires above them, and the top's
M6 nets none of the lanes' wires below. ``make check-coupling``
(``scripts/coupling.py``) bounds that on the routed layouts. This run read the
routed DEFs of both levels as rebuilt before it (top DEF md5 ``d46aac6d``,
lane DEF md5 ``54b1988d``), with the routed lane's abstract and timing views,
and took 7.5 minutes on four threads (2.5 for the lane and 5 for the
top).

Method
------

The check finds the lane under the most top wiring and brings the top's M6
and M7 shapes over it into a copy of the lane's layout, mapped into the lane's
coordinates by the instance's orientation. It also brings the M4 and M5 wires
of all eight lanes into a copy of the top's layout, read with the lane's
abstract. The added shapes form one special net, so the extractor counts them
as ground: the coupling is grounded, with no Miller factor. Each level is
extracted with the kit's rules with and without the added shapes, and then
timed in OpenSTA with propagated clocks in both modes at SS and FF, one
session for each mode and corner. The lane is timed with its own constraints,
and the top with the lane's timing views. One extraction serves both corners, as
in the flow. The check fails on a negative slack with the added shapes, on a
level where fewer than half of the nets under or over the added shapes gain
capacitance, and on anything it cannot read or run.

The check first maps the lane's 150 connected pins into each of the eight
instances, and all 1,200 of them met the top's wire of their net, so the
mirrored lanes of the south row are read the right way round. A separate
extraction of the top with the blanket M5 obstruction removed from the
abstract left every net's capacitance unchanged, so the extractor does not
count the abstract's obstructions, and the top's nets over the lanes had
nothing below them before.

Top wiring over the lanes
-------------------------

.. list-table::
   :header-rows: 1

   * - lane
     - orientation
     - M6 (um)
     - M7 (um)
   * - ``u_lane0``
     - N
     - 6,188
     - 702
   * - ``u_lane1``
     - FS
     - 575
     - 356
   * - ``u_lane2``
     - N
     - 8,704
     - 2,410
   * - ``u_lane3``
     - FS
     - 3,183
     - 1,944
   * - ``u_lane4``
     - N
     - 11,147
     - 5,585
   * - ``u_lane5``
     - FS
     - 5,960
     - 4,811
   * - ``u_lane6``
     - N
     - 8,337
     - 1,866
   * - ``u_lane7``
     - FS
     - 2,895
     - 1,283

``u_lane4`` lies under the most wiring on both layers. The lane's copy took
1,607 M6 shapes (11,148 um) and 1,768 M7 shapes (5,586 um) of signal wiring
and 29 M7 straps (3,055 um). The lane's M6 straps are already its own, since
the top's straps end at the lane's edges. The top's copy took 139,696 M4
shapes (219,808 um), 41,080 M5 shapes (135,499 um) and 224 M5 straps
(23,481 um) of the eight lanes.

Capacitance
-----------

.. list-table::
   :header-rows: 1

   * - level
     - nets, total alone
     - gain, all nets
     - nets under or over the added wires that gained
     - largest gain
   * - lane (``u_lane4``)
     - 16,451, 13.016 pF
     - +176.0 fF (+1.35%)
     - 829 of 831 M5 nets, +102.8 fF
     - +0.97 fF on ``clknet_3_3__f_sclk`` (4.74 to 5.71 fF, +20.5%)
   * - top
     - 38,625, 63.804 pF
     - +169.9 fF (+0.27%)
     - 1,635 of 1,815 M6 nets, +168.6 fF
     - +1.00 fF on ``net14851`` (8.66 to 9.66 fF, +11.6%)

Separate extractions split these figures. In the lane, the M6 wires alone
add 135.2 fF and the M7 wires and straps alone 55.2 fF. At the top, the
lanes' M5 wires alone add 124.7 fF, and their M4 wires another 45 fF. The M4
wires were added after that split, because they run parallel to the top's M6
between the M5 wires.

Timing
------

Slacks are in ps. The last column is the largest loss of any one endpoint's
slack, over the endpoints timed in both runs.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - check
     - alone
     - with the added wires
     - change
     - worst path with the added wires
     - largest endpoint loss
   * - lane
     - func
     - SS
     - setup
     - 58.60
     - 56.27
     - -2.33
     - ``u_basis.g_fourth.u_fourth.term[10]`` to ``u_correct.g_order3.g_order4.u_c4.high_product_q[20]``
     - -10.81 (``reg_rvalid``)
   * - lane
     - func
     - SS
     - hold
     - 37.50
     - 38.12
     - +0.62
     - ``u_basis.g_cube.u_cube.term[3]`` to ``u_update.c4_next[7]/SI``
     - -1.38
   * - lane
     - func
     - FF
     - setup
     - 401.50
     - 401.21
     - -0.29
     - ``u_acc_bank_b.u_macro/rd_out[8]`` to ``u_update.h2_next[7]``
     - -4.47
   * - lane
     - func
     - FF
     - hold
     - 14.41
     - 14.41
     - 0.00
     - ``u_update.h1_next[30]`` to ``u_update.h3_next[31]/SI``
     - -0.69
   * - lane
     - shift
     - SS
     - setup
     - 7,122.02
     - 7,120.32
     - -1.70
     - ``u_table.clear_done`` to ``lane_ready``
     - -10.81
   * - lane
     - shift
     - SS
     - hold
     - 45.37
     - 45.44
     - +0.07
     - ``u_correct.u_gain.high_product_q[3]`` to ``low_product_q[4]/SI``
     - -1.35
   * - lane
     - shift
     - FF
     - setup
     - 7,281.81
     - 7,281.10
     - -0.71
     - ``u_table.clear_done`` to ``lane_ready``
     - -4.47
   * - lane
     - shift
     - FF
     - hold
     - 14.62
     - 14.58
     - -0.04
     - ``u_correct.g_order3.g_order4.c4_l3[3]`` to ``c4_l3[15]/SI`` (alone:
       ``u_basis.u_slope.high_product_q[12]`` to ``high_product_q[14]/SI``)
     - -0.62
   * - top
     - func
     - SS
     - setup
     - 51.55
     - 51.55
     - 0.00
     - ``u_skew.acc_q[125]`` to ``u_skew.acc_q[143]``
     - -6.51 (``u_error.replica_q[2]``)
   * - top
     - func
     - SS
     - hold
     - 40.97
     - 40.97
     - 0.00
     - ``u_skew.product2_q[96]`` to ``u_skew.product2_q[112]/SI``
     - -1.33
   * - top
     - func
     - FF
     - setup
     - 271.21
     - 270.98
     - -0.23
     - ``u_lane4/scan_out[0]`` to ``scan_out[19]``
     - -3.89
   * - top
     - func
     - FF
     - hold
     - 14.57
     - 14.57
     - 0.00
     - ``u_spine0.bus_write_q`` to ``u_spine0.rdata_q[13]/SI``
     - -0.85
   * - top
     - shift
     - SS
     - setup
     - 833.50
     - 833.50
     - 0.00
     - ``u_cross.ack_q`` to ``u_cross.u_ack_sync.meta_q``
     - -2.26
   * - top
     - shift
     - SS
     - hold
     - 54.63
     - 54.63
     - 0.00
     - ``u_ingress.in_data_q[45]`` to ``u_ingress.in_data_q[12]/SI``
     - -1.22
   * - top
     - shift
     - FF
     - setup
     - 922.31
     - 922.31
     - 0.00
     - ``u_cross.req_q`` to ``u_cross.u_req_sync.meta_q``
     - -1.14
   * - top
     - shift
     - FF
     - hold
     - 16.25
     - 16.25
     - 0.00
     - ``u_ingress.in_data_q[45]`` to ``u_ingress.in_data_q[12]/SI``
     - -0.71

Every slack stays positive with the added wires, and the check passed::

   coupling: pass, 16 slacks of lane and top non-negative with the added wires

The lane's worst setup path loses 2.3 ps of its 58.6 ps, and its largest loss
at one endpoint is 10.8 ps, on the ``reg_rvalid`` output, which keeps
424.1 ps. At the top the worst paths lie away from the lanes and do not move.
The hold losses come from the clock nets under the top's wires (the largest
gain is on a clock net), which delay the capturing registers.

Rebuilt layouts
---------------

The memory corner run then changed the lane's flow constraints, and both
levels were rebuilt and signed off again. ``make check-coupling
CHECK_STAGE=routed`` on those layouts, with the sign-off runs' netlists, found
``u_lane4`` still the most covered lane (11,829 um of M6 and 5,923 um of M7)
and passed::

   coupling: bgcal_lane: 16661 nets, 12.795 pF alone, +174.5 fF with the added wires; 771 of 773 nets under them gained +102.0 fF
   coupling: bgcal: 38289 nets, 64.683 pF alone, +167.7 fF with the added wires; 1714 of 1936 nets under them gained +167.0 fF
   coupling: pass, 16 slacks of lane and top non-negative with the added wires

.. list-table::
   :header-rows: 1

   * - level, functional mode
     - setup at SS, alone / with (ps)
     - hold at FF, alone / with (ps)
   * - lane (``u_lane4``)
     - 51.82 / 50.96
     - 15.02 / 15.20
   * - top
     - 65.64 / 65.64
     - 15.42 / 15.42

In the shift mode of the lane the two runs again timed different endpoint
sets (2,669 and 2,766 endpoints), for the reason given below, so the
worst shift-mode setup figures of the two runs compare different paths.

Bad cases
---------

``make check-coupling-case`` ran both cases in ``tests/cases/coupling_bad``,
and the check failed each as it must::

   coupling: FAIL: no top signal wire on M6/M7 lies over any lane, so nothing is added
   coupling: FAIL: bgcal_lane func SS setup slack -43.73 ps with the added wires, u_basis.g_fourth.u_fourth.term[10]$_DFF_P_/QN to u_correct.g_order3.g_order4.u_c4.high_product_q[20]$_DFF_P_/D
   coupling: FAIL, 1 of 8 slacks negative with the added wires

What was not modelled
---------------------

- Switching of the other level's wires. The coupling is grounded, so a wire
  switching against its neighbour, which can double the coupling's effect,
  is not covered. Scaled by two, the lane's worst setup path would lose
  about 4.7 ps, which its 58.6 ps covers. No crosstalk delay or noise
  analysis was run.
- Only ``u_lane4`` was timed at the lane level. The other lanes lie under
  less top wiring. The lane's timing views, which the top reads, were not
  written again with the coupling, so the top's paths through the lanes see
  the lanes' own figures.
- Lane wires below M4 at the top, the top's M8 and M9 grid in the lane, and
  via landings at either level.
- The extractor's figures differ between the two sides of the same crossings.
  The top's M6 wires over ``u_lane4`` add 135.2 fF to the lane's nets, but
  that lane's M5 wires add only 17.0 fF to the top's nets. Each level's
  timing uses its own side's figure.
- In the shift mode OpenSTA passes no rising edge through a clock gate whose
  test enable is held at 1, so only the ungated registers are timed (2,768 of
  5,033 endpoints in the lane, 2,183 of 8,545 at the top). At the top the
  port budgets then count from a register that only the falling edge of
  ``sclk`` reaches (``u_regbus.local_rdata_q[28]`` in the SS run, as
  ``report_arrival`` shows), and the 289 port endpoints of that mode go
  untimed in both runs. An earlier run, with the lanes' M5 wires alone, had
  the added wires move that choice at FF to a register that the rising edge
  reaches, and timed those 289 endpoints too, so the two endpoint sets
  differed there. The check then compares the endpoints timed in both runs
  and reports the difference.
  Later the sessions were changed to hold the scan flops' SE pins at 1 and
  leave the clock gates free, so that every register is timed in the shift
  mode, and they now fail when a register has no clock arrival. On the kit
  update's layouts the shift mode then timed 5,053 endpoints in the lane and
  8,607 at the top, the 289 port endpoints included (setup +6,978.8 ps and
  +788.8 ps at SS, hold +15.3 ps and +15.9 ps at FF).
