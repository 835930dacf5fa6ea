# expect: reach
# The island north of lane 1's kernel stores moved onto the one south of its
# line buffers, which leaves that lane's north-east cells far from any island
set target [[$block findInst spare_lane1line0_tie0] getLocation]
foreach inst [$block getInsts] {
    if {[string match spare_lane1kernel2_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation {*}$target
    }
}
