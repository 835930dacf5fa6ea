# Insertion delay and spread of the clock groups of clk at the SS, TT and FF corners

source scripts/clock_corners.tcl
source flow/clock_walk.tcl

set block [ord::get_db_block]

# Clock tree from the port
# Every sink takes the nearest clock gate above it, or none on the ungated
# trunk. Registers behind logic are left unmarked and stop the script below.
array set branch_of {}
set nested 0
foreach sink [clock_sinks $clock_net] {
    lassign $sink iterm gate kind
    set gate [expr {$gate eq "" ? "" : [plain_name $gate]}]
    if {$kind eq "gate"} {
        if {$gate ne ""} {
            incr nested
        }
    } else {
        set branch_of([plain_name [$iterm getInst]]) $gate
    }
}

# Sinks of clk
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [plain_name $inst] $inst
    }
}
set registers {}
set srams {}
array set pin_of {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    if {![info exists branch_of($name)]} {
        error "clock pin [get_full_name $pin] is not reached from clk through buffers, inverters or clock gates"
    }
    set pin_of($name) $pin
    if {[dict exists $macros $name]} {
        lappend srams $name
    } else {
        lappend registers $name
    }
}

# A register that the tree reaches but the timer does not clock from clk
# would drop out of every group unseen.
foreach name [array names branch_of] {
    if {![info exists pin_of($name)]} {
        error "$name is on the clk tree but has no clk arrival at its clock pin"
    }
}

# Latency of each clock pin, midway between its early and late arrival
array set latency {}
foreach corner $corners {
    foreach name [concat $registers $srams] {
        with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin_of($name)}
        if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            set text [expr {[string trim $text] eq "" ? "nothing reported" : [string trim $text]}]
            error "no rising clk arrival at [get_full_name $pin_of($name)] at $corner: $text"
        }
        set latency($corner,$name) [expr {($early + $late) / 2.0}]
    }
}

