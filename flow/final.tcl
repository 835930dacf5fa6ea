# Supply connections and the views for sign-off

source flow/settings.tcl
set ::clock_tree_built 1
load_corners eco

check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_stage final
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $build/final.v

# Timing on the parasitics extracted from the ECO's DEF, as sign-off extracts
# them; the supply connections above change no signal wire. One rules model
# serves both corners.
read_spef $build/eco.spef
report_stage final
