# Detailed route on the saved global routes

source flow/settings.tcl
set ::clock_tree_built 1
load_corners global_route

set reports $build/reports
file mkdir $reports

set markers [fill_and_route $reports/route_drc.rpt]
set report [open $reports/route_violations.txt w]
puts $report "router violations after detailed route: $markers"
close $report

save_stage detail_route
