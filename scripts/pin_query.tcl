# Pin table of a routed layout, by query of its database
#
# Reads PINS_DB and writes PINS_TABLE: the die area, then one line for each
# signal pin shape, in database units: port, layer, lower-left and upper-right
# corners, sorted by port. A grade's floorplan lays its pins from this table.
# The supply pins are left out, since the power grid lays them.

read_db $::env(PINS_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set lines {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend lines [list [$bterm getName] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {![llength $lines]} {
    error "no pin shapes in $::env(PINS_DB)"
}
set table [open $::env(PINS_TABLE) w]
puts $table "# Pin shapes of $::env(PINS_DB), database units ([$block getDbUnitsPerMicron] a micron)"
puts $table [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach line [lsort -index 0 -dictionary $lines] {
    puts $table $line
}
close $table
puts "[llength $lines] signal pin shapes written to $::env(PINS_TABLE)"
