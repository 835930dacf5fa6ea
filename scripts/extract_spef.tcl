# Parasitics of a routed stage, extracted from its DEF as sign-off extracts
# a layout: OpenRCX with the platform's rules
#
# Runs in OpenROAD. Reads the DEF that EXTRACT_DEF names and writes the SPEF
# that EXTRACT_SPEF names. The layout tool's own extraction read 11% more
# wire capacitance (median over all nets) on revision A's release 1.0
# layout, which cost the worst setup paths about 5 ps against sign-off; the
# tools' notes give the figures.

source flow/views.tcl

foreach lef $lefs {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance. The platform's
# setRC.tcl gives each via's in kilohms, and the extraction takes ohms.
set rc [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $rc
if {$cuts == 0} {
    error "no via resistance found in $platform/setRC.tcl"
}
puts "via resistances set on $cuts cut layers from setRC.tcl"

# The rules hold one model, which serves every corner.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).new
file rename -force $::env(EXTRACT_SPEF).new $::env(EXTRACT_SPEF)
