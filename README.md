# Bluefin-BGCAL

Bluefin-BGCAL is the nonlinearity and mismatch calibration engine of an 8 GS/s
time-interleaved RF-sampling ADC, implemented on ASAP7 for a 1.0 GHz sample
clock. Each cycle it takes eight 12-bit samples, corrects each phase with
per-phase offset, gain and polynomial coefficients, a 256-entry residual table
and a skew equalizer, and returns eight 14-bit samples 16 cycles later, with no
stall. Sign-error LMS updaters adapt the coefficients against the replica of a
calibration tone, which a numerically controlled waveguide oscillator locks to
lane 0's raw samples. One lane partition, `bgcal_lane`, is hardened once and
placed eight times inside the top level, `bgcal`, with 32 memories in all.
Releases 2.0 and 2.1 are the same block for a 1.2 GHz sample clock
(9.6 GS/s), in the same footprint.

![The routed top level](doc/images/bgcal_routed.png)

The picture shows the routed top of release 1.2
(`doc/images/bgcal_routed.png`, drawn by `scripts/layout_picture.tcl` from
`build/release_1_2/top/final.def`): lanes 0, 2, 4 and
6 in the north row, the mirrored lanes 1, 3, 5 and 7 in the south row, the
spine between them, the west strip (ingress, tone loop) and the east strip
(egress, error path, estimator, configuration), under the M7, M8 and M9 grid.
The routed lane is in `doc/images/bgcal_lane_routed.png`.

**Status: releases 1.2 and 2.1, signed off.** They are releases 1.1 and 2.0
with the configuration port mended: `cfg_in_ready` and `cfg_out_valid` are
held low while the parser's synchronized reset is asserted, so that no word
moves after a `crst_n` pulse of two `cclk` cycles (see Releases 1.2 and 2.1
below). Each was taken as a functional ECO on the routed top of the release
that it mends and keeps that release's lanes. Both levels of both releases
end the whole sign-off in SIGNOFF PASS, first with `--record` and then with
`--release` (the runs with `--record` on the sources of commit `5e1a8bf`,
those with `--release` on commit `fd92bf2`, which adds their record rows;
`runs/release-1.2-2.1-eco.rst` says which run read what). Releases 1.1 and 2.0,
described next, are the layouts that the mend was taken on; every figure of
theirs below holds for releases 1.2 and 2.1 too, except where the table of
Releases 1.2 and 2.1 gives another.

**Release 2.0**, the 1.2 GHz grade, ended the whole sign-off of both levels
in SIGNOFF PASS with `--record` and then with `--release` on the sources of
commit `434b5bb` (see Release 2.0 below).

