# Savusavu-XTC functional mode of the 1.55 GHz grade (xtc_revb_fast)
#
# The interface constraints are the released ones; the core period and the
# crossing bound are the grade's.

set core_period 645.1
set crossing_bound 645.1
set apb_period 10000

# Mission mode: scan and the reset bypass off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] xtc_common.sdc]
