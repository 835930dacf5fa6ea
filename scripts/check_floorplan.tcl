# Own check of the placed design against the floorplan and scan targets
#
# Prints PASS or FAIL for each item and exits with 1 on any FAIL. It reads
# the placed database of the build, or the one that CHECK_DB names, and
# CHECK_ITEMS can limit the verdicts to some items (chains on a later stage).

source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/detail_place.odb"}]
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set items [expr {[info exists ::env(CHECK_ITEMS)] ? $::env(CHECK_ITEMS) : ""}]
set judged {}

proc verdict {item ok text} {
    global failures items judged
    if {[llength $items] && $item ni $items} {
        return
    }
    lappend judged $item
    puts [format "%s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} {
        incr failures
    }
}

proc area_of {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) / $dbu / $dbu}]

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [area_of $master]}]
    } elseif {[$master getType] in {CORE CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set cell_area [expr {$cell_area + [area_of $master]}]
    }
}

# Utilization
# The core is sized at UTILIZATION (58% for revision A, 64% for revision B)
# from the synthesized netlist. Scan flops and repair add to that, up to
# 12 points more for routing.
set target $::env(UTILIZATION)
set floor [expr {$target - 0.5}]
set ceiling [expr {$target + 12}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization >= $floor && $utilization <= $ceiling}] \
    [format "%.1f%% of %.0f um2 (cells and taps %.0f, SRAMs %.0f; %.1f to %.1f)" $utilization $core_area $cell_area $macro_area $floor $ceiling]

# Outline
# Revision B raises the south edge, so its aspect is checked from the north
# edge down to y = 0, where revision A's core starts.
set width [expr {($core_x1 - $core_x0) / double($dbu)}]
set height [expr {$core_y1 / double($dbu)}]
set aspect [expr {$width / $height}]
verdict outline [expr {abs($aspect - 5) <= 0.1}] [format "%.2f x %.2f um, %.3f:1 east-west (5 +/- 0.1)" $width $height $aspect]

# SRAMs
set turned {}
set outside {}
set off_grid {}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
    if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
        lappend outside [$inst getName]
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend off_grid [$inst getName]
    }
}
verdict orientation [expr {![llength $turned]}] "[llength $macros] SRAMs in R0, R180, MX or MY[expr {[llength $turned] ? ": not [join $turned {, }]" : ""}]"
verdict inside [expr {![llength $outside] && ![llength $off_grid]}] \
    "SRAMs inside the core and on the manufacturing grid[expr {[llength $outside] ? ": outside [join $outside {, }]" : ""}][expr {[llength $off_grid] ? ": off the grid [join $off_grid {, }]" : ""}]"

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlaps "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
        }
    }
}
verdict overlap [expr {![llength $overlaps]}] "no two SRAMs overlap[expr {[llength $overlaps] ? ": [join $overlaps {; }]" : ""}]"

# Pin channels
# Every SRAM with its pins east (MY) faces one with its pins west (R0) across
# a channel of at least 8 um, and a blockage keeps cells out of its mouth.
# The derivative's 256x256s share one channel a lane, of 20 um at least for
# the pins of both banks and 24.9 um at most, which the lane's width leaves.
set channel_faults {}
set channels 0
set channel_limits {}
if {$grade eq "wide"} {
    dict set channel_limits fakeram7_256x256 {20 24.9}
}
foreach inst $macros {
    if {[$inst getOrient] ne "MY"} {
        continue
    }
    set box [$inst getBBox]
    set partner ""
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]} {
            if {$partner eq "" || [$other_box xMin] < [[$partner getBBox] xMin]} {
                set partner $other
            }
        }
    }
    if {$partner eq ""} {
        lappend channel_faults "[$inst getName] faces no SRAM"
        continue
    }
    set gap [expr {([[$partner getBBox] xMin] - [$box xMax]) / double($dbu)}]
    set limits {8 20}
    if {[dict exists $channel_limits [[$inst getMaster] getName]]} {
        set limits [dict get $channel_limits [[$inst getMaster] getName]]
    }
    lassign $limits narrowest widest
    if {$gap < $narrowest || $gap > $widest} {
        lappend channel_faults [format "%s: channel of %.2f um (%g to %g)" [$inst getName] $gap $narrowest $widest]
        continue
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] >= [$box xMax] && [$area xMax] <= [[$partner getBBox] xMin] &&
            ([$area yMax] == [$box yMin] || [$area yMin] == [$box yMax])} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend channel_faults "[$inst getName]: no blockage at the channel mouth"
        continue
    }
    incr channels
}
verdict channels [expr {![llength $channel_faults] && $channels == [llength $macros] / 2}] \
    "$channels shared pin channels with a blocked mouth[expr {[llength $channel_faults] ? ": [join $channel_faults {; }]" : ""}]"

