# Savusavu-XTC: synthesis and layout of xtc
#
#   make synth                netlist at ITERATIONS (default 2, as the RTL)
#   make place                every stage up to the placed timing report
#   make cts                  repair, clock tree and its report at every corner
#   make route                global and detailed route, the final views
#   make gds                  GDS of the final layout (also make all)
#   make signoff              everything, then the whole sign-off run
#   make picture check        layout picture and own floorplan check
#
# A stage reruns only when the checksum of its inputs changes (scripts,
# constraints, the database before it and its make variables).

ITERATIONS ?= 2
UTILIZATION ?= 58
# Revision A's core, frozen from the 58% sizing of the two-iteration netlist
# (57.99%). UTILIZATION sizes the core only where this is empty.
CORE_OUTLINE ?= 0 0 583.2 116.64
BUILD ?= build/xtc
PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export ITERATIONS UTILIZATION CORE_OUTLINE BUILD PLATFORM

include tools/tools.mk
include tools/checks.mk
include tests/checks.mk

RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
SETTINGS := flow/settings.tcl $(CONSTRAINTS)
NETLIST := $(BUILD)/synth/xtc.v

.PHONY: ci all synth floorplan pdn pin_access scan_swap global_place scan_stitch detail_place report place \
	repair cts global_route detail_route final route gds signoff picture check clean FORCE
all: gds

# Checksum stamps
# $(1) stage, $(2) input files, $(3) make variables that the stage reads
define stamp
$(BUILD)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
$(eval $(call stamp,synth,$(RTL) tools/synth.tcl tools/tools.mk $(CONSTRAINTS),ITERATIONS=$(ITERATIONS)))
$(NETLIST): $(BUILD)/synth.sum
	@mkdir -p $(@D)
	$(call run_synthesis,$@,$(ITERATIONS),$(BUILD)/synth,$(RTL))
synth: $(NETLIST)

# Layout stages, each from the database before it
# $(1) stage, $(2) database or netlist it starts from, $(3) make variables
define layout_stage
$(eval $(call stamp,$(1),$(2) flow/$(1).tcl $(SETTINGS),$(3)))
$(BUILD)/$(1).odb: $(BUILD)/$(1).sum
	$$(call run_layout,flow/$(1).tcl,$(BUILD)/$(1).log)
$(1): $(BUILD)/$(1).odb
endef

$(eval $(call layout_stage,floorplan,$(NETLIST),UTILIZATION=$(UTILIZATION) CORE_OUTLINE=$(CORE_OUTLINE)))
$(eval $(call layout_stage,pdn,$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,pin_access,$(BUILD)/pdn.odb))
$(eval $(call layout_stage,scan_swap,$(BUILD)/pin_access.odb))
$(eval $(call layout_stage,global_place,$(BUILD)/scan_swap.odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/global_place.odb))
$(eval $(call layout_stage,detail_place,$(BUILD)/scan_stitch.odb))

# Placed timing at the slow corner
$(eval $(call stamp,report,$(BUILD)/detail_place.odb flow/report.tcl $(SETTINGS)))
$(BUILD)/reports/placed.txt: $(BUILD)/report.sum
	@mkdir -p $(@D)
	$(call run_layout,flow/report.tcl,$(BUILD)/report.log)
report: $(BUILD)/reports/placed.txt
place: report

# Repair, clock tree and routing
$(eval $(call layout_stage,repair,$(BUILD)/detail_place.odb))
$(eval $(call layout_stage,cts,$(BUILD)/repair.odb))
$(eval $(call layout_stage,global_route,$(BUILD)/cts.odb))
$(eval $(call layout_stage,detail_route,$(BUILD)/global_route.odb))
$(eval $(call layout_stage,final,$(BUILD)/detail_route.odb))

# SLVT share of the cells, which stops the flow above 32%
$(BUILD)/reports/vt_share_%.txt: $(BUILD)/%.odb scripts/vt_share.tcl
	@mkdir -p $(@D)
	STAGE=$* $(call run_layout,scripts/vt_share.tcl,$(BUILD)/vt_share_$*.log) || { tail -4 $(BUILD)/vt_share_$*.log; rm -f $@; exit 1; }
$(BUILD)/cts.odb: | $(BUILD)/reports/vt_share_repair.txt

# Insertion delay and skew at every corner
$(BUILD)/reports/clock_tree_%.txt: $(BUILD)/%.odb scripts/clock_tree.tcl $(SETTINGS)
	@mkdir -p $(@D)
	STAGE=$* $(call run_layout,scripts/clock_tree.tcl,$(BUILD)/clock_tree_$*.log)

cts: $(BUILD)/reports/clock_tree_cts.txt
route: cts final $(BUILD)/reports/vt_share_final.txt $(BUILD)/reports/clock_tree_final.txt

# GDS, merged from the final DEF and the cell layouts
$(BUILD)/xtc.gds: $(BUILD)/final.odb scripts/gds.py
	$(call run_klayout,scripts/gds.py,platform=$(PLATFORM) def=$(BUILD)/final.def gds=$@,$(BUILD)/gds.log)
gds: $(BUILD)/xtc.gds route

# Sign-off of the final layout, one whole run at a time
SIGNOFF_OUT ?= build/signoff/xtc
signoff: gds
	signoff run signoff/xtc.toml -D build=$(BUILD) -j $(THREADS) --out $(SIGNOFF_OUT); \
	status=$$?; \
	$(MAKE) --no-print-directory check checks SCAN_NETLIST=$(BUILD)/final.v EQUIVALENCE_NETLIST=$(BUILD)/final.v || status=1; \
	python3 scripts/flow_gate.py $(BUILD) signoff/pending || status=1; \
	exit $$status

# Picture of the routed design
doc/xtc_placed.png: $(BUILD)/final.odb scripts/picture.py
	$(call run_klayout,scripts/picture.py,platform=$(PLATFORM) def=$(BUILD)/final.def png=$@,$(BUILD)/picture.log)
picture: doc/xtc_placed.png

# Own floorplan and scan check, on the placed database
check: $(BUILD)/detail_place.odb scripts/check_floorplan.tcl
	$(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/check.log) || { cat $(BUILD)/check.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(BUILD)/check.log

# Continuous integration
# Each step runs even after an earlier one failed, and the last line counts
# them. The routed netlist feeds the scan and equivalence checks.
CI_OUT ?= build/signoff
CI_STEPS = \
	"signoff run signoff/xtc.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_function" \
	"$(MAKE) --no-print-directory gds" \
	"$(MAKE) --no-print-directory check" \
	"python3 scripts/flow_gate.py $(BUILD) signoff/pending" \
	"signoff run signoff/xtc.toml --only grid --out $(CI_OUT)/ci_grid" \
	"signoff run signoff/xtc.toml --early $(BUILD)/detail_place.def --out $(CI_OUT)/ci_early" \
	"$(MAKE) --no-print-directory check-four-state check-latency" \
	"$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(BUILD)/final.v" \
	"$(MAKE) --no-print-directory eqcheck EQUIVALENCE_NETLIST=$(BUILD)/final.v"
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if sh -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)

FORCE:
