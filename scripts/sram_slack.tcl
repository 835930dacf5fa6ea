# Worst write and read slack at every SRAM of the final layout, setup at SS
# and hold at FF, on the parasitics extracted from the ECO's DEF, and the
# read-to-write slack of an SRAM whose output returns into its own input (the
# derivative's read-modify-write)

source flow/settings.tcl

set sdc [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "constraints/xtc_revb_fast_func.sdc"}]
set out [expr {[info exists ::env(MEASURE_OUT)] ? $::env(MEASURE_OUT) : "$build/reports/measure_sram_slack.txt"}]
foreach input [list $build/final.odb $build/eco.spef $sdc] {
    if {![file exists $input]} {
        puts "FAIL sram slack: no $input"
        exit 1
    }
}

set corners {SS FF}
define_corners {*}$corners
read_db $build/final.odb
foreach corner $corners {
    foreach library [string map [list _SS_ _${corner}_] $libraries] {
        read_liberty -corner $corner $library
    }
}
set ::clock_tree_built 1
read_sdc $sdc
read_spef $build/eco.spef

# Worst path of a kind at a corner: slack in ps and the pin at its far end
proc worst {kind corner args} {
    set paths [find_timing_paths -path_delay $kind -scenes $corner -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        puts "FAIL sram slack: no $kind path at $corner $args"
        exit 1
    }
    set path [lindex $paths 0]
    set far [expr {[lsearch $args -to] >= 0 ? "startpoint" : "endpoint"}]
    return [list [get_property $path slack] [get_full_name [get_property $path $far]]]
}

# Write side runs from registers to the SRAMs' inputs, read side starts at
# their outputs
set registers [all_registers -clock_pins]
set macros [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $macros] == 0} {
    puts "FAIL sram slack: no SRAMs in $build/final.odb"
    exit 1
}
set rows {}
set overall {}
foreach macro $macros {
    set name [get_full_name $macro]
    set inputs {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set row [list $name]
    foreach {side kind corner} {write max SS write min FF read max SS read min FF} {
        if {$side eq "write"} {
            set found [worst $kind $corner -from $registers -to $inputs]
        } else {
            set found [worst $kind $corner -through $outputs]
        }
        lappend row [lindex $found 0]
        set key "$side $kind"
        if {![dict exists $overall $key] || [lindex $found 0] < [lindex [dict get $overall $key] 0]} {
            dict set overall $key [list [lindex $found 0] $name [lindex $found 1]]
        }
    }
    set own [find_timing_paths -path_delay max -scenes SS -through $outputs -to $inputs -group_path_count 1 -sort_by_slack]
    if {[llength $own]} {
        set slack [get_property [lindex $own 0] slack]
        lappend row $slack
        if {![dict exists $overall {own max}] || $slack < [lindex [dict get $overall {own max}] 0]} {
            dict set overall {own max} [list $slack $name [get_full_name [get_property [lindex $own 0] endpoint]]]
        }
    } else {
        lappend row -
    }
    lappend rows $row
}

set report [open $out w]
puts $report "Worst SRAM slack (ps) of $build/final.odb with $build/eco.spef and $sdc"
puts $report "write: paths ending at SRAM inputs other than clk; read: paths through SRAM outputs"
puts $report ""
set width [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row 0]}]]
puts $report [format "%-*s %12s %12s %12s %12s %12s" $width SRAM "write SS max" "write FF min" "read SS max" "read FF min" "own SS max"]
foreach row [lsort -index 0 -dictionary $rows] {
    puts $report [format "%-*s %12.1f %12.1f %12.1f %12.1f %12s" $width {*}[lrange $row 0 4] \
        [expr {[lindex $row 5] eq "-" ? "-" : [format %.1f [lindex $row 5]]}]]
}
puts $report ""
foreach {key label} {{write max} {write setup at SS} {write min} {write hold at FF} {read max} {read setup at SS} {read min} {read hold at FF}} {
    lassign [dict get $overall $key] slack macro pin
    puts $report [format "%-18s %8.1f ps  %s (far end %s)" $label $slack $macro $pin]
}
if {[dict exists $overall {own max}]} {
    lassign [dict get $overall {own max}] slack macro pin
    puts $report [format "%-18s %8.1f ps  %s (far end %s)" "read-to-write, SS" $slack $macro $pin]
}
close $report
