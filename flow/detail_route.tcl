# Detailed route on the saved global routes

source flow/settings.tcl
set ::clock_tree_built 1
load_corners global_route

set reports $build/reports
file mkdir $reports

# Fill
# Decap cells go in before routing, so that the router sees their M1, and
# being wide they keep the count of fill instances down. Plain fillers take
# the gaps that no decap fits.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Violations left, from the router's own report
set markers 0
set file [open $reports/route_drc.rpt]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $file
set report [open $reports/route_violations.txt w]
puts $report "router violations after detailed route: $markers"
close $report

save_stage detail_route
