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

The picture shows the routed top (`doc/images/bgcal_routed.png`, drawn by
`scripts/layout_picture.tcl` from `build/top/17_final.def`): lanes 0, 2, 4 and
6 in the north row, the mirrored lanes 1, 3, 5 and 7 in the south row, the
spine between them, the west strip (ingress, tone loop) and the east strip
(egress, error path, estimator, configuration), under the M7, M8 and M9 grid.
The routed lane is in `doc/images/bgcal_lane_routed.png`.

**Status: both levels signed off.** The lane partition and the top each end their whole sign-off run with SIGNOFF PASS (commit `67600b4`), and the project's own checks pass on the routed layouts. The kit-update ECO has not started.

## Targets and results

Figures come from the whole sign-off runs of commit `67600b4` (records
`runs/lane-first-signoff.rst` and `runs/top-first-signoff.rst`) and from the
project's own checks on those layouts (`make checks CHECK_STAGE=routed`).
Slacks are at SS with 5% OCV for setup and at FF for hold, with extracted
parasitics. Figures that rest on the memories' typical-only views or on the
lane's abstract at the top are estimates.

| target | limit | measured | source |
|---|---|---|---|
| sample clock, lane | 1.0 GHz at SS | +56.1 ps setup, +13.6 ps hold | lane sign-off |
| sample clock, top | 1.0 GHz at SS | +49.2 ps setup, +14.5 ps hold, both modes and corners | top sign-off |
| configuration clock | 400 MHz | met in the same runs (worst paths are on `sclk`) | top sign-off |
| throughput | 8 GS/s | 8.0 GS/s | sign-off bench, both levels |
| latency, sample to output | at most 19 cycles, equal for all lanes | 16 cycles on every lane and run | sign-off bench |
| update latency | at most 18 cycles | 8 cycles | sign-off bench |
| SLVT share | at most 32% per level | lane 7.4%, top 9.7% | `scripts/check_targets.py` |
| lane utilization | 53% routed | 52.9% | lane sign-off and `scripts/check_targets.py` |
| top channels | at most 12 um | columns 5.96 to 6.01 um, spine 11.88 um | `scripts/check_targets.py` |
| sample-clock skew | at most 100 ps through the hierarchy | 60.2 ps over 21,759 registers (flat, SS, functional mode) | `scripts/flat_timing.tcl`, routed |
| hold buffers | under 8% of cell area | lane 2.48%, top 3.49% | `scripts/check_targets.py` |
| static IR drop | at most 3% (1% lane, 2% top) | lane 0.87%, top 1.92%, together 2.72% (VSS) and 2.65% (VDD) | both sign-offs, `scripts/ir_combined.py` |
| routing layers | lane M1-M6, top M1-M7, M8-M9 power | lane signals on M2-M5, top on M2-M7, M8-M9 supply only | `scripts/check_targets.py` |
| scan chains | every flop, 4 a lane, 3 at the top | 4 and 35 chains shift through | `scripts/scan_shift.py`, routed netlists |
| reset | no control output unknown after reset | none, RTL and routed netlists | `tools/reset_x.mk` |
| DRC, LVS | no error class beyond a stock block's | no judged DRC marker in the sampled windows, LVS clean at both levels | both sign-offs |
| kit-update ECO | zero banned cells, at most 5% changed | not started | |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model
(`model/`), the RTL at full size with `CORR_ORDER` = 4, frozen at commit
`5da4faa` (later RTL changes need a reason from a report, a review or a
failing test, named in their commit), the self-checking testbench (seventeen
runs, grouped into the sign-off command's twelve entries), the constraints for
both modes at both levels, the flow from RTL to GDS at both levels with the
lane's layout merged into the top's, the whole sign-off of both levels, flat
timing across the hierarchy with parasitics, and the project's own checks
(scan shift, four-state reset, layout targets, combined IR drop, flat timing),
each seen to fail on a bad case. The cases of the second review of the plan
are in `doc/design_review.rst` (R12 to R16) with the runs that cover them.

Open: the kit-update ECO. The DRC deck judges a sample of windows at each level (36 of 88 in the lane, 189 of 943 at the top), coupling between the top's M6 wires and the lanes' M5 wires under them is extracted at neither level, and the memories are typical-only models without layout, so their timing and power are estimates. From a clean clone of commit `74c0d12`, `make signoff` rebuilt both layouts byte for byte and ended SIGNOFF PASS at both levels, with the recorded figures matched; its last step, the project's own checks, was not waited for there (they pass on this build). The lane came out at about 13,000 cells against the planned
25,000 (see `runs/trial-synthesis.rst`), so the block is about 152,000 placed
cells (14,521 a lane and 36,293 at the top), not 215,000.

## Running

The test command is:

```
bash .ci/run
```

It installs pytest and NumPy, then runs `make ci`: the model's and scripts'
tests, the tone and estimator unit check, the sign-off command's lock, design,
bench, mutant and coverage checks on both levels, the lane through global
placement with its equivalence check, early sign-off of both levels and the
floorplan check. It takes about 20 minutes.

Outside CI, `make signoff` builds both levels from the sources to GDS, runs the
whole sign-off on each and then the project's own checks on the routed
layouts (about an hour and a half on 15 cores). `make lane top-final` builds
the layouts alone, `make handoff` collects the hand-off views (databases, GDS,
netlists, parasitics, constraints, the lane's abstract and timing views) in
`build/handoff/`, and `make -f tools/bench.mk bench-sim` runs the testbench in
the simulator. `build/` is where everything is built; point it at a folder of
your own if you like.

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
| `flow/` | one Tcl script per layout stage, with settings, floorplans and power grids by level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations and the locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, floorplan and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks (floorplan, targets, scan shift, flat timing, combined IR), the abstract's layer opening and the layout picture |
