# Insertion delay and skew of every clock at the SS, TT and FF corners

source scripts/clock_corners.tcl

# Latency of each clock pin, midway between its early and late arrival
proc latencies {pins corner} {
    set found {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
        if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            lappend found [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

proc figures {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ {}} [$inst getName]] 1
    }
}

file mkdir $build/reports
set report [open $build/reports/clock_tree_$stage.txt w]
puts $report "Clock latency at the clock pins, ps, midway between early and late arrival (5% derates)"
puts $report [format "%-7s %-6s %-9s %6s %8s %8s %8s %8s" corner clock sinks count min mean max spread]
foreach corner $corners {
    foreach clock {clk apb_clk} {
        set registers {}
        set srams {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
                lappend srams $pin
            } else {
                lappend registers $pin
            }
        }
        foreach kind {registers SRAMs} pins [list $registers $srams] {
            if {![llength $pins]} {
                continue
            }
            set values [latencies $pins $corner]
            puts $report [format "%-7s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock $kind [llength $values] {*}[figures $values]]
        }
    }
}
close $report
puts [exec cat $build/reports/clock_tree_$stage.txt]
