# Reference pins and port slacks of one mode at both corners
# It reads either the committed constraints, as sign-off does, or the SDC of
# the hand-off views, so that the two can be compared.

source flow/settings.tcl
set ::clock_tree_built 1

define_corners ss ff
read_db $build/final.odb
foreach library $libraries {
    read_liberty -corner ss $library
}
foreach library $fast_libraries {
    read_liberty -corner ff $library
}

# Parasitics of the views, read again once the loads of the SDC are set
proc read_parasitics {} {
    global build
    foreach corner {ss ff} {
        read_spef -corner $corner $build/handoff/xtc_$corner.spef
    }
}
read_parasitics
source $::env(HANDOFF_SDC)
read_parasitics

# Record
set lines {}
foreach {clock words} [list clk $core_clock apb_clk $apb_clock] {
    set pin [lindex $words [lsearch $words -reference_pin]+1]
    lappend lines "reference $clock [get_full_name [get_pins $pin]]"
}
foreach port [concat [all_inputs] [all_outputs]] {
    set setup [format %.3f [get_property $port slack_max]]
    set hold [format %.3f [get_property $port slack_min]]
    lappend lines "port [get_full_name $port] $setup $hold"
}
set record [open $::env(HANDOFF_RECORD).new w]
puts $record [join [lsort $lines] \n]
close $record
file rename -force $::env(HANDOFF_RECORD).new $::env(HANDOFF_RECORD)
