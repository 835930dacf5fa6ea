# Grade hook of the floorplan: every pin of revision B, as its final layout
# has it
#
# Lays each port's shapes from the table that scripts/pin_query.tcl took from
# revision B's final layout (PINS_TABLE), on the same layer and at the same
# corners, and fails on a port that the table or the netlist lacks, or on a
# die area that differs from the table's.

set table_file $::env(PINS_TABLE)
set pins_block [ord::get_db_block]
set pins_tech [ord::get_db_tech]
set table [open $table_file]
set shapes {}
set table_die {}
foreach line [split [read $table] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[lindex $line 0] eq "die"} {
        set table_die [lrange $line 1 end]
        continue
    }
    lassign $line port layer x_low y_low x_high y_high
    dict lappend shapes $port [list $layer $x_low $y_low $x_high $y_high]
}
close $table

set die [$pins_block getDieArea]
set die_now [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$die_now ne $table_die} {
    error "die area $die_now differs from revision B's $table_die ($table_file)"
}

set laid 0
foreach bterm [$pins_block getBTerms] {
    set port [$bterm getName]
    if {![dict exists $shapes $port]} {
        error "port $port has no pin in $table_file"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [dict get $shapes $port] {
        lassign $shape layer x_low y_low x_high y_high
        odb::dbBox_create $bpin [$pins_tech findLayer $layer] $x_low $y_low $x_high $y_high
        incr laid
    }
    $bpin setPlacementStatus FIRM
    dict unset shapes $port
}
if {[dict size $shapes]} {
    error "ports of revision B missing from the netlist: [dict keys $shapes]"
}
puts "Pins: $laid shapes of revision B laid from $table_file"
