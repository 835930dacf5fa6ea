# Derivative hook of the post-route ECO, as the grade has it

source flow/fast/eco.tcl
