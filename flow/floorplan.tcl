# Floorplan: outline, rows, tracks, SRAMs, pins and taps

source flow/settings.tcl
source flow/neighbour_vote.tcl

foreach lef $lefs {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $top
read_sdc $constraints
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# Nearest point of the grid pitch * k + offset at or above, or below, a value (dbu)
proc snap_up {value pitch offset} {
    return [expr {$offset + int(ceil(double($value - $offset) / $pitch)) * $pitch}]
}

proc snap_down {value pitch offset} {
    return [expr {$offset + int(floor(double($value - $offset) / $pitch)) * $pitch}]
}

# Outline
# The core holds the synthesized cells, the taps and the SRAMs at the given
# utilization, 5:1 east-west. The height is a whole number of 8-row steps
# (2.16 um), where rows meet the M4 tracks of the SRAM pins at both edges, and
# the width a whole number of 0.432 um, where sites meet the M5 tracks.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set tap_distance 25
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_share [expr {double([$tap_master getWidth]) / [um [expr {2 * $tap_distance}]]}]

if {$::env(CORE_OUTLINE) ne ""} {
    lassign [lmap value $::env(CORE_OUTLINE) { um $value }] x0 y0 x1 y1
} else {
    set utilization [expr {$::env(UTILIZATION) / 100.0}]
    set core_area [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]
    set height_step [um 2.16]
    set width_step [um 0.432]
    set x0 0
    set y0 0
    set y1 [expr {round(sqrt($core_area / 5.0) * $dbu / $height_step) * $height_step}]
    set x1 [expr {round(5.0 * $y1 / $width_step) * $width_step}]
}
set outline [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                 [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
initialize_floorplan -die_area $outline -core_area $outline -site $site
puts "Core [join $outline { }] um, cells [format %.0f $cell_area] um2, SRAMs [format %.0f $macro_area] um2"

# Rows
# Each row keeps the orientation that its height gives from y = 0, so that a
# core with a raised south edge keeps the rows of the full one.
set row_pitch [um $row_height]
set site_object [[lindex [$block getRows] 0] getSite]
set site_width [$site_object getWidth]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
for {set y $y0} {$y + $row_pitch <= $y1} {incr y $row_pitch} {
    set index [expr {$y / $row_pitch}]
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block ROW_$index $site_object $x0 $y $orient HORIZONTAL \
        [expr {($x1 - $x0) / $site_width}] $site_width
}

# Tracks
# Offsets count from y = 0 and x = 0 whatever the outline, as for the rows.
# The first track of a layer lies at least half a wire inside the edge, since
# on a raised south edge the kept grid can put a track right on it.
foreach {layer x_offset x_pitch y_offset y_pitch half_width} {
    M1 0.009 0.036 0.009 0.036 0.009
    M3 0.009 0.036 0.009 0.036 0.009
    M4 0.009 0.036 0.012 0.048 0.012
    M5 0.012 0.048 0.012 0.048 0.012
    M6 0.012 0.048 0.016 0.064 0.016
    M7 0.016 0.064 0.016 0.064 0.016
} {
    set x_pitch [um $x_pitch]
    set y_pitch [um $y_pitch]
    set x_start [expr {[snap_up [expr {$x0 + [um $half_width]}] $x_pitch [um $x_offset]] - $x0}]
    set y_start [expr {[snap_up [expr {$y0 + [um $half_width]}] $y_pitch [um $y_offset]] - $y0}]
    make_tracks $layer -x_offset [expr {$x_start / double($dbu)}] -x_pitch [expr {$x_pitch / double($dbu)}] \
        -y_offset [expr {$y_start / double($dbu)}] -y_pitch [expr {$y_pitch / double($dbu)}]
}
# M2 carries seven tracks a row, as the cells' pins lie.
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset [expr {([snap_up $x0 36 9] - $x0) / double($dbu)}] -x_pitch 0.036 \
        -y_offset $y_offset -y_pitch $row_height
}

# Units of the strips
# Registers carry their unit in their names. Each gate takes the unit that
# most of its neighbours have, over a few rounds, so that a strip holds the
# whole of its units' logic. Nets of many pins (clocks, resets, scan_en) are
# left out of the vote.
proc unit_of_name {name} {
    if {[regexp {^(input_side|view_mapper|registers|apb|write_stage|fetch_stage|pixel_stage|commit_stage|table_stage|core_reset_synchronizer|apb_reset_synchronizer)\.} $name] ||
        [regexp {^(reset_input|reset_mapper|reset_west|reset_registers|apb_reset)\$} $name]} {
        return west
    }
    if {[string match output_side.* $name]} {
        return east
    }
    if {[regexp {^lanes\[(\d)\]\.} $name -> lane]} {
        return lane$lane
    }
    if {[string match _* $name]} {
        return ""
    }
    return other
}

array set port_unit {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(pix_in_|eye_|apb_p|rst_n|apb_rst_n|test_mode)} $name]} {
        set port_unit($name) west
    } elseif {[string match pix_out_* $name]} {
        set port_unit($name) east
    }
}

