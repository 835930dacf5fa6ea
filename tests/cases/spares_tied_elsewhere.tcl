# expect: ties
# A spare input on scan_en instead of its tie cell
set gate [$block findInst spare_east2_nand0]
$gate setDoNotTouch 0
[[$gate findITerm A] getNet] setDoNotTouch 0
[$gate findITerm A] disconnect
[$gate findITerm A] connect [[$block findBTerm scan_en] getNet]
