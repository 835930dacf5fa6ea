# Global route, then repair on the routes' parasitics

source flow/settings.tcl
set ::clock_tree_built 1
load_corners cts

set reports $build/reports
file mkdir $reports

global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on global-route parasitics
# Cells that change are placed again and their nets rerouted at the end.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
if {![grade_hook hold 10]} {
    repair_timing -hold -hold_margin 10
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# ASAP7 has no antenna rules, so this finds nothing unless the LEF gains some.
if {[check_antennas -report_file $reports/antenna.txt]} {
    repair_antennas
    check_antennas -report_file $reports/antenna_repaired.txt
}

estimate_parasitics -global_routing
check_placement
report_stage global_route
save_stage global_route
