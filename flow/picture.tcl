# Picture of a placed layout, from its DEF

source flow/settings.tcl

foreach lef $lefs {
    read_lef $lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "detail_place"}]
set image [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "doc/xtc_placed.png"}]
read_def $build/$stage.def

# Supply wires would hide the cells, so they are dropped from this session.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
# Cells show as their placement density over the SRAMs and pins.
save_image -resolution 0.6 -display_option {{Heat Maps/Placement Density} true} $image
