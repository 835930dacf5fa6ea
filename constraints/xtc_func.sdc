# Savusavu-XTC functional mode

set core_period 677.9
set apb_period 10000

# Mission mode: scan and the reset bypass off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] xtc_common.sdc]
