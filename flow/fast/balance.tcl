# Grade hook of the clock tree: SRAMs clocked ahead of their writers, and
# early gated branches brought to their unit's ungated registers
#
# Each SRAM asks 50 ps of hold on every input, so it is clocked a planned
# offset ahead of the registers that write it, as far as the write side's
# setup slack allows. Its own clock buffer, which cts.tcl put beside it, is
# hung from the nearest buffer of the ungated tree whose input comes early
# enough. A clock gate that drives a few registers directly can reach them
# before a gate of the same unit behind a buffered subtree, and the paths
# that it captures lose that much. Latency is read at SS on propagated clocks
# and estimated wires. An early SRAM or branch gets delay buffers in front
# of its clock buffer or its gate's clock pin. A late branch stays, since
# raising a gate loads the net above it and moves every other sink there.
# The scan chains are then stitched again in clock order.

source flow/clock_walk.tcl

set ::clock_tree_built 1
read_sdc $constraints
estimate_parasitics -placement

set balance_tolerance 6.0
set balance_step 15.0

# The SRAMs' offset at SS, derived in the plan, and the setup slack that the
# write side keeps. Beyond the reach, an SRAM's buffer gets a tap at the tree.
set sram_offset 75.0
set write_margin 20.0
set tap_reach 30.0
set balance_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set balance_index 0

# Latency of a clock pin at SS, midway between early and late arrival
proc pin_latency {iterm {scene slow}} {
    # The database's names escape their brackets, as the timer's patterns need.
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    with_output_to_variable text {report_arrival -scene $scene -digits 2 [get_pins $name]}
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising clk arrival at $name"
    }
    return [expr {($early + $late) / 2.0}]
}

# Clock sinks of clk: each register with its gate (or none), the gates and
# the SRAMs
proc sort_sinks {} {
    global block registers gates srams
    set registers {}
    set gates {}
    set srams {}
    foreach sink [clock_sinks [[$block findBTerm clk] getNet]] {
        lassign $sink iterm gate kind
        switch $kind {
            gate {
                dict set gates [$iterm getInst] {}
            }
            register {
                lappend registers [list $iterm $gate]
                if {$gate ne ""} {
                    dict lappend gates $gate $iterm
                }
            }
            sram {
                lappend srams $iterm
            }
        }
    }
}

# Delay in front of a clock pin: count buffers in a row, placed at the pin
proc delay_pin {iterm count} {
    global block balance_buffer balance_index
    lassign [$iterm getAvgXY] found x y
    for {set step 0} {$step < $count} {incr step} {
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block $balance_buffer clkbuf_balance_$balance_index]
        set output [odb::dbNet_create $block clknet_balance_$balance_index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $iterm disconnect
        $iterm connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr balance_index
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Buffers of the ungated tree of clk, with the latency at their inputs
proc tree_taps {} {
    global block
    set taps {}
    set nets [list [[$block findBTerm clk] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![repeater [$inst getMaster]] || [string match clkbuf_sram* [$inst getName]]} {
                    continue
                }
                lassign [$iterm getAvgXY] found x y
                lappend taps [list $inst $net $x $y [pin_latency $iterm]]
                set out [output_net $inst]
                if {$out ne "NULL"} {
                    lappend next $out
                }
            }
        }
        set nets $next
    }
    return $taps
}

