# expect: columns .*under clk
# Bank 1 of the derivative's lane 1 moved 1.008 um east, a channel of
# 23.05 um that the width limits allow, which puts the SRAM under clk
set inst [$block findInst {lanes\[1\].lane.u_line_buffer.bank_memories\[1\].u_sram.u_macro}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 1008}] $y
