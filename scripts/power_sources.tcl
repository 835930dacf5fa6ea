# Supply feed points of the block for the sign-off IR check
#
# The chip runs its M8 straps east-west across the block's M7 straps, each net
# every 21.6 um (twice the M7 pitch), VDD and VSS 10.8 um apart, at fixed
# chip coordinates for both revisions. A feed point
# stands wherever a chip strap crosses an M7 strap of its own net. Prints the
# [power] lines of the sign-off configuration, from the stage that STAGE
# names (final by default).

source flow/settings.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_db $build/$stage.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bottom [expr {[[$block getDieArea] yMin] / double($dbu)}]
set top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set pitch 21.6
set first(VDD) 5.4
set first(VSS) 16.2

foreach name {VDD VSS} {
    set columns {}
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7" && [$box getDY] > [$box getDX]} {
                lappend columns [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
            }
        }
    }
    set columns [lsort -real -unique $columns]
    set lines {}
    set count 0
    # Chip straps below a raised south edge feed nothing here.
    for {set y $first($name)} {$y < $top} {set y [expr {$y + $pitch}]} {
        if {$y < $bottom} {
            continue
        }
        set points [lmap x $columns { format {["M7", %s, %.1f]} $x $y }]
        lappend lines "    [join $points {, }]"
        incr count [llength $points]
    }
    puts "sources.$name = \["
    puts [join $lines ",\n"]
    puts "\]"
    puts stderr "$name: [llength $columns] M7 straps, $count feed points"
}
