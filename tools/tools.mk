# Tool for each step of the flow
#
# Layout scripts in flow/ and scripts/ hold OpenROAD commands only. They run in
# laypnr, whose databases OpenROAD can't read, so pictures go through DEF.

THREADS := 4

# Synthesis: netlist, ITERATIONS, report folder and RTL files
define run_synthesis
gatesyn tools/synth.tcl $(PLATFORM) $(2) $(1) $(3) $(4) > $(3).log 2>&1
endef

# Layout: script and log
define run_layout
laypnr -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null
endef

# Picture from a DEF: script and log
define run_picture
QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null
endef

SIMULATOR := poppy
EQUIVALENCE := eqcheck
