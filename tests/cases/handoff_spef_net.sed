# Slow-corner SPEF with one net renamed
# file: views/xtc_ss.spef
# checks: spef
# expect: not in the netlist
0,/^\*1 /s/^\*1 \(.*\)$/*1 \1_renamed/