# Line-buffer columns of the derivative
# Bank 0 of each lane stands MY and bank 1 R0 against the north edge, facing
# each other across the lane's channel. The column shares no x range with a
# kernel SRAM, and no SRAM lies under the north pin of clk.
if {$grade eq "wide"} {
    set column_faults {}
    set banks {}
    foreach inst $macros {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq "fakeram7_256x256" &&
            [regexp {^lanes\[(\d)\]\..*bank_memories\[(\d)\]\.} $name -> lane bank]} {
            dict set banks $lane $bank $inst
        }
    }
    foreach lane {0 1 2} {
        if {![dict exists $banks $lane 0] || ![dict exists $banks $lane 1]} {
            lappend column_faults "lane $lane lacks a 256x256 bank"
            continue
        }
        set west [dict get $banks $lane 0]
        set east [dict get $banks $lane 1]
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
            lappend column_faults "lane $lane: banks [$west getOrient] and [$east getOrient], not MY and R0"
        } elseif {[$west_box yMax] != $core_y1 || [$east_box yMax] != $core_y1} {
            lappend column_faults "lane $lane: banks off the north edge"
        } elseif {[$east_box xMin] <= [$west_box xMax]} {
            lappend column_faults "lane $lane: bank 1 not east of bank 0"
        }
        foreach inst $macros {
            set box [$inst getBBox]
            if {[[$inst getMaster] getName] eq "fakeram_256x64" &&
                [$box xMin] < [$east_box xMax] && [$box xMax] > [$west_box xMin]} {
                lappend column_faults "lane $lane: [$inst getName] under the column"
            }
        }
    }
    foreach pin [[$block findBTerm clk] getBPins] {
        foreach pin_box [$pin getBoxes] {
            foreach inst $macros {
                set box [$inst getBBox]
                if {[$box xMin] < [$pin_box xMax] && [$box xMax] > [$pin_box xMin]} {
                    lappend column_faults [format "%s under clk at x = %.3f um" [$inst getName] [expr {[$pin_box xMin] / double($dbu)}]]
                }
            }
        }
    }
    verdict columns [expr {![llength $column_faults] && [dict size $banks] == 3}] \
        "[dict size $banks] lanes of two 256x256s facing one channel, clear of the kernel SRAMs and clk[expr {[llength $column_faults] ? ": [join $column_faults {; }]" : ""}]"
}

# Pins
# Each port on its edge and layer: M4 on the west and east edges, M5 on the
# north and south edges. The pixel ports lie 35 to 80 um above y = 0, and the
# APB ports and resets at the west end of the south edge.
proc edge_of {box} {
    global core_x0 core_y0 core_x1 core_y1
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}

