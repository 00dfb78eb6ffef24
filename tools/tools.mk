# Tool commands and versions

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Synthesis effort, and the price on leaky cells that holds the SLVT share
# near a fifth of the cells
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.5

synth_run = SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_TOOL) tools/synth.tcl
pnr_run = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# Version lines, which join every stage's content stamp
tool_versions := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1; $(PNR_TOOL) -version 2>/dev/null | head -1)
