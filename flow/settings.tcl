# Layout settings shared by every stage

source tools/layout.tcl
source flow/views.tcl

# Speed grade
# FLOW_GRADE names a grade whose scripts in flow/<grade>/ add to the stages at
# their grade_hook points, and FLOW_SDC the flow constraints; both are unset
# on the released path, whose commands the hooks leave as they are.
set constraints [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/xtc_flow.sdc"}]
set grade [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : ""}]

# Sources the grade's script for a hook point, at the global level, with
# any further words in grade_words, and returns 1, or returns 0 where the
# grade has none
proc grade_hook {point args} {
    global grade
    if {$grade eq "" || ![file exists flow/$grade/$point.tcl]} {
        return 0
    }
    set ::grade_words $args
    uplevel #0 [list source flow/$grade/$point.tcl]
    return 1
}

# Fast corner, for hold from the clock tree on. The SRAMs have one view, so
# both corners share it.
set fast_libraries [string map {_SS_ _FF_} $libraries]

# Cells
set tap_cell TAPCELL_ASAP7_75t_R
set site asap7sc7p5t
set row_height 0.270
set dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# Stage databases
# Without constraints for a stage that changes instances by odb alone, since
# the timer drops exceptions on instances that are replaced.
proc load_stage {stage {timing constraints}} {
    global build libraries constraints platform dont_use
    read_db $build/$stage.odb
    foreach library $libraries {
        read_liberty $library
    }
    if {$timing eq "constraints"} {
        read_sdc $constraints
    }
    source $platform/setRC.tcl
    set_dont_use $dont_use
    set_routing_layers -signal M2-M7 -clock M4-M7
    grade_hook loaded $stage
}

# Stage databases timed at the slow and the fast corner
proc load_corners {stage} {
    global build libraries fast_libraries constraints platform dont_use
    define_corners slow fast
    read_db $build/$stage.odb
    foreach library $libraries {
        read_liberty -corner slow $library
    }
    foreach library $fast_libraries {
        read_liberty -corner fast $library
    }
    read_sdc $constraints
    source $platform/setRC.tcl
    # Clock nets are routed on M5 and above, not at the platform's average.
    set_wire_rc -clock -layer M5
    set_dont_use $dont_use
    set_routing_layers -signal M2-M7 -clock M4-M7
    grade_hook loaded $stage
}

# Timing summary and worst paths of a stage
proc report_stage {stage} {
    global build
    set reports $build/reports
    file mkdir $reports
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_paths.txt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold.txt
    set summary [open $reports/$stage.txt w]
    puts $summary "setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
    puts $summary "hold WNS [format %.1f [sta::worst_slack -min]] ps, TNS [format %.1f [sta::total_negative_slack -min]] ps"
    puts $summary "setup endpoints failing [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
    close $summary
    report_design_area >> $reports/$stage.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/$stage.txt
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}

# Fill and detailed route of a placed design
# Decap cells go in before routing, so that the router sees their M1, and
# being wide they keep the count of fill instances down. Plain fillers take
# the gaps that no decap fits. Returns the violations left in the router's
# own report.
proc fill_and_route {drc_report} {
    filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
        DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    check_placement

    detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

    set markers 0
    set file [open $drc_report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $file
    return $markers
}
