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
path, estimator, configuration). The routed lane is in
`doc/images/bgcal_lane_routed.png`.

**Status: not signed off.** The lane partition passes the whole sign-off
(SIGNOFF PASS on commit `055d53a`, run `runs/lane-first-signoff.rst`). The top level is placed, but
its first global route overflows in the spine, so the top has no routed
layout, GDS or sign-off run yet, and the kit-update ECO has not started.

## Targets and results

Lane figures are from the sign-off run of the routed lane; top figures are at
placement (ideal clocks, SS with 5% OCV and the uncertainties) and are not
sign-off figures.

| target | limit | measured | source |
|---|---|---|---|
| sample clock, lane | 1.0 GHz at SS | +48.0 ps setup at SS, +14.7 ps hold at FF | lane sign-off, `runs/lane-first-signoff.rst`, commit `055d53a` |
| sample clock, top | 1.0 GHz at SS | -9.3 ps at placement, on one scan input timed in `func`; +10.5 ps register to register | `runs/first-placement.rst`, commit `61a91c0` |
| configuration clock | 400 MHz | +860 ps at placement | top placement, commit `a0a6862` |
| throughput | 8 GS/s | 8.0 GS/s | sign-off bench, commit `eee2a48` |
| latency, sample to output | at most 19 cycles, equal for all lanes | 16 cycles on every lane and run | sign-off bench, commit `eee2a48` |
| update latency | at most 18 cycles | 8 cycles | sign-off bench, commit `eee2a48` |
| SLVT share | at most 32% per level | lane 6.6% routed, top 6.5% placed | `scripts/check_targets.py`, commit `a0a6862` |
| lane utilization | 53% routed | 52.9% | lane sign-off, commit `a0a6862` |
| top channels | at most 12 um | within 12 um (floorplan check passes) | `scripts/check_floorplan.py`, commit `a0a6862` |
| sample-clock skew | at most 100 ps through the hierarchy | lane alone 16.4 ps; top not yet measured (no top clock tree) | lane sign-off |
| hold buffers | under 8% of cell area | lane 2.42%; top not yet measured | `scripts/check_targets.py`, commit `a0a6862` |
| static IR drop | at most 3% (1% lane, 2% top) | lane 0.82%; top not yet measured | lane sign-off |
| routing layers | lane M1-M6, top M1-M7, M8-M9 power | lane: no signal above M6; top not routed | `scripts/check_targets.py` |
| kit-update ECO | zero banned cells, at most 5% changed | not started | |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model
(`model/`), the RTL at full size with `CORR_ORDER` = 4, the self-checking
testbench (seventeen runs, all passing in Verilator and in the simulator), the
constraints for both modes at both levels, the flow through placement at both
levels with an equivalence check of the lane's netlist, the lane's layout to
GDS with its sign-off, and the project's own checks (scan shift, four-state
reset, layout targets, combined IR drop and flat timing), each seen to fail on
a bad case.

Open: the top's routing, which overflows in the spine (east-west wiring has
only the spine, since the lanes block M1 to M6 and M7 runs north-south), and
with it the top's clock tree balance, GDS, sign-off, flat timing with
parasitics, skew through the hierarchy and the combined IR drop. Also open are
the declaration of RTL freeze and the ECO for the kit update. The lane came out at about 13,000
cells against the planned 25,000 (see `runs/trial-synthesis.rst`), so the
block is about 124,000 cells, not 215,000.

## Running

The test command is:

```
bash .ci/run
```

It installs pytest and NumPy, then runs `make ci`: the model's tests, the tone
and estimator unit check, the sign-off command's lock, design, bench and mutant
checks on both levels, the lane through global placement with its equivalence check,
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