**Release 1.1.** Release 1.1 maps the output -8192 to
-8191, adds the clip flag `CLIPPED` (`LANE_STATUS` bit 2) and reads `ID` as
0x4243_0002. It was taken as a functional ECO on the released layouts of
release 1.0 at both levels, and both levels end their whole sign-off with
SIGNOFF PASS on the sources of commit `01cb555`, first with `--record` and
then with `--release` (`runs/release-1.1-eco.rst`). Equivalence checking
proves both patched netlists equal to the patched RTL, and the project's own
checks and the ECO's conditions pass on the release 1.1 layouts. Release 1.0
(the kit update's layouts) still builds from the same sources, and its two
configurations ended their whole sign-off in SIGNOFF PASS again on the
sources of commit `d72681c`, whose release 1.0 inputs are those of
`01cb555`; so did the first configurations on the layouts before the kit
update, on commit `c86d4b9`. On a replaced machine, with every layout
rebuilt from the committed sources, release 1.1's and release 1.0's four
configurations ended whole runs in SIGNOFF PASS again on the sources of
commit `b0abbdf`, release 1.1's with its recorded figures unchanged, and
`make checks CHECK_STAGE=release_1_1` passed with the figures below.

## Releases 1.2 and 2.1

Releases 1.1 and 2.0 drove `cfg_in_ready` and `cfg_out_valid` straight from
parser registers that the synchronized `crst_n` reaches on the third `cclk`
edge after the fall. After a pulse low on exactly two edges, a word could
still move on the first edge after the rise: a header that was never
answered, or a word of the discarded response. Releases 1.2 and 2.1 AND both
outputs with the parser's synchronized reset (`eco/release_1_2/`); nothing
else changes, `ID` included. The bench patch adds the run `crst_pulse`, which
fails every round on release 1.1's RTL and passes on both releases, and
`crst_ready` now holds the interface's window exactly.

`make release-1.2` and `make release-2.1` (`mend.mk`) take the change as a
functional ECO on the routed tops of releases 1.1 and 2.0: the two changed
outputs from an equivalence run of the released netlist against the mended
one, their cones copied into the routed top and joined at the ports' own
buffers, repairs held to the patch's own cells and nets, and only the
touched nets routed again (`runs/release-1.2-2.1-eco.rst`). The lanes are
those of releases 1.1 and 2.0, proved equal to the new copy of the lane's
RTL. Figures come from the whole sign-off runs with `--record` (commit
`5e1a8bf`, `runs/signoff.csv`) and from `make checks
CHECK_STAGE=release_1_2` and `CHECK_STAGE=release_2_1`.

| target | limit | release 1.2 | release 2.1 | source |
|---|---|---|---|---|
| whole sign-off, both levels | SIGNOFF PASS | PASS with `--record` and with `--release` | the same | four runs each |
| sample clock, lane | 1.0 GHz; 1.2 GHz in 2.1, at SS | +44.2 ps setup, +13.8 ps hold | +41.5 ps, +14.3 ps | lane sign-off |
| sample clock, top | the same | +60.0 ps setup, +15.4 ps hold | +27.0 ps, +14.8 ps | top sign-off |
| throughput | 8 GS/s; 9.6 GS/s | 8.0 GS/s | 9.604 GS/s | sign-off bench |
| latency, update latency | 16 and 8 cycles, as before the mend | 16 and 8 | 16 and 8 | sign-off bench, goals |
| cells changed by the mend | at most 1% of each level | top 5 of 36,232 (0.014%), 22 of 727,629 with fill; lane none | top 4 of 35,424 (0.011%), 20 of 725,961 with fill; lane none | `scripts/eco_conditions.py` |
| pins, pin order, outlines, memories, lane places | unchanged | unchanged | unchanged | `scripts/eco_conditions.py`, `frozen` |
| equivalence with the release's RTL | EQUIVALENT | both levels | both levels | `make release-1.2-equiv`, `release-2.1-equiv` |
| power at TT | none | lane 28.8 mW, top with lanes 239.6 mW | 34.6 mW, 288.3 mW | both sign-offs |
| static IR drop | 1% lane, 2% top, 3% together | 0.87%, 1.92%, together VDD 2.66% and VSS 2.73% | 0.473%, 1.652%, together VDD 2.125% and VSS 2.005% | both sign-offs, `scripts/ir_combined.py` |
| sample-clock skew, flat | at most 100 ps | 26.9 ps; worst flat paths +44.2 ps setup, +14.3 ps hold | 39.0 ps; worst flat paths +27.0 ps setup, +14.3 ps hold | `scripts/flat_timing.tcl` |
| scan chains | full scan, shift at 100 MHz | 4 and 35 chains shift through | the same | `scripts/scan_shift.py` |
| reset | no control output unknown after reset | none, RTL and netlists | none | `tools/reset_x.mk` |
| memory paths at scaled corners | own check | worst +93.1 ps setup, +20.8 ps hold | worst +44.0 ps setup, +18.7 ps hold; finding G4's path +50.7 ps | `scripts/memory_corners.py` |
| mutants, coverage | the specification's limits | lane 29 of 30 and 20 of 20, top 30 of 30 and 18 of 20 (release 1.1's survivors); lines 99.5% and 99.4% | the same | both sign-offs |

The other figures are those of releases 1.1 and 2.0 below. On the mended
layouts the project's target check gave the same SLVT shares, utilization,
channels, hold buffers and routing layers, and the sign-off found no judged
DRC marker in its sampled windows and clean LVS at every level.

## Targets and results, release 1.1

Figures come from the whole sign-off runs of release 1.1
(`signoff/bgcal_lane_1_1.toml` and `signoff/bgcal_1_1.toml`, with `--record`,
commit `01cb555`, `runs/release-1.1-eco.rst`) and from the project's own
checks on the release 1.1 layouts (`make checks CHECK_STAGE=release_1_1`).
Slacks are at SS with 5% OCV for setup and at FF for hold, with parasitics
extracted by the kit update's rules. Figures that rest on the memories'
typical-only views or on the lane's abstract at the top are estimates.

