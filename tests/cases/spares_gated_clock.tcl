# expect: tree
# A spare flop clocked behind a clock gate
set flop [$block findInst spare_west2_flop0]
$flop setDoNotTouch 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        break
    }
}
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $gated
