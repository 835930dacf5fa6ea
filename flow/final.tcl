# Supply connections and the views for sign-off

source flow/settings.tcl
set ::clock_tree_built 1
load_corners detail_route

check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_stage final
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $build/final.v

# Timing on extracted wires
# Extraction drops the router's patches, so it comes after the views are
# written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage final
