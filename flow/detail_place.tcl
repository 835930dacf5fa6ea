# Repair of slews, loads and long wires, then legal placement

source flow/settings.tcl
load_stage scan_stitch

estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
check_placement

save_stage detail_place
