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

![The routed top level](doc/images/bgcal_routed.png)

The picture shows the routed top after the kit-update ECO
(`doc/images/bgcal_routed.png`, drawn by `scripts/layout_picture.tcl` from
`build/top_eco/final.def`): lanes 0, 2, 4 and
6 in the north row, the mirrored lanes 1, 3, 5 and 7 in the south row, the
spine between them, the west strip (ingress, tone loop) and the east strip
(egress, error path, estimator, configuration), under the M7, M8 and M9 grid.
The routed lane is in `doc/images/bgcal_lane_routed.png`.

**Status: release 1.0, signed off after the kit update.** The lane partition and the top end their whole sign-off with SIGNOFF PASS on the layouts of commit `e11001d`, and again after the kit-update ECO, first with `--record` and then with `--release`, on commit `37771a7`. After the release the bench gained runs against the last surviving mutants, and both ECO'd levels ended a whole sign-off with `--record` in SIGNOFF PASS again on the sources of commit `7d65be6`, with the same figures (`runs/bench-survivors.rst`). The project's own checks pass on both sets of layouts, and the ECO's four conditions hold.

## Targets and results

Figures come from the whole sign-off runs of the ECO'd layouts
(`signoff/bgcal_lane_eco.toml` and `signoff/bgcal_eco.toml`, commit
`37771a7`, `runs/kit-update-eco.rst`) and from the project's own
checks on them (`make checks CHECK_STAGE=eco`). The start layouts of the ECO
are those that ended the second whole sign-off at both levels
(`runs/second-signoff.rst`, commit `e11001d`). Slacks are at SS with 5% OCV
for setup and at FF for hold, with parasitics extracted by the kit update's
rules. Figures that rest on the memories' typical-only views or on the lane's
abstract at the top are estimates.

| target | limit | measured after the ECO | source |
|---|---|---|---|
| sample clock, lane | 1.0 GHz at SS | +44.2 ps setup, +13.8 ps hold, both modes and corners | lane ECO sign-off |
| sample clock, top | 1.0 GHz at SS | +60.0 ps setup, +14.5 ps hold, both modes and corners | top ECO sign-off |
| configuration clock | 400 MHz, asynchronous | +708.2 ps setup at SS, +15.5 ps hold at FF (own paths, below) | top ECO sign-off |
| throughput | 8 GS/s | 8.0 GS/s | sign-off bench, both levels |
| latency, sample to output | at most 19 cycles, equal for all lanes and modes | 16 cycles on every lane and run, as before the ECO | sign-off bench, ECO goals |
| update latency | at most 18 cycles | 8 cycles, as before the ECO | sign-off bench, ECO goals |
| SLVT share | at most 32% per level | lane 7.5%, top 9.1% | `scripts/check_targets.py` |
| lane utilization | 53% | 53.2% | lane ECO sign-off |
| outline | goals of 8,200 and 92,000 um2 | 8,128.5 and 91,575 um2 | both ECO sign-offs |
| top channels | at most 12 um | columns 5.96 to 6.01 um, spine 11.88 um | `scripts/check_targets.py` |
| sample-clock skew | at most 100 ps through the hierarchy | 26.8 ps over 21,759 registers (flat, SS, functional mode); worst flat paths +44.2 ps setup, +13.9 ps hold | `scripts/flat_timing.tcl` |
| hold buffers | under 8% of cell area | lane 3.49%, top 2.73% | `scripts/check_targets.py` |
| static IR drop | at most 3% (1% lane, 2% top) | lane 0.87%, top 1.92%, together VDD 2.66%, VSS 2.73% | both ECO sign-offs, `scripts/ir_combined.py` |
| routing layers | lane M1-M6, top M1-M7, M8-M9 power | lane signals on M2-M5, top on M2-M7, M8-M9 supply only | `scripts/check_targets.py` |
| scan chains | full scan, shift at 100 MHz | 4 and 35 chains shift through | `scripts/scan_shift.py`, ECO'd netlists |
| reset | no control output unknown after reset | none, RTL and ECO'd netlists | `tools/reset_x.mk` |
| DRC, LVS | no error class beyond a stock block's | no judged DRC marker in the sampled windows, LVS clean at both levels | both ECO sign-offs |
| memory paths at scaled corners | own check | worst +93.1 ps setup, +19.8 ps hold | `scripts/memory_corners.py` |
| coupling between the levels | own check | lane setup 46.85 to 45.91 ps, top unchanged | `scripts/coupling.py` |

The configuration clock and the scan shift mode, by corner, from the same
runs (worst slack of each clock's own paths at the top, in ps):

| mode | corner | `cclk` setup | `cclk` hold | `sclk` setup | `sclk` hold | crossings (max delay) |
|---|---|---|---|---|---|---|
| functional | SS | +708.2 | +39.5 | +60.0 | +42.1 | +194.0 |
| functional | TT | +910.7 | +27.0 | +199.5 | +27.3 | +445.5 |
| functional | FF | +1019.2 | +15.5 | +270.2 | +15.9 | +584.4 |
| scan shift | SS | +5731.2 | +39.5 | +6034.3 | +42.1 | +788.7 |
| scan shift | TT | +6248.8 | +27.0 | +6457.7 | +27.3 | +862.4 |
| scan shift | FF | +6535.7 | +15.5 | +6685.6 | +14.5 | +900.7 |

In the scan shift mode both clocks run at 100 MHz. The lane has `sclk` only;
its scan shift mode has +7,129.5 ps of setup at SS and +13.8 ps of hold at FF.

## The kit update

The kit's late release barred 77 cells (65 fractional-drive SLVT cells and
the 12 hold buffers) and raised extracted capacitance by 12% on M1 to M3 and
8% on M4 to M7. `make kit-update` derives it from the installed kit, and
`make eco` takes it on the routed databases of both levels with scripted
stages (`flow/eco/`), swapping banned cells one for one, repairing on the
scaled wires with every other cell locked, and routing only the nets that
changed. The ECO needed no RTL or test patch (`eco/README.rst`).

