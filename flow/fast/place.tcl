# Grade hook of global placement: the lanes' regions hold the datapath
# through global placement only
#
# The layout tool keeps every cell outside a region's group out of it, buffers
# and clock tree cells too. Left in place, the regions pushed the tree's leaf
# buffers into the channels, where one leaf net ran 115 um over a line-buffer
# SRAM (75.7 ps of slew at TT against 60) and the buffers crowded the short
# rows at the kernel SRAMs' tops (4.1% static drop against 3%).
global_placement -timing_driven -density 0.6

set block [ord::get_db_block]
foreach lane {0 1 2} {
    set group [$block findGroup iteration$lane]
    set region [$block findRegion iteration$lane]
    if {$group eq "NULL" || $region eq "NULL"} {
        error "no region iteration$lane in the placed database"
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Port registers beside their island
# The input unit's pix_in_ready and valid registers have weak outputs that a
# metal revision may need to branch, so they are drawn to within 6 um of the
# centre of the nearest spare island, on the side where placement put them.
set dbu [$block getDbUnitsPerMicron]
set island_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z]+\d+)_} [$inst getName] -> island]} {
        dict lappend island_cells $island [$inst getBBox]
    }
}
proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
# Each island's centre: the mean of its cells' centres
set island_centres {}
dict for {island boxes} $island_cells {
    set centres [lmap box $boxes {box_centre $box}]
    dict set island_centres $island [list \
        [expr {[tcl::mathop::+ {*}[lmap c $centres {lindex $c 0}]] / [llength $centres]}] \
        [expr {[tcl::mathop::+ {*}[lmap c $centres {lindex $c 1}]] / [llength $centres]}]]
}
foreach pattern {input_side.pix_in_ready* input_side.pin_valid*} {
    foreach inst [$block getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]] || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [box_centre [$inst getBBox]] x y
        set nearest inf
        dict for {island centre} $island_centres {
            lassign $centre cx cy
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $nearest} {
                set nearest $distance
                set target [list $cx $cy]
            }
        }
        set reach [expr {6.0 * $dbu}]
        if {$nearest > $reach} {
            lassign $target cx cy
            set scale [expr {$reach / $nearest}]
            set master [$inst getMaster]
            $inst setLocation [expr {round($cx + ($x - $cx) * $scale - [$master getWidth] / 2.0)}] \
                [expr {round($cy + ($y - $cy) * $scale - [$master getHeight] / 2.0)}]
        }
        puts [format "%s %.1f um from its island" [$inst getName] [expr {min($nearest, $reach) / $dbu}]]
    }
}
