# Placement spread of the worst setup paths and the macros they cross

source flow/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "detail_place"}]
if {![file exists $build/$stage.odb]} {
    error "no database $build/$stage.odb"
}
load_stage $stage
estimate_parasitics -placement

if {[sta::unit_scale time] != 1e-12} {
    error "timer time unit is [sta::unit_scale time] s, not ps"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro boxes
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $macros] == 0} {
    error "no macros in $build/$stage.odb"
}

# Location of a timer pin in database units, and its instance (empty for a
# port)
proc pin_location {pin} {
    global block
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || $bterm eq ""} {
            error "no port $name in the database"
        }
        set box [$bterm getBBox]
        if {[$box xMin] > [$box xMax]} {
            error "port $name is not placed"
        }
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] ""]
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "no database pin for $name"
    }
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y $inst]
}

# Whether the segment from (xa, ya) to (xb, yb) meets the open rectangle
# Clipping on each axis with strict bounds, so that a segment running along
# an edge of the box does not count.
proc segment_enters {xa ya xb yb x0 y0 x1 y1} {
    set low -inf
    set high inf
    foreach start [list $xa $ya] end [list $xb $yb] min [list $x0 $y0] max [list $x1 $y1] {
        set step [expr {double($end - $start)}]
        if {$step == 0} {
            if {$start <= $min || $start >= $max} {
                return 0
            }
            continue
        }
        set t0 [expr {($min - $start) / $step}]
        set t1 [expr {($max - $start) / $step}]
        set low [expr {max($low, min($t0, $t1))}]
        set high [expr {min($high, max($t0, $t1))}]
    }
    return [expr {$low < $high && $low < 1 && $high > 0}]
}

# Worst paths, one per endpoint
# The count holds for each path group, so the worst twenty overall are among
# the ends returned.
set count 20
set ends {}
set seen {}
foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[dict exists $seen $endpoint]} {
        continue
    }
    dict set seen $endpoint 1
    lappend ends $end
}
set ends [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
if {[llength $ends] < $count} {
    error "only [llength $ends] setup endpoints with paths, $count wanted"
}
set ends [lrange $ends 0 [expr {$count - 1}]]

set reports $build/reports
file mkdir $reports
set out [open $reports/path_boxes_$stage.txt w]
puts $out "# $stage, $constraints, slow corner, ideal clocks, parasitics from placement"
puts $out "setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps, failing endpoints [sta::endpoint_violation_count max]"
puts $out ""
puts $out "# Cells are the instances with a pin on the path, the box holds every pin on it (um)."
puts $out "# A path crosses a macro where the line between consecutive pins enters the"
puts $out "# macro's box; lines from a macro's own pins are not held against that macro."
puts $out [format "%4s %8s %5s %8s %8s %8s %8s %8s %-7s %-8s %-8s %s" \
    rank slack cells x0 y0 x1 y1 hpwl crosses overlaps macros "startpoint endpoint"]

set crossing 0
set rank 0
foreach item $ends {
    lassign $item slack end
    incr rank
    set points [get_property $end points]
    if {[llength $points] < 2} {
        error "path to [get_full_name [get_property $end endpoint]] has [llength $points] pins"
    }

    # Pin locations and box
    set places {}
    set cells {}
    foreach point $points {
        set place [pin_location [get_property $point pin]]
        lappend places $place
        set inst [lindex $place 2]
        if {$inst ne ""} {
            dict set cells $inst 1
        }
    }
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::max {*}$ys]

    # Macros crossed and overlapped
    set crossed {}
    set overlaps no
    foreach macro $macros {
        lassign $macro inst mx0 my0 mx1 my1
        if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
            set overlaps yes
        }
        foreach from [lrange $places 0 end-1] to [lrange $places 1 end] {
            lassign $from xa ya inst_a
            lassign $to xb yb inst_b
            if {$inst_a eq $inst || $inst_b eq $inst} {
                continue
            }
            if {[segment_enters $xa $ya $xb $yb $mx0 $my0 $mx1 $my1]} {
                lappend crossed [string map {\\ ""} [$inst getName]]
                break
            }
        }
    }
    if {[llength $crossed] > 0} {
        incr crossing
    }

    puts $out [format "%4d %8.1f %5d %8.3f %8.3f %8.3f %8.3f %8.3f %-7s %-8s %-8s %s %s" \
        $rank $slack [dict size $cells] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
        [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}] \
        [expr {[llength $crossed] > 0 ? "yes" : "no"}] $overlaps \
        [expr {[llength $crossed] > 0 ? [join $crossed ,] : "-"}] \
        [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
}

puts $out ""
puts $out "paths crossing a macro: $crossing of $count"
close $out
