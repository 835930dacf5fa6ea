# Repair before the clock tree, at the slow corner with ideal clocks

source flow/settings.tcl
load_stage detail_place

# Port buffers
buffer_ports

# Slew, load and long wires
estimate_parasitics -placement
repair_design

# Setup
if {![grade_hook repair]} {
    repair_timing -setup -setup_margin 10
}

detailed_placement
check_placement

report_stage repair
save_stage repair