| target | limit | measured, release 1.1 | source |
|---|---|---|---|
| sample clock, lane | 1.0 GHz at SS | +44.2 ps setup, +13.8 ps hold, both modes and corners | lane sign-off |
| sample clock, top | 1.0 GHz at SS | +60.0 ps setup, +15.4 ps hold, both modes and corners | top sign-off |
| configuration clock | 400 MHz, asynchronous | +708.2 ps setup at SS, +15.4 ps hold at FF (own paths, below) | top sign-off |
| throughput | 8 GS/s | 8.0 GS/s | sign-off bench, both levels |
| latency, sample to output | at most 19 cycles, equal for all lanes and modes | 16 cycles on every lane and run, as at release 1.0 | sign-off bench, goals |
| update latency | at most 18 cycles | 8 cycles, as at release 1.0 | sign-off bench, goals |
| SLVT share | at most 32% per level | lane 7.5%, top 9.1% | `scripts/check_targets.py` |
| lane utilization | 53% | 53.3% | lane sign-off |
| outline | goals of 8,200 and 92,000 um2 | 8,128.5 and 91,575 um2, as at release 1.0 | both sign-offs |
| top channels | at most 12 um | columns 5.96 to 6.01 um, spine 11.88 um | `scripts/check_targets.py` |
| sample-clock skew | at most 100 ps through the hierarchy | 26.9 ps over 21,767 registers (flat, SS, functional mode); worst flat paths +44.2 ps setup, +14.3 ps hold | `scripts/flat_timing.tcl` |
| hold buffers | under 8% of cell area | lane 3.50%, top 2.73% | `scripts/check_targets.py` |
| static IR drop | at most 3% (1% lane, 2% top) | lane 0.87%, top 1.92%, together VDD 2.66%, VSS 2.73% | both sign-offs, `scripts/ir_combined.py` |
| routing layers | lane M1-M6, top M1-M7, M8-M9 power | lane signals on M2-M5, top on M2-M7, M8-M9 supply only | `scripts/check_targets.py` |
| scan chains | full scan, shift at 100 MHz | 4 and 35 chains shift through | `scripts/scan_shift.py`, release 1.1 netlists |
| reset | no control output unknown after reset | none, RTL and release 1.1 netlists | `tools/reset_x.mk` |
| DRC, LVS | no error class beyond a stock block's | no judged DRC marker in the sampled windows, LVS clean at both levels | both sign-offs |
| memory paths at scaled corners | own check | worst +93.1 ps setup, +20.8 ps hold | `scripts/memory_corners.py` |
| coupling between the levels | own check | lane setup 46.84 to 45.91 ps, top unchanged | `scripts/coupling.py` |

The configuration clock and the scan shift mode, by corner, from the top's
release 1.1 run (worst slack of each clock's own paths, from the run's
`setup.rpt` and `hold.rpt`, in ps):

| mode | corner | `cclk` setup | `cclk` hold | `sclk` setup | `sclk` hold | crossings (max delay) |
|---|---|---|---|---|---|---|
| functional | SS | +708.2 | +39.5 | +60.0 | +42.0 | +193.9 |
| functional | TT | +910.7 | +27.0 | +200.2 | +27.2 | +445.4 |
| functional | FF | +1019.2 | +15.4 | +269.0 | +15.9 | +584.3 |
| scan shift | SS | +5730.9 | +39.5 | +6034.1 | +42.0 | +788.7 |
| scan shift | TT | +6247.8 | +27.0 | +6456.6 | +27.2 | +862.4 |
| scan shift | FF | +6536.7 | +15.4 | +6686.6 | +15.5 | +900.7 |

In the scan shift mode both clocks run at 100 MHz. The lane has `sclk` only;
its scan shift mode has +7,128.4 ps of setup at SS and +13.8 ps of hold at FF.
The sign-off times every register in both modes (lane 2,269 of 2,269, top
3,789 of 3,789). The project's own timing sessions now do too: they hold the
scan flops' SE pins at 1 and leave the clock gates free, and they fail when
any register has no clock arrival. Flat across the hierarchy, on the release
1.1 layouts:

| mode | setup at SS, endpoints | worst setup | hold at FF, endpoints | worst hold |
|---|---|---|---|---|
| functional | 47,649 | +44.2 ps | 47,558 | +14.3 ps |
| scan shift | 47,871 | +788.7 ps | 47,788 | +13.3 ps |

