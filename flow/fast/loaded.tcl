# Grade hook of every stage that loads a database: placement and repair at
# high effort
#
# Up to the repair before the clock tree, 20% of area is worth 1% of period,
# since the core has room (64% utilization). Later repairs keep the default
# price of 1.2, given again because the database keeps the last one: at 20
# the repairs after the tree took the SLVT share from 23% to 33% and 34%,
# over the limit of 32%, for setup slack of +17 to +28 ps.
if {[lindex $grade_words 0] in {spares scan_stitch detail_place}} {
    repair_for_speed 20
} else {
    repair_for_speed 1.2
}
