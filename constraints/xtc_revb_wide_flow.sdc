# Savusavu-XTC constraints for synthesis and layout of the wide derivative
# (xtc_revb_wide): the released flow constraints at the released period

set core_period 677.9
set crossing_bound 677.9
set sram_masters {*/fakeram7_256x256 */fakeram_256x64}

source [file join [file dirname [info script]] xtc_flow.sdc]
