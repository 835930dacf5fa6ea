# Timing of the metal ECO's layout on its extracted parasitics

source flow/settings.tcl
set ::clock_tree_built 1
load_corners final
read_spef $build/eco.spef
report_stage final

# Paths from the port register and the port that the patch taps
source flow/port_paths.tcl
report_port_paths $build/reports/metal_ports.txt
