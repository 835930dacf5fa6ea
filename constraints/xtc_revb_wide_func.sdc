# Savusavu-XTC functional mode of the wide derivative (xtc_revb_wide)
#
# The released interface constraints and period. The store path's read data
# returns into the write data of the same macro within one cycle, so it needs
# no exception.

set core_period 677.9
set crossing_bound 677.9
set sram_masters {*/fakeram7_256x256 */fakeram_256x64}
set apb_period 10000

# Mission mode: scan and the reset bypass off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] xtc_common.sdc]
