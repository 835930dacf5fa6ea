# Functional SDC that needs sign-off's helpers again
# file: views/xtc_func.sdc
# checks: sdc
# expect: sources another file
3a source /opt/signoff/sdc.tcl
