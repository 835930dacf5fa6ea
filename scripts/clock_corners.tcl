# A stage's database timed at the SS, TT and FF corners, for the clock reports
#
# Reads the stage that STAGE names (cts by default). Placed stages are timed
# on estimated wires, routed ones on the wires that scripts/extract_spef.tcl
# extracted.

source flow/settings.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
set corners {SS TT FF}

define_corners {*}$corners
read_db $build/$stage.odb
foreach corner $corners {
    foreach library [string map [list _SS_ _${corner}_] $libraries] {
        read_liberty -corner $corner $library
    }
}
set ::clock_tree_built 1
read_sdc $constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[$clock_net getWire] ne "NULL"} {
    # The final stage only connects supplies, so the ECO's extraction serves.
    read_spef $build/[expr {$stage eq "final" ? "eco" : $stage}].spef
} else {
    estimate_parasitics -placement
}
