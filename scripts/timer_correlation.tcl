# Slack of named paths under one timing set-up, for the timer correlation
#
# CORRELATION_DB is the routed database, CORRELATION_CORNER ss or ff,
# CORRELATION_SDC the constraints, CORRELATION_CORNERS 1, 2 (two corners
# loaded in one session) or stage (both corners loaded by the stages' own
# load_corners, and each path timed at the corner that CORRELATION_CORNER
# names), CORRELATION_JOINT 0 or 1 (the timer's joined inputs),
# CORRELATION_SPEF a SPEF file or "own" for the layout tool's extraction
# (with -for_timing if CORRELATION_FOR_TIMING is 1), CORRELATION_PATHS a file
# of lines "label max|min FROM TO", and CORRELATION_OUT the table, one line a
# path, with the full reports after it. FROM and TO name a register or SRAM,
# a port, or a pin (the launching output or the checked input).

source flow/settings.tcl
timer_joined_inputs $::env(CORRELATION_JOINT)
set ::clock_tree_built 1
set corner $::env(CORRELATION_CORNER)

# The stages' own loading: the flow constraints read before the parasitics,
# the platform's RC and the grade's hook, as the post-route ECO times.
set scene ""
if {$::env(CORRELATION_CORNERS) eq "stage"} {
    set build [file dirname $::env(CORRELATION_DB)]
    set constraints $::env(CORRELATION_SDC)
    load_corners [file rootname [file tail $::env(CORRELATION_DB)]]
    set scene [list -corner [dict get {ss slow ff fast} $corner]]
} elseif {$::env(CORRELATION_CORNERS) == 2} {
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
if {$scene eq ""} {
    source $::env(CORRELATION_SDC)
}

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

# Path ends
# A launching pin is passed through from its instance, since only clock pins
# and ports are startpoints.
proc path_end {name side} {
    if {[string first / $name] >= 0} {
        set objects [get_pins -quiet $name]
        set options [expr {$side eq "from" ? [list -from [get_cells [file dirname $name]] -through $objects] : [list -to $objects]}]
    } elseif {[llength [set objects [get_cells -quiet $name]]]} {
        set options [list -$side $objects]
    } else {
        set objects [get_ports -quiet $name]
        set options [list -$side $objects]
    }
    if {[llength $objects] != 1} {
        error "$name names [llength $objects] objects"
    }
    return $options
}

# Paths
set table {}
set reports {}
set file [open $::env(CORRELATION_PATHS)]
foreach line [split [read $file] \n] {
    if {[llength $line] != 4 || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line label kind from to
    set ends [concat [path_end $from from] [path_end $to to]]
    set paths [find_timing_paths -path_delay $kind {*}$ends {*}$scene]
    if {![llength $paths]} {
        error "no $kind path from $from to $to"
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend table [format "%-4s %-3s %8.2f" $label $kind $slack]
    with_output_to_variable text {
        report_checks -path_delay $kind {*}$ends {*}$scene -format full_clock_expanded -digits 2
    }
    lappend reports $text
}
close $file

set out [open $::env(CORRELATION_OUT) w]
set loaded [expr {$scene eq "" ? "$::env(CORRELATION_CORNERS) loaded" : "2 loaded as the stages load them"}]
puts $out "# corner $corner of $loaded, [file tail $::env(CORRELATION_SDC)],\
    joined inputs $::env(CORRELATION_JOINT), parasitics $spef"
puts $out "# worst setup [format %.2f [sta::worst_slack -max]] ps, worst hold [format %.2f [sta::worst_slack -min]] ps"
puts $out [join $table \n]
foreach {text} $reports {
    puts $out $text
}
close $out
