Top: routing, GDS and the first whole sign-off
==============================================

The top's first global route (``top-first-route.rst``) overflowed by 61,504
tracks in the spine. This record follows the top from that point to its first
whole sign-off, with the routed lane's views (``LANE_VIEWS`` defaults to
``build/lane/routed_views`` now). Every layout stage of both levels takes one
to three minutes here at eight threads, so each fix below was judged on a full
rebuild.

East-west wiring over the lanes
-------------------------------

The lane used M6 for only 1,487 signal segments against 11,333 on M5, yet its
abstract blocked M6 whole. The lane now routes signals and its clock on M2 to
M5, and the views stage removes the blanket M6 obstruction from the abstract
once the routed DEF shows no signal wire or via on M6
(``scripts/open_abstract_layers.py``, which refuses the earlier lane with
4,206 such shapes). Only the lane's supply straps then stand on M6, and the
top routes east and west over the lanes between them. The lane routed clean on
M2 to M5 and signed off again (see below).

.. list-table::
   :header-rows: 1

   * - top global route
     - overflow
   * - lane abstract blocking M1 to M6
     - 61,504 tracks, all east-west in the spine
   * - lane abstract blocking M1 to M5, with the routed lane's views
     - 162 tracks over the adjusted capacity before repair, 1,125 after, all
       on gcell edges with free tracks (``GRT-9010``); 0.2% of the die above
       100%

Power grid
----------

The first detailed route left 4,590 markers::

   4560  Cut Spacing  V6   (VDD 2240, VSS 2320), all over the south row
     30  Metal Spacing M8 11, M9 19   VDD to VSS

With M6 open, the top's M6 straps ran across the lanes. They fell exactly on
the upright lanes' straps but not on the mirrored ones, and the via arrays of
the two grids met there. The lane's M6 straps now alternate between the rails
every 2.7 um with VDD centred 2.16 um above its south edge, and the top's
follow the same pattern, so that a mirrored lane keeps them too (2 x 2.16 um
plus the 11.88 um spine is three pitches). The M8 and M9 straps, 1.6 um wide,
stood 0.8 um apart where the rules want 1.0 um. The next route had no marker.

Sign-off passes
---------------

The first pass took every check but DRC and mutants
(``--only ... --out build/signoff/bgcal``)::

   FAIL  crossings    3 of 5 items passed
           fail unlisted/func: 83 crossings with no [[crossing]] entry: u_parser.addr_q[9] (cclk) to u_cross.addr_q[9] (sclk) ...
           fail other/srst_n: srst_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 16 ports meet logic with no buffer or pad between: adc_valid, cfg_in_data[0] ...
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.27048 ns (at least 0), crst_n to u_reset.u_crst_sclk.meta_q$_DFF_P_/D
   FAIL  lvs          1 of 3 items passed
           fail gds/cells: 8 cells differ between the GDS and the database: u_lane1 (bgcal_lane) is not at its place in the GDS ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.6189 % (at most 2), 32.3 mV at u_lane3 (169.773, 53.46)
           fail drop/VSS: 4.2953 % (at most 2), 30.1 mV at u_lane3 (169.773, 53.46)

.. list-table::
   :header-rows: 1

   * - check
     - cause
     - fix
   * - crossings
     - the request word and the read data cross between the clocks under
       the four-phase handshake and were not listed; the shift-mode reset
       entry matched nothing, since that mode is not searched
     - both listed as ``qualified`` crossings with their reasons; the
       shift-mode entry removed
   * - electrical
     - the top's ports had no buffer of their own
     - ``BUFx2_ASAP7_75t_R`` on every switching port, as in the lane
   * - slack
     - in the shift mode ``crst_n`` was timed against ``cclk``, whose
       registers are clocked about 250 ps ahead of ``sclk``'s, and it
       reaches the ``sclk`` synchronizer; the flow dropped the resets' hold
     - both resets timed against ``sclk`` in the shift mode, and the flow
       times their hold as that mode does
   * - lvs
     - the DEF reader turned each mirrored lane about its own origin, so the
       GDS had the south row below the die
     - the stream moves each block instance to its DEF location
   * - ir
     - see below
     - M8 and M9 straps 2.0 um wide every 10.8 um (the widest the rules
       allow), M7 pairs every 5.4 um
   * - (found on the way) read data
     - a ``srst_n`` reset in the three ``cclk`` cycles after a read's
       acknowledge cleared the read data that the configuration side was
       about to take, and the read was answered with status 0 and zeros
     - the read data register has no reset (run ``srst_read``, review
       finding R16)

The drop analysis feeds each lane's current into its M6 pins at the lane's
centre line: the largest currents inside a lane ran along M6 from the nearest
M7 straps to x = 169.773 um, the centre of lane 3. With the lane's power
alone the lanes read 15.6 mV while the top's cells beside them read 4.6 mV.
With M8 and M9 strengthened the drop was 2.29% (VDD) and 2.47% (VSS), still at
the lanes. M7 pairs every 5.4 um bring M7 within 2.7 um of any point of an M6
strap, and the next pass was within 2%. A lane draws its current all along
its straps, so the figure at the lanes is pessimistic, and the lane's own
drop (0.82% in its own run) adds to it in ``scripts/ir_combined.py``.

