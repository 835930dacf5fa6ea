# Savusavu-XTC: synthesis and layout of xtc
#
#   make synth                netlist at ITERATIONS (default 2, as the RTL)
#   make place                every stage up to the placed timing report
#   make cts                  repair, clock tree and its report at every corner
#   make route                global and detailed route, the post-route ECO
#                             and the final views
#   make gds                  GDS of the final layout (also make all)
#   make picture check        layout picture and own floorplan check
#   make signoff              both revisions to GDS, their whole sign-off runs,
#                             own checks and the pin comparison
#   make handoff              hand-off views of both revisions
#   make handoff-fast         hand-off views of the 1.55 GHz grade
#   make signoff-fast         the grade to GDS, its whole sign-off run, own
#                             checks and the pin comparison with revision B
#   make handoff-wide         hand-off views of the derivative xtc_revb_wide
#   make signoff-wide         the derivative to GDS, its whole sign-off run,
#                             own checks and the pin comparison with revision B
#
# REVISION=B selects revision B for the stage targets (default A),
# REVISION=FAST the 1.55 GHz grade xtc_revb_fast in revision B's outline, and
# REVISION=WIDE the derivative xtc_revb_wide with 256x256 line-buffer SRAMs.
#
# A stage reruns only when the checksum of its inputs changes (scripts,
# constraints, the database before it and its make variables).

