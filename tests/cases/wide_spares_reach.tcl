# expect: reach .*more than 50 um
# The derivative's island north-east of lane 1's kernel stores moved onto the
# one north-west of them, which leaves the lane's north-east corner far from
# any island
set target [[$block findInst spare_lane1kernel2_tie0] getLocation]
foreach inst [$block getInsts] {
    if {[string match spare_lane1kernel3_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation {*}$target
    }
}
