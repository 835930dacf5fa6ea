# Settings and commands of the layout tool that OpenROAD lacks, sourced by
# flow/settings.tcl ahead of every layout script
#
# Timing of gates with joined inputs: laypnr times the inputs of a gate that
# carry one signal as switching together (set_joint_inputs 1, its default),
# which OpenSTA, and so sign-off, does not. On revision A's release 1.0
# layout, with sign-off's own parasitics and constraints at SS, that made the
# path from lanes[0] ... error_rows1[122] to error2[26] 14.8 ps slower (-2.86
# against +11.95 ps): AO331x1 _104077_, whose A2 and A3 share a net, took
# 60.0 ps for 53.4, and FAx1 _104043_ 59.7 for 52.6. With 0 the timer read
# +11.93 ps. The setting holds across read_db.
set_joint_inputs 0

# The same setting, for the correlation script that compares both readings
proc timer_joined_inputs {on} {
    set_joint_inputs $on
}

# Congestion of the placed design, by a global route of a copy
proc congestion_report {file} {
    check_routability -allow_congestion -report_file $file
}

# Effort and the price of speed in placement and repair, for a speed grade:
# high effort, repair that goes on closing the ends within reach, and, where
# given, area_per_period percent of area for 1% of period far from the target
proc repair_for_speed {{area_per_period ""}} {
    set_effort high
    set_opt_config -close_reachable 1
    if {$area_per_period ne ""} {
        set_opt_config -area_per_period $area_per_period
    }
}
