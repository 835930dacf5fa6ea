# Hand-off views of the routed block in $(BUILD)/handoff, and their read-back checks
#
# The views are written from the final layout of $(BUILD) and never start the
# flow, since that would rebuild a signed-off layout. A missing or changed
# input is found by its checksum.

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_LIMITS ?= signoff/xtc.limits.toml
HANDOFF_SIGNOFF ?= $(SIGNOFF_CONFIG)
HANDOFF_INPUTS := $(addprefix $(BUILD)/,final.odb final.def final.v xtc.gds)
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift

# Mode constraints by prefix: constraints/xtc_ for the released modes, and
# for a grade the prefix of its functional constraints, such as
# constraints/xtc_revb_fast_. The scripts name a mode after its file,
# constraints/xtc_NAME.sdc, so a grade's modes reach them as revb_fast_func
# and revb_fast_shift. The views keep the released names.
HANDOFF_CONSTRAINTS ?= $(or $(patsubst %func.sdc,%,$(filter %_func.sdc,$(GRADE_CONSTRAINTS))),constraints/xtc_)
ifeq ($(filter constraints/xtc_%,$(HANDOFF_CONSTRAINTS)),)
$(error HANDOFF_CONSTRAINTS must begin with constraints/xtc_, not $(HANDOFF_CONSTRAINTS))
endif
handoff_mode = $(patsubst constraints/xtc_%,%,$(HANDOFF_CONSTRAINTS))$(1)

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,xtc.v xtc.gds xtc.lef xtc_pins.csv xtc_pins.rst) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/xtc_$(corner).lib $(HANDOFF)/xtc_shift_$(corner).lib $(HANDOFF)/xtc_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/xtc_$(mode).sdc)
HANDOFF_RECORDS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/timing_$(corner).txt $(HANDOFF_WORK)/timing_shift_$(corner).txt) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(mode)_signoff.txt $(HANDOFF_WORK)/$(mode)_read.txt)

HANDOFF_CHECK = python3 scripts/check_handoff.py --limits $(HANDOFF_LIMITS) --signoff $(HANDOFF_SIGNOFF)

# Read-back checks of the views, with their output kept beside the records
define handoff_check
mkdir -p $(HANDOFF_WORK) && \
{ $(HANDOFF_CHECK) --views $(HANDOFF) --def $(BUILD)/final.def --records $(HANDOFF_WORK) > $(HANDOFF_WORK)/check.log 2>&1; \
  status=$$?; cat $(HANDOFF_WORK)/check.log; exit $$status; }
endef

.PHONY: handoff-views handoff-fast handoff-wide check-handoff check-handoff-selftest

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_RECORDS)
	@$(handoff_check)

check-handoff:
	@$(handoff_check)

# The 1.55 GHz grade, in its own build folder, against its own limits
handoff-fast:
	$(MAKE) --no-print-directory REVISION=FAST handoff-views HANDOFF_LIMITS=signoff/xtc_revb_fast.limits.toml

# The wide derivative, in its own build folder, against its own limits
handoff-wide:
	$(MAKE) --no-print-directory REVISION=WIDE handoff-views HANDOFF_LIMITS=signoff/xtc_revb_wide.limits.toml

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

# Parasitics
# Extracted from the final DEF as sign-off extracts it. The rules hold one
# model, so both corners carry the same file.
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/xtc_$(corner).spef)
$(HANDOFF_WORK)/xtc.spef: $(HANDOFF_WORK)/inputs.sum scripts/extract_spef.tcl flow/views.tcl
	EXTRACT_DEF=$(BUILD)/final.def EXTRACT_SPEF=$@ $(call run_extraction,scripts/extract_spef.tcl,$(HANDOFF_WORK)/extract.log)
$(HANDOFF_SPEF): $(HANDOFF_WORK)/xtc.spef
	cp $< $@

# Constraints of the models
# Both modes lose their driving cells. The shift copy also loses the case
# analysis on scan_en and test_mode, which would leave those ports without
# arcs. The chip holds them at 1 by its own case analysis in its shift run.
HANDOFF_MODEL_SDC := $(addprefix $(HANDOFF_WORK)/model/,xtc_common.sdc $(foreach mode,func shift,xtc_$(call handoff_mode,$(mode)).sdc))
$(HANDOFF_MODEL_SDC) &: $(CONSTRAINTS)
	@mkdir -p $(@D)
	for file in xtc_common.sdc xtc_$(call handoff_mode,func).sdc; do grep -v '^set_driving_cell ' constraints/$$file > $(@D)/$$file; done
	grep -v -e '^set_driving_cell ' -e '^set_case_analysis 1 \[get_ports \(scan_en\|test_mode\)\]$$' constraints/xtc_$(call handoff_mode,shift).sdc > $(@D)/xtc_$(call handoff_mode,shift).sdc
	! grep -n 'set_driving_cell' $(HANDOFF_MODEL_SDC)
	! grep -n '^set_case_analysis' $(@D)/xtc_$(call handoff_mode,shift).sdc
	[ $$(grep -c '^set_case_analysis' $(@D)/xtc_$(call handoff_mode,func).sdc) -eq 2 ]