## Release 1.1

The change is in `eco/release_1_1/` as patches to the RTL, the model, the
testbench and the tests, which make applies to a copy under `build/`, so
`rtl/`, `model/`, `tb/` and `tests/` stay at release 1.0. `make release-1.1`
takes it on the kit update's routed databases of both levels with scripted
stages (`flow/release_1_1/`): synthesis of the patched RTL with the kit
update's usable set, the changed registers from an equivalence run of the
released netlist against the patched one, the changed registers' cones copied
into the released database (kept cells of the same function reused), dead
gates swept, the new flop made a scan flop and stitched beside the nearest
flop of its clock, placement with every released cell locked, repair in both
modes, routing of the touched nets alone, fill, and the views with the kit
update's parasitics. The lane took 63 cells and lost 8; the top took 11, lost
8 and resized 1. `make release-1.1-equiv` proves both levels' netlists equal
to the patched RTL (EQUIVALENT, no undecided point).

The ECO's conditions, from `make check-eco-1-1`, against the kit update's
layouts:

| condition | result |
|---|---|
| at most 1% of each level's instances changed | lane 354 of 130,481 (0.271%), top 98 of 727,625 (0.013%), every instance counted; without filler, decap and tap cells lane 71 of 14,758 (0.481%), top 20 of 36,229 (0.055%) |
| zero banned instances at every level | 0 in the lane, 0 at the top, 0 + 8 x 0 with the lanes |
| memories, lanes, pins, pin order and outlines unchanged | 32 memories, 8 lanes, 152 lane pins, 354 top pins, pin order on every edge and both dies unchanged |
| every flop a scan flop on a chain, every chain shifting | lane 2,266 scan flops on 4 chains, top 3,781 on its own 3 and the lanes' 32; all 35 chains shift |
| latency and update latency unchanged | 16 and 8 cycles at both levels |

## Release 2.0, the 1.2 GHz grade

Release 2.0 runs `sclk` at 0.833 ns for converters of 9.6 GS/s. It is
release 1.1's RTL, function, ports, signal pins, pin order and outlines,
built anew at both levels on the kit update's usable set and extraction
rules (`g12.mk`, `g12/`, `constraints/*_g12/`, `flow/g12/`, the settings,
floorplans and grids `flow/*/*_g12.tcl`), with sign-off configurations of its
own, `signoff/bgcal_lane_g12.toml` and `signoff/bgcal_g12.toml`, which
include the specification's locked limits of the grade. Its bench is the
locked release 1.1 bench with one patch (`g12/tb.patch`) that replaces only
the assumption that two `cclk` periods are five `sclk` periods and runs `sclk`
at exactly 0.833 ns; the patched bench also passes release 1.1 at 1.0 GHz
(`make -f tools/bench.mk g12-bench-1ghz`, 24 of 24 runs). No RTL change was
needed: every timing report of the grade closed on release 1.1's RTL. The
budgets are derived in the specification's section "Release 2.0, the 1.2 GHz
grade" and the grids in the floorplan's; the runs are in
`runs/grade-first-build.rst`, `runs/grade-power-grids.rst` and
`runs/grade-signoff.rst`.

![The routed top of release 2.0](doc/images/bgcal_g12_routed.png)

The picture is the routed top of release 2.1, which differs from release
2.0's by the four cells of the mend (`doc/images/bgcal_g12_routed.png`, and
the lane of both in `doc/images/bgcal_lane_g12_routed.png`, drawn by
`scripts/layout_picture.tcl` from `build/release_2_1/top/final.def` and
`build/g12/lane/17_final.def`).

Figures come from the whole sign-off runs of the grade with `--record`
(commit `434b5bb`, `runs/signoff.csv`) and from
`make checks CHECK_STAGE=g12` on the same layouts; both levels then ended a
whole run with `--release` in SIGNOFF PASS on the same sources.

