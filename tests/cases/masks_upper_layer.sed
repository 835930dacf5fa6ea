# expect: masks
# A net that the metal stage touched (eco_stall_seen) with its M5 piece on M6
/^    - eco_stall_seen /,/;$/s/NEW M5 (/NEW M6 (/
