# Derivative hook of the SRAM clocks and branch balance, as the grade has it

source flow/fast/balance.tcl
