# Global placement, timing driven

source flow/settings.tcl
load_stage spares

global_placement -timing_driven -density 0.6

save_stage global_place