array set unit {}
array set neighbours {}
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} {
        continue
    }
    set id [$inst getId]
    set found [unit_of_name [string map {\\ {}} [$inst getName]]]
    if {$found ne ""} {
        set unit($id) $found
        continue
    }
    lappend gates $inst
    set near {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            lappend near [[$other getInst] getId]
        }
        foreach bterm [$net getBTerms] {
            if {[info exists port_unit([$bterm getName])]} {
                lappend near port:$port_unit([$bterm getName])
            }
        }
    }
    set neighbours($id) $near
}
neighbour_vote $gates neighbours unit 1

set strip_area(west) 0.0
set strip_area(east) 0.0
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[info exists unit($id)] && $unit($id) in {west east}} {
        set master [$inst getMaster]
        set strip_area($unit($id)) [expr {$strip_area($unit($id)) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# Strip widths
# Each strip is as wide as its units need at half density, and at least
# 12 um; the lanes share the rest in thirds.
set strip_density 0.5
set height_um [expr {($y1 - $y0) / double($dbu)}]
foreach side {west east} {
    set width [expr {max(12.0, $strip_area($side) / $strip_density / $height_um)}]
    set strip($side) [snap_up [um $width] $site_width 0]
    puts [format "%s strip %.1f um for %.0f um2 of cells" $side [expr {$strip($side) / double($dbu)}] $strip_area($side)]
}
set west_strip $strip(west)
set east_strip $strip(east)
set lane_width [expr {($x1 - $x0 - $west_strip - $east_strip) / 3}]

# SRAMs
# Lanes run red, green, blue from west to east between a west strip (input,
# mapper, registers, APB) and an east strip (output FIFO). In each lane the
# four line-buffer SRAMs stand against the north edge and the four kernel SRAMs
# against the south edge, further east. Each pair faces a shared pin channel:
# MY on the west side (pins east), R0 on the east side (pins west).
set channel [um 10]
set lane_margin [um 4]

# The derivative's two 256x256s of a lane face one channel, which takes the
# 1,046 pins of both banks. At 22 um it keeps clk (x = 291.6 um) clear of
# lane 1's line buffers.
set line_channel $channel
if {$grade eq "wide"} {
    set line_channel [um 22]
}

set line_buffers {}
set kernel_stores {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq "fakeram_256x128" &&
        [regexp {lanes\[(\d)\]\..*bank_memories\[(\d)\]\.half_memories\[(\d)\]} $name -> lane bank half]} {
        dict set line_buffers $lane [expr {2 * $bank + $half}] $inst
    } elseif {$master eq "fakeram7_256x256" &&
              [regexp {lanes\[(\d)\]\..*bank_memories\[(\d)\]\.u_sram} $name -> lane bank]} {
        dict set line_buffers $lane $bank $inst
    } elseif {$master eq "fakeram_256x64" &&
              [regexp {lanes\[(\d)\]\..*quarter_memories\[(\d)\]} $name -> lane quarter]} {
        dict set kernel_stores $lane $quarter $inst
    }
}
if {[dict size $line_buffers] != 3 || [dict size $kernel_stores] != 3} {
    error "expected the SRAMs of three lanes, found [dict size $line_buffers] and [dict size $kernel_stores]"
}

# SRAM pins on tracks: the M4 pins need y on 0.048k, and the M5 vias onto
# them x on 0.048k for R0 and 0.008 + 0.048k for MY.
set m5_pitch [um 0.048]
# SRAMs standing back to back keep the 72 nm that M4 asks of wide metal
# between their M4 obstructions, which the next track alone (40 nm) misses.
set wide_spacing [um 0.072]
proc place_pairs {memories x_start y orient_pattern gap} {
    global m5_pitch wide_spacing
    set x $x_start
    foreach {index inst} $memories {
        set master [$inst getMaster]
        set width [$master getWidth]
        set orient [lindex $orient_pattern [expr {$index % 2}]]
        if {$orient eq "MY"} {
            set x [snap_up [expr {$x + $wide_spacing}] $m5_pitch 8]
            place_macro -macro_name [$inst getName] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -orientation MY -exact
            set x [expr {$x + $width + $gap}]
        } else {
            set x [snap_up $x $m5_pitch 0]
            place_macro -macro_name [$inst getName] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -orientation R0 -exact
            set x [expr {$x + $width}]
        }
        $inst setPlacementStatus FIRM
    }
    return $x
}

foreach lane {0 1 2} {
    set lane_x0 [expr {$x0 + $west_strip + $lane * $lane_width}]
    set lane_x1 [expr {$lane_x0 + $lane_width}]

    set memories [lsort -integer -stride 2 -index 0 [dict get $line_buffers $lane]]
    set height [[[lindex $memories 1] getMaster] getHeight]
    set north_y [snap_down [expr {$y1 - $height}] $m5_pitch 0]
    if {$north_y + $height != $y1} {
        puts "Warning: the line-buffer SRAMs of lane $lane sit [expr {$y1 - $north_y - $height}] dbu below the north edge"
    }
    set end [place_pairs $memories [expr {$lane_x0 + $lane_margin}] $north_y {MY R0} $line_channel]

    set memories [lsort -integer -stride 2 -index 0 [dict get $kernel_stores $lane]]
    set width [[[lindex $memories 1] getMaster] getWidth]
    set group_width [expr {4 * $width + 2 * $channel + 2 * $m5_pitch}]
    # On a raised south edge the SRAMs go up to the next 8-row step, where
    # their M4 pins meet the tracks kept from y = 0.
    set south_y [snap_up $y0 [um 2.16] 0]
    if {$south_y != $y0} {
        puts "Note: the kernel SRAMs of lane $lane sit [expr {($south_y - $y0) / double($dbu)}] um above the south edge"
    }
    set start [expr {$lane_x1 - $lane_margin - $group_width}]
    if {$start < $end} {
        error "lane $lane: the kernel SRAMs overlap the line-buffer columns in x"
    }
    place_pairs $memories $start $south_y {MY R0} $channel
}

# Strip regions
# The west units and the output FIFO are held to their strips, and the layout
# tool keeps all other cells out of them.
foreach side {west east} {
    set low [expr {$side eq "west" ? $x0 : $x1 - $east_strip}]
    set high [expr {$side eq "west" ? $x0 + $west_strip : $x1}]
    odb::dbRegion_create $block $side
    set region [$block findRegion $side]
    odb::dbBox_create $region $low $y0 $high $y1
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $side]
    set members 0
    foreach inst [$block getInsts] {
        set id [$inst getId]
        if {[info exists unit($id)] && $unit($id) eq $side} {
            $group addInst $inst
            incr members
        }
    }
    puts "Region $side: $members instances"
}

# A grade's regions or blockages, derived from the SRAMs just placed
grade_hook regions

# Channel mouths
# Pins crowd the open end of each shared channel, so global placement keeps
# cells out of it (a soft blockage) to leave room for the wires that leave.
set mouth [um 6]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MY"} {
        continue
    }
    set box [$inst getBBox]
    set left [$box xMax]
    set right [expr {$left + $channel}]
    if {[$box yMax] == $y1 || [$box yMin] > $y0 + [um 20]} {
        set right [expr {$left + $line_channel}]
        set low [expr {[$box yMin] - $mouth}]
        set high [$box yMin]
    } else {
        set low [$box yMax]
        set high [expr {[$box yMax] + $mouth}]
    }
    create_blockage -region [list [expr {$left / 1000.0}] [expr {$low / 1000.0}] \
        [expr {$right / 1000.0}] [expr {$high / 1000.0}]] -soft
}