proc figures {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

proc latencies {corner names} {
    global latency
    set values {}
    foreach name $names {
        lappend values $latency($corner,$name)
    }
    return $values
}

# Groups
set ungated {}
set gated {}
set members {}
foreach name $registers {
    set gate $branch_of($name)
    if {$gate eq ""} {
        lappend ungated $name
    } else {
        lappend gated $name
        dict lappend members $gate $name
    }
}

# Registers by unit and by unit and gate
set unit_ungated {}
set unit_gated {}
set unit_branches {}
set branch_members {}
foreach name $registers {
    set unit [unit_of $name]
    if {$branch_of($name) eq ""} {
        dict lappend unit_ungated $unit $name
    } else {
        dict lappend unit_gated $unit $name
        dict set unit_branches $unit $branch_of($name) 1
        dict lappend branch_members $unit,$branch_of($name) $name
    }
}
set units [lsort -dictionary [lsort -unique [concat [dict keys $unit_ungated] [dict keys $unit_gated]]]]

proc unit_mean {unit} {
    global unit_ungated
    if {![dict exists $unit_ungated $unit]} {
        return ""
    }
    return [mean [latencies SS [dict get $unit_ungated $unit]]]
}

# Registers that write each SRAM, of those that clk clocks
set logic_levels 6
proc writers {macro} {
    global logic_levels pin_of
    set found {}
    foreach inst [sram_writers $macro $logic_levels] {
        if {[info exists pin_of([plain_name $inst])]} {
            lappend found [plain_name $inst]
        }
    }
    return $found
}

# Report
file mkdir $build/reports
set report [open $build/reports/clock_groups_$stage.txt w]
puts $report "Clock groups of clk at $stage, latency at the clock pins in ps, midway between early and late arrival"

puts $report ""
puts $report "Groups"
puts $report [format "%-7s %-22s %6s %8s %8s %8s %8s" corner group count min mean max spread]
foreach corner $corners {
    set gate_means {}
    dict for {gate names} $members {
        lappend gate_means [mean [latencies $corner $names]]
    }
    foreach group {"ungated registers" "gated registers" "clock gate means" SRAMs} \
        values [list [latencies $corner $ungated] [latencies $corner $gated] $gate_means [latencies $corner $srams]] {
        if {![llength $values]} {
            puts $report [format "%-7s %-22s %6d %8s %8s %8s %8s" $corner $group 0 - - - -]
            continue
        }
        puts $report [format "%-7s %-22s %6d %8.1f %8.1f %8.1f %8.1f" $corner $group [llength $values] {*}[figures $values]]
    }
}

proc cell {value} {
    if {$value eq ""} {
        return -
    }
    return [format %.1f $value]
}

puts $report ""
puts $report "Units at SS, with the gated branch furthest from the unit's ungated mean (worst branch, its mean less the ungated mean)"
set width [tcl::mathfunc::max 4 {*}[lmap unit $units {string length $unit}]]
puts $report [format "%-${width}s %8s %6s %13s %11s %11s" unit ungated gated "ungated mean" "gated mean" "worst branch"]
foreach unit $units {
    set plain [expr {[dict exists $unit_ungated $unit] ? [dict get $unit_ungated $unit] : {}}]
    set held [expr {[dict exists $unit_gated $unit] ? [dict get $unit_gated $unit] : {}}]
    set base [unit_mean $unit]
    set gated_mean [expr {[llength $held] ? [mean [latencies SS $held]] : ""}]
    set worst ""
    if {$base ne "" && [dict exists $unit_branches $unit]} {
        foreach gate [dict keys [dict get $unit_branches $unit]] {
            set difference [expr {[mean [latencies SS [dict get $branch_members $unit,$gate]]] - $base}]
            if {$worst eq "" || abs($difference) > abs($worst)} {
                set worst $difference
            }
        }
    }
    puts $report [format "%-${width}s %8d %6d %13s %11s %11s" $unit [llength $plain] [llength $held] [cell $base] [cell $gated_mean] [cell $worst]]
}

# A gate belongs to the unit of most of its registers.
set rows {}
dict for {gate names} $members {
    set votes {}
    foreach name $names {
        dict incr votes [unit_of $name]
    }
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set values [latencies SS $names]
    set base [unit_mean $unit]
    set difference [expr {$base eq "" ? "" : [mean $values] - $base}]
    lappend rows [list $gate $unit [llength $names] {*}[lrange [figures $values] 0 2] $base $difference]
}
set ranked [lsort -decreasing -command {apply {{a b} {
    set x [expr {[lindex $a 7] eq "" ? -1 : abs([lindex $a 7])}]
    set y [expr {[lindex $b 7] eq "" ? -1 : abs([lindex $b 7])}]
    expr {$x < $y ? -1 : $x > $y}
}}} $rows]

puts $report ""
puts $report "Clock gates at SS, the 20 furthest from their unit's ungated mean (difference, gate mean less unit mean), of [dict size $members] gates ($nested behind another gate)"
set ranked [lrange $ranked 0 19]
set width [tcl::mathfunc::max 4 {*}[lmap row $ranked {string length [lindex $row 0]}]]
set unit_width [tcl::mathfunc::max 4 {*}[lmap row $ranked {string length [lindex $row 1]}]]
puts $report [format "%-${width}s %-${unit_width}s %6s %8s %8s %8s %13s %10s" gate unit count min mean max "unit ungated" difference]
foreach row $ranked {
    lassign $row gate unit count low average high base difference
    puts $report [format "%-${width}s %-${unit_width}s %6d %8.1f %8.1f %8.1f %13s %10s" $gate $unit $count $low $average $high [cell $base] [cell $difference]]
}

puts $report ""
puts $report "SRAMs at each corner against the clk registers that drive their inputs within $logic_levels logic levels (difference, SRAM latency less the writers' mean)"
set width [tcl::mathfunc::max 4 {*}[lmap name $srams {string length $name}]]
set header [format "%-${width}s %7s" SRAM writers]
foreach corner $corners {
    append header [format " %11s %8s %13s" "$corner latency" "$corner mean" "$corner difference"]
}
puts $report $header
foreach name [lsort -dictionary $srams] {
    set sources [writers [dict get $macros $name]]
    set row [format "%-${width}s %7d" $name [llength $sources]]
    foreach corner $corners {
        if {![llength $sources]} {
            append row [format " %11.1f %8s %13s" $latency($corner,$name) - -]
            continue
        }
        set average [lindex [figures [latencies $corner $sources]] 1]
        append row [format " %11.1f %8.1f %13.1f" $latency($corner,$name) $average [expr {$latency($corner,$name) - $average}]]
    }
    puts $report $row
}
close $report
puts [exec cat $build/reports/clock_groups_$stage.txt]
