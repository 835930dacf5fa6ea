# Savusavu-XTC scan shift mode of the 1.55 GHz grade (xtc_revb_fast), both
# clocks from the tester at 100 MHz
#
# Only the crossing bound differs from the released shift mode: one
# functional core period of the grade.

set core_period 10000
set apb_period 10000
set port_share 0.4
set crossing_bound 645.1

# Shift: every flop takes scan_in and every clock gate is open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] xtc_common.sdc]
