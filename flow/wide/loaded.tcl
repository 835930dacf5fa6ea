# Derivative hook of the stage databases, as the grade has it

source flow/fast/loaded.tcl
