# Own checks of xtc beside the sign-off command, with results in $(BUILD)/checks

CHECKS ?= $(BUILD)/checks
# The derivative is checked against its own file list.
CHECK_RTL ?= $(if $(filter wide,$(FLOW_GRADE)),$(WIDE_RTL),$(sort $(wildcard rtl/*.sv)))
CELL_MODELS ?= $(PLATFORM)/verilog/stdcell
MACRO_MODELS ?= $(foreach macro,$(SRAM_MACROS),sim/$(macro).v)

# The RTL instantiates only the clock gate cell. Its kit model needs the
# primitives that the buffer file defines.
RTL_CELL_MODELS = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    $(CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v

LATENCY_ITERATIONS ?= 2 3 4 5
LATENCY_COLUMNS ?= 480

# Shift check on the netlist of the stage that stitched the chains last, or
# on SCAN_NETLIST when given
# A grade with flow/<grade>/restitch.tcl stitches them again on the clock
# tree, so its chains are those of the tree's database. The self-test breaks
# one chain, and apart from that moves scan_en's rise too close to its
# capture edge.
SCAN_STAGE ?= $(if $(wildcard flow/$(FLOW_GRADE)/restitch.tcl),cts,detail_place)
SCAN_DATABASE ?= $(BUILD)/$(SCAN_STAGE).odb
SCAN_NETLIST ?= $(CHECKS)/scan/netlist.v
SCAN_SELFTEST_CHAIN ?= 3

# Pins of revision B against revision A, and the layout that the self-test
# plants its faults in
PINS_REFERENCE ?= build/xtc/final.def
PINS_REVISION ?= build/xtc_revb/final.def
PINS_SELFTEST_BASE ?= $(PINS_REFERENCE)

# Last netlist of the flow against the RTL
EQUIVALENCE_NETLIST ?= $(NETLIST)
EQUIVALENCE_HINTS ?= $(wildcard $(SYNTH_BUILD)/synth/stages)
EQUIVALENCE_BUDGET ?= 3600
EQUIVALENCE_LIBERTY ?= $(foreach flavour,LVT RVT SLVT,\
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_211120.lib.gz)) \
  $(foreach macro,$(SRAM_MACROS),$(PLATFORM)/lib/NLDM/$(macro).lib)

.PHONY: checks check-four-state check-latency check-scan check-equivalence check-pins check-pins-fast check-pins-fast-selftest check-design-file check-design-file-selftest check-design-file-wide check-design-file-wide-selftest check-pins-wide check-floorplan-wide-selftest check-spares-wide-selftest \
	measure-selftest
.PHONY: check-selftests check-four-state-selftest check-latency-selftest check-scan-selftest check-spares-selftest \
	check-equivalence-selftest check-pins-selftest report-cells-selftest

# The derivative's latency check counts from the line buffer's fetch.
checks: check-four-state $(if $(filter wide,$(FLOW_GRADE)),check-wide-latency,check-latency) check-scan check-equivalence

check-selftests: check-four-state-selftest check-latency-selftest check-scan-selftest \
	check-equivalence-selftest check-pins-selftest report-cells-selftest \
	check-spares-selftest check-release-def-selftest

# Patched copy of the RTL: patch, folder
define patched_rtl
rm -rf $(2)/rtl && mkdir -p $(2)/rtl && cp rtl/*.sv $(2)/rtl/ && patch -s -d $(2) -p1 < $(1)
endef

# Four-state reset check: RTL files, run folder
define four_state_check
mkdir -p $(2) && { \
  $(call run_simulation,four_state_tb,$(2)/simulation.log,$(1) tests/four_state_tb.sv,$(RTL_CELL_MODELS) $(MACRO_MODELS),ITERATIONS=$(ITERATIONS),tests); \
  sh tests/verdict.sh four-state $$? $(2)/simulation.log; }
endef

check-four-state:
	@$(call four_state_check,$(CHECK_RTL),$(CHECKS)/four_state)

check-four-state-selftest:
	@$(call patched_rtl,tests/cases/four_state_apb_reset.patch,$(CHECKS)/selftest/four_state)
	@{ $(call four_state_check,$(CHECKS)/selftest/four_state/rtl/*.sv,$(CHECKS)/selftest/four_state); } \
	  > $(CHECKS)/selftest/four_state/check.log 2>&1; \
	  sh tests/expect_failure.sh check-four-state apb_pready $$? $(CHECKS)/selftest/four_state/check.log

# Latency check: RTL files, run folder, ITERATIONS values
define latency_check
mkdir -p $(2) && failed=0 && for iterations in $(3); do \
  $(call run_simulation,latency_tb,$(2)/iterations_$$iterations.log,$(1) tests/latency_tb.sv,$(RTL_CELL_MODELS) $(MACRO_MODELS),ITERATIONS=$$iterations COLUMNS=$(LATENCY_COLUMNS),tests); \
  sh tests/verdict.sh "latency at ITERATIONS $$iterations" $$? $(2)/iterations_$$iterations.log || failed=1; \
done; [ $$failed -eq 0 ]
endef

check-latency:
	@$(call latency_check,$(CHECK_RTL),$(CHECKS)/latency,$(LATENCY_ITERATIONS))

check-latency-selftest:
	@$(call patched_rtl,tests/cases/latency_result_stages.patch,$(CHECKS)/selftest/latency)
	@{ $(call latency_check,$(CHECKS)/selftest/latency/rtl/*.sv,$(CHECKS)/selftest/latency,2); } \
	  > $(CHECKS)/selftest/latency/check.log 2>&1; \
	  sh tests/expect_failure.sh check-latency 'latency 24 limit 23' $$? $(CHECKS)/selftest/latency/check.log

# Scan shift check
# The netlist holds cells of all three threshold flavours, and the kit has
# models of the regular ones alone. The others are run-time copies of those
# under their own names.
NETLIST_CELL_MODELS = $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v) $(CELL_MODELS)/empty.v \
  $(foreach flavour,L SL,$(patsubst $(CELL_MODELS)/%.v,$(CHECKS)/cells/%_$(flavour).v,$(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v)))

$(CHECKS)/cells/flavours.done: $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v)
	@mkdir -p $(@D)
	@for flavour in L SL; do for model in $^; do \
	  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model \
	    > $(@D)/$$(basename $$model .v)_$$flavour.v; \
	done; done
	@touch $@

# The netlist is written again when the database is newer. The database is
# never made from here, since that would run the flow of the build folder.
define scan_netlist
if [ "$(SCAN_NETLIST)" = "$(CHECKS)/scan/netlist.v" ]; then \
  if [ ! -f $(SCAN_DATABASE) ]; then echo "FAIL check-scan: no database $(SCAN_DATABASE)"; exit 1; fi; \
  if [ ! $(SCAN_NETLIST) -nt $(SCAN_DATABASE) ] || [ ! $(SCAN_NETLIST) -nt tests/write_netlist.tcl ]; then \
    mkdir -p $(CHECKS)/scan && \
    CHECK_DATABASE=$(SCAN_DATABASE) CHECK_NETLIST=$(SCAN_NETLIST) \
      $(call run_layout,tests/write_netlist.tcl,$(CHECKS)/scan/write_netlist.log) || \
      { echo "FAIL check-scan: no netlist from $(SCAN_DATABASE) (see $(CHECKS)/scan/write_netlist.log)"; exit 1; }; \
  fi; \
elif [ ! -f $(SCAN_NETLIST) ]; then echo "FAIL check-scan: no netlist $(SCAN_NETLIST)"; exit 1; fi
endef

# Shift simulation: netlist, run folder and bench parameters (NAME=VALUE)
define scan_check
mkdir -p $(2) && { \
  python3 tests/scan_chains.py $(1) $(2)/chains.svh > $(2)/chains.log; \
  $(call run_simulation,scan_tb,$(2)/simulation.log,$(1) tests/scan_tb.sv,$(NETLIST_CELL_MODELS) $(MACRO_MODELS),$(3),$(2)); \
  sh tests/verdict.sh check-scan $$? $(2)/chains.log $(2)/simulation.log; }
endef

check-scan: $(CHECKS)/cells/flavours.done
	@$(scan_netlist)
	@$(call scan_check,$(SCAN_NETLIST),$(CHECKS)/scan)

check-scan-selftest: $(CHECKS)/cells/flavours.done
	@$(scan_netlist)
	@mkdir -p $(CHECKS)/selftest/scan
	@python3 tests/scan_chains.py $(SCAN_NETLIST) $(CHECKS)/selftest/scan/chains.svh \
	  --break $(SCAN_SELFTEST_CHAIN) --copy $(CHECKS)/selftest/scan/netlist.v | grep 'tied low'
	@{ $(call scan_check,$(CHECKS)/selftest/scan/netlist.v,$(CHECKS)/selftest/scan); } \
	  > $(CHECKS)/selftest/scan/check.log 2>&1; \
	  sh tests/expect_failure.sh check-scan 'chain $(SCAN_SELFTEST_CHAIN):' $$? $(CHECKS)/selftest/scan/check.log
	@{ $(call scan_check,$(SCAN_NETLIST),$(CHECKS)/selftest/scan_protocol,$(shell sed '/^#/d' tests/cases/scan_enable_late.txt)); } \
	  > $(CHECKS)/selftest/scan_protocol.log 2>&1; \
	  sh tests/expect_failure.sh check-scan 'scan protocol: scan_en changed' $$? $(CHECKS)/selftest/scan_protocol.log

# Pin comparison
# It reads the two final DEFs and is not part of checks, because revision B
# is built apart from revision A.
check-pins:
	@python3 scripts/compare_pins.py $(PINS_REFERENCE) $(PINS_REVISION)

# Pin comparison against a copy of the base with a case's edits: case, pattern
define pins_fault
python3 tests/edit_pins.py $(PINS_SELFTEST_BASE) tests/cases/$(1).txt $(CHECKS)/selftest/pins/$(1).def && \
{ python3 scripts/compare_pins.py $(PINS_REFERENCE) $(CHECKS)/selftest/pins/$(1).def > $(CHECKS)/selftest/pins/$(1).log 2>&1; \
  sh tests/expect_failure.sh check-pins '$(2)' $$? $(CHECKS)/selftest/pins/$(1).log; }
endef

# The base as it is must pass first, so that a check that fails on
# everything is not taken for one that finds the faults.
check-pins-selftest:
	@mkdir -p $(CHECKS)/selftest/pins
	@python3 scripts/compare_pins.py $(PINS_REFERENCE) $(PINS_SELFTEST_BASE) > $(CHECKS)/selftest/pins/base.log 2>&1 || \
	  { cat $(CHECKS)/selftest/pins/base.log; echo "FAIL selftest check-pins: $(PINS_SELFTEST_BASE) does not pass as it is"; exit 1; }
	@$(call pins_fault,pins_clk_moved,pin clk: north pin moved)
	@$(call pins_fault,pins_south_swapped,pin scan_en: south pin [0-9]+ from the west)
	@rm -f $(CHECKS)/selftest/pins/*.def

# The grade against revision B: every pin in place on all four edges. The
# self-test moves a south pin along its edge in a copy of revision B's
# layout, which the comparison of revisions A and B lets pass and this one
# must fail.
PINS_GRADE_REFERENCE ?= build/xtc_revb/final.def
PINS_GRADE ?= build/xtc_revb_fast/final.def

check-pins-fast:
	@python3 scripts/compare_pins.py --exact $(PINS_GRADE_REFERENCE) $(PINS_GRADE)

check-pins-fast-selftest:
	@mkdir -p $(CHECKS)/selftest/pins
	@python3 tests/edit_pins.py $(PINS_GRADE_REFERENCE) tests/cases/pins_fast_south_moved.txt $(CHECKS)/selftest/pins/fast_south_moved.def
	@python3 scripts/compare_pins.py --exact $(PINS_GRADE_REFERENCE) $(PINS_GRADE_REFERENCE) > $(CHECKS)/selftest/pins/fast_base.log 2>&1 || \
	  { cat $(CHECKS)/selftest/pins/fast_base.log; echo "FAIL selftest check-pins-fast: revision B does not pass against itself"; exit 1; }
	@python3 scripts/compare_pins.py $(PINS_GRADE_REFERENCE) $(CHECKS)/selftest/pins/fast_south_moved.def > $(CHECKS)/selftest/pins/fast_loose.log 2>&1 || \
	  { cat $(CHECKS)/selftest/pins/fast_loose.log; echo "FAIL selftest check-pins-fast: the moved pin already fails without --exact"; exit 1; }
	@python3 scripts/compare_pins.py --exact $(PINS_GRADE_REFERENCE) $(CHECKS)/selftest/pins/fast_south_moved.def > $(CHECKS)/selftest/pins/fast_south_moved.log 2>&1; \
	  sh tests/expect_failure.sh check-pins-fast 'pin apb_paddr\[9\]: south pin moved' $$? $(CHECKS)/selftest/pins/fast_south_moved.log
	@rm -f $(CHECKS)/selftest/pins/*.def

# The grade's design file: design.json with clk at the grade's period and
# the grade's flow constraints
DESIGN_FILE_CHECK = python3 scripts/check_design_file.py design.json $(1) \
  --sdc constraints/xtc_revb_fast_func.sdc --flow-sdc constraints/xtc_revb_fast_flow.sdc

check-design-file:
	@$(call DESIGN_FILE_CHECK,designs/xtc_revb_fast.json)

check-design-file-selftest:
	@mkdir -p $(CHECKS)/selftest/design_file
	@for case in design_fast_period:period_ns design_fast_bench:bench; do \
	  name=$${case%%:*}; pattern=$${case#*:}; copy=$(CHECKS)/selftest/design_file/$$name.json; \
	  sed -f tests/cases/$$name.sed designs/xtc_revb_fast.json > $$copy; \
	  if cmp -s $$copy designs/xtc_revb_fast.json; then echo "FAIL selftest $$name: the case changed nothing"; exit 1; fi; \
	  $(call DESIGN_FILE_CHECK,$$copy) > $(CHECKS)/selftest/design_file/$$name.log 2>&1; \
	  sh tests/expect_failure.sh $$name "$$pattern" $$? $(CHECKS)/selftest/design_file/$$name.log || exit 1; \
	done

# The derivative's design file: design.json with its own line buffer, input
# unit, wrapper and macro, clk at its period and its flow constraints. The
# self-test keeps the released line buffer in a copy.
WIDE_DESIGN_FILE_CHECK = python3 scripts/check_design_file.py design.json $(1) \
  --sdc constraints/xtc_revb_wide_func.sdc --flow-sdc constraints/xtc_revb_wide_flow.sdc \
  --swap rtl/xtc_line_buffer.sv=rtl/wide/xtc_line_buffer.sv --swap rtl/xtc_input.sv=rtl/wide/xtc_input.sv \
  --swap rtl/xtc_sram_256x128.sv=rtl/wide/xtc_sram_256x256.sv --swap fakeram_256x128=fakeram7_256x256

check-design-file-wide:
	@$(call WIDE_DESIGN_FILE_CHECK,designs/xtc_revb_wide.json)

check-design-file-wide-selftest:
	@mkdir -p $(CHECKS)/selftest/design_file
	@copy=$(CHECKS)/selftest/design_file/design_wide_line_buffer.json; \
	  sed -f tests/cases/design_wide_line_buffer.sed designs/xtc_revb_wide.json > $$copy; \
	  if cmp -s $$copy designs/xtc_revb_wide.json; then echo "FAIL selftest design_wide_line_buffer: the case changed nothing"; exit 1; fi; \
	  $(call WIDE_DESIGN_FILE_CHECK,$$copy) > $(CHECKS)/selftest/design_file/design_wide_line_buffer.log 2>&1; \
	  sh tests/expect_failure.sh design_wide_line_buffer "files differ" $$? $(CHECKS)/selftest/design_file/design_wide_line_buffer.log

# The derivative against revision B: every pin in place on all four edges
check-pins-wide:
	@python3 scripts/compare_pins.py --exact $(PINS_GRADE_REFERENCE) build/xtc_revb_wide/final.def

# Measurements of a layout on planted faults: copies of its final DEF or of
# the sign-off's instance power with a case's edit (tests/cases/measure_*.sed),
# and folders of links to its files less those that a case names
# (tests/cases/measure_*.txt). The power of the layout as it is must pass
# first, so that a cross-check that fails on everything is not taken for one
# that finds the fault.
MEASURE_SELFTEST = $(CHECKS)/selftest/measure
MEASURE_REPORT_JSON = $(dir $(MEASURE_POWER))report.json

# Copy of a file with a case's edit: case, file, folder
define measure_copy
sed -f tests/cases/$(1).sed $(2) > $(3)/$(notdir $(2)) && \
if cmp -s $(2) $(3)/$(notdir $(2)); then echo "FAIL selftest $(1): the case changed nothing"; exit 1; fi
endef

# Folder of links to the layout's views less the case's files: case
define measure_links
mkdir -p $(MEASURE_SELFTEST)/$(1)/reports && \
for file in $(abspath $(wildcard $(MEASURE_BUILD)/*.def $(MEASURE_BUILD)/final.odb $(MEASURE_BUILD)/eco.spef)); do \
    grep -qx "$$(basename $$file)" tests/cases/$(1).txt || ln -s $$file $(MEASURE_SELFTEST)/$(1)/; \
done
endef

# Verdict on a case's log: case, check name, exit status
define measure_verdict
sh tests/expect_failure.sh "$(2) $(1)" "$$(sed -n 's/^# expect: //p' tests/cases/$(1).*)" $(3) $(MEASURE_SELFTEST)/$(1).log
endef

measure-selftest:
	@rm -rf $(MEASURE_SELFTEST) && mkdir -p $(MEASURE_SELFTEST)/power
	@python3 scripts/measure_power.py $(MEASURE_POWER) $(MEASURE_BUILD)/final.def > $(MEASURE_SELFTEST)/base.log 2>&1 || \
	  { cat $(MEASURE_SELFTEST)/base.log; echo "FAIL selftest measure: the power of $(MEASURE_BUILD) does not pass as it is"; exit 1; }
	@$(call measure_copy,measure_net_line,$(MEASURE_BUILD)/final.def,$(MEASURE_SELFTEST))
	@python3 scripts/measure_hold.py $(MEASURE_SELFTEST)/final.def > $(MEASURE_SELFTEST)/measure_net_line.log 2>&1; \
	  $(call measure_verdict,measure_net_line,measure-hold,$$?)
	@$(call measure_copy,measure_clock_net,$(MEASURE_BUILD)/final.def,$(MEASURE_SELFTEST))
	@python3 scripts/measure_power.py $(MEASURE_POWER) $(MEASURE_SELFTEST)/final.def > $(MEASURE_SELFTEST)/measure_clock_net.log 2>&1; \
	  $(call measure_verdict,measure_clock_net,measure-power,$$?)
	@rm -f $(MEASURE_SELFTEST)/final.def
	@for case in measure_power_total measure_power_line measure_power_instance measure_power_missing; do \
	    $(call measure_copy,$$case,$(MEASURE_POWER)/instances.tsv,$(MEASURE_SELFTEST)/power); \
	    python3 scripts/measure_power.py $(MEASURE_SELFTEST)/power $(MEASURE_BUILD)/final.def --report $(MEASURE_REPORT_JSON) \
	      > $(MEASURE_SELFTEST)/$$case.log 2>&1; \
	    $(call measure_verdict,$$case,measure-power,$$?) || exit 1; \
	done
	@rm -f $(MEASURE_SELFTEST)/power/instances.tsv
	@$(call measure_links,measure_stage_missing)
	@python3 scripts/measure_vt.py $(MEASURE_SELFTEST)/measure_stage_missing > $(MEASURE_SELFTEST)/measure_stage_missing.log 2>&1; \
	  $(call measure_verdict,measure_stage_missing,measure-vt,$$?)
	@$(call measure_links,measure_spef_missing)
	@BUILD=$(MEASURE_SELFTEST)/measure_spef_missing MEASURE_SDC=$(MEASURE_SDC) \
	  $(call run_layout,scripts/sram_slack.tcl,$(MEASURE_SELFTEST)/measure_spef_missing.log); \
	  $(call measure_verdict,measure_spef_missing,measure-sram-slack,$$?)

# Cell breakdown of a copy of the routed database that holds a case's
# instance of no kind
CELLS_SELFTEST = $(CHECKS)/selftest/cells

report-cells-selftest:
	@rm -rf $(CELLS_SELFTEST) && mkdir -p $(CELLS_SELFTEST)/synth $(CELLS_SELFTEST)/reports
	@ln -s $(abspath $(NETLIST)) $(CELLS_SELFTEST)/synth/xtc.v
	@CHECK_DATABASE=$(BUILD)/final.odb CHECK_CASE=tests/cases/cells_stray_buffer.tcl CHECK_COPY=$(CELLS_SELFTEST)/final.odb \
	  $(call run_layout,tests/plant_case.tcl,$(CELLS_SELFTEST)/plant.log)
	@BUILD=$(CELLS_SELFTEST) $(call run_layout,scripts/cell_kinds.tcl,$(CELLS_SELFTEST)/cell_kinds.log); \
	  sh tests/expect_failure.sh report-cells 'instances fit no kind' $$? $(CELLS_SELFTEST)/reports/cell_kinds.txt
	@rm -f $(CELLS_SELFTEST)/final.odb

# Equivalence check: RTL files, netlist, run folder
# The reference and a copy of the netlist lose the scan outputs, and scan_en
# is held at 0. The check runs in the real folder behind the build link, since
# the checker refuses paths through links, with its inputs one folder below.
define equivalence_check
folder=$$(realpath -m $(3)) && rm -rf $$folder/in && mkdir -p $$folder/in && \
$(call run_reference,$$folder/in/reference.v,$$folder/findings.txt,$$folder/reference.log,xtc,ITERATIONS=$(ITERATIONS),scan_out,$(EQUIVALENCE_LIBERTY),$(1)) && \
python3 tests/drop_ports.py $(2) $$folder/in/netlist.v --top xtc --port scan_out && \
$(if $(EQUIVALENCE_HINTS),{ cp -al $(EQUIVALENCE_HINTS) $$folder/in/stages 2>/dev/null || cp -a $(EQUIVALENCE_HINTS) $$folder/in/stages; } && ,) \
$(call write_equivalence_job,$$folder/job.yaml,xtc,$(EQUIVALENCE_LIBERTY),clk apb_clk,scan_en,$(EQUIVALENCE_BUDGET),$(if $(EQUIVALENCE_HINTS),in/stages)) && \
{ $(call run_equivalence,$$folder,job.yaml,$$folder/equivalence.log); status=$$?; } || status=5; \
$(call equivalence_verdict,$$status,$(2),$$folder/equivalence.log)
endef

# Netlist of another ITERATIONS, or older than the RTL
# Both are told before the long run, and the first fails at once.
define netlist_stamp
if [ -f $(SYNTH_BUILD)/synth.sum ]; then \
  grep -qE '^ITERATIONS=$(ITERATIONS)( |$$)' $(SYNTH_BUILD)/synth.sum || \
    { echo "FAIL check-equivalence: the netlist in $(SYNTH_BUILD) was synthesized at $$(grep -o 'ITERATIONS=[0-9]*' $(SYNTH_BUILD)/synth.sum), not ITERATIONS=$(ITERATIONS)"; exit 1; }; \
  grep ' rtl/' $(SYNTH_BUILD)/synth.sum | md5sum --quiet -c 2>/dev/null | sed -n 's/: FAILED$$/ changed since the synthesis in $(subst /,\/,$(SYNTH_BUILD))/p' | sed 's/^/note: /'; \
fi
endef

check-equivalence:
	@$(netlist_stamp)
	@$(call equivalence_check,$(CHECK_RTL),$(EQUIVALENCE_NETLIST),$(CHECKS)/equivalence)

# The planted ID is checked against the synthesized netlist of rtl/.
check-equivalence-selftest:
	@$(call patched_rtl,tests/cases/equivalence_block_id.patch,$(CHECKS)/selftest/equivalence)
	@{ $(call equivalence_check,$(CHECKS)/selftest/equivalence/rtl/*.sv,$(NETLIST),$(CHECKS)/selftest/equivalence); } \
	  > $(CHECKS)/selftest/equivalence/check.log 2>&1; \
	  sh tests/expect_failure.sh check-equivalence 'not equivalent' $$? $(CHECKS)/selftest/equivalence/check.log

# Spare-cell check on planted cases, one fault each; the first line of a
# case names the item that must fail, and the case edits a copy of the
# layout. Words: label, results folder, layout, cases.
define spares_selftest
rm -rf $(2) && mkdir -p $(2); \
status=0; \
for case in $(4); do \
    name=$$(basename $$case .tcl); item=$$(sed -n 's/^# expect: //p' $$case); \
    [ -n "$$item" ] || { echo "FAIL selftest $(1): $$case names no item"; status=1; continue; }; \
    database=$(2)/$$name.odb; \
    CHECK_DATABASE=$(3) CHECK_CASE=$$case CHECK_COPY=$$database \
      $(call run_layout,tests/plant_case.tcl,$(2)/$$name.plant.log); \
    CHECK_DB=$$database $(call run_layout,scripts/check_spares.tcl,$(2)/$$name.log); \
    result=$$?; grep -E '^(PASS|FAIL)' $(2)/$$name.log > $(2)/$$name.items; \
    sh tests/expect_failure.sh "$(1) $$name" "$$item" $$result $(2)/$$name.items || status=1; \
    rm -f $$database; \
done; exit $$status
endef

SPARES_CASES = $(sort $(wildcard tests/cases/spares_*.tcl))

# On the base's final layout
check-spares-selftest:
	@$(call spares_selftest,check-spares,$(CHECKS)/selftest/spares,$(BUILD)/final.odb,$(SPARES_CASES))

# The derivative's floorplan and spare checks, each on a copy of its layout
# with one planted fault (tests/cases/wide_floorplan_*.tcl on the placed
# database, tests/cases/wide_spares_*.tcl on the final one)
WIDE_FLOORPLAN_CASES = $(sort $(wildcard tests/cases/wide_floorplan_*.tcl))
WIDE_SPARES_CASES = $(sort $(wildcard tests/cases/wide_spares_*.tcl))

check-floorplan-wide-selftest:
	@rm -rf $(CHECKS)/selftest/floorplan_wide && mkdir -p $(CHECKS)/selftest/floorplan_wide; \
	status=0; folder=$(CHECKS)/selftest/floorplan_wide; \
	for case in $(WIDE_FLOORPLAN_CASES); do \
	    name=$$(basename $$case .tcl); item=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$item" ] || { echo "FAIL selftest check-floorplan-wide: $$case names no item"; status=1; continue; }; \
	    CHECK_DATABASE=$(BUILD)/detail_place.odb CHECK_CASE=$$case CHECK_COPY=$$folder/$$name.odb \
	      $(call run_layout,tests/plant_case.tcl,$$folder/$$name.plant.log); \
	    CHECK_DB=$$folder/$$name.odb $(call run_layout,scripts/check_floorplan.tcl,$$folder/$$name.log); \
	    result=$$?; grep -E '^(PASS|FAIL)' $$folder/$$name.log > $$folder/$$name.items; \
	    sh tests/expect_failure.sh "check-floorplan-wide $$name" "$$item" $$result $$folder/$$name.items || status=1; \
	    rm -f $$folder/$$name.odb; \
	done; exit $$status

check-spares-wide-selftest:
	@$(call spares_selftest,check-spares-wide,$(CHECKS)/selftest/spares_wide,$(BUILD)/final.odb,$(WIDE_SPARES_CASES))

# The whole-DEF checksum on a copy of the final DEF with one fill cell flipped
BASE_SELFTEST = $(CHECKS)/selftest/base_layers
.PHONY: check-release-def-selftest
check-release-def-selftest:
	@rm -rf $(BASE_SELFTEST) && mkdir -p $(BASE_SELFTEST)
	@sed -f tests/cases/base_layers_fill_flipped.sed $(BUILD)/final.def > $(BASE_SELFTEST)/final.def
	@! cmp -s $(BUILD)/final.def $(BASE_SELFTEST)/final.def || { echo "FAIL selftest release-def: the case changed nothing"; exit 1; }
	@python3 scripts/base_layers.py check-file $(BASE_SELFTEST)/final.def $(RELEASE_DEF_RECORD) $(notdir $(BUILD)) > $(BASE_SELFTEST)/check.log 2>&1; \
	  sh tests/expect_failure.sh release-def 'not .*recorded' $$? $(BASE_SELFTEST)/check.log
	@rm -f $(BASE_SELFTEST)/final.def
