# Abstract of the routed block, before its outline is corrected

source flow/settings.tcl
read_db $build/final.odb

# Every layer in use is blocked over the whole die. Pin shapes and the
# outline are corrected afterwards, from the DEF.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_WORK)/xtc_raw.lef
