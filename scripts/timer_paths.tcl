# Worst paths and named paths of the final layout, as the layout tool's timer
# reads them on the extracted parasitics
#
# For the run records, beside sign-off's own reports. TIMER_CORNER is ss or
# ff, TIMER_SDC a mode's constraints, TIMER_OUT the report. TIMER_PATHS may
# name a file of lines "max|min FROM TO" (register names), whose paths are
# reported after the worst ones.

source flow/settings.tcl
set ::clock_tree_built 1
set corner $::env(TIMER_CORNER)

read_db $build/final.odb
foreach library [dict get [dict create ss $libraries ff $fast_libraries] $corner] {
    read_liberty $library
}
source $::env(TIMER_SDC)
read_spef $build/eco.spef

set out $::env(TIMER_OUT)
set side [expr {$corner eq "ss" ? "max" : "min"}]
set report [open $out w]
puts $report "# $corner, [file tail $::env(TIMER_SDC)], parasitics $build/eco.spef"
puts $report "# worst setup [format %.2f [sta::worst_slack -max]] ps, worst hold [format %.2f [sta::worst_slack -min]] ps"
close $report
report_checks -path_delay $side -group_path_count 3 -path_group clk -format full_clock_expanded -digits 2 >> $out
if {[info exists ::env(TIMER_PATHS)] && $::env(TIMER_PATHS) ne ""} {
    set file [open $::env(TIMER_PATHS)]
    foreach line [split [read $file] \n] {
        if {[llength $line] != 3} {
            continue
        }
        lassign $line kind from to
        report_checks -path_delay $kind -from [get_cells $from] -to [get_cells $to] -format full_clock_expanded -digits 2 >> $out
    }
    close $file
}