| target | limit | measured, release 2.0 | source |
|---|---|---|---|
| sample clock, lane | 1.2 GHz (0.833 ns) at SS | +41.5 ps setup, +14.3 ps hold, both modes and corners | lane sign-off |
| sample clock, top | 1.2 GHz (0.833 ns) at SS | +27.0 ps setup (tone loop), +13.9 ps hold | top sign-off |
| `adc_*`, `dfe_*` ports | 450 ps in and 400 ps out, absolute | met within 353 and 403 ps | top sign-off (`sdc`, `slack`) |
| configuration clock | 400 MHz, asynchronous | met; crossings bounded to 0.833 ns | top sign-off |
| throughput | 9.6 GS/s | 9.604 GS/s | sign-off bench, both levels |
| latency, sample to output | 16 cycles, as release 1.1 (limit 19) | 16 on every lane and run | sign-off bench, goals |
| update latency | 8 cycles, as release 1.1 (limit 18) | 8 | sign-off bench, goals |
| pins, pin order, outline | those of release 1.1 | unchanged at both levels | `frozen` against release 1.1's DEF |
| SLVT share | at most 32% per level | lane 11.8%, top 22.9% | `scripts/check_targets.py` |
| lane utilization | 53% within 3 points | 54.0% | `scripts/check_targets.py` |
| top channels | at most 12 um | columns 5.96 to 6.01 um, spine 11.88 um | `scripts/check_targets.py` |
| hold buffers | under 8% of cell area | lane 4.33%, top 3.52% | `scripts/check_targets.py` |
| static IR drop, grade's power | 1% lane, 2% top, 3% together | lane 0.473% and 0.453%, top 1.652% and 1.553%, together 2.125% (VDD) and 2.005% (VSS) | both sign-offs, `scripts/ir_combined.py` |
| power | none | lane 34.6 mW, top with its lanes 288.3 mW, at TT on the workload | both sign-offs |
| routing layers | lane M1-M6, top M1-M7, M8-M9 power | lane signals on M1-M5, top on M1-M7, M8-M9 supply only | `scripts/check_targets.py` |
| scan chains | full scan, shift at 100 MHz | 4 and 35 chains shift through | `scripts/scan_shift.py` |
| mutants, coverage | the specification's limits | lane 29 of 30 and 20 of 20, top 30 of 30 and 18 of 20 (the survivors are release 1.1's, argued in `tb/README.rst` and its release 1.1 patch); lines 99.5% and 99.4% | both sign-offs |
| DRC, LVS | no error class beyond a stock block's | no judged marker in the sampled windows (36 of 88, 189 of 943), LVS clean | both sign-offs |
| reset | no control output unknown after reset | none, RTL and the grade's netlists | `tools/reset_x.mk` |
| sample-clock skew | at most 100 ps through the hierarchy | 39.0 ps over 21,767 registers (flat, SS, functional mode); worst flat paths +27.0 ps setup and +14.3 ps hold (functional), +609.8 ps and +9.0 ps (scan shift) | `scripts/flat_timing.tcl` |
| memory paths at scaled corners | own check | worst +44.0 ps setup (accumulator bank A's read data) and +18.7 ps hold (a coefficient bank's read address) at the scaled corners; the path of finding G4, bank B's read into the update, +50.7 ps | `scripts/memory_corners.py` |
| coupling between the levels | own check | lane setup 43.42 to 43.11 ps, top unchanged, no slack negative | `scripts/coupling.py` |

## The kit update

