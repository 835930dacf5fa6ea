# Savusavu-XTC constraints for synthesis and layout
#
# Functional clocks with test_mode and scan_en left free, so that the clock
# gates pass edges to the timer and shift paths get hold repair.

set core_period 677.9
set apb_period 10000

source [file join [file dirname [info script]] xtc_common.sdc]

# Test ports into the APB domain
# scan_en and test_mode are timed on clk but also reach the APB flops, clock
# gates and reset bypass. Both are static while apb_clk runs at speed, so we
# give those paths the eight core periods of scan_en below. One period is too
# tight once the tree is built, because the port delay then counts from the
# mean clk arrival (about 310 ps) and this bound ignores clock latency.
set_max_delay [expr {8 * $core_period}] -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks apb_clk]
set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks apb_clk]

# Scan enable
# scan_en moves only between shift and capture, with the clocks at the
# tester's 10 ns, and every sign-off mode holds it constant. We give its tree
# eight core periods so that repair builds it for slew and load alone.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]