# Pins
# Ports spread evenly from one coordinate to another along an edge, each on
# the nearest track of its layer.
proc place_edge {ports edge from to} {
    global x0 y0 x1 y1
    set count [llength $ports]
    set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
    set layer [expr {$edge in {west east} ? "M4" : "M5"}]
    set pitch 48
    set offset 12
    set index 0
    foreach port $ports {
        set along [snap_up [expr {round($from + $index * $step)}] $pitch $offset]
        switch $edge {
            west  { set location [list $x0 $along] }
            east  { set location [list $x1 $along] }
            south { set location [list $along $y0] }
            north { set location [list $along $y1] }
        }
        place_pin -pin_name $port -layer $layer -location [lmap value $location { expr {$value / 1000.0} }] \
            -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# A grade places the pins of its own hook instead.
if {![grade_hook pins]} {
    # Pixel streams, inside the band that both revisions keep
    place_edge [concat [bus pix_in_data 30] pix_in_valid pix_in_sof pix_in_eol pix_in_ready] west [um 37] [um 78]
    place_edge [concat [bus pix_out_data 30] pix_out_valid pix_out_sof pix_out_eol pix_out_ready] east [um 37] [um 78]

    # Eye word at the west end of the north edge, clock in the middle
    place_edge [concat [bus eye_word 16] eye_valid] north [expr {$x0 + [um 4]}] [expr {$x0 + [um 20]}]
    place_edge clk north [expr {($x0 + $x1) / 2}] [expr {($x0 + $x1) / 2}]

    # APB, resets and test ports along the south edge, west to east
    set south_west [concat rst_n apb_rst_n apb_clk apb_psel apb_penable apb_pwrite [bus apb_paddr 12] \
        [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr test_mode scan_en {scan_in[15]} {scan_out[15]}]
    place_edge $south_west south [expr {$x0 + [um 3]}] [expr {$x0 + [um 50]}]
    set chain_ports {}
    for {set chain 0} {$chain < 15} {incr chain} {
        lappend chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    place_edge $chain_ports south [expr {$x0 + [um 56]}] [expr {$x1 - [um 6]}]
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 1.0 -halo_width_y 1.0

# Utilization
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set master [$inst getMaster]
        set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set core [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
puts [format "Utilization %.2f%% (cells %.0f, taps %.0f, SRAMs %.0f, core %.0f um2)" \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core}] $cell_area $tap_area $macro_area $core]

save_stage floorplan
