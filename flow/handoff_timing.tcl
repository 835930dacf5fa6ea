# Liberty model of the routed block in one mode at one corner
# Each has a session of its own. With both corners loaded, the fast model
# took the slow corner's clock-to-output.

source flow/settings.tcl
set ::clock_tree_built 1
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set work $::env(HANDOFF_WORK)
set views $build/handoff

read_db $build/final.odb
foreach library [dict get [dict create ss $libraries ff $fast_libraries] $corner] {
    read_liberty $library
}

# Parasitics of the views, as sign-off extracts them
read_spef $views/xtc_$corner.spef

# Constraints of the mode without drivers
# A driving cell on the clock port would be counted into every arc of the
# model, so the copy of the constraints leaves set_driving_cell out. The loads
# of the SDC are timed only once the SPEF is read again.
source $work/model/xtc_$mode.sdc
read_spef $views/xtc_$corner.spef

# Mean clock arrival at the registers after an ideal edge at the clock pin,
# the worst path between registers of each clock, and the port slacks that
# the model must reproduce with the clock that times each port
set lines {}
foreach clock {clk apb_clk} {
    lappend lines "mean $clock [format %.3f [mean_clock_arrival $clock]]"
    set paths [find_timing_paths -path_delay max -from [all_registers -clock_pins -clock $clock] \
        -to [all_registers -data_pins -clock $clock]]
    set slack none
    if {[llength $paths] > 0} {
        set slack [format %.3f [get_property [lindex $paths 0] slack]]
    }
    lappend lines "internal $clock $slack"
}
foreach port [concat [all_inputs] [all_outputs]] {
    set setup [format %.3f [get_property $port slack_max]]
    set hold [format %.3f [get_property $port slack_min]]
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -path_delay max -from $port]
        set side startpoint_clock
    } else {
        set paths [find_timing_paths -path_delay max -to $port]
        set side endpoint_clock
    }
    set clock none
    if {[llength $paths] > 0 && [get_property [lindex $paths 0] $side] ne ""} {
        set clock [get_name [get_property [lindex $paths 0] $side]]
    }
    lappend lines "port [get_full_name $port] $setup $hold $clock"
}
set record [open $::env(HANDOFF_RECORD).new w]
puts $record [join [lsort $lines] \n]
close $record
file rename -force $::env(HANDOFF_RECORD).new $::env(HANDOFF_RECORD)

# Worst paths of clk as this session reads them, for the run records
report_checks -path_delay [expr {$corner eq "ss" ? "max" : "min"}] -group_path_count 3 -path_group clk \
    -format full_clock_expanded -digits 2 > [file rootname $::env(HANDOFF_RECORD)]_paths.txt

write_timing_model -library_name $::env(HANDOFF_MODEL) $views/$::env(HANDOFF_MODEL).lib
