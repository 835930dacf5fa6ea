# Tool for each step of the flow
#
# Layout scripts in flow/ and scripts/ hold OpenROAD commands only. They run in
# laypnr, whose databases OpenROAD can't read, so the GDS and the picture are
# made by KLayout from the DEF.

THREADS := 4

# Synthesis: netlist, ITERATIONS, report folder, RTL files and flow constraints,
# at the effort SYNTH_EFFORT names (empty for the default), mapped to the
# threshold flavours SYNTH_FLAVOURS names (empty for all three)
define run_synthesis
SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_FLAVOURS="$(SYNTH_FLAVOURS)" gatesyn tools/synth.tcl $(PLATFORM) $(2) $(1) $(3) $(5) $(4) > $(3).log 2>&1
endef

# Layout: script and log
define run_layout
laypnr -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null
endef

# Extraction of a routed DEF: script and log
# OpenRCX in OpenROAD extracts as sign-off does; laypnr's own extraction read
# 11% more wire capacitance on the same layout (tools/README.rst).
define run_extraction
openroad -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -5 $(2); exit 1; }
endef

# KLayout script: script, its variables (NAME=VALUE) and log
define run_klayout
klayout -zz -r $(1) $(addprefix -rd ,$(2)) > $(3) 2>&1 || { tail -5 $(3); exit 1; }
endef

SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Every tool of the flow and the checks, installed on the machine
tool-check:
	@for tool in gatesyn laypnr poppy eqcheck openroad klayout; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
