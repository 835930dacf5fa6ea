# Slack of named paths under one timing set-up, for the timer correlation
#
# CORRELATION_DB is the routed database, CORRELATION_CORNER ss or ff,
# CORRELATION_SDC the constraints, CORRELATION_CORNERS 1 or 2 (two corners
# loaded in one session, as the flow's stages do), CORRELATION_JOINT 0 or 1
# (the timer's joined inputs), CORRELATION_SPEF a SPEF file or "own" for the
# layout tool's extraction (with -for_timing if CORRELATION_FOR_TIMING is 1),
# CORRELATION_PATHS a file of lines "label max|min FROM TO", and
# CORRELATION_OUT the table, one line a path, with the full reports after it.

source flow/settings.tcl
timer_joined_inputs $::env(CORRELATION_JOINT)
set ::clock_tree_built 1
set corner $::env(CORRELATION_CORNER)

if {$::env(CORRELATION_CORNERS) == 2} {
    define_corners slow fast
    read_db $::env(CORRELATION_DB)
    foreach library $libraries {
        read_liberty -corner slow $library
    }
    foreach library $fast_libraries {
        read_liberty -corner fast $library
    }
} else {
    read_db $::env(CORRELATION_DB)
    foreach library [dict get [dict create ss $libraries ff $fast_libraries] $corner] {
        read_liberty $library
    }
}
source $::env(CORRELATION_SDC)

set spef $::env(CORRELATION_SPEF)
if {$spef eq "own"} {
    set options [expr {$::env(CORRELATION_FOR_TIMING) ? "-for_timing" : ""}]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$options
    # Without -for_timing the timer gets the extraction only through a SPEF.
    if {$options eq ""} {
        write_spef $::env(CORRELATION_OUT).spef
        read_spef $::env(CORRELATION_OUT).spef
        file delete $::env(CORRELATION_OUT).spef
    }
    set spef "own extraction $options"
} else {
    read_spef $spef
}

# Paths
set table {}
set reports {}
set file [open $::env(CORRELATION_PATHS)]
foreach line [split [read $file] \n] {
    if {[llength $line] != 4} {
        continue
    }
    lassign $line label kind from to
    set paths [find_timing_paths -path_delay $kind -from [get_cells $from] -to [get_cells $to]]
    if {![llength $paths]} {
        error "no $kind path from $from to $to"
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend table [format "%-4s %-3s %8.2f" $label $kind $slack]
    with_output_to_variable text {
        report_checks -path_delay $kind -from [get_cells $from] -to [get_cells $to] -format full_clock_expanded -digits 2
    }
    lappend reports $text
}
close $file

set out [open $::env(CORRELATION_OUT) w]
puts $out "# corner $corner of $::env(CORRELATION_CORNERS) loaded, [file tail $::env(CORRELATION_SDC)],\
    joined inputs $::env(CORRELATION_JOINT), parasitics $spef"
puts $out "# worst setup [format %.2f [sta::worst_slack -max]] ps, worst hold [format %.2f [sta::worst_slack -min]] ps"
puts $out [join $table \n]
foreach {text} $reports {
    puts $out $text
}
close $out