# Liberty, one session a mode and a corner
# The functional models keep the names xtc_CORNER.lib and timing_CORNER.txt.
handoff_model_name = xtc_$(if $(filter func,$(1)),,$(1)_)$(2)
handoff_record_name = timing_$(if $(filter func,$(1)),,$(1)_)$(2)
define handoff_model
$(HANDOFF)/$(call handoff_model_name,$(1),$(2)).lib $(HANDOFF_WORK)/$(call handoff_record_name,$(1),$(2)).txt &: \
    $(HANDOFF_WORK)/inputs.sum $(HANDOFF)/xtc_$(2).spef $(HANDOFF_MODEL_SDC) flow/handoff_timing.tcl
	HANDOFF_MODE=$(call handoff_mode,$(1)) HANDOFF_CORNER=$(2) HANDOFF_MODEL=$(call handoff_model_name,$(1),$(2)) \
	  HANDOFF_RECORD=$(HANDOFF_WORK)/$(call handoff_record_name,$(1),$(2)).txt HANDOFF_WORK=$(HANDOFF_WORK) \
	  $$(call run_layout,flow/handoff_timing.tcl,$(HANDOFF_WORK)/$(call handoff_record_name,$(1),$(2)).log)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# SDC of each mode, with the reference pins that the committed constraints
# choose, then read back in a session of its own
$(HANDOFF_WORK)/%_signoff.txt: $(HANDOFF_SPEF) flow/handoff_modes.tcl $(CONSTRAINTS)
	HANDOFF_SDC=$(HANDOFF_CONSTRAINTS)$*.sdc HANDOFF_RECORD=$@ $(call run_layout,flow/handoff_modes.tcl,$(HANDOFF_WORK)/$*_signoff.log)
handoff_records_of = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(call handoff_record_name,$(1),$(corner)).txt)
define handoff_sdc
$(HANDOFF)/xtc_$(1).sdc: $(HANDOFF_WORK)/$(1)_signoff.txt $(call handoff_records_of,$(1)) scripts/handoff_sdc.py $(CONSTRAINTS)
	python3 scripts/handoff_sdc.py $(call handoff_mode,$(1)) $$< $$@ --clocks $(call handoff_records_of,$(1))
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))
$(HANDOFF_WORK)/%_read.txt: $(HANDOFF)/xtc_%.sdc $(HANDOFF_SPEF) flow/handoff_modes.tcl
	HANDOFF_SDC=$< HANDOFF_RECORD=$@ $(call run_layout,flow/handoff_modes.tcl,$(HANDOFF_WORK)/$*_read.log)

# Self-test
# Each case in tests/cases/handoff_*.sed edits a copy of one view, record or
# constraint file, and the check must fail as the case expects. The copy of
# the block with revision B's outline must pass with the corrected LEF and
# fail with the tool's own.
HANDOFF_OFFSET := $(HANDOFF_WORK)/offset

$(HANDOFF_OFFSET)/final.def: $(HANDOFF_WORK)/inputs.sum tests/offset_die.tcl
	@mkdir -p $(@D)
	OFFSET_BUILD=$(HANDOFF_OFFSET) $(call run_layout,tests/offset_die.tcl,$(HANDOFF_OFFSET)/offset.log)
$(HANDOFF_OFFSET)/xtc_raw.lef: $(HANDOFF_OFFSET)/final.def flow/handoff_lef.tcl
	BUILD=$(HANDOFF_OFFSET) HANDOFF_WORK=$(HANDOFF_OFFSET) $(call run_layout,flow/handoff_lef.tcl,$(HANDOFF_OFFSET)/lef.log)

check-handoff-selftest: $(HANDOFF_VIEWS) $(HANDOFF_RECORDS) $(HANDOFF_OFFSET)/xtc_raw.lef
	@passed=0; failed=0; \
	for case in tests/cases/handoff_*.sed; do \
	  if sh tests/handoff_selftest.sh $$case $(HANDOFF) $(HANDOFF_WORK) $(BUILD)/final.def $(HANDOFF_WORK)/selftest/$$(basename $$case .sed) \
	      --limits $(HANDOFF_LIMITS) --signoff $(HANDOFF_SIGNOFF); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	rm -rf $(HANDOFF_OFFSET)/views $(HANDOFF_OFFSET)/raw && mkdir -p $(HANDOFF_OFFSET)/views $(HANDOFF_OFFSET)/raw && \
	cp $(HANDOFF_OFFSET)/xtc_raw.lef $(HANDOFF_OFFSET)/raw/xtc.lef && \
	python3 scripts/handoff_lef.py $(HANDOFF_OFFSET)/xtc_raw.lef $(HANDOFF_OFFSET)/final.def $(HANDOFF_OFFSET)/views/xtc.lef && \
	python3 scripts/pin_table.py $(HANDOFF_OFFSET)/final.def $(HANDOFF_OFFSET)/views/xtc_pins.csv $(HANDOFF_OFFSET)/views/xtc_pins.rst > /dev/null; \
	if $(HANDOFF_CHECK) --only lef,pins --views $(HANDOFF_OFFSET)/views --def $(HANDOFF_OFFSET)/final.def; then \
	  echo "PASS selftest offset-die: the corrected LEF and the pin table of the raised die agree with its DEF"; passed=$$((passed + 1)); \
	else echo "FAIL selftest offset-die: the corrected LEF or the pin table of the raised die disagrees with its DEF"; failed=$$((failed + 1)); fi; \
	{ $(HANDOFF_CHECK) --only lef --views $(HANDOFF_OFFSET)/raw --def $(HANDOFF_OFFSET)/final.def; } > $(HANDOFF_OFFSET)/raw/check.log 2>&1; \
	if sh tests/expect_failure.sh offset-die-raw 'SIZE' $$? $(HANDOFF_OFFSET)/raw/check.log; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "check-handoff-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
