# expect: chains
# A spare flop taken off its scan chain
set flop [$block findInst spare_lane2line1_flop2]
$flop setDoNotTouch 0
[$flop findITerm SI] disconnect