ITERATIONS ?= 2
PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# Revisions
# Revision A's core is frozen from the 58% sizing of the two-iteration
# netlist (57.99%); UTILIZATION sizes the core only where CORE_OUTLINE is
# empty, and is the floorplan check's target. Revision B keeps revision A's
# coordinates and cedes the 42 southernmost rows (11.34 um) to the south
# neighbour, for 64%. It is laid out from revision A's netlist.
# The revision's values replace those that a parent make exported, and give
# way only to the command line.
REVISION ?= A
SYNTH_BUILD := build/xtc
# The released path: no grade, the released flow constraints
FLOW_GRADE :=
FLOW_SDC := constraints/xtc_flow.sdc
GRADE_CONSTRAINTS :=
GRADE_SCRIPTS :=
PINS_TABLE :=
SYNTH_EFFORT :=
SYNTH_FLAVOURS :=
SRAM_MACROS := fakeram_256x128 fakeram_256x64
revision_value = $(if $(filter command line,$(origin $(1))),$($(1)),$(2))
ifeq ($(REVISION),A)
UTILIZATION := $(call revision_value,UTILIZATION,58)
CORE_OUTLINE := $(call revision_value,CORE_OUTLINE,0 0 583.2 116.64)
BUILD := $(call revision_value,BUILD,build/xtc)
SIGNOFF_CONFIG := signoff/xtc.toml
else ifeq ($(REVISION),B)
UTILIZATION := $(call revision_value,UTILIZATION,64)
CORE_OUTLINE := $(call revision_value,CORE_OUTLINE,0 11.34 583.2 116.64)
BUILD := $(call revision_value,BUILD,build/xtc_revb)
SIGNOFF_CONFIG := signoff/xtc_revb.toml
else ifeq ($(REVISION),FAST)
# The 1.55 GHz grade (xtc_revb_fast) in revision B's outline, with revision
# B's pins taken from its final layout, synthesized from rtl/ at the grade's
# period in its own build folder, and laid out with the grade's constraints
# and the scripts of flow/fast/ at the stages' grade_hook points.
UTILIZATION := $(call revision_value,UTILIZATION,64)
CORE_OUTLINE := $(call revision_value,CORE_OUTLINE,0 11.34 583.2 116.64)
BUILD := $(call revision_value,BUILD,build/xtc_revb_fast)
SYNTH_BUILD := $(BUILD)
SIGNOFF_CONFIG := signoff/xtc_revb_fast.toml
FLOW_GRADE := fast
FLOW_SDC := constraints/xtc_revb_fast_flow.sdc
SYNTH_EFFORT := high
# SLVT only where a setup repair needs it, from placement on
SYNTH_FLAVOURS := LVT RVT
GRADE_CONSTRAINTS := constraints/xtc_revb_fast_flow.sdc constraints/xtc_revb_fast_func.sdc constraints/xtc_revb_fast_shift.sdc
GRADE_SCRIPTS := $(sort $(wildcard flow/fast/*.tcl))
PINS_SOURCE := build/xtc_revb/final.odb
PINS_TABLE := $(BUILD)/pins_revb.txt
else ifeq ($(REVISION),WIDE)
# The derivative with one 256x256 SRAM per line-buffer bank (xtc_revb_wide)
# in revision B's slot, synthesized from its own file list at the released
# period, and laid out with the grade's methods through the hooks of
# flow/wide/, which take most of theirs from flow/fast/.
UTILIZATION := $(call revision_value,UTILIZATION,64)
CORE_OUTLINE := $(call revision_value,CORE_OUTLINE,0 11.34 583.2 116.64)
BUILD := $(call revision_value,BUILD,build/xtc_revb_wide)
SYNTH_BUILD := $(BUILD)
SIGNOFF_CONFIG := signoff/xtc_revb_wide.toml
FLOW_GRADE := wide
FLOW_SDC := constraints/xtc_revb_wide_flow.sdc
SYNTH_EFFORT := high
SYNTH_FLAVOURS := LVT RVT
SRAM_MACROS := fakeram7_256x256 fakeram_256x64
GRADE_CONSTRAINTS := constraints/xtc_revb_wide_flow.sdc constraints/xtc_revb_wide_func.sdc constraints/xtc_revb_wide_shift.sdc
GRADE_SCRIPTS := $(sort $(wildcard flow/wide/*.tcl flow/fast/*.tcl))
PINS_SOURCE := build/xtc_revb/final.odb
PINS_TABLE := $(BUILD)/pins_revb.txt
else
$(error REVISION is A, B, FAST or WIDE, not $(REVISION))
endif
NETLIST := $(SYNTH_BUILD)/synth/xtc.v
export ITERATIONS UTILIZATION CORE_OUTLINE BUILD PLATFORM NETLIST
export FLOW_GRADE FLOW_SDC PINS_TABLE SRAM_MACROS

include tools/tools.mk
include tools/checks.mk
include tests/checks.mk
include tests/wide.mk
include tests/correlation.mk

RTL := $(sort $(wildcard rtl/*.sv))
# The released constraints; a grade adds its own and its hook scripts.
CONSTRAINTS := constraints/xtc_common.sdc constraints/xtc_flow.sdc constraints/xtc_func.sdc constraints/xtc_shift.sdc \
  $(GRADE_CONSTRAINTS)
SETTINGS := flow/settings.tcl flow/views.tcl tools/layout.tcl $(CONSTRAINTS) $(GRADE_SCRIPTS)
# The derivative's file list: rtl/ with its own line buffer, input unit and
# 256x256 wrapper in place of the released line buffer, input unit and
# 256x128 wrapper. The three are named, so that a missing one stops the build.
WIDE_RTL := $(sort $(filter-out rtl/xtc_line_buffer.sv rtl/xtc_input.sv rtl/xtc_sram_256x128.sv,$(RTL)) \
  rtl/wide/xtc_line_buffer.sv rtl/wide/xtc_input.sv rtl/wide/xtc_sram_256x256.sv)
# Synthesis takes rtl/ for the revisions and the grade, and its own file list
# for the derivative.
SYNTH_RTL := $(if $(filter wide,$(FLOW_GRADE)),$(WIDE_RTL),$(RTL))

.PHONY: ci signoff-fast signoff-wide signoff-revision handoff pin-tables all synth base-check floorplan pdn pin_access scan_swap spares global_place scan_stitch detail_place report place \
	repair cts global_route detail_route eco final route gds signoff picture check report-cells measure clean FORCE
all: gds

# Checksum stamps
# $(1) stage, $(2) input files, $(3) make variables that the stage reads,
# $(4) build folder if not BUILD
# The temporary file carries the shell's process id, since CI runs both
# revisions at once and they share the synthesis stamp.
define stamp
$(or $(4),$(BUILD))/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo '$(3)'; } > $$@.$$$$$$$$ && \
	if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi
endef

# Synthesis, in revision A's build folder for both revisions
$(eval $(call stamp,synth,$(SYNTH_RTL) tools/synth.tcl tools/tools.mk $(CONSTRAINTS),ITERATIONS=$(ITERATIONS)$(if $(SYNTH_EFFORT), SYNTH_EFFORT=$(SYNTH_EFFORT))$(if $(SYNTH_FLAVOURS), SYNTH_FLAVOURS=$(SYNTH_FLAVOURS)),$(SYNTH_BUILD)))
$(NETLIST): $(SYNTH_BUILD)/synth.sum
	@mkdir -p $(@D)
	$(call run_synthesis,$@,$(ITERATIONS),$(SYNTH_BUILD)/synth,$(SYNTH_RTL),$(FLOW_SDC))
synth: $(NETLIST)

# Layout stages, each from the database before it
# $(1) stage, $(2) database or netlist it starts from, $(3) make variables
define layout_stage
$(eval $(call stamp,$(1),$(2) flow/$(1).tcl $(SETTINGS),$(3)))
$(BUILD)/$(1).odb: $(BUILD)/$(1).sum
	$$(call run_layout,flow/$(1).tcl,$(BUILD)/$(1).log)
$(1): $(BUILD)/$(1).odb
endef

# A grade takes revision B's pins, by query of its final layout, into a table
# that its floorplan reads.
ifdef FLOW_GRADE
$(eval $(call stamp,pins_revb,$(PINS_SOURCE) scripts/pin_query.tcl))
$(PINS_TABLE): $(BUILD)/pins_revb.sum
	PINS_DB=$(PINS_SOURCE) $(call run_layout,scripts/pin_query.tcl,$(BUILD)/pins_revb.log) || \
	    { tail -5 $(BUILD)/pins_revb.log; rm -f $@; exit 1; }
$(PINS_SOURCE):
	env -u FLOW_GRADE -u FLOW_SDC -u PINS_TABLE -u SRAM_MACROS $(MAKE) --no-print-directory REVISION=B final
endif
# The derivative's frozen check reads revision B's layout without wires and
# without its 256x128 SRAMs, whose views the derivative does not load.
ifeq ($(FLOW_GRADE),wide)
$(BUILD)/revb_outline.def: $(PINS_SOURCE:.odb=.def) scripts/outline_def.py
	@mkdir -p $(@D)
	python3 scripts/outline_def.py $< --drop fakeram_256x128 > $@.tmp && mv $@.tmp $@ || { rm -f $@.tmp; exit 1; }
$(PINS_SOURCE:.odb=.def): $(PINS_SOURCE)
gds: $(BUILD)/revb_outline.def
endif
$(eval $(call layout_stage,floorplan,$(NETLIST) $(PINS_TABLE) flow/neighbour_vote.tcl,UTILIZATION=$(UTILIZATION) CORE_OUTLINE=$(CORE_OUTLINE)))
$(eval $(call layout_stage,pdn,$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,pin_access,$(BUILD)/pdn.odb))
$(eval $(call layout_stage,scan_swap,$(BUILD)/pin_access.odb))
$(eval $(call layout_stage,spares,$(BUILD)/scan_swap.odb))
$(eval $(call layout_stage,global_place,$(BUILD)/spares.odb))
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
# The grade's balance hook sources the clock walk.
$(eval $(call layout_stage,cts,$(BUILD)/repair.odb $(if $(FLOW_GRADE),flow/clock_walk.tcl)))
$(eval $(call layout_stage,global_route,$(BUILD)/cts.odb))
$(eval $(call layout_stage,detail_route,$(BUILD)/global_route.odb))

# Parasitics of a routed stage, extracted from its DEF as sign-off extracts
# them, for the ECO and the final timing
$(BUILD)/%.spef: $(BUILD)/%.odb scripts/extract_spef.tcl flow/views.tcl
	EXTRACT_DEF=$(BUILD)/$*.def EXTRACT_SPEF=$@ $(call run_extraction,scripts/extract_spef.tcl,$(BUILD)/extract_$*.log)

# Post-route ECO on the extracted detailed route, then the final views
$(eval $(call layout_stage,eco,$(BUILD)/detail_route.odb $(BUILD)/detail_route.spef))
$(eval $(call layout_stage,final,$(BUILD)/eco.odb $(BUILD)/eco.spef))

# SLVT share of the cells, which stops the flow above 32%
$(BUILD)/reports/vt_share_%.txt: $(BUILD)/%.odb scripts/vt_share.tcl
	@mkdir -p $(@D)
	STAGE=$* VT_LIMIT=$(VT_LIMIT) $(call run_layout,scripts/vt_share.tcl,$(BUILD)/vt_share_$*.log) || { tail -4 $(BUILD)/vt_share_$*.log; rm -f $@; exit 1; }
$(BUILD)/cts.odb: | $(BUILD)/reports/vt_share_repair.txt

# Insertion delay and skew at every corner
$(BUILD)/reports/clock_tree_%.txt: $(BUILD)/%.odb scripts/clock_tree.tcl scripts/clock_corners.tcl $(SETTINGS)
	@mkdir -p $(@D)
	STAGE=$* $(call run_layout,scripts/clock_tree.tcl,$(BUILD)/clock_tree_$*.log)
$(BUILD)/reports/clock_tree_final.txt: $(BUILD)/eco.spef

# Clock groups (ungated registers, gated branches, SRAMs) at every corner
$(BUILD)/reports/clock_groups_%.txt: $(BUILD)/%.odb scripts/clock_groups.tcl scripts/clock_corners.tcl flow/clock_walk.tcl $(SETTINGS)
	@mkdir -p $(@D)
	STAGE=$* $(call run_layout,scripts/clock_groups.tcl,$(BUILD)/clock_groups_$*.log)
$(BUILD)/reports/clock_groups_final.txt: $(BUILD)/eco.spef

# The 20 worst setup paths of a placed stage, with ideal clocks, and their boxes
$(BUILD)/reports/path_boxes_%.txt: $(BUILD)/%.odb scripts/path_boxes.tcl $(SETTINGS)
	@mkdir -p $(@D)
	STAGE=$* $(call run_layout,scripts/path_boxes.tcl,$(BUILD)/path_boxes_$*.log)

# A grade's records of placement and clock tree
# and its SLVT count at every stage from the first placement, judged at the
# repair before the tree and on the ECO's and final layouts
ifdef FLOW_GRADE
$(foreach stage,detail_place cts global_route detail_route,$(BUILD)/reports/vt_share_$(stage).txt): VT_LIMIT := none
place: $(BUILD)/reports/path_boxes_detail_place.txt $(BUILD)/reports/path_boxes_repair.txt \
  $(BUILD)/reports/vt_share_detail_place.txt $(BUILD)/reports/vt_share_repair.txt
cts: $(BUILD)/reports/clock_groups_cts.txt $(BUILD)/reports/vt_share_cts.txt
route: $(BUILD)/reports/clock_groups_final.txt $(BUILD)/reports/vt_share_global_route.txt \
  $(BUILD)/reports/vt_share_detail_route.txt $(BUILD)/reports/vt_share_eco.txt
endif

# Routed instances by kind, against the synthesized netlist
# Neither input is made from here, since that would run the flow.
report-cells:
	@for input in $(BUILD)/final.odb $(NETLIST); do \
	    [ -f $$input ] || { echo "FAIL report-cells: no $$input"; exit 1; }; \
	done
	@mkdir -p $(BUILD)/reports && rm -f $(BUILD)/reports/cell_kinds.txt
	@$(call run_layout,scripts/cell_kinds.tcl,$(BUILD)/cell_kinds.log) || \
	    { cat $(BUILD)/reports/cell_kinds.txt 2>/dev/null || tail -5 $(BUILD)/cell_kinds.log; exit 1; }
	@cat $(BUILD)/reports/cell_kinds.txt

# Where the final layout spends area and power: hold buffers by class, SLVT
# cells by the stage that made them, workload power by group and the SRAMs'
# slack. MEASURE_BUILD is the layout's build folder and MEASURE_POWER the
# sign-off's power folder, with its report.json one folder up. Neither is
# made from here.
MEASURE_BUILD ?= $(BUILD)
MEASURE_POWER ?= build/signoff/$(notdir $(BUILD))/power
MEASURE_SDC ?= $(or $(filter %_func.sdc,$(GRADE_CONSTRAINTS)),constraints/xtc_func.sdc)
MEASURE_REPORTS = $(MEASURE_BUILD)/reports
MEASURE_SCRIPTS = \
	"hold scripts/measure_hold.py $(MEASURE_BUILD)/final.def" \
	"vt scripts/measure_vt.py $(MEASURE_BUILD)" \
	"power scripts/measure_power.py $(MEASURE_POWER) $(MEASURE_BUILD)/final.def"

measure:
	@mkdir -p $(MEASURE_REPORTS); status=0; \
	for item in $(MEASURE_SCRIPTS); do \
	    set -- $$item; report=$(MEASURE_REPORTS)/measure_$$1.txt; shift; rm -f $$report.failed; \
	    python3 "$$@" > $$report 2>&1 || { status=1; mv $$report $$report.failed; report=$$report.failed; }; \
	    cat $$report; echo; \
	done; \
	rm -f $(MEASURE_REPORTS)/measure_sram_slack.txt; \
	BUILD=$(MEASURE_BUILD) MEASURE_SDC=$(MEASURE_SDC) \
	  $(call run_layout,scripts/sram_slack.tcl,$(MEASURE_BUILD)/measure_sram_slack.log) && \
	  cat $(MEASURE_REPORTS)/measure_sram_slack.txt || \
	  { grep '^FAIL' $(MEASURE_BUILD)/measure_sram_slack.log || tail -5 $(MEASURE_BUILD)/measure_sram_slack.log; status=1; }; \
	exit $$status

cts: $(BUILD)/reports/clock_tree_cts.txt
route: cts final $(BUILD)/reports/vt_share_final.txt $(BUILD)/reports/clock_tree_final.txt

# GDS, merged from the final DEF and the cell layouts
$(BUILD)/xtc.gds: $(BUILD)/final.odb scripts/gds.py
	$(call run_klayout,scripts/gds.py,platform=$(PLATFORM) def=$(BUILD)/final.def gds=$@,$(BUILD)/gds.log)
gds: $(BUILD)/xtc.gds route

# The whole final DEF against the checksum that the level's last release
# recorded
RELEASE_DEF_RECORD ?= eco/release_defs.txt
base-check:
	@python3 scripts/base_layers.py check-file $(BUILD)/final.def $(RELEASE_DEF_RECORD) $(notdir $(BUILD))

# Sign-off of the final layout, one whole run at a time
# make signoff builds and signs off both revisions one after the other, with
# the own checks of each, and then compares their pins.
SIGNOFF_OUT ?= build/signoff/$(notdir $(BUILD))
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
signoff-revision: gds
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); \
	status=$$?; \
	$(MAKE) --no-print-directory check checks CHECK_RTL='$(SYNTH_RTL)' SCAN_NETLIST=$(BUILD)/final.v EQUIVALENCE_NETLIST=$(BUILD)/final.v || status=1; \
	python3 scripts/flow_gate.py $(BUILD) signoff/pending || status=1; \
	exit $$status

# Sign-off of the grade, after revision B's layout that gives its pins
signoff-fast:
	@status=0; \
	$(MAKE) --no-print-directory REVISION=B final || status=1; \
	$(MAKE) --no-print-directory REVISION=FAST place signoff-revision || status=1; \
	$(MAKE) --no-print-directory check-pins-fast check-design-file || status=1; \
	echo "make signoff-fast: $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
	exit $$status

# Sign-off of the derivative, after revision B's layout that gives its pins
signoff-wide:
	@status=0; \
	$(MAKE) --no-print-directory REVISION=B final || status=1; \
	$(MAKE) --no-print-directory REVISION=WIDE place signoff-revision || status=1; \
	$(MAKE) --no-print-directory REVISION=WIDE check-pins-wide check-design-file-wide check-wide-line-buffer check-wide-handover || status=1; \
	echo "make signoff-wide: $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
	exit $$status

signoff:
	@status=0; \
	$(MAKE) --no-print-directory REVISION=A signoff-revision || status=1; \
	$(MAKE) --no-print-directory REVISION=B signoff-revision || status=1; \
	$(MAKE) --no-print-directory check-pins || status=1; \
	echo "make signoff: $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
	exit $$status

# Picture of the routed design
doc/$(notdir $(BUILD))_placed.png: $(BUILD)/final.odb scripts/picture.py
	$(call run_klayout,scripts/picture.py,platform=$(PLATFORM) def=$(BUILD)/final.def png=$@,$(BUILD)/picture.log)
picture: doc/$(notdir $(BUILD))_placed.png

# Own floorplan and scan check, on the placed database, and spare-cell check,
# on the final one. Chains stitched again on the clock tree (SCAN_STAGE, in
# tests/checks.mk) are also checked on the tree's database.
check: $(BUILD)/detail_place.odb $(BUILD)/$(SCAN_STAGE).odb $(BUILD)/final.odb scripts/check_floorplan.tcl scripts/check_spares.tcl
	@status=0; \
	$(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/check.log) || status=1; \
	grep -E '^(PASS|FAIL)' $(BUILD)/check.log || { tail -5 $(BUILD)/check.log; status=1; }; \
	$(if $(filter-out detail_place,$(SCAN_STAGE)),echo "chains of $(SCAN_STAGE).odb:"; \
	CHECK_DB=$(BUILD)/$(SCAN_STAGE).odb CHECK_ITEMS=chains \
	  $(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/check_$(SCAN_STAGE).log) || status=1; \
	grep -E '^(PASS|FAIL)' $(BUILD)/check_$(SCAN_STAGE).log || { tail -5 $(BUILD)/check_$(SCAN_STAGE).log; status=1; };) \
	$(call run_layout,scripts/check_spares.tcl,$(BUILD)/check_spares.log) || status=1; \
	grep -E '^(PASS|FAIL)' $(BUILD)/check_spares.log || { tail -5 $(BUILD)/check_spares.log; status=1; }; \
	exit $$status

# Continuous integration
# Each step runs even after an earlier one failed, and the last line counts
# them. After synthesis, revision B's layout and checks, the grade's and the
# derivative's run in the background beside revision A's, each with its own
# log, and the pin comparison waits for all. The grade and the derivative take
# their pins from revision B's final layout, so they wait on a lock that
# revision B's layout holds, and build that layout themselves if they get
# there first. The routed netlists feed the
# scan and equivalence checks.
CI_OUT ?= build/signoff
CI_STEPS_A = \
	"signoff run signoff/xtc.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_function" \
	"$(MAKE) --no-print-directory REVISION=A gds" \
	"$(MAKE) --no-print-directory REVISION=A check" \
	"python3 scripts/flow_gate.py build/xtc signoff/pending" \
	"signoff run signoff/xtc.toml --only grid --out $(CI_OUT)/ci_grid" \
	"signoff run signoff/xtc.toml --early build/xtc/detail_place.def --out $(CI_OUT)/ci_early" \
	"$(MAKE) --no-print-directory check-four-state check-latency" \
	"$(MAKE) --no-print-directory REVISION=A check-scan SCAN_NETLIST=build/xtc/final.v" \
	"$(MAKE) --no-print-directory REVISION=A check-equivalence EQUIVALENCE_NETLIST=build/xtc/final.v" \
	"$(MAKE) --no-print-directory REVISION=A base-check check-spares-selftest check-release-def-selftest"
CI_STEPS_B = \
	"flock build/revb.lock $(MAKE) --no-print-directory REVISION=B gds" \
	"$(MAKE) --no-print-directory REVISION=B check" \
	"python3 scripts/flow_gate.py build/xtc_revb signoff/pending" \
	"signoff run signoff/xtc_revb.toml --only grid --out $(CI_OUT)/ci_grid_revb" \
	"signoff run signoff/xtc_revb.toml --early build/xtc_revb/detail_place.def --out $(CI_OUT)/ci_early_revb" \
	"$(MAKE) --no-print-directory REVISION=B base-check"
CI_STEPS_FAST = \
	"$(MAKE) --no-print-directory REVISION=FAST synth" \
	"flock build/revb.lock $(MAKE) --no-print-directory REVISION=B final" \
	"$(MAKE) --no-print-directory REVISION=FAST place gds" \
	"$(MAKE) --no-print-directory REVISION=FAST check" \
	"python3 scripts/flow_gate.py build/xtc_revb_fast signoff/pending" \
	"signoff run signoff/xtc_revb_fast.toml --only grid --out $(CI_OUT)/ci_grid_fast" \
	"signoff run signoff/xtc_revb_fast.toml --early build/xtc_revb_fast/detail_place.def --out $(CI_OUT)/ci_early_fast" \
	"$(MAKE) --no-print-directory check-pins-fast" \
	"$(MAKE) --no-print-directory REVISION=FAST check-design-file check-design-file-selftest check-pins-fast-selftest" \
	"$(MAKE) --no-print-directory REVISION=FAST check-scan SCAN_NETLIST=build/xtc_revb_fast/final.v" \
	"$(MAKE) --no-print-directory REVISION=FAST check-equivalence EQUIVALENCE_NETLIST=build/xtc_revb_fast/final.v" \
	"$(MAKE) --no-print-directory REVISION=FAST base-check check-release-def-selftest"
CI_STEPS_WIDE = \
	"$(MAKE) --no-print-directory REVISION=WIDE synth" \
	"signoff run signoff/xtc_revb_wide.toml --only design,bench --out $(CI_OUT)/ci_function_wide" \
	"$(MAKE) --no-print-directory REVISION=WIDE check-wide-line-buffer check-wide-handover check-wide-latency check-wide-selftest" \
	"flock build/revb.lock $(MAKE) --no-print-directory REVISION=B final" \
	"$(MAKE) --no-print-directory REVISION=WIDE place gds" \
	"$(MAKE) --no-print-directory REVISION=WIDE check check-floorplan-wide-selftest check-spares-wide-selftest" \
	"python3 scripts/flow_gate.py build/xtc_revb_wide signoff/pending" \
	"signoff run signoff/xtc_revb_wide.toml --only grid --out $(CI_OUT)/ci_grid_wide" \
	"signoff run signoff/xtc_revb_wide.toml --early build/xtc_revb_wide/detail_place.def --out $(CI_OUT)/ci_early_wide" \
	"$(MAKE) --no-print-directory check-pins-wide" \
	"$(MAKE) --no-print-directory REVISION=WIDE check-design-file-wide check-design-file-wide-selftest" \
	"$(MAKE) --no-print-directory REVISION=WIDE check-scan SCAN_NETLIST=build/xtc_revb_wide/final.v" \
	"$(MAKE) --no-print-directory REVISION=WIDE check-equivalence EQUIVALENCE_NETLIST=build/xtc_revb_wide/final.v" \
	"$(MAKE) --no-print-directory REVISION=WIDE base-check"
CI_STEPS_AFTER = \
	"$(MAKE) --no-print-directory check-pins"

define ci_steps
passed=0; failed=0; \
for step in $(1); do \
    echo "== $$step"; \
    if sh -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
done; \
echo "$$passed $$failed" > $(2)
endef

ci:
	@mkdir -p $(CI_OUT) && rm -f $(CI_OUT)/ci_*.count
	@$(MAKE) --no-print-directory synth || echo "synthesis failed"
	@{ $(call ci_steps,$(CI_STEPS_B),$(CI_OUT)/ci_revb.count); } > $(CI_OUT)/ci_revb.log 2>&1 & \
	revision_b=$$!; \
	{ $(call ci_steps,$(CI_STEPS_FAST),$(CI_OUT)/ci_fast.count); } > $(CI_OUT)/ci_fast.log 2>&1 & \
	grade=$$!; \
	{ $(call ci_steps,$(CI_STEPS_WIDE),$(CI_OUT)/ci_wide.count); } > $(CI_OUT)/ci_wide.log 2>&1 & \
	derivative=$$!; \
	$(call ci_steps,$(CI_STEPS_A),$(CI_OUT)/ci_reva.count); \
	wait $$revision_b; \
	echo "== revision B (log $(CI_OUT)/ci_revb.log)"; \
	grep -E '^(== |step failed|PASS|FAIL|SIGNOFF)' $(CI_OUT)/ci_revb.log; \
	wait $$grade; \
	echo "== grade xtc_revb_fast (log $(CI_OUT)/ci_fast.log)"; \
	grep -E '^(== |step failed|PASS|FAIL|SIGNOFF)' $(CI_OUT)/ci_fast.log; \
	wait $$derivative; \
	echo "== derivative xtc_revb_wide (log $(CI_OUT)/ci_wide.log)"; \
	grep -E '^(== |step failed|PASS|FAIL|SIGNOFF)' $(CI_OUT)/ci_wide.log; \
	$(call ci_steps,$(CI_STEPS_AFTER),$(CI_OUT)/ci_after.count); \
	passed=0; failed=0; \
	for count in $(CI_OUT)/ci_reva.count $(CI_OUT)/ci_revb.count $(CI_OUT)/ci_fast.count $(CI_OUT)/ci_wide.count $(CI_OUT)/ci_after.count; do \
	    if [ -f $$count ]; then read p f < $$count; else p=0; f=1; echo "no step count in $$count"; fi; \
	    passed=$$((passed + p)); failed=$$((failed + f)); \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)

FORCE:

# Hand-off views
include flow/handoff.mk

# Pin tables of the integration notes, generated with the hand-off views
pin-tables: handoff
	cp build/xtc/handoff/xtc_pins.rst doc/pins_xtc.rst
	cp build/xtc_revb/handoff/xtc_pins.rst doc/pins_xtc_revb.rst

# Hand-off views of both revisions, each in its build folder's handoff/
handoff:
	@status=0; \
	$(MAKE) --no-print-directory REVISION=A handoff-views || status=1; \
	$(MAKE) --no-print-directory REVISION=B handoff-views || status=1; \
	exit $$status

# Timer correlation on a routed database: the named paths of
# CORRELATION_PATHS under each timing set-up of the run record, at SS for
# setup and FF for hold
# Each set-up is: name, corner, corners loaded, constraints, joined inputs
# and parasitics (own, own-for-timing or sign-off). The model session's set-ups
# take the hand-off views' driverless copy of the functional constraints. The
# default paths are those of revision A's release 1.0 layout; the rebuilt
# layouts have lists of their own in tests/cases.
# A grade is timed with its own constraints and paths. Its flow session loads
# both corners through the stages' load_corners, as the post-route ECO does,
# and times each path at the corner of the set-up; shift-mode hold takes the
# grade's shift constraints.
CORRELATION_BUILD ?= $(BUILD)
CORRELATION_MODEL_SDC := $(HANDOFF_WORK)/model/xtc_$(call handoff_mode,func).sdc
CORRELATION_OUT := $(CORRELATION_BUILD)/correlation
ifdef FLOW_GRADE
CORRELATION_PATHS ?= tests/cases/correlation_paths_$(FLOW_GRADE).txt
CORRELATION_FUNC_SDC := $(filter %_func.sdc,$(GRADE_CONSTRAINTS))
CORRELATION_SHIFT_SDC := $(filter %_shift.sdc,$(GRADE_CONSTRAINTS))
CORRELATION_SETUPS = \
	flow-session:ss:stage:$(FLOW_SDC):0:signoff \
	flow-now:ss:2:$(FLOW_SDC):0:signoff \
	signoff-spef:ss:1:$(CORRELATION_FUNC_SDC):0:signoff \
	model-now:ss:1:$(CORRELATION_MODEL_SDC):0:signoff \
	flow-session:ff:stage:$(FLOW_SDC):0:signoff \
	flow-now:ff:2:$(FLOW_SDC):0:signoff \
	signoff-spef:ff:1:$(CORRELATION_FUNC_SDC):0:signoff \
	signoff-spef-shift:ff:1:$(CORRELATION_SHIFT_SDC):0:signoff \
	model-now:ff:1:$(CORRELATION_MODEL_SDC):0:signoff
else
CORRELATION_PATHS ?= tests/cases/correlation_paths.txt
CORRELATION_SETUPS = \
	model-1.0:ss:1:$(CORRELATION_MODEL_SDC):1:own \
	flow-1.0:ss:2:constraints/xtc_flow.sdc:1:own-for-timing \
	signoff-spef-joined:ss:1:constraints/xtc_func.sdc:1:signoff \
	signoff-spef:ss:1:constraints/xtc_func.sdc:0:signoff \
	own-spef:ss:1:constraints/xtc_func.sdc:0:own \
	model-now:ss:1:$(CORRELATION_MODEL_SDC):0:signoff \
	flow-now:ss:2:constraints/xtc_flow.sdc:0:signoff \
	model-1.0:ff:1:$(CORRELATION_MODEL_SDC):1:own \
	signoff-spef-joined:ff:1:constraints/xtc_func.sdc:1:signoff \
	signoff-spef:ff:1:constraints/xtc_func.sdc:0:signoff \
	model-now:ff:1:$(CORRELATION_MODEL_SDC):0:signoff \
	own-spef:ff:1:constraints/xtc_func.sdc:0:own
endif

# The database is not made from here, since a changed stage script would
# rebuild a released layout under the measurement.
.PHONY: timer-correlation
timer-correlation: scripts/timer_correlation.tcl $(CORRELATION_PATHS) $(HANDOFF_MODEL_SDC)
	@for input in $(CORRELATION_BUILD)/final.odb $(CORRELATION_BUILD)/final.def; do \
	    [ -f $$input ] || { echo "FAIL timer-correlation: no $$input"; exit 1; }; \
	done
	@mkdir -p $(CORRELATION_OUT)
	EXTRACT_DEF=$(CORRELATION_BUILD)/final.def EXTRACT_SPEF=$(CORRELATION_OUT)/final.spef \
	  $(call run_extraction,scripts/extract_spef.tcl,$(CORRELATION_OUT)/extract.log)
	@for setup in $(CORRELATION_SETUPS); do \
	  set -- $$(echo $$setup | tr : ' '); name=$$1; corner=$$2; corners=$$3; sdc=$$4; joint=$$5; parasitics=$$6; \
	  spef=$$( [ $$parasitics = signoff ] && echo $(CORRELATION_OUT)/final.spef || echo own ); \
	  timing=$$( [ $$parasitics = own-for-timing ] && echo 1 || echo 0 ); \
	  CORRELATION_DB=$(CORRELATION_BUILD)/final.odb CORRELATION_CORNER=$$corner CORRELATION_CORNERS=$$corners \
	  CORRELATION_SDC=$$sdc CORRELATION_JOINT=$$joint CORRELATION_SPEF=$$spef CORRELATION_FOR_TIMING=$$timing \
	  CORRELATION_PATHS=$(CORRELATION_PATHS) CORRELATION_OUT=$(CORRELATION_OUT)/$$name-$$corner.txt \
	  $(call run_layout,scripts/timer_correlation.tcl,$(CORRELATION_OUT)/$$name-$$corner.log) || exit 1; \
	  echo "== $$name $$corner"; sed -n '1,6p' $(CORRELATION_OUT)/$$name-$$corner.txt; \
	done
