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
