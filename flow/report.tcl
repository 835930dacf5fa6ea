# Placed timing at the slow corner, with 5% OCV from the constraints

source flow/settings.tcl
load_stage detail_place

estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/placed_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt

set summary [open $reports/placed.txt w]
puts $summary "setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
puts $summary "hold WNS [format %.1f [sta::worst_slack -min]] ps, TNS [format %.1f [sta::total_negative_slack -min]] ps"
puts $summary "setup endpoints failing [sta::endpoint_violation_count max]"
close $summary
report_design_area >> $reports/placed.txt
report_clock_min_period >> $reports/placed.txt

# Congestion, by a global route of a copy
congestion_report $reports/placed_congestion.rpt