# SRAM clocks ahead of their writers
# Each SRAM's own clock buffer moves beside the nearest buffer of the tree
# whose input comes early enough, and joins that buffer's input net. It then
# drives the wire to the SRAM alone, so the shared net gains only a short
# stub and its other sinks keep their latency. The rounds below pad what is
# left early.
sort_sinks
set taps [tree_taps]
set tap_index 0
set sram_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]
foreach pin $srams {
    set writers {}
    foreach writer [sram_writers [$pin getInst] 6] {
        if {[$writer findITerm CLK] ne "NULL"} {
            lappend writers [$writer findITerm CLK]
        }
    }
    set target [expr {[mean [lmap writer $writers {pin_latency $writer}]] - $sram_offset}]
    # No earlier than the write side's setup slack allows
    set write_slack inf
    foreach iterm [[$pin getInst] getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $pin && [$iterm getNet] ne "NULL"} {
            set slack [get_property [get_pins "[[$pin getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
            if {$slack ne "" && $slack ne "INF" && $slack < $write_slack} {
                set write_slack $slack
            }
        }
    }
    set target [expr {max($target, [pin_latency $pin] - ($write_slack - $write_margin))}]
    set sram_buffer [driver_of [$pin getNet]]
    set own_delay [expr {[pin_latency $pin] - [pin_latency [$sram_buffer findITerm A]]}]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set nearest inf
    foreach tap $taps {
        lassign $tap tap_inst tap_net tap_x tap_y tap_latency
        set distance [expr {(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / double($dbu)}]
        set arrival [expr {$tap_latency + $own_delay + ($distance > $tap_reach ? 18.0 + 0.1 * $distance : 0.15 * $distance)}]
        if {$arrival < $target - 30.0 || $arrival > $target - 5.0 || $distance >= $nearest} {
            continue
        }
        set nearest $distance
        set best $tap
    }
    if {$best eq ""} {
        puts "SRAM [[$pin getInst] getName]: no tree buffer early enough"
        continue
    }
    lassign $best tap_inst tap_net tap_x tap_y tap_latency
    set input [$sram_buffer findITerm A]
    $input disconnect
    if {$nearest > $tap_reach} {
        # A far SRAM keeps its buffer and gets a tap of its own at the tree,
        # which drives the long wire, so that the SRAM's pin sees a sharp edge.
        set tap [odb::dbInst_create $block $sram_master clkbuf_sram_tap_$tap_index]
        set tap_output [odb::dbNet_create $block clknet_sram_tap_$tap_index]
        $tap_output setSigType CLOCK
        [$tap findITerm A] connect $tap_net
        [$tap findITerm Y] connect $tap_output
        $input connect $tap_output
        $tap setLocation $tap_x $tap_y
        $tap setPlacementStatus PLACED
        incr tap_index
    } else {
        $input connect $tap_net
        $sram_buffer swapMaster $sram_master
        $sram_buffer setLocation $tap_x $tap_y
        $sram_buffer setPlacementStatus PLACED
    }
    puts [format "SRAM %s from beside %s, %.1f um away, input at %.1f ps for a target of %.1f ps" \
        [[$pin getInst] getName] [$tap_inst getName] $nearest $tap_latency $target]
}
detailed_placement
estimate_parasitics -placement

# Rounds
# Each round reads every latency afresh, moves what is out of tolerance, and
# legalizes the new buffers.
array unset unit_target
for {set round 1} {$round <= 8} {incr round} {
    sort_sinks
    array unset latency
    foreach entry $registers {
        set latency([lindex $entry 0]) [pin_latency [lindex $entry 0]]
    }

    # Targets: the unit's ungated registers, or, in a unit with fewer than
    # three, the mean of its gated branches
    array unset ungated
    array unset branch_means
    foreach entry $registers {
        lassign $entry iterm gate
        set unit [unit_of [plain_name [$iterm getInst]]]
        if {$gate eq ""} {
            lappend ungated($unit) $latency($iterm)
        }
    }
    set branches {}
    dict for {gate iterms} $gates {
        if {![llength $iterms]} {
            continue
        }
        set units {}
        set values {}
        foreach iterm $iterms {
            dict incr units [unit_of [plain_name [$iterm getInst]]]
            lappend values $latency($iterm)
        }
        set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
        set gate_mean [mean $values]
        lappend branch_means($unit) $gate_mean
        lappend branches [list $gate $unit $gate_mean]
    }

    # The targets stay those of the first round, since padding moves the
    # means of the branches.
    set moves {}
    set worst 0.0
    set early 0.0
    foreach branch $branches {
        lassign $branch gate unit gate_mean
        if {![info exists unit_target($unit)]} {
            if {[info exists ungated($unit)] && [llength $ungated($unit)] >= 3} {
                set unit_target($unit) [mean $ungated($unit)]
            } else {
                set unit_target($unit) [mean $branch_means($unit)]
            }
        }
        set target $unit_target($unit)
        set difference [expr {$gate_mean - $target}]
        set worst [expr {max($worst, abs($difference))}]
        set early [expr {min($early, $difference)}]
        if {$difference < -$balance_tolerance} {
            lappend moves [list [$gate findITerm CLK] $difference]
        }
    }

    # SRAMs against their writers' mean
    set sram_worst 0.0
    foreach pin $srams {
        set writers {}
        foreach writer [sram_writers [$pin getInst] 6] {
            if {[$writer findITerm CLK] ne "NULL"} {
                lappend writers [$writer findITerm CLK]
            }
        }
        if {![llength $writers]} {
            error "no writers found for [[$pin getInst] getName]"
        }
        set target [expr {[mean [lmap writer $writers {pin_latency $writer}]] - $sram_offset}]
        set difference [expr {[pin_latency $pin] - $target}]
        set sram_worst [expr {max($sram_worst, abs($difference))}]
        if {$difference < -$balance_tolerance} {
            # The SRAM's own clock buffer, which cts.tcl put beside it
            set buffer_input ""
            foreach other [[$pin getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set buffer_input [[$other getInst] findITerm A]
                }
            }
            lappend moves [list $buffer_input $difference]
        }
    }
    puts [format "Balance round %d: %d gates, worst branch %.1f ps from its unit (earliest %.1f); %d SRAMs, worst %.1f ps from their writers; %d moves" \
        $round [dict size $gates] $worst $early [llength $srams] $sram_worst [llength $moves]]
    if {![llength $moves] || $round == 8} {
        break
    }

    foreach move $moves {
        lassign $move iterm difference
        delay_pin $iterm [expr {max(1, int(-$difference / $balance_step))}]
    }
    detailed_placement
    estimate_parasitics -placement
}

# SRAMs' lead on their writers at both corners, before the hold repair
set leads {}
foreach pin $srams {
    set writers {}
    foreach writer [sram_writers [$pin getInst] 6] {
        if {[$writer findITerm CLK] ne "NULL"} {
            lappend writers [$writer findITerm CLK]
        }
    }
    set lead_ss [expr {[mean [lmap writer $writers {pin_latency $writer}]] - [pin_latency $pin]}]
    set lead_ff [expr {[mean [lmap writer $writers {pin_latency $writer fast}]] - [pin_latency $pin fast]}]
    lappend leads $lead_ff
    puts [format "SRAM %s leads its writers by %.1f ps at SS, %.1f ps at FF" [[$pin getInst] getName] $lead_ss $lead_ff]
}
puts [format "SRAM lead at FF: least %.1f ps, mean %.1f ps" [tcl::mathfunc::min {*}$leads] [mean $leads]]

source flow/fast/restitch.tcl
