# Derivative hook of the hold repairs, as the grade has it

source flow/fast/hold.tcl
