# Spare cells: 24 fixed islands for a later metal-only change
#
# Each island is placed before global placement, so that the logic settles
# round it. Every input is tied low through the island's own tie cell and
# every output stays open. The flip-flops clock from clk itself, so that the
# tree builder makes them sinks of the ungated register tree, and scan
# stitching takes them into the chains by location.

source flow/settings.tcl
load_stage scan_swap untimed

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# Island contents: kind, master, count
set contents {
    flop SDFHx1_ASAP7_75t_L  4
    inv  INVx2_ASAP7_75t_L   2
    buf  BUFx2_ASAP7_75t_L   2
    nand NAND2x1_ASAP7_75t_L 2
    nor  NOR2x1_ASAP7_75t_L  2
    and  AND2x2_ASAP7_75t_L  2
    or   OR2x2_ASAP7_75t_L   2
    ao   AO21x1_ASAP7_75t_L  2
    aoi  AOI22x1_ASAP7_75t_L 2
    oai  OAI21x1_ASAP7_75t_L 1
    xor  XOR2x2_ASAP7_75t_L  1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# Sites of the islands
# Lanes are told by their SRAMs. Along the line buffers, one island sits in
# the middle of the cells south of them and one half way up each wide
# channel between them. Along the kernel stores, one sits in each wide
# channel between them, 12 um below their top, and one in the cells north of
# them, 70% of the way to the north edge, east of the line buffers. In the
# lane, no standard cell then lies more than about 55 um from an island.
proc union_box {insts} {
    set xs0 {}
    set ys0 {}
    set xs1 {}
    set ys1 {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs0 [$box xMin]
        lappend ys0 [$box yMin]
        lappend xs1 [$box xMax]
        lappend ys1 [$box yMax]
    }
    return [list [tcl::mathfunc::min {*}$xs0] [tcl::mathfunc::min {*}$ys0] \
                 [tcl::mathfunc::max {*}$xs1] [tcl::mathfunc::max {*}$ys1]]
}

# Centres of the two widest gaps between SRAMs standing side by side
proc channel_centres {insts} {
    set boxes [lsort -integer -index 0 [lmap inst $insts {
        set box [$inst getBBox]
        list [$box xMin] [$box xMax]
    }]]
    set gaps {}
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        lappend gaps [list [expr {[lindex $right 0] - [lindex $left 1]}] \
                           [expr {([lindex $left 1] + [lindex $right 0]) / 2}]]
    }
    set widest [lrange [lsort -integer -decreasing -index 0 $gaps] 0 1]
    return [lsort -integer [lmap gap $widest { lindex $gap 1 }]]
}

set line_buffers {}
set kernel_stores {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^lanes\[(\d)\]\.} $name -> lane]} {
        continue
    }
    switch [[$inst getMaster] getName] {
        fakeram_256x128  { dict lappend line_buffers $lane $inst }
        fakeram7_256x256 { dict lappend line_buffers $lane $inst }
        fakeram_256x64   { dict lappend kernel_stores $lane $inst }
    }
}

set west_box [lindex [[$block findRegion west] getBoundaries] 0]
set east_box [lindex [[$block findRegion east] getBoundaries] 0]

set sites {}
foreach lane {0 1 2} {
    lassign [union_box [dict get $line_buffers $lane]] line_x0 line_y0 line_x1 line_y1
    lassign [union_box [dict get $kernel_stores $lane]] kernel_x0 kernel_y0 kernel_x1 kernel_y1
    set lane_x0 [expr {$lane == 0 ? [$west_box xMax] : [lindex [union_box [dict get $kernel_stores [expr {$lane - 1}]]] 2]}]
    set lane_x1 [expr {$lane == 2 ? [$east_box xMin] : [lindex [union_box [dict get $line_buffers [expr {$lane + 1}]]] 0]}]

    lappend sites lane${lane}line0 [expr {($lane_x0 + $kernel_x0) / 2}] [expr {($y0 + $line_y0) / 2}] ""
    set index 1
    foreach x [channel_centres [dict get $line_buffers $lane]] {
        lappend sites lane${lane}line$index $x [expr {($line_y0 + $y1) / 2}] ""
        incr index
    }
    set index 0
    foreach x [channel_centres [dict get $kernel_stores $lane]] {
        lappend sites lane${lane}kernel$index $x [expr {$kernel_y1 - [um 12]}] ""
        incr index
    }
    set north_y [expr {$kernel_y1 + round(0.7 * ($y1 - $kernel_y1))}]
    if {$grade eq "wide"} {
        # The derivative's line buffers leave one channel, so the island of
        # the second goes north of the kernel stores. One island there alone
        # left cells in the corners by the line buffers and by the next lane
        # more than 50 um away.
        lappend sites lane${lane}kernel2 [expr {$line_x1 + ($lane_x1 - $line_x1) / 4}] $north_y ""
        lappend sites lane${lane}kernel3 [expr {$line_x1 + 3 * ($lane_x1 - $line_x1) / 4}] $north_y ""
    } else {
        lappend sites lane${lane}kernel2 [expr {($line_x1 + $lane_x1) / 2}] $north_y ""
    }
}

