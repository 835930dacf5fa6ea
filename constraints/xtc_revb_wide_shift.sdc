# Savusavu-XTC scan shift mode of the wide derivative (xtc_revb_wide), both
# clocks from the tester at 100 MHz

set core_period 10000
set apb_period 10000
set port_share 0.4
set crossing_bound 677.9
set sram_masters {*/fakeram7_256x256 */fakeram_256x64}

# Shift: every flop takes scan_in and every clock gate is open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] xtc_common.sdc]
