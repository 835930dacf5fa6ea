# Pin access of the SRAMs against the grid and the channel rows

source flow/settings.tcl
load_stage pdn

# Stops the run if any pin has no access point.
pin_access

save_stage pin_access
