# Savusavu-XTC constraints for synthesis and layout of the 1.55 GHz grade
# (xtc_revb_fast): the released flow constraints at the grade's core period
# and crossing bound

set core_period 645.1
set crossing_bound 645.1

source [file join [file dirname [info script]] xtc_flow.sdc]