The second pass failed only two checks: the bench had 16 runs where the
command takes 12 (the bench now runs lists such as ``+test=srst,srst_packet,srst_read``
in one simulation), and the resets' new functional input delay lacked
``-max``. That input delay was then withdrawn (see flat timing).

Flat timing
-----------

``make check-flat-timing CHECK_STAGE=routed`` read the second pass's netlists
and parasitics of both levels (four sessions, about 12 minutes). Every item
passed::

   func SS  setup into the lanes 476.2 ps (registers), out of the lanes 512.0 ps (registers), 81.6 ps to scan_out[21]
   func FF  hold into the lanes 55.0 ps (registers), 37.7 ps from scan_in[15]; out of the lanes 41.2 ps
   func SS  sclk skew 31.5 ps over 21,759 registers (3,639 top, 18,120 in lanes), at most 100 ps
   func FF  sclk skew 27.6 ps
   shift    setup 9,431 ps and more, hold 41.2 ps and more, skew 30.1 ps (SS) and 20.6 ps (FF)

Against each level's own sign-off, the worst register paths across the
boundary keep over 400 ps of setup and 41 ps of hold, while the lane's own
worst is +54.6 ps setup and +13.1 ps hold inside it. The worst path of all
read -65.2 ps: ``srst_n`` into the reset bypass, whose 1 ns bound the new
input delay had moved to start at the registers' mean clock arrival. The
functional mode went back to an unclocked, bounded reset.

On the final layouts of both levels (commit ``67600b4``, after the second
whole runs) flat timing passed again, and its worst paths of all equal the
levels' own sign-off figures: setup +49.2 ps (the top's) and hold +13.6 ps
(inside a lane, the lane's)::

   func SS  setup into the lanes 490.4 ps (registers), out of the lanes 538.8 ps (registers), 92.1 ps to scan_out[4]
   func FF  hold into the lanes 65.5 ps (registers), 52.0 ps from scan_in[15]; out of the lanes 42.2 ps
   func SS  sclk skew 60.2 ps over 21,759 registers, at most 100 ps
   func FF  sclk skew 42.5 ps
   shift    skew 31.8 ps (SS) and 23.2 ps (FF)

Clock tree
----------

The tree builder balanced the lanes' clock pins by the insertion delay of
their timing views, and its upper levels run along the spine, from the root
at the west edge::

   clkbuf_0_sclk      BUFx16f  at (0.648, 112.05)
     clkbuf_1_0_0_sclk  BUFx12f  at (99.576, 113.4)
       clkbuf_2_0_0_sclk  BUFx16f  at (179.928, 114.75)
         clkbuf_3_0_0_sclk  BUFx12f  at (85.914, 107.46)
         clkbuf_3_1_0_sclk  BUFx12f  at (255.906, 111.78)

The spine lies between y = 106.92 and 118.80 um.

Whole runs
----------

The first whole run (``--record``, commit ``5da4faa``) passed every check but
DRC::

   FAIL  drc          3 of 4 items passed
           fail rule/M4.S.2: 12 of 'Min. horizontal spacing between M4 : 40nm' at (231.21, 188.36) in bgcal, (231.24, 188.36) in bgcal, (231.21, 190.66) in bgcal and 9 more; stock blocks have none
           note: the deck ran on 189 of the die's 943 windows; --seed draws others

The markers lie inside lanes 4 and 3, 2.3 um apart along the west
accumulator bank's pin edge. The lane's VSS M5 strap ran over that edge, and
its via onto the memory's M4 supply pin landed 32 nm from the signal pins'
wires. The memories have no layout of their own here, so nothing fills that
gap. The lane's sign-off had sampled other windows. The lane's M5 straps now
stand clear of every memory pin edge (``doc/floorplan.rst``), the lane signed
off again (``runs/lane-first-signoff.rst``), and the second whole run of the
top, on commit ``67600b4``, ended::

   PASS  drc          3 of 3 items passed
           note: the deck ran on 189 of the die's 943 windows; --seed draws others
           note: 191035 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS bgcal: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - flow, ``17_final`` report
     - sign-off
   * - setup slack, SS
     - +43.8 ps
     - +49.2 ps
   * - hold slack, FF
     - +14.7 ps
     - +14.5 ps (both modes)
   * - clock latency at the top's registers, SS
     - mean 376.5 ps (``sclk`` and ``cclk`` registers together)
     - 386 ps, skew 49.6 ps
   * - static IR drop
     - not computed
     - 1.92% (limit 2%)
   * - power at TT
     - not computed
     - 239.1 mW, the lanes at 28.75 mW each from their own run
   * - coverage, lines and branches
     - not measured
     - 99.2% and 97.9%
   * - mutants killed, all and control
     - not measured
     - 96.7% and 90.0% (survivors 13, 98 and 104, as in ``tb/README.rst``)
   * - placed cells, cell area
     - 36,577, 4,600 um2
     - 36,577, 4,600 um2

Like the lane's, the top's DRC judges a sample of windows (189 of 943), so a
pass does not prove every window clean. What went unchecked: the rest of the
windows, coupling between the top's M6 wires and the lanes' M5 wires under
them (each level is extracted alone), and the memories' insides, which have
no layout.
