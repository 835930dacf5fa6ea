# Derivative hook of the repair before the clock tree, as the grade has it

source flow/fast/repair.tcl
