# expect: channels .*channel of 12\.[0-9]+ um \(20 to 24\.9\)
# Bank 1 of the derivative's lane 1 moved 10 um west, which leaves its
# shared channel 12 um wide, enough for the released 256x128 pairs alone
set inst [$block findInst {lanes\[1\].lane.u_line_buffer.bank_memories\[1\].u_sram.u_macro}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - 10000}] $y
