# expect: islands
# An island short of its XOR2
set gate [$block findInst spare_lane1kernel0_xor0]
$gate setDoNotTouch 0
[[$gate findITerm A] getNet] setDoNotTouch 0
odb::dbInst_destroy $gate
