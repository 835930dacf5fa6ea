# Savusavu-XTC constraints shared by every mode (ps, fF)
#
# The mode file sets core_period and apb_period, puts its case analysis ahead
# of this file and may give port_share. Port budgets count from the mean
# clock arrival at the registers, so they follow the tree once it is built.

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAMs have a typical view only, so they take twice the derate. The
# wide derivative names its own masters.
if {![info exists sram_masters]} {
    set sram_masters {*/fakeram_256x128 */fakeram_256x64}
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells $sram_masters]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells $sram_masters]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# 5 fF is the floor of the shift mode, which also covers pix_in_ready's 3 fF.
set_load 5 [all_outputs]
set_load 10 [get_ports {pix_out_data* pix_out_valid pix_out_sof pix_out_eol}]

# Budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]

if {[info exists port_share]} {
    set pix_in_budget [expr {$port_share * $core_period}]
    set eye_budget $pix_in_budget
    set pix_out_budget $pix_in_budget
    set apb_budget [expr {$port_share * $apb_period}]
} else {
    set pix_in_budget 270
    set eye_budget 305
    set pix_out_budget 340
    set apb_budget 4000
}
set scan_budget [expr {0.4 * $core_period}]
set apb_scan_budget [expr {0.4 * $apb_period}]

# Pixel input, west
set pix_in_inputs [get_ports {pix_in_data* pix_in_valid pix_in_sof pix_in_eol}]
set_input_delay {*}$core_clock -max $pix_in_budget $pix_in_inputs
set_input_delay {*}$core_clock -min 0 $pix_in_inputs
set_output_delay {*}$core_clock -max $pix_in_budget [get_ports pix_in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports pix_in_ready]

# Eye word, north
set_input_delay {*}$core_clock -max $eye_budget [get_ports {eye_word* eye_valid}]
set_input_delay {*}$core_clock -min 0 [get_ports {eye_word* eye_valid}]

# Pixel output, east
set pix_out_outputs [get_ports {pix_out_data* pix_out_valid pix_out_sof pix_out_eol}]
set_output_delay {*}$core_clock -max $pix_out_budget $pix_out_outputs
set_output_delay {*}$core_clock -min 0 $pix_out_outputs
set_input_delay {*}$core_clock -max $pix_out_budget [get_ports pix_out_ready]
set_input_delay {*}$core_clock -min 0 [get_ports pix_out_ready]

# APB, south
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max $apb_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Test ports, south
# Chain 15 holds the APB domain, so its ends are timed on apb_clk.
set core_scan_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
    scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max $apb_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max $apb_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]

# Crossings between clk and apb_clk
# Every crossing is bounded by one functional core period, also in scan shift.
# A speed grade's mode file sets the bound to its own period first.
if {![info exists crossing_bound]} {
    set crossing_bound 677.9
}

# The toggle request and its held address and data, and the APB side's reset
# state, are synchronized or sampled only once settled in the core. We bound
# them to one core period so that they settle before the toggle is seen, and
# drop the hold check because the two clocks have no fixed phase.
set apb_launch [get_cells {apb.request_toggle* apb.request_write* apb.request_address* apb.request_data*
    apb.apb_in_reset*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $apb_launch -to [get_clocks clk]
set_false_path -hold -from $apb_launch -to [get_clocks clk]

# Likewise the core's toggle acknowledge, its held read data and error, and
# the core's reset state towards the APB side.
set core_launch [get_cells {registers.acknowledge_toggle* registers.acknowledge_error*
    registers.acknowledge_data* registers.core_in_reset*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_launch -to [get_clocks apb_clk]
set_false_path -hold -from $core_launch -to [get_clocks apb_clk]

# Asynchronous resets
# Both reset pins go through two-flop synchronizers (or the test bypass), so
# they are bounded to one core period and have no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]