The kit's late release barred 77 cells (65 fractional-drive SLVT cells and
the 12 hold buffers) and raised extracted capacitance by 12% on M1 to M3 and
8% on M4 to M7. `make kit-update` derives it from the installed kit, and
`make eco` takes it on the routed databases of both levels with scripted
stages (`flow/eco/`), swapping banned cells one for one, repairing on the
scaled wires with every other cell locked, and routing only the nets that
changed. The ECO needed no RTL or test patch (`runs/kit-update-eco.rst`).
Its layouts are release 1.0, on which release 1.1 is taken.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model
(`model/`), the RTL at full size with `CORR_ORDER` = 4, frozen at commit
`5da4faa` (later RTL changes name their reason), release 1.1's patches, the
self-checking testbench (release 1.0's nineteen runs and release 1.1's
twenty-one, each in the sign-off command's twelve entries, every surviving
mutant listed in `tb/README.rst` with the run that kills it or the argument
why none does), the constraints for both modes at both levels, the flow from
RTL to GDS at both levels, the kit-update ECO and the release 1.1 functional
ECO of both levels, the whole sign-off of both levels at each stage, the
hand-off views (`make handoff`, `doc/handoff.rst`), and the project's own
checks (scan shift, four-state reset, layout targets, combined IR drop, flat
timing in both modes, memory corners, coupling between the levels, the ECO
conditions of both ECOs, the kit update's wire test), each seen to fail on a
bad case. The review cases, release 1.1's C1 to C5 among them, are in
`doc/design_review.rst`. Release 2.0 is closed as well: its budgets, grids,
bench patch, constraints, flow and views, the whole sign-off of both levels
with `--record` and `--release`, and the project's checks on its layouts,
with the review's findings G1 to G5 in `doc/design_review.rst`. Releases
1.2 and 2.1 are closed: the configuration port's mend and its bench run, the
functional ECO of both tops with its proofs, the whole sign-off of all four
levels with `--record` and `--release`, the project's checks with the ECO's
conditions on their layouts, and CI's early sign-off of every release's
constraints.

Open: DRC beyond the sampled windows, and mutants that no run kills. The deck
judges a sample of windows at each level (36 of the lane's 88 and 189 of the
top's 943 in each whole run). On release 1.0's lane seven further draws
(`--seed` 1 to 7) found no judged marker, and the eight draws together covered
62 of its 88 windows; the top's further draws `--seed 1` to `--seed 5` also
passed, and its six draws covered 455 of its 943 windows. Release 1.1 had the
default draw and further draws (lane `--seed` 1 to 3, top `--seed` 1 and 2),
all with no judged marker; the windows they covered together were not
counted. The memories are typical-only models without
layout, so their timing and power are estimates; the lane's flow repairs their
paths for the corner ratios of the kit's flops (`runs/memory-corners.rst`).
Coupling between the levels' wires is bounded by `make check-coupling` as
grounded capacitance, with no crosstalk analysis
(`runs/top-lane-coupling.rst`). The mutants that survive are listed in
`tb/README.rst` with the argument for each: ten change nothing at the block's
ports (equivalent, or seen only inside the lane), and one, bit 30 of a lane's
`GRANTS_DROPPED`, needs 2^30 dropped grants, which no run within the bench's
40 s reaches. No adaptive run produces a corrected word at -8191 or +8191, so
the error path's sign at a mapped word is not exercised. The lane came out at
about 13,000 cells against the planned 25,000 (`runs/trial-synthesis.rst`), so
the block is about 151,000 placed cells (14,809 a lane and 36,224 at the top),
not 215,000.

Open in release 2.0, besides the sampled DRC windows (the default draw at
each level) and the estimates that rest on the memories' typical-only views:
the grade has no calibration run of its own (the model's converter runs at
8 GS/s only, so the adaptation figures of the specification are release
1.1's); the patched bench's stimulus labels still name 8 GS/s frequencies;
the `srst_read` run's sweep of reset lengths is not monotone in time at
0.833 ns, though every point of it passes; the four-state reset check runs
its benches at release 1.1's clocks; the skew estimator's decision at zero
skew swings with the window length at both grades, so the threshold wants a
margin (specification, Skew estimator); and after lock the replica differs
from the tone by 1.5 to 1.8 LSB rms near the upper band edge in the model,
against 0.5 to 1.1 LSB across the rest of the band. Release 1.0 and 1.1's
constraints still say the tone oscillator's path takes about 2 ns (it takes
3.24 ns at SS); the comment was left so that those releases' inputs stay as
they were signed off, and the specification gives the figure.

Open in releases 1.2 and 2.1, besides the items of the releases they mend:
`crst_pulse` places every `crst_n` fall 0.02 to 0.3 ns after a `cclk` edge,
where the simulators resolve the synchronizer on the next edge; a fall nearer
the edge, which silicon may take one edge later, is not run. The patch holds
a second copy of the configuration reset's scan bypass (an `AO22x2`) beside
the original, because the cone that it copies reaches back to the
synchronizer.

## Running

The test command is:

```
bash .ci/run
```

It installs pytest and NumPy, then runs `make ci`: the model's and scripts'
tests (the kit update's wire test among them), the tone and estimator unit
check, the patched sources of releases 1.1, 2.0, 1.2 and 2.1 (after deriving
the kit update, whose extraction rules their corners name) with the patched
model tests, the sign-off command's function checks of every configuration
four at a time (`make ci-function`: lock, design, bench, mutants and
coverage on both levels of release 1.0, lock, design and bench on both
levels of every later release), the grade's patched bench on release 1.1 at
1.0 GHz, the lane through global placement with its equivalence check, early
sign-off of release 1.0's placed levels and the floorplan check, and early
sign-off of both levels of releases 1.1, 2.0, 1.2 and 2.1 on their
synthesized netlists (`make ci-early`). From a clean clone of commit
`a7c093a` it passed in 13 minutes on 15 cores with nothing else running (19
minutes on commit `5e1a8bf`, with a whole sign-off beside it).

Outside CI, `make signoff` builds both levels from the sources to GDS, runs
the whole sign-off on each and the project's own checks on the routed
layouts, then derives the kit update, runs its ECO of both levels, signs off
the ECO'd levels and runs the checks on them (`CHECK_STAGE=eco`), and ends
with `make release-1.1-signoff`: the release 1.1 ECO of both levels, its
equivalence proofs, the whole sign-off of both levels and the checks on them
(`CHECK_STAGE=release_1_1`), about four hours on 15 cores. `make
g12-signoff` builds release 1.1's layouts (for the pins that the grade keeps)
and the grade's two levels from the sources, signs off the lane and then the
top, and runs the project's checks on the grade's layouts
(`CHECK_STAGE=g12`), about an hour and a half on 15 cores; `make g12-lane
g12-top` builds the grade's layouts alone, and `make handoff
HANDOFF_RELEASE=2.0` collects its views. `make release-1.2-signoff` and
`make release-2.1-signoff` take the configuration port's mend on the layouts
of releases 1.1 and 2.0 (rebuilding them when absent), prove both levels,
sign off the lane and then the top, and run the project's checks with the
ECO's conditions; `make release-1.2` and `make release-2.1` build the
layouts alone, and `make handoff` collects release 1.2's views
(`HANDOFF_RELEASE=2.1` those of release 2.1). From clean clones,
`make release-2.1-signoff` (commit `3ad9e3a`) and `make release-1.2-signoff`
(commit `b79558d`) passed in 67 and 62 minutes on 15 cores, with layouts byte
for byte those of the recorded runs.
`make lane top-final` builds the layouts alone, `make eco` the kit update's
layouts and `make release-1.1` those of release 1.1 (each rebuilding what it
starts from when it is absent), `make handoff HANDOFF_RELEASE=1.1` collects
the hand-off views of release 1.1 in `build/handoff/` (`HANDOFF_RELEASE=1.0`
for release 1.0; see `doc/handoff.rst`), and `make -f tools/bench.mk bench-sim` runs the release
1.0 testbench in the simulator. `build/` is where everything is built; point
it at a folder of your own if you like.

## Tools

The project needs the machine's sign-off command, `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. Synthesis,
place and route, simulation and equivalence checking use the tools described in
[`tools/README.rst`](tools/README.rst), which also gives their versions and
which step each one runs. OpenROAD draws the layout pictures
(`scripts/layout_picture.tcl`), and Verilator, Yosys, KLayout and Python 3.11
with NumPy are used as installed on the machine.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bgcal.f` and `bgcal_lane.f` list it |
| `sim/` | simulation models of the two memories and of the kit cells that the RTL instantiates |
| `tb/` | the top-level testbench |
| `model/` | the bit-accurate Python reference model and the calibration script |
| `tests/` | model tests, the unit check of the tone loop and estimator, testbench cases and bad-input cases of the project's checks |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per layout stage, with settings, floorplans and power grids by level, the kit update's ECO stages in `flow/eco/`, release 1.1's in `flow/release_1_1/`, release 2.0's own stages in `flow/g12/` and the patch stage of releases 1.2 and 2.1 in `flow/release_1_2/` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations and the locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, floorplan, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks (floorplan, targets, scan shift, flat timing, combined IR, memory corners, coupling, ECO conditions), the kit update, the functional ECO's cone copy (`functional_eco.py`) and patched source copy (`release_copy.py`), the abstract's layer opening and the layout picture |
| `eco/` | RTL, model, testbench and test patches of an ECO: release 1.1's in `eco/release_1_1/`, the configuration port's mend of releases 1.2 and 2.1 in `eco/release_1_2/` (none for the kit update); `mend.mk` builds and signs off releases 1.2 and 2.1 |
| `g12/` | release 2.0's patches (design files, testbench) and their notes; `g12.mk` builds and signs off the grade |
