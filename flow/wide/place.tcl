# Derivative hook of global placement, as the grade has it

source flow/fast/place.tcl
