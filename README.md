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

![The top level after detailed placement](doc/images/bgcal_placed.png)

The picture shows the top after detailed placement: lanes 0, 2, 4 and 6 in the
north row, the mirrored lanes 1, 3, 5 and 7 in the south row, the spine between
them, the west strip (ingress, tone loop) and the east strip (egress, error
path, estimator, configuration). The lane alone is in
`doc/images/bgcal_lane_placed.png`.

**Status: not signed off.** Both levels are synthesized and placed at full
size. The testbench passes on the RTL. Clock trees, routing, GDS, the whole
sign-off run and the kit-update ECO are still to come.

## Targets and results

Figures at placement use ideal clocks, SS with 5% OCV and the clock
uncertainties; they are not sign-off figures.

| target | limit | measured | source |
|---|---|---|---|
| sample clock | 1.0 GHz at SS | top +10.5 ps register to register at placement; -9.3 ps on one scan input timed in `func` | `runs/first-placement.rst`, commit `61a91c0` |
| configuration clock | 400 MHz | +812 ps at placement | commit `61a91c0` |
| throughput | 8 GS/s | 8.0 GS/s | sign-off bench, commit `eee2a48` |
| latency, sample to output | at most 19 cycles, equal for all lanes | 16 cycles on every lane and run | sign-off bench, commit `eee2a48` |
| update latency | at most 18 cycles | 8 cycles | sign-off bench, commit `eee2a48` |
| SLVT share | at most 32% per level | lane 8.7%, top 12.4% at placement | commit `61a91c0` |
| lane utilization | 53% routed | 50.6% placed (order 3) | `runs/first-placement.rst` |
| top channels | at most 12 um | spine 11.88 um, column channels 5.99 um | `doc/floorplan.rst` |
| sample-clock skew | at most 100 ps | not yet measured (no clock tree) | |
| hold buffers | under 8% of cell area | not yet measured | |
| static IR drop | at most 3% (1% lane, 2% top) | not yet measured | |
| routing layers | lane M1-M6, top M1-M7, M8-M9 power | set in the flow; no routing yet | |
| kit-update ECO | zero banned cells, at most 5% changed | not started | |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model
(`model/`), the RTL at full size with `CORR_ORDER` = 4, the self-checking
testbench (twelve runs, all passing in Verilator and in the simulator), the
constraints for both modes at both levels, and the flow through placement at
both levels with an equivalence check of the lane's netlist.

Open: clock trees, routing, GDS and the whole sign-off run at both levels,
coverage, flat timing across the hierarchy, the project's own checks of skew,
hold-buffer area and IR drop, and the ECO for the kit update. The lane came out
at about 13,000 cells against the planned 25,000 (see
`runs/trial-synthesis.rst`), so the block is about 124,000 cells, not 215,000.

## Running

The test command is:

```
bash .ci/run
```

It installs pytest and NumPy, then runs `make ci`: the model's tests, the tone
and estimator unit check, the sign-off command's lock, design and bench checks
on both levels, the lane through global placement with its equivalence check,
early sign-off of both levels and the floorplan check. `make lane-place
top-place` builds both levels through placement, and `make -f tools/bench.mk
bench-sim` runs the testbench in the simulator. `build/` is where everything is
built; point it at a folder of your own if you like.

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
| `scripts/` | the floorplan check and the layout picture |
