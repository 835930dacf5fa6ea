# Post-route ECO: setup at SS and hold at FF, on the routed layout's
# extracted parasitics
#
# Reads the detailed route and the SPEF that scripts/extract_spef.tcl wrote
# from its DEF, the parasitics that sign-off extracts. Setup is repaired at
# the slow corner and hold at the fast one, with the flow's constraints, which
# leave scan_en and test_mode free so that the functional and the shift
# paths are both repaired. The repair may size cells, change their threshold
# voltage, and add buffers and delay cells; it rebuilds no logic, swaps no
# pins, copies no gates and moves no cell that it leaves unchanged. The cells
# that it adds or resizes are placed, their nets and only theirs are routed
# again, and the fill is laid anew.

source flow/settings.tcl
set ::clock_tree_built 1
load_corners detail_route
# One rules model serves both corners.
read_spef $build/detail_route.spef

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# Margins beyond the constraints' uncertainty (20 ps setup, 8 ps hold)
set setup_margin 5
set hold_margin 8

proc eco_summary {label} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    format "%s: setup WNS %.1f ps (%d ends failing), hold WNS %.1f ps (%d ends failing)" $label \
        $setup [sta::endpoint_violation_count max] $hold [sta::endpoint_violation_count min]
}
set summary [list [eco_summary "before the ECO, extracted"]]
puts [lindex $summary 0]

# Cells as routed, with their masters and places
proc cell_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}
set before [cell_state $block]

# The fill goes first, since it would hold every cell in place. Cells stay
# unlocked through the repair, because the repair sizes no locked cell.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_remap \
    -skip_buffer_removal -skip_cell_moves -skip_placing_again
if {![grade_hook hold $hold_margin -skip_cell_moves -skip_placing_again]} {
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
}
grade_hook eco
lappend summary [eco_summary "after repair, new wires estimated"]

# New and resized cells are placed, the others keep their places.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Nets of added, resized or moved cells, and of the cells that left
set after [cell_state $block]
set added 0
set resized 0
set moved 0
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $after $name]} {
        continue
    }
    if {![dict exists $before $name]} {
        incr added
    } elseif {[lindex [dict get $before $name] 0] ne [lindex [dict get $after $name] 0]} {
        incr resized
    } elseif {[lrange [dict get $before $name] 1 2] ne [lrange [dict get $after $name] 1 2]} {
        incr moved
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
set removed 0
dict for {name state} $before {
    if {![dict exists $after $name]} {
        incr removed
    }
}
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set changes "cells added $added, resized $resized, moved $moved, removed $removed; nets routed again [dict size $changed_nets]"
puts $changes
lappend summary $changes
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set markers [fill_and_route $reports/eco_drc.rpt]
lappend summary "router violations after the ECO's detailed route: $markers"

set report [open $reports/eco.txt w]
puts $report [join $summary \n]
close $report
set report [open $reports/route_violations_eco.txt w]
puts $report "router violations after the ECO's detailed route: $markers"
close $report

save_stage eco
