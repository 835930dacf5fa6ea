# Grade hook of the clock tree: SRAMs brought to the latency of their
# writers, and early gated branches to that of their unit's ungated registers
#
# Each SRAM hangs from a buffer of its own, placed by cts.tcl, and asks 50 ps
# of hold, so its clock must come neither before nor far after its writers'.
# A clock gate that drives a few registers directly can reach them before a
# gate of the same unit behind a buffered subtree, and the paths that it
# captures lose that much. Latency is read at SS on propagated clocks and
# estimated wires. An early SRAM or branch gets delay buffers in front of its
# clock buffer or its gate's clock pin. A late SRAM hangs a level higher in
# the tree and is then padded; a late branch stays, since raising a gate
# loads the net above it and moves every other sink there.

source flow/clock_walk.tcl

set ::clock_tree_built 1
read_sdc $constraints
estimate_parasitics -placement

set balance_tolerance 6.0
set balance_step 15.0
set balance_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set balance_index 0

# Latency of a clock pin at SS, midway between early and late arrival
proc pin_latency {iterm} {
    # The database's names escape their brackets, as the timer's patterns need.
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    with_output_to_variable text {report_arrival -scene slow -digits 2 [get_pins $name]}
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

# One level higher in the tree: the pin moves to the input net of the buffer
# that drives its net, if that is a buffer of the tree
proc raise_pin {iterm} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        return 0
    }
    set net [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $net
    return 1
}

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
        set target [mean [lmap writer $writers {pin_latency $writer}]]
        set difference [expr {[pin_latency $pin] - $target}]
        set sram_worst [expr {max($sram_worst, abs($difference))}]
        if {abs($difference) > $balance_tolerance} {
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
        if {$difference > 0} {
            raise_pin $iterm
        } else {
            delay_pin $iterm [expr {max(1, int(-$difference / $balance_step))}]
        }
    }
    detailed_placement
    estimate_parasitics -placement
}
