# Grade hook of the repair before the clock tree: setup repair without SLVT
#
# With setup still missed here, the repair sizes every cell together, and its
# price of speed counts area alone, so on the release 1.7 placement it swapped
# 38,329 cells to a faster threshold on paths that met, 33% SLVT against the
# 32% that this stage may leave. Held to LVT and RVT it reached +20 ps with
# about 9% SLVT, all from placement. The tree's and the routes' repairs may
# still take SLVT where their paths need it.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -setup -setup_margin 10
unset_dont_use $slvt_cells
set_dont_use $dont_use
