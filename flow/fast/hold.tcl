# Grade hook of the hold repairs: hold cells and the grade's guard band
#
# HB1xp67 to HB4xp67 in RVT delay about 34 to 48 ps each at FF, where the
# smallest buffers delay 13 to 19, so far fewer cells mend a miss. They are
# allowed for this repair alone. The guard band is derived in the plan's
# flow section from the grade's timer correlation.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_guard_band 2.5

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_guard_band {*}[lrange $grade_words 1 end]
set_dont_use $hold_cells