The ECO's four conditions, from `make check-eco CHECK_STAGE=eco`:

| condition | result |
|---|---|
| zero banned instances at every level | 0 in the lane, 0 at the top, 0 + 8 x 0 with the lanes |
| at most 5% of instances changed besides one-for-one swaps | lane 11 of 15,888 (0.07%), top 35 of 45,336 (0.08%), fill left out; no swap was needed |
| memory placement and lane pins unchanged | 32 memories (4 a lane x 8), 8 lanes and 152 lane pins unmoved; the lane abstract's pins unchanged |
| both latencies unchanged in cycles | 16 and 8 cycles at both levels, as at the start and in the record |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model
(`model/`), the RTL at full size with `CORR_ORDER` = 4, frozen at commit
`5da4faa` (later RTL changes name their reason: the last restored the tone
loop's filter-spacing assertion), the self-checking testbench (nineteen
runs in the sign-off command's twelve entries, every surviving mutant of six
draws listed in `tb/README.rst` with the run that now kills it or the argument
why none does), the constraints
for both modes at both levels, the flow from RTL to GDS at both levels, the
kit-update ECO of both levels, the whole sign-off of both levels before and
after it, the hand-off views (`make handoff`, `doc/handoff.rst`), and the
project's own checks (scan shift, four-state reset, layout targets, combined
IR drop, flat timing, memory corners, coupling between the levels, the ECO's
conditions, the kit update's wire test), each seen to fail on a bad case.
The review cases are in `doc/design_review.rst`.

Open: DRC beyond the sampled windows, and mutants that no run kills. The deck judges a sample of
windows at each level (36 of the lane's 88 and 189 of the top's 943 in each
whole run). On the ECO'd lane seven further draws (`--seed` 1 to 7) found no
judged marker, and the eight draws together covered 62 of its 88
windows. The top's further draws `--seed 1` to `--seed 5` also
passed, and its six draws covered 455 of its 943 windows. The memories are typical-only
models without layout, so their timing and power are estimates; the lane's
flow repairs their paths for the corner ratios of the kit's flops
(`runs/memory-corners.rst`). Coupling between the levels' wires is bounded by
`make check-coupling` as grounded capacitance, with no crosstalk analysis
(`runs/top-lane-coupling.rst`). In the scan shift mode the project's own
OpenSTA sessions (flat timing, coupling, memory corners) leave the registers
behind clock gates untimed, which the sign-off command times. Of the
mutants that survived the six draws, those of the vote enable, the slot
counter's bit 6, `GRANTS_TAKEN` bit 12 and the register bus's idle flag are
now killed by the runs `vote`, `counters` and `crst_stale`; the others stay
listed in `tb/README.rst` with the argument for each. Ten of them change
nothing at the block's ports (equivalent, or seen only inside the lane), and
one, bit 30 of a lane's `GRANTS_DROPPED`, needs 2^30 dropped grants, which no
run within the bench's 40 s reaches. The lane
came out at about 13,000 cells against the planned 25,000
(`runs/trial-synthesis.rst`), so the block is about 151,000 placed cells
(14,754 a lane and 36,221 at the top), not 215,000.

## Running

The test command is:

```
bash .ci/run
```

It installs pytest and NumPy, then runs `make ci`: the model's and scripts'
tests (the kit update's wire test among them), the tone and estimator unit
check, the sign-off command's lock, design, bench, mutant and coverage checks
on both levels, the lane through global placement with its equivalence check,
early sign-off of both levels and the floorplan check. It takes about 20
minutes on an idle machine.

Outside CI, `make signoff` builds both levels from the sources to GDS, runs
the whole sign-off on each and the project's own checks on the routed
layouts, then derives the kit update, runs the ECO of both levels, signs off
the ECO'd levels and runs the checks on them (`CHECK_STAGE=eco`), about three
hours on 15 cores. `make lane top-final` builds the layouts alone, `make eco`
the ECO'd layouts (rebuilding the start databases when they are absent),
`make handoff` collects the hand-off views of the ECO'd layouts in
`build/handoff/` (see `doc/handoff.rst`), and `make -f tools/bench.mk
bench-sim` runs the testbench in the simulator. `build/` is where everything
is built; point it at a folder of your own if you like.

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
| `flow/` | one Tcl script per layout stage, with settings, floorplans and power grids by level, and the ECO stages in `flow/eco/` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations and the locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, floorplan, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks (floorplan, targets, scan shift, flat timing, combined IR, memory corners, coupling, ECO conditions), the kit update, the abstract's layer opening and the layout picture |
| `eco/` | RTL and test patches of an ECO (none for the kit update) |
