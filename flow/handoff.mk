# Hand-off views of the routed block in $(BUILD)/handoff
#
# The views are written from the final layout of $(BUILD) and never start the
# flow, since that would rebuild a signed-off layout. A missing or changed
# input is found by its checksum.

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_INPUTS := $(addprefix $(BUILD)/,final.odb final.def final.v xtc.gds)
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,xtc.v xtc.gds xtc.lef xtc_pins.csv xtc_pins.rst) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/xtc_$(corner).lib $(HANDOFF)/xtc_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/xtc_$(mode).sdc)

.PHONY: handoff-views

handoff-views: $(HANDOFF_VIEWS)

# Routed inputs
$(HANDOFF_WORK)/inputs.sum: FORCE
	@mkdir -p $(@D) $(HANDOFF)
	@md5sum $(HANDOFF_INPUTS) > $@.new 2>/dev/null || \
	  { rm -f $@.new; echo "FAIL handoff: $(BUILD) lacks a routed layout ($(notdir $(HANDOFF_INPUTS))); run make gds first"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Netlist and GDS
$(HANDOFF)/xtc.v: $(HANDOFF_WORK)/inputs.sum
	cp $(BUILD)/final.v $@
$(HANDOFF)/xtc.gds: $(HANDOFF_WORK)/inputs.sum
	cp $(BUILD)/xtc.gds $@

# Abstract
$(HANDOFF_WORK)/xtc_raw.lef: $(HANDOFF_WORK)/inputs.sum flow/handoff_lef.tcl
	HANDOFF_WORK=$(HANDOFF_WORK) $(call run_layout,flow/handoff_lef.tcl,$(HANDOFF_WORK)/lef.log)
$(HANDOFF)/xtc.lef: $(HANDOFF_WORK)/xtc_raw.lef scripts/handoff_lef.py
	python3 scripts/handoff_lef.py $< $(BUILD)/final.def $@

# Pin table
$(HANDOFF)/xtc_pins.csv $(HANDOFF)/xtc_pins.rst &: $(HANDOFF_WORK)/inputs.sum scripts/pin_table.py
	python3 scripts/pin_table.py $(BUILD)/final.def $(HANDOFF)/xtc_pins.csv $(HANDOFF)/xtc_pins.rst

# Liberty and SPEF, one session a corner
# The functional constraints lose their driving cells for the model.
$(HANDOFF_WORK)/model/xtc_func.sdc: $(CONSTRAINTS)
	@mkdir -p $(@D)
	for file in xtc_func.sdc xtc_common.sdc; do grep -v '^set_driving_cell ' constraints/$$file > $(@D)/$$file; done
	! grep -n 'set_driving_cell' $(@D)/*.sdc
$(HANDOFF)/xtc_%.lib $(HANDOFF)/xtc_%.spef $(HANDOFF_WORK)/timing_%.txt: $(HANDOFF_WORK)/inputs.sum \
    $(HANDOFF_WORK)/model/xtc_func.sdc flow/handoff_timing.tcl
	HANDOFF_CORNER=$* HANDOFF_WORK=$(HANDOFF_WORK) $(call run_layout,flow/handoff_timing.tcl,$(HANDOFF_WORK)/timing_$*.log)

# SDC of each mode, with the reference pins that the committed constraints
# choose
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/xtc_$(corner).spef)
$(HANDOFF_WORK)/%_signoff.txt: $(HANDOFF_SPEF) flow/handoff_modes.tcl $(CONSTRAINTS)
	HANDOFF_SDC=constraints/xtc_$*.sdc HANDOFF_RECORD=$@ $(call run_layout,flow/handoff_modes.tcl,$(HANDOFF_WORK)/$*_signoff.log)
$(HANDOFF)/xtc_%.sdc: $(HANDOFF_WORK)/%_signoff.txt $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/timing_$(corner).txt) \
    scripts/handoff_sdc.py $(CONSTRAINTS)
	python3 scripts/handoff_sdc.py $* $< $@ --clocks $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/timing_$(corner).txt)
