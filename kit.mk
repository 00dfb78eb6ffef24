# Kit late release

PYTHON ?= python3
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
KIT ?= build/kit

# Kit files that the scripts read
kit_libs := $(sort $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF, \
	$(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_*.lib \
	$(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_*.lib.gz))))
kit_rc_inputs := $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_PLATFORM)/setRC.tcl \
	$(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef

.PHONY: kit-update kit-update-case FORCE

kit-update: $(KIT)/banned_cells.txt $(KIT)/rcx_patterns_eco.rules $(KIT)/wire_rc.csv

# Content stamps, rewritten only when a hash changes
$(KIT)/cells.sum: scripts/kit_update.py $(kit_libs) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "cells.sum: inputs changed"; fi

$(KIT)/rc.sum: scripts/kit_update.py $(kit_rc_inputs) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "rc.sum: inputs changed"; fi

# Banned cells and the dont-use list
$(KIT)/banned_cells.txt: $(KIT)/cells.sum
	$(PYTHON) scripts/kit_update.py cells --platform $(KIT_PLATFORM) --out $(KIT)

$(KIT)/banned_cells.csv $(KIT)/dont_use_eco.tcl: $(KIT)/banned_cells.txt

# Extraction rules and layer RC
$(KIT)/rcx_patterns_eco.rules: $(KIT)/rc.sum
	$(PYTHON) scripts/kit_update.py rc --platform $(KIT_PLATFORM) --out $(KIT)

$(KIT)/setRC_eco.tcl: $(KIT)/rcx_patterns_eco.rules

# Wires of every layer extracted with the old and the new rules
$(KIT)/wire_rc.csv: $(KIT)/rcx_patterns_eco.rules scripts/check_wire_rc.py scripts/extract_wires.tcl
	$(PYTHON) scripts/check_wire_rc.py --old $(KIT_PLATFORM)/rcx_patterns.rules --new $< \
		--tech-lef $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef --work $(KIT)/wire_rc --report $@.new
	@mv $@.new $@

# Both checks must fail on their bad cases, and for the reason the case sets
kit-update-case:
	@mkdir -p $(KIT)/case
	@if $(PYTHON) scripts/kit_update.py cells --platform $(KIT_PLATFORM) --out $(KIT)/case \
		--libs tests/cases/kit_update_bad/asap7sc7p5t_CASE_SLVT_TT_nldm.lib > $(KIT)/case/cells.log 2>&1; \
	then echo "usable-set step passed a bad Liberty file"; exit 1; \
	elif grep -q "cell header not understood" $(KIT)/case/cells.log; \
	then echo "usable-set step failed the bad Liberty file, as it must"; \
	else cat $(KIT)/case/cells.log; echo "usable-set step failed for another reason"; exit 1; fi
	@rm -f $(KIT)/case/wire_rc.csv
	@if $(PYTHON) scripts/check_wire_rc.py --old $(KIT_PLATFORM)/rcx_patterns.rules \
		--new $(KIT_PLATFORM)/rcx_patterns.rules --tech-lef $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
		--work $(KIT)/case/wire_rc --report $(KIT)/case/wire_rc.csv > $(KIT)/case/wire_rc.log 2>&1; \
	then echo "wire check passed the unscaled rules"; exit 1; \
	elif grep -q "MISS cap" $(KIT)/case/wire_rc.csv; \
	then echo "wire check failed the unscaled rules, as it must"; \
	else cat $(KIT)/case/wire_rc.log; echo "wire check failed for another reason"; exit 1; fi

FORCE:
