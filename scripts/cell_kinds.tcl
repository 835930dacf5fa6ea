# Instances of the routed design by kind, against the synthesized netlist

source flow/settings.tcl

set db [ord::get_db]
read_db $build/final.odb
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Routed instances
set routed {}
foreach inst [[ord::get_db_block] getInsts] {
    lappend routed [list [$inst getName] [[$inst getMaster] getName]]
}

# Synthesized netlist
# The routed chip is dropped and the netlist linked in its place, with the
# masters that the database already holds, since the layout tool keeps a
# single database.
odb::dbChip_destroy [$db getChip]
read_verilog $build/synth/xtc.v
link_design $top
array set netlist {}
foreach inst [[ord::get_db_block] getInsts] {
    set netlist([$inst getName]) [[$inst getMaster] getName]
}

proc signal_pins {master} {
    global pins_of
    set name [$master getName]
    if {[info exists pins_of($name)]} {
        return $pins_of($name)
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    set pins_of($name) [lsort $pins]
    return $pins_of($name)
}

proc area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Kinds
# Netlist instances are told by their master, those the flow added by the
# name that its step gives them and by what their master does.
set kinds {
    kept      "netlist cells kept"
    resized   "netlist cells resized"
    swapped   "flops swapped for scan flops"
    scan      "scan flops added"
    hold      "hold buffers"
    repeater  "repeaters from timing repair"
    slew      "slew and load buffers"
    port      "port buffers"
    remap     "gates remapped by timing repair"
    clock     "clock tree buffers"
    tie       "tie cells added"
    spare     "spare cells"
    tap       "taps and end caps"
    fill      "fill and decap cells"
    sram      "SRAMs"
}

proc kind_of {name master} {
    global db netlist
    set master_name [$master getName]
    if {[info exists netlist($name)]} {
        if {$netlist($name) eq $master_name} {
            return [expr {[$master isBlock] ? "sram" : "kept"}]
        }
        # A resized cell keeps its pins, with another size, threshold flavour or
        # both. A scan flop has its plain twin's pins and SE and SI.
        set pins [signal_pins $master]
        set original_pins [signal_pins [$db findMaster $netlist($name)]]
        if {$pins eq $original_pins} {
            return resized
        }
        if {$pins eq [lsort [concat $original_pins SE SI]]} {
            return swapped
        }
        return ""
    }

    if {[regexp {^spare_[a-z0-9]+_[a-z]+\d+$} $name]} {
        return spare
    }
    switch [$master getType] {
        CORE_WELLTAP { return tap }
        CORE_SPACER { return fill }
        CORE_TIEHIGH - CORE_TIELOW { return tie }
    }
    set buffer [regexp {^(BUF|HB)} $master_name]
    set inverter [regexp {^(INV|CKINV)} $master_name]
    if {[regexp {^SDF} $master_name]} {
        return scan
    } elseif {[regexp {^hold\d+$} $name] && $buffer} {
        return hold
    } elseif {[regexp {^rebuffer\d+$} $name] && ($buffer || $inverter)} {
        return repeater
    } elseif {[regexp {^load_slew\d+$} $name] && $buffer} {
        return slew
    } elseif {[regexp {^(input|output)\d+$} $name] && $buffer} {
        return port
    } elseif {[regexp {^remap\d+$} $name] && [$master getType] eq "CORE"} {
        return remap
    } elseif {[regexp {^clkbuf_} $name] && ($buffer || $inverter)} {
        return clock
    }
    return ""
}

foreach {kind label} $kinds {
    set count($kind) 0
    set total($kind) 0.0
}
set unknown {}
foreach entry $routed {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    set kind [kind_of $name $master]
    if {$kind eq ""} {
        lappend unknown "$name ($master_name)"
        continue
    }
    incr count($kind)
    set total($kind) [expr {$total($kind) + [area $master]}]
    set found($name) 1
}

# Netlist cells that timing repair took out
set removed 0
set removed_area 0.0
set netlist_cells 0
foreach {name master_name} [array get netlist] {
    set master [$db findMaster $master_name]
    if {[$master isBlock]} {
        continue
    }
    incr netlist_cells
    if {![info exists found($name)]} {
        incr removed
        set removed_area [expr {$removed_area + [area $master]}]
    }
}

# Report
proc row {report label number area} {
    puts $report [format "%-34s %8d %12.1f" $label $number $area]
}

set report [open $build/reports/cell_kinds.txt w]
puts $report "Instances of $build/final.odb by kind, against $build/synth/xtc.v\n"
puts $report [format "%-34s %8s %12s" "Kind" "Count" "Area (um2)"]
set cells 0
set cell_area 0.0
foreach {kind label} $kinds {
    if {$kind eq "tap"} {
        row $report "standard cells" $cells $cell_area
        puts $report ""
        set instances $cells
        set instance_area $cell_area
    }
    row $report $label $count($kind) $total($kind)
    if {$kind in {tap fill sram}} {
        incr instances $count($kind)
        set instance_area [expr {$instance_area + $total($kind)}]
    } else {
        incr cells $count($kind)
        set cell_area [expr {$cell_area + $total($kind)}]
    }
}
row $report "instances" $instances $instance_area
puts $report ""
row $report "netlist cells removed by repair" $removed $removed_area
puts $report [format "%-34s %8d   (kept, resized, swapped and removed)" "synthesized cells" $netlist_cells]
puts $report ""

foreach item [lrange $unknown 0 19] {
    puts $report "no kind: $item"
}
set failed 1
if {[llength $unknown] > 0} {
    puts $report "FAIL report-cells: [llength $unknown] of [llength $routed] instances fit no kind"
} elseif {$count(kept) + $count(resized) + $count(swapped) + $removed != $netlist_cells} {
    puts $report "FAIL report-cells: the netlist cells found and removed do not add up to $netlist_cells"
} else {
    puts $report "PASS report-cells: every instance has a kind"
    set failed 0
}
close $report
puts [exec cat $build/reports/cell_kinds.txt]

if {$failed} {
    exit 1
}