# Strips: one island level with the pixel port registers, one half way to
# each end of the strip. A port register is a weak flop whose output cannot
# carry a long branch, so a change that taps it needs spare cells close by.
proc pin_y {pattern} {
    global block
    set ys {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lassign [$bterm getFirstPinLocation] found x y
            lappend ys $y
        }
    }
    return [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

foreach side {west east} pattern {pix_in_\[vr\]* pix_out_*} {
    set box [set ${side}_box]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [pin_y $pattern]
    lappend sites ${side}0 $x [expr {($y0 + $port_y) / 2}] $side
    lappend sites ${side}1 $x $port_y $side
    lappend sites ${side}2 $x [expr {($port_y + $y1) / 2}] $side
}

# Free sites
# Cells keep 1 um from SRAMs, as the taps do, and stay clear of taps, end
# caps and earlier islands.
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? [um 1] : 0}]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc fits {boxes left right} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $right && $bx1 > $left} {
            return 0
        }
    }
    return 1
}

# Nearest free stretch of a row to x, within 15 um, or an empty list
proc free_start {row x width low high} {
    global obstacles
    set box [$row getBBox]
    set boxes {}
    foreach obstacle $obstacles {
        if {[lindex $obstacle 1] < [$box yMax] && [lindex $obstacle 3] > [$box yMin]} {
            lappend boxes $obstacle
        }
    }
    set site [[$row getSite] getWidth]
    set row_x0 [$box xMin]
    set low [expr {max($low, $row_x0)}]
    set high [expr {min($high, [$box xMax])}]
    set start [expr {$row_x0 + ($x - $width / 2 - $row_x0) / $site * $site}]
    for {set step 0} {$step * $site < 15000} {incr step} {
        foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$candidate >= $low && $candidate + $width <= $high &&
                [fits $boxes $candidate [expr {$candidate + $width}]]} {
                return $candidate
            }
        }
    }
    return {}
}

# Nets
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# Islands
# The cells go in four rows of about 3 um each, one flop a row, in the
# nearest rows with room.
set rows [$block getRows]
set placed_islands 0
foreach {island x y side} $sites {
    set cells {}
    foreach {kind master count} $contents {
        for {set n 0} {$n < $count} {incr n} {
            lappend cells [list $kind$n [$db findMaster $master]]
        }
    }
    lappend cells [list tie0 $tie_master]

    set row_groups [list {} {} {} {}]
    set row_width [list 0 0 0 0]
    foreach cell [lsort -integer -decreasing -command {apply {{a b} {
        expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
    }}} $cells] {
        set narrowest [lsearch -exact $row_width [tcl::mathfunc::min {*}$row_width]]
        lset row_groups $narrowest [concat [lindex $row_groups $narrowest] [list $cell]]
        lset row_width $narrowest [expr {[lindex $row_width $narrowest] + [[lindex $cell 1] getWidth]}]
    }

    set low [expr {$side eq "" ? $x0 : [[set ${side}_box] xMin]}]
    set high [expr {$side eq "" ? $x1 : [[set ${side}_box] xMax]}]
    set candidates [lsort -integer -index 0 [lmap row $rows {
        set box [$row getBBox]
        list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row
    }]]
    set tie_net [odb::dbNet_create $block spare_${island}_low]
    set group [expr {$side eq "" ? "NULL" : [$block findGroup $side]}]
    foreach cells_of_row $row_groups width $row_width {
        set start {}
        foreach candidate $candidates {
            set row [lindex $candidate 1]
            set start [free_start $row $x $width $low $high]
            if {$start ne ""} {
                break
            }
        }
        if {$start eq ""} {
            error "island $island: no free row near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
        }
        set candidates [lsearch -all -inline -not -exact -index 1 $candidates $row]
        set row_y [[$row getBBox] yMin]
        set left $start
        foreach cell $cells_of_row {
            lassign $cell kind master
            set inst [odb::dbInst_create $block $master spare_${island}_$kind]
            $inst setOrient [$row getOrient]
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            if {$group ne "NULL"} {
                $group addInst $inst
            }
            set left [expr {$left + [$master getWidth]}]
        }
        lappend obstacles [list $start $row_y $left [expr {$row_y + [[$row getBBox] dy]}]]
    }

    # Ties, clock and scan enable
    foreach inst [$block getInsts] {
        if {![string match spare_${island}_* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            if {[$iterm isOutputSignal]} {
                if {[string match *_tie0 [$inst getName]]} {
                    $iterm connect $tie_net
                }
            } elseif {$pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$pin eq "SE"} {
                $iterm connect $scan_enable
            } elseif {$pin ne "SI"} {
                $iterm connect $tie_net
            }
        }
        # Scan stitching and the tree builder lift this for the flops while
        # they connect them.
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    puts [format "Island %-12s at (%.1f, %.1f) um, %d cells" $island [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $cells]]
    incr placed_islands
}
puts "Spare cells: $placed_islands islands"

save_stage spares
