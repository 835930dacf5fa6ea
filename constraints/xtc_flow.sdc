# Savusavu-XTC constraints for synthesis and layout
#
# Functional clocks with test_mode and scan_en left free, so that the clock
# gates pass edges to the timer and shift paths get hold repair.

# A speed grade's flow constraints set core_period and crossing_bound and then
# read this file.
if {![info exists core_period]} {
    set core_period 677.9
}
set apb_period 10000

source [file join [file dirname [info script]] xtc_common.sdc]

# Test ports into the APB domain
# scan_en and test_mode are timed on clk but also reach the APB flops, clock
# gates and reset bypass. The tester changes them only with both clocks at its
# 10 ns period, at least one period before the next capture edge, so the shift
# mode's 40% port budget leaves 6,000 ps for these paths. We bound them by
# eight core periods, 8 x 677.9 ps = 5,423 ps (5,161 ps at the 645.1 ps
# grade), which is tighter. The bound ignores clock latency, because once the
# tree is built the port delay counts from the mean clk arrival (about 310
# ps), and one core period would then be too tight. The scan shift simulation
# asserts the tester's protocol.
set_max_delay [expr {8 * $core_period}] -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks apb_clk]
set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks apb_clk]

# Scan enable into the core
# The same protocol gives scan_en's paths 6,000 ps, and we again take eight
# core periods, 8 x 677.9 ps = 5,423 ps (5,161 ps at the grade), with hold at
# the launch edge. Every sign-off mode holds scan_en constant, so repair
# builds its tree for slew and load alone.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]
