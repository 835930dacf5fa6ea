# Derivative hook of the clock tree, as the grade has it

source flow/fast/tree.tcl