set pin_faults {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob $name {
        pix_in_* { set wanted west }
        pix_out_* { set wanted east }
        eye_* - clk { set wanted north }
        default { set wanted south }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set edge [edge_of $box]
            set layer [[$box getTechLayer] getName]
            set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set wanted_layer [expr {$wanted in {west east} ? "M4" : "M5"}]
            if {$edge ne $wanted || $layer ne $wanted_layer} {
                lappend pin_faults "$name on $edge $layer"
            } elseif {$wanted in {west east} && ($centre_y < 35 || $centre_y > 80)} {
                lappend pin_faults [format "%s at y = %.2f um" $name $centre_y]
            } elseif {[regexp {^(apb_|rst_n)} $name] && $centre_x > 60} {
                lappend pin_faults [format "%s at x = %.2f um" $name $centre_x]
            }
        }
    }
}
verdict pins [expr {![llength $pin_faults]}] \
    "[llength [$block getBTerms]] ports on their edges and layers[expr {[llength $pin_faults] ? ": [join [lrange $pin_faults 0 9] {, }]" : ""}]"

# Routing layers
# The flow routes signals on M2 to M7, M7 being the top supply layer too.
set top_signal 0
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] ni {POWER GROUND} && $level > $top_signal} {
                set top_signal $level
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    foreach shape [[$net getWire] getShapes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal} {
            set top_signal [$layer getRoutingLevel]
        }
    }
}
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
verdict layers [expr {$low == 2 && $high == 7 && $top_signal <= 7}] \
    "signal routing on M$low to M$high, highest signal shape on M$top_signal (M2 to M7)"

# Scan chains
# Chain i runs from scan_in[i] through SI and QN of each flop to scan_out[i],
# on one clock, and ends on no synchronizer's first stage.
proc clock_port {net} {
    global clock_of
    if {[info exists clock_of([$net getName])]} {
        return $clock_of([$net getName])
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
                set upstream [$driver findITerm $input]
                if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
                    set port [clock_port [$upstream getNet]]
                }
            }
        }
    }
    set clock_of([$net getName]) $port
    return $port
}

set flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flop_count
    }
}

# Scan flops and ports reached from a net through buffers and inverters. A
# flop's QN can feed both the next link and functional logic through buffers
# of its own, so every branch is followed.
proc chain_hops {net scan_out {depth 0}} {
    set hops {}
    if {[$scan_out getNet] ne "NULL" && [[$scan_out getNet] getName] eq [$net getName]} {
        lappend hops port
    }
    if {$depth > 8} {
        return $hops
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
            lappend hops $inst
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend hops {*}[chain_hops $output $scan_out [expr {$depth + 1}]]
            }
        }
    }
    return [lsort -unique $hops]
}

set chain_faults {}
set chained 0
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set domains {}
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= $flop_count} {
        set hops [chain_hops $net $scan_out]
        if {[llength $hops] != 1} {
            break
        }
        if {$hops eq "port"} {
            set ended 1
            break
        }
        set inst [lindex $hops 0]
        incr length
        set last [$inst getName]
        dict set domains [clock_port [[$inst findITerm CLK] getNet]] 1
        set net [[$inst findITerm QN] getNet]
    }
    if {!$ended} {
        set net "NULL"
    }
    if {$net eq "NULL"} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\] (after $length flops)"
    } elseif {[dict size $domains] != 1} {
        lappend chain_faults "chain $chain crosses clocks [dict keys $domains]"
    } elseif {[string match *first_stage* $last]} {
        lappend chain_faults "chain $chain ends on $last"
    } else {
        incr chained $length
        lappend lengths $length
    }
}
verdict chains [expr {![llength $chain_faults] && $chained == $flop_count}] \
    "16 chains of [join $lengths { }] flops, $chained of $flop_count scan flops[expr {[llength $chain_faults] ? ": [join $chain_faults {; }]" : ""}]"

foreach item $items {
    if {$item ni $judged} {
        puts "FAIL [format %-14s $item] no such item"
        incr failures
    }
}
puts [expr {$failures ? "FAIL: $failures items" : "PASS: all items"}]
exit [expr {$failures ? 1 : 0}]
