Releases 1.2 and 2.1: the configuration port's reset
=====================================================

Releases 1.1 and 2.0 drove ``cfg_in_ready`` and ``cfg_out_valid`` straight
from parser registers that the synchronized ``crst_n`` reaches on the third
``cclk`` edge after the fall at the earliest. A pulse low on exactly two
``cclk`` edges (5 ns, and most phases up to 7.5 ns) rises before that edge,
so the registers still showed their values from before the reset on the first
edge after the rise, and a word moved there. With the parser idle, a read
header was taken on that edge, lost in the reset, and never answered. With a
response held back by ``cfg_out_ready``, its waiting word was sent on that
edge, ahead of the next request's two words, and the host stayed one word out
of step. The bench's ``crst_ready`` run passed on the fault: its pulses were
four cycles or longer, and it counted a word on the third edge after the fall
as one from before the reset.

The mend ANDs both outputs with the parser's synchronized reset
(``eco/release_1_2/rtl.patch``). It is taken as a functional ECO on the
routed top of each delivered release, release 1.1 (giving 1.2) and release
2.0 (giving 2.1). The lanes' RTL does not change, so each keeps its lanes.
``make release-1.2`` and ``make release-2.1`` run the stages below on 15
cores at 8 threads.

The test
--------

The bench patch adds the run ``crst_pulse`` (24 rounds): 5 ns pulses falling
0.02 to 0.3 ns after a rising ``cclk`` edge, and 7.4 ns pulses, with the
parser idle and with a ``GAIN_ACC`` response of lane 3 held at its first or
its second word. It checks both streams on every edge from the third after
the fall to the second after the rise, that the header is answered with
status 0 and the register's value, and that the next response is the next
request's own two words. ``crst_ready`` now counts a word on the third edge
after the fall as after the reset, and its window ends on the second edge
after the rise, as the interface description gives it.

On release 1.1's RTL with the patched bench (simulator, ``+test=crst,
crst_ready,crst_stale,crst_pulse``), every ``crst_pulse`` round failed, and
``crst_ready`` failed 9 of its 75 rounds::

    crst_pulse round 0: cfg_in_ready 1 on edge 3 after crst_n fell (edge 1 after it rose), header 23000401 moved
    crst_pulse round 0: 0 of 2 response words to 23000401, taken on edge 3 after crst_n fell, within 200 cclk cycles
    crst_pulse round 6: response word 23000401 moved on edge 3 after crst_n fell, before the header was taken, a word of the cut response
    crst_ready round 7: response word 0 after the reset 27000406, expected 25000406
    BENCH FAIL

