# Slow-corner SPEF from another extraction than sign-off's
# file: views/xtc_ss.spef
# checks: spef
# expect: PROGRAM is .*, not the sign-off extraction's
1,20s/^\*PROGRAM .*/*PROGRAM "another"/
