# Synthesis of xtc for the layout flow
# Words: platform folder, ITERATIONS, netlist, report folder, flow constraints,
# then the RTL files.

lassign $argv platform iterations netlist reports constraints
set sources [lrange $argv 5 end]
set libraries $platform/lib/NLDM

set_thread_count 4

# Slow corner, every threshold flavour unless SYNTH_FLAVOURS names fewer,
# SRAMs last
set flavours {LVT RVT SLVT}
if {[info exists ::env(SYNTH_FLAVOURS)] && $::env(SYNTH_FLAVOURS) ne ""} {
    set flavours $::env(SYNTH_FLAVOURS)
}
foreach flavour $flavours {
    read_liberty $libraries/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        read_liberty $libraries/asap7sc7p5t_[format $group $flavour].lib.gz
    }
}
set sram_macros {fakeram_256x128 fakeram_256x64}
if {[info exists ::env(SRAM_MACROS)] && $::env(SRAM_MACROS) ne ""} {
    set sram_macros $::env(SRAM_MACROS)
}
foreach macro $sram_macros {
    read_liberty $libraries/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $sram_macros {
    read_lef -library $platform/lef/$macro.lef
}
source $platform/setRC.tcl

# Cells to leave out
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops are put in after
# the floorplan. The thin cells are barred as the platform does, for pin access.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers as written
# Keep every register under its RTL name, never its complement, so that the
# scan swap, the crossing constraints and equivalence all find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top xtc -parameter ITERATIONS=$iterations {*}$sources
link_design xtc
read_sdc -read_dir /opt/signoff $constraints

# Stages kept as hints for the equivalence check
# A speed grade may build at a higher effort (SYNTH_EFFORT); the released
# netlists take the default.
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    synthesize -effort $::env(SYNTH_EFFORT) -stages $reports/stages
} else {
    synthesize -stages $reports/stages
}

# Results
file mkdir $reports
write_netlist $netlist
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
report_estimate > $reports/estimate.txt
