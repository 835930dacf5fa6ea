# Grade hook of the post-route ECO: leakage recovery
#
# Every SLVT cell off the clock tree goes back to LVT where its paths keep the
# setup target. All cells with slack to spare are swapped at once, then those
# left under the target are swapped back, round by round. The swap keeps each
# cell's footprint and pins, so nothing is placed or routed again for it.
# The target is the grade's 10 ps of setup at sign-off, the 2.3 ps by which
# the flow's timer read a port path better than sign-off did, and the 2.1 ps
# that setup lost from this estimate (13.0 ps) to the routed layout (10.9 ps)
# on the tree of 54 ps (plan, flow section).
set recovery_floor 20.0
set recovery_target 14.5

proc slvt_count {} {
    global block
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $cells $slvt]
}

# Worst setup slack at a cell's outputs, or inf
proc output_slack {inst} {
    set slack inf
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
        if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    return $slack
}

proc on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

lassign [slvt_count] cells slvt_before
set swapped {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch] || [on_clock $inst]} {
        continue
    }
    set lvt [[ord::get_db] findMaster [regsub {_SL$} $name {_L}]]
    if {$lvt eq "NULL"} {
        continue
    }
    set slack [output_slack $inst]
    if {$slack ne "inf" && $slack > $recovery_floor} {
        lappend swapped [list $inst [$inst getMaster]]
    }
}
foreach entry $swapped {
    [lindex $entry 0] swapMaster [[ord::get_db] findMaster [regsub {_SL$} [[lindex $entry 1] getName] {_L}]]
}

set kept [llength $swapped]
for {set round 1} {$round <= 8} {incr round} {
    set back {}
    set left {}
    foreach entry $swapped {
        set slack [output_slack [lindex $entry 0]]
        if {$slack ne "inf" && $slack < $recovery_target} {
            lappend back $entry
        } else {
            lappend left $entry
        }
    }
    foreach entry $back {
        [lindex $entry 0] swapMaster [lindex $entry 1]
    }
    set swapped $left
    puts [format "Leakage recovery round %d: %d cells back to SLVT, %d stay LVT, setup WNS %.1f ps" \
        $round [llength $back] [llength $swapped] [sta::worst_slack -max]]
    if {![llength $back]} {
        break
    }
}
lassign [slvt_count] cells slvt
set message [format "Leakage recovery: %d of %d SLVT cells to LVT; setup WNS %.1f ps; SLVT %d of %d cells (%.1f%%)" \
    [llength $swapped] $slvt_before [sta::worst_slack -max] $slvt $cells [expr {100.0 * $slvt / $cells}]]
puts $message
lappend summary $message
