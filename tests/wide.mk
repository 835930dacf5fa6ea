# Own checks of the derivative xtc_revb_wide, with results in WIDE_CHECKS

WIDE_CHECKS ?= build/xtc_revb_wide/checks
WIDE_MACRO_MODELS ?= sim/fakeram7_256x256.v sim/fakeram_256x64.v
WIDE_RELEASED_MACRO_MODELS ?= sim/fakeram_256x128.v sim/fakeram_256x64.v
WIDE_LINE_BUFFER_COLUMNS ?= 12 13 25 480
WIDE_LATENCY_ITERATIONS ?= 2 3 4 5
WIDE_LATENCY_COLUMNS ?= 480

.PHONY: check-wide-line-buffer check-wide-handover check-wide-latency check-wide-selftest

# Bench run: bench, log, RTL files, macro models, bench parameters and the
# probe folder of the design's line-buffer macros (wide or released)
define wide_simulation
$(call run_simulation,$(1),$(2),$(3) model/xtc_model_pkg.sv tests/$(1).sv,$(RTL_CELL_MODELS) $(4),$(5),tests tests/probes/$(6))
endef

# Line buffer at each line width: RTL files, run folder, line widths
define wide_widths_check
mkdir -p $(2) && failed=0 && for columns in $(3); do \
  $(call wide_simulation,wide_line_buffer_tb,$(2)/columns_$$columns.log,$(1),$(WIDE_MACRO_MODELS),ITERATIONS=$(ITERATIONS) COLUMNS=$$columns,wide); \
  sh tests/verdict.sh "line buffer at C = $$columns" $$? $(2)/columns_$$columns.log || failed=1; \
done; [ $$failed -eq 0 ]
endef

# Line buffer across core resets: RTL files, run folder
define wide_reset_check
mkdir -p $(2) && { \
  $(call wide_simulation,wide_reset_tb,$(2)/reset.log,$(1),$(WIDE_MACRO_MODELS),ITERATIONS=$(ITERATIONS),wide); \
  sh tests/verdict.sh "line buffer across core resets" $$? $(2)/reset.log; }
endef

# Hand-over at C = 13: RTL files, run folder, macro models, probe folder
define wide_handover_check
mkdir -p $(2) && { \
  $(call wide_simulation,wide_handover_tb,$(2)/simulation.log,$(1),$(3),ITERATIONS=$(ITERATIONS) COLUMNS=13,$(4)); \
  sh tests/verdict.sh "hand-over" $$? $(2)/simulation.log; }
endef

# Latency from the fetch: RTL files, run folder, ITERATIONS values
define wide_latency_check
mkdir -p $(2) && failed=0 && for iterations in $(3); do \
  $(call wide_simulation,wide_latency_tb,$(2)/iterations_$$iterations.log,$(1),$(WIDE_MACRO_MODELS),ITERATIONS=$$iterations COLUMNS=$(WIDE_LATENCY_COLUMNS),wide); \
  sh tests/verdict.sh "latency at ITERATIONS $$iterations" $$? $(2)/iterations_$$iterations.log || failed=1; \
done; [ $$failed -eq 0 ]
endef

check-wide-line-buffer:
	@status=0; \
	$(call wide_widths_check,$(WIDE_RTL),$(WIDE_CHECKS)/line_buffer,$(WIDE_LINE_BUFFER_COLUMNS)) || status=1; \
	$(call wide_reset_check,$(WIDE_RTL),$(WIDE_CHECKS)/line_buffer) || status=1; \
	[ $$status -eq 0 ]