RTL copies that gated only ``cfg_in_ready``, or only ``cfg_out_valid``,
failed the rounds of the other stream. With the mend, the entry passes on
release 1.2 at 1.0 ns and on release 2.1 at 0.833 ns, in the simulator and in
Verilator, and every other bench entry of both design files passes too (the
top's twelve took 13.7 s and 14.1 s in Verilator).

The patch
---------

Equivalence checking of each released top's synthesized netlist against the
mended one names the changed points. No register changes; two outputs do::

    eco points: output cfg_in_ready
    eco points: output cfg_out_valid

``scripts/functional_eco.py`` copies each output's cone, back to the
registers and ports, and the patch stage (``flow/release_1_2/patch.tcl``
around release 1.1's stage) joins it at the input of the port's own buffer,
which stays beside its pin. The cone reaches back through the configuration
reset's scan bypass to its synchronizer, so the patch holds a second copy of
that bypass (an ``AO22x2``, as the original). Two inverters of the released
layout were reused.

The first build of release 2.1 let the stage's repairs run over the whole top.
They added 5 buffers for long wires and for nets into the lanes, 19 hold
buffers where endpoints met hold by a narrow margin and 10 resizes, none of
them on the patch's paths, and the top's worst setup in the flow's report
went from +16.9 to -7.7 ps (an ICG enable in ``u_spine0``, through a new
``max_length`` buffer of 92 ps). Release 1.2's first build likewise added 4
hold buffers on scan inputs elsewhere in the top. The stage now holds every
cell and net that the patch neither added nor joined while it repairs
(``eco_fence``), so the repairs can touch only the patch's own paths:

.. list-table::
   :header-rows: 1

   * - level
     - cells added
     - removed
     - resized
     - nets routed again
     - flow's worst setup at SS, before and after
   * - release 1.2 top
     - 5 (2 reused)
     - 0
     - 0
     - 11
     - +33.6 ps, +33.6 ps
   * - release 2.1 top
     - 4 (3 reused)
     - 0
     - 0
     - 9
     - +16.9 ps, +16.9 ps

The router left no marker and no antenna violation at either. Release 1.1
rebuilt from the changed stage script gave byte-identical DEF and netlists at
both levels.

Proofs
------

``make release-1.2-equiv`` and ``make release-2.1-equiv`` prove each level's
netlist equal to the release's RTL: the tops' patched ``final.v`` (9 s and
11 s) and the kept lanes (release 1.1's and release 2.0's) against the new
copies of the lane's RTL, all EQUIVALENT. Release 1.1's top netlist against
release 1.2's RTL ends NOT-EQUIVALENT, with ``output2345`` (the buffer of
``cfg_in_ready``) and ``u_parser.out_valid_q`` as suspects.

Continuous integration
----------------------

CI now runs the sign-off command's early run on both levels of releases 1.1,
2.0, 1.2 and 2.1, each on its synthesized netlist (``make ci-early``), eight
runs four at a time, about 4 minutes with a whole sign-off running beside
them. With the grade's ``sclk`` period written as 1000 ps in a copy of
``constraints/bgcal_g12/func.sdc``, and a false path to a pin that does not
exist added to ``constraints/bgcal_lane_g12/func.sdc``, ``bgcal_g12`` failed
``sdc`` and ``bgcal_lane_g12`` failed ``sdc`` and ``exceptions``, and the
target failed.

Sign-off
--------

The whole sign-off of all four levels ran one at a time, first with
``--record`` and then with ``--release`` (into folders of their own, ending
in ``_release``). The tops and release 2.1's lane ran with ``--record`` on the
sources of commit ``5e1a8bf``. Release 1.2's lane ran just before it, with
the same lane configuration and the bench patch before the ``crst_ready``
window was corrected, which the lane's entries do not run. The first lane
run had ended in SIGNOFF FAIL on two errors of its configuration: ``frozen``
refuses a start layout that is the final layout itself, and ``record`` had
no row yet. The kept lanes are now held to the layouts that they were taken
on, as in releases 1.1 and 2.0. The runs with ``--release`` read the
sources of commit ``fd92bf2``, which adds the record rows to those of
``5e1a8bf``.

.. list-table::
   :header-rows: 1

   * - level
     - ``--record``
     - ``--release``
     - setup
     - hold
     - power
     - IR drop, worst rail
   * - ``bgcal_lane_1_2``
     - PASS (8 min)
     - PASS (8 min)
     - +44.2 ps
     - +13.8 ps
     - 28.8 mW
     - 0.87%
   * - ``bgcal_1_2``
     - PASS (24 min)
     - PASS (20 min)
     - +60.0 ps
     - +15.4 ps
     - 239.6 mW
     - 1.92%
   * - ``bgcal_lane_2_1``
     - PASS (8 min)
     - PASS (8 min)
     - +41.5 ps
     - +14.3 ps
     - 34.6 mW
     - 0.47%
   * - ``bgcal_2_1``
     - PASS (22 min)
     - PASS (17 min)
     - +27.0 ps
     - +14.8 ps
     - 288.3 mW
     - 1.65%

The last lines of the four runs with ``--release``, and some of release
2.1's top::

    SIGNOFF PASS bgcal_lane_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bgcal_1_2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS bgcal_lane_2_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bgcal_2_1: 31 passed; not applicable: antenna, rebuilt, faults

    PASS  equiv        6 of 6 items passed, 120 s
    PASS  frozen       4 of 4 items passed, 197 s
    PASS  slack        36 of 36 items passed, 228 s
    PASS  lvs          7 of 7 items passed, 518 s
    PASS  ir           2 of 2 items passed, 862 s
    PASS  drc          3 of 3 items passed, 1032 s

Every figure equals that of the release mended, but the top 2.1 hold slack,
which was +13.9 ps at release 2.0. The top's mutant draw left release 1.1's
two control survivors (``settle_q - 1`` bit 0 and ``valid_l2`` in coefficient
bank 0's read enable), argued in the bench notes.

``make checks CHECK_STAGE=release_1_2`` passed: scan shift through 4 and 35
chains, the four-state reset check on the RTL and the netlists, the layout
targets as at release 1.1, flat timing in both modes (26.9 ps of ``sclk``
skew, worst +44.2 ps setup and +14.3 ps hold), combined drop VDD 2.66% and
VSS 2.73%, memory paths at the scaled corners (+93.1 ps and +20.8 ps),
coupling (no slack negative), and the ECO's conditions: 5 of 36,232 top
instances changed without filler, decap and tap cells (22 of 727,629 with
them), none in the lane, no banned cell, pins, pin order, outlines, memories
and lane places unchanged, every flop on a chain, and latency 16 and update
latency 8 at both levels, as in the bench of release 1.1's configurations,
which was run alone for this comparison (``--only lock,design,bench``, as
``make ci-function`` runs it; the ECO's conditions were run again on those
reports when the checks read them from there, with the same result).

``make checks CHECK_STAGE=release_2_1`` passed with release 2.0's figures:
the targets (SLVT 11.8% and 22.9%, hold buffers 4.33% and 3.52%, utilization
54.0%, channels 5.96 to 6.01 um and 11.88 um), flat timing (39.0 ps of skew,
worst +27.0 ps setup and +14.3 ps hold in the functional mode, +609.8 ps and
+13.8 ps in the shift mode, against +9.0 ps of shift hold at release 2.0),
combined drop VDD 2.125% and VSS 2.005%, memory paths (+44.0 ps and +18.7 ps,
finding G4's path +50.7 ps), coupling (no slack negative), and the ECO's
conditions: 4 of 35,424 top instances changed without filler, decap and tap
cells (20 of 725,961 with them), none in the lane, and the rest as for
release 1.2, against release 2.0's bench runs.

From a clean clone of commit ``3ad9e3a``, with an empty build folder,
``make release-2.1-signoff`` rebuilt releases 1.0, 1.1 and 2.0 and the patch,
proved both levels, signed off the lane and the top (SIGNOFF PASS, the record
check included), ran the bench of release 2.0's configurations and passed
``make checks CHECK_STAGE=release_2_1``, in 67 minutes on 15 cores at 8
threads. Release 2.1's top ``final.def`` and release 2.0's lane
``17_final.def`` came out byte for byte as in the recorded runs. Likewise,
from a clean clone of commit ``b79558d``, ``make release-1.2-signoff`` passed
in 62 minutes, with release 1.2's top and release 1.1's lane byte for byte as
recorded.

Not run
-------

* DRC beyond the default draw of windows at each level.
* A ``crst_n`` fall nearer a ``cclk`` edge than 0.02 ns, where the
  synchronizer may take it one edge later; the simulators resolve it on the
  next edge.
