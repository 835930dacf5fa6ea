# Slack of the paths from the port register and the port that the metal
# patch taps, at the slow (setup) and fast (hold) corners, one line an end

proc report_port_paths {file} {
    set report [open $file w]
    foreach {label from} {
        "pix_in_ready register" {input_side.pix_in_ready$_DFF_P_}
        "pix_in_valid port" pix_in_valid
    } {
        set objects [expr {[string match *\$* $from] ? [get_cells $from] : [get_ports $from]}]
        foreach {delay corner check} {max slow setup min fast hold} {
            foreach path [find_timing_paths -from $objects -path_delay $delay -corner $corner \
                              -group_path_count 100 -endpoint_path_count 1] {
                puts $report [format "%-22s %-5s %8.1f ps  to %s" $label $check \
                    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    close $report
}
