# Copy of the routed block with revision B's outline, for the LEF writer
# The south edge rises by 11.34 um and the south pins move up with it. Cells
# and wires stay where they are, since only the abstract and the pins are
# read from the copy.

source flow/settings.tcl
read_db $build/final.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set south [$die yMin]
set rise [expr {round(11.34 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::Rect [$die xMin] [expr {$south + $rise}] [$die xMax] [$die yMax]]

# South signal pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {[lsearch -index 2 -integer $boxes $south] < 0} {
            continue
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set moved [odb::dbBPin_create $bterm]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            odb::dbBox_create $moved $layer $x0 [expr {$y0 + $rise}] $x1 [expr {$y1 + $rise}]
        }
        $moved setPlacementStatus $status
    }
}

set copy $::env(OFFSET_BUILD)
write_db $copy/final.odb
write_def $copy/final.def
