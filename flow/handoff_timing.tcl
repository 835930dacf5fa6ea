# Timing views of the routed block at one corner: SPEF and Liberty
# Each corner has a session of its own. With both loaded, the fast model
# took the slow corner's clock-to-output.

source flow/settings.tcl
set ::clock_tree_built 1
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
set views $build/handoff

read_db $build/final.odb
foreach library [dict get [dict create ss $libraries ff $fast_libraries] $corner] {
    read_liberty $library
}

# Parasitics
# ASAP7 has one set of extraction rules, so both corners get the same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/xtc_$corner.spef
read_spef $views/xtc_$corner.spef

# Functional constraints without drivers
# A driving cell on the clock port would be counted into every arc of the
# model, so the copy of the constraints leaves set_driving_cell out. The loads
# of the SDC are timed only once the SPEF is read again.
source $work/model/xtc_func.sdc
read_spef $views/xtc_$corner.spef

# Mean clock arrival at the registers after an ideal edge at the clock pin,
# and the port slacks that the model must reproduce
set lines {}
foreach clock {clk apb_clk} {
    lappend lines "mean $clock [format %.3f [mean_clock_arrival $clock]]"
}
foreach port [concat [all_inputs] [all_outputs]] {
    set setup [format %.3f [get_property $port slack_max]]
    set hold [format %.3f [get_property $port slack_min]]
    lappend lines "port [get_full_name $port] $setup $hold"
}
set record [open $work/timing_$corner.txt.new w]
puts $record [join [lsort $lines] \n]
close $record
file rename -force $work/timing_$corner.txt.new $work/timing_$corner.txt

write_timing_model -library_name xtc_$corner $views/xtc_$corner.lib