# The released design runs the same trace for its own figure
check-wide-handover:
	@status=0; \
	$(call wide_handover_check,$(WIDE_RTL),$(WIDE_CHECKS)/handover,$(WIDE_MACRO_MODELS),wide) || status=1; \
	$(call wide_handover_check,$(sort $(wildcard rtl/*.sv)),$(WIDE_CHECKS)/handover_released,$(WIDE_RELEASED_MACRO_MODELS),released) || status=1; \
	grep -h ', line [0-9]* in bank' $(WIDE_CHECKS)/handover/simulation.log $(WIDE_CHECKS)/handover_released/simulation.log; \
	[ $$status -eq 0 ]

check-wide-latency:
	@$(call wide_latency_check,$(WIDE_RTL),$(WIDE_CHECKS)/latency,$(WIDE_LATENCY_ITERATIONS))

# Copy of the derivative's RTL with one bad input: case (sed script or
# patch), the RTL file that it changes, folder
define wide_bad_rtl
rm -rf $(3)/rtl && mkdir -p $(3)/rtl/wide && \
cp $(filter-out rtl/wide/%,$(WIDE_RTL)) $(3)/rtl/ && cp $(filter rtl/wide/%,$(WIDE_RTL)) $(3)/rtl/wide/ && \
case $(1) in \
  *.sed) sed -f $(1) $(2) > $(3)/$(2);; \
  *) patch -s -d $(3) -p1 < $(1);; \
esac && \
if cmp -s $(2) $(3)/$(2); then echo "bad input $(1) does not change $(2)"; false; fi
endef

# Self-test on one bad input: check, FAIL pattern, case, RTL file it
# changes, folder, the check's command on the copy
define wide_selftest
mkdir -p $(5) && { $(call wide_bad_rtl,$(3),$(4),$(5)) && $(6); } > $(5)/check.log 2>&1; \
sh tests/expect_failure.sh $(1) '$(2)' $$? $(5)/check.log
endef

wide_bad_files = $(1)/rtl/*.sv $(1)/rtl/wide/*.sv

check-wide-selftest:
	@status=0; \
	$(call wide_selftest,check-wide-line-buffer,stored words wrong,tests/cases/wide_store_other_half.sed,rtl/wide/xtc_line_buffer.sv,$(WIDE_CHECKS)/selftest/line_buffer,\
	  $(call wide_widths_check,$(call wide_bad_files,$(WIDE_CHECKS)/selftest/line_buffer),$(WIDE_CHECKS)/selftest/line_buffer,13)) || status=1; \
	$(call wide_selftest,check-wide-line-buffer,reset in cycle c.5 .the second store.s write.: stored words wrong,tests/cases/wide_reset_drops_write.sed,rtl/wide/xtc_line_buffer.sv,$(WIDE_CHECKS)/selftest/reset,\
	  $(call wide_reset_check,$(call wide_bad_files,$(WIDE_CHECKS)/selftest/reset),$(WIDE_CHECKS)/selftest/reset)) || status=1; \
	$(call wide_selftest,check-wide-line-buffer,reset in cycle c.1 .*store path busy in reset,tests/cases/wide_reset_store_reads.sed,rtl/wide/xtc_line_buffer.sv,$(WIDE_CHECKS)/selftest/reset_reads,\
	  $(call wide_reset_check,$(call wide_bad_files,$(WIDE_CHECKS)/selftest/reset_reads),$(WIDE_CHECKS)/selftest/reset_reads)) || status=1; \
	$(call wide_selftest,check-wide-line-buffer,reset in cycle c.2 .*stored words wrong,tests/cases/wide_reset_clears_at_once.sed,rtl/wide/xtc_line_buffer.sv,$(WIDE_CHECKS)/selftest/reset_clears,\
	  $(call wide_reset_check,$(call wide_bad_files,$(WIDE_CHECKS)/selftest/reset_clears),$(WIDE_CHECKS)/selftest/reset_clears)) || status=1; \
	$(call wide_selftest,check-wide-line-buffer,stored words wrong,tests/cases/wide_store_path_stuck.sed,rtl/wide/xtc_line_buffer.sv,$(WIDE_CHECKS)/selftest/store_path_stuck,\
	  $(call wide_widths_check,$(call wide_bad_files,$(WIDE_CHECKS)/selftest/store_path_stuck),$(WIDE_CHECKS)/selftest/store_path_stuck,13)) || status=1; \
	if grep -q 'no_overflow' $(WIDE_CHECKS)/selftest/store_path_stuck/columns_13.log; then \
	  echo "PASS selftest no_overflow: the line buffer's assertion fired on a store path that never empties"; \
	else echo "FAIL selftest no_overflow: the assertion did not fire on a store path that never empties"; status=1; fi; \
	$(call wide_selftest,check-wide-handover,edges after its last write. limit 2,tests/cases/wide_handover_released_delay.sed,rtl/wide/xtc_input.sv,$(WIDE_CHECKS)/selftest/handover,\
	  $(call wide_handover_check,$(call wide_bad_files,$(WIDE_CHECKS)/selftest/handover),$(WIDE_CHECKS)/selftest/handover,$(WIDE_MACRO_MODELS),wide)) || status=1; \
	$(call wide_selftest,check-wide-latency,latency 24 from the fetch. limit 23,tests/cases/latency_result_stages.patch,rtl/xtc.sv,$(WIDE_CHECKS)/selftest/latency,\
	  $(call wide_latency_check,$(call wide_bad_files,$(WIDE_CHECKS)/selftest/latency),$(WIDE_CHECKS)/selftest/latency,2)) || status=1; \
	[ $$status -eq 0 ]
