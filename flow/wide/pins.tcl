# Derivative hook of the floorplan's pins: every pin of revision B, as the
# grade lays them

source flow/fast/pins.tcl
