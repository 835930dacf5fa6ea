# Derivative hook of the scan restitch, as the grade has it

source flow/fast/restitch.tcl
