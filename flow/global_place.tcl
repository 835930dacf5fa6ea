# Global placement, timing driven

source flow/settings.tcl
load_stage spares

if {![grade_hook place]} {
    global_placement -timing_driven -density 0.6
}

save_stage global_place
