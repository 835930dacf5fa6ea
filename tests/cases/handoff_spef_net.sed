# Slow-corner SPEF with one net renamed
# file: views/xtc_ss.spef
# checks: spef
# expect: not in the netlist
0,/^\*[0-9][0-9]* /s/^\*\([0-9][0-9]*\) \(.*\)$/*\1 \2_renamed/
