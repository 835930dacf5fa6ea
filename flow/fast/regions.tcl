# Grade hook of the floorplan: each lane's datapath held east of its
# line-buffer SRAMs and north of its kernel SRAMs
#
# In revision B the placer split an adder chain of lane 0's first iteration
# across a line-buffer SRAM, and the INVx1 left to drive the wire round it
# cost 65 ps. Here the iterations, degamma, tables and kernel-store logic of
# each lane join a region of that lane, an L that runs from the line
# buffers' east edge to the lane's east end above the kernel SRAMs, and down
# to the south edge between the two SRAM groups. The window and the line
# buffer's own logic take the rows south of the line buffers, whose channels
# keep only repeaters and the spare islands.

source flow/neighbour_vote.tcl

# Lane parts
# Registers carry their lane and part (iteration, degamma, window_view and so
# on) in their names, and each gate of a lane joins the part that most of its
# neighbours have, as for the strips. Every part but the line buffer's and
# the window's, which the line-buffer reads feed, goes to the lane's region.
set window_parts {u_line_buffer load_valid load_pair load_slot window_view u_select_gate
    select_valid select_codes select_index select_marks}
array set lane_part {}
foreach inst [$block getInsts] {
    set id [$inst getId]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^lanes\[(\d)\]\.lane\.([A-Za-z_]+)} $name -> lane part]} {
        set lane_part($id) $lane:$part
    } elseif {[info exists unit($id)] && ![string match _* $name]} {
        set lane_part($id) $unit($id)
    }
}
set lane_gates {}
foreach inst $gates {
    set id [$inst getId]
    if {[info exists unit($id)] && [string match lane* $unit($id)]} {
        lappend lane_gates $inst
    }
}
neighbour_vote $lane_gates neighbours lane_part 0

array set part_area {}
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[info exists lane_part($id)] && [string match {[0-9]:*} $lane_part($id)]} {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[info exists part_area($lane_part($id))]} {
            set part_area($lane_part($id)) [expr {$part_area($lane_part($id)) + $area}]
        } else {
            set part_area($lane_part($id)) $area
        }
    }
}
foreach key [lsort [array names part_area]] {
    puts [format "Lane part %-20s %8.0f um2" $key $part_area($key)]
}

# Regions
# Boxes come from the SRAMs as placed: the lane's line buffers and kernel
# stores, and the next lane's line buffers or the east strip.
proc sram_box {memories} {
    set boxes {}
    foreach {index inst} $memories {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
                 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
                 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
                 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
}

set sram_gap [um 1]
foreach lane {0 1 2} {
    lassign [sram_box [dict get $line_buffers $lane]] line_x0 line_y0 line_x1 line_y1
    lassign [sram_box [dict get $kernel_stores $lane]] kernel_x0 kernel_y0 kernel_x1 kernel_y1
    if {$lane < 2} {
        set east [expr {[lindex [sram_box [dict get $line_buffers [expr {$lane + 1}]]] 0] - $sram_gap}]
    } else {
        set east [expr {$x1 - $east_strip}]
    }
    set column_x0 [snap_up [expr {$line_x1 + $sram_gap}] $site_width 0]
    set column_x1 [snap_down [expr {$kernel_x0 - $sram_gap}] $site_width 0]
    set top_y0 [snap_up [expr {$kernel_y1 + $sram_gap}] $row_pitch 0]

    odb::dbRegion_create $block iteration$lane
    set region [$block findRegion iteration$lane]
    odb::dbBox_create $region $column_x0 $y0 $column_x1 $y1
    odb::dbBox_create $region $column_x1 $top_y0 $east $y1
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region iteration$lane]

    set members 0
    set area 0.0
    foreach inst [$block getInsts] {
        set id [$inst getId]
        if {[info exists lane_part($id)] && ![[$inst getMaster] isBlock] && [lindex [split $lane_part($id) :] 0] eq $lane &&
            [lindex [split $lane_part($id) :] 1] ni $window_parts} {
            $group addInst $inst
            incr members
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set region_area [expr {(double($column_x1 - $column_x0) * ($y1 - $y0) +
                            double($east - $column_x1) * ($y1 - $top_y0)) / $dbu / $dbu}]
    puts [format "Region iteration%d: %d instances, %.0f um2 of cells in %.0f um2 (%.0f%%)" \
        $lane $members $area $region_area [expr {100 * $area / $region_area}]]
}

# Channels
# The wide channels between facing line-buffer SRAMs keep only the cells that legalization
# puts there (the read-bus repeaters and other repair buffers) and the spare
# islands, which are fixed already: global placement keeps all logic out of
# them (soft blockages).
set channels 0
foreach memories [dict values $line_buffers] {
    set boxes {}
    foreach {index inst} $memories {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set boxes [lsort -integer -index 0 $boxes]
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        if {[lindex $right 0] - [lindex $left 2] < [um 5]} {
            continue
        }
        create_blockage -region [list [expr {[lindex $left 2] / 1000.0}] [expr {[lindex $left 1] / 1000.0}] \
            [expr {[lindex $right 0] / 1000.0}] [expr {[lindex $left 3] / 1000.0}]] -soft
        incr channels
    }
}
puts "Channels kept free of logic: $channels"

# Lane part of every instance, for the placement pictures of the run records
file mkdir $build/reports
set parts_file [open $build/reports/lane_parts.txt w]
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[info exists lane_part($id)]} {
        puts $parts_file "[$inst getName] $lane_part($id)"
    }
}
close $parts_file
