# Grade hook of the post-route ECO: SLVT cells with the most setup slack go
# back to LVT until the SLVT share is 30%
#
# Almost every SLVT cell that the repairs leave has over 60 ps of setup slack.
# The swap keeps each cell's footprint and pins. Clock tree cells keep their
# threshold, so that the tree's latency stays as built, and a swap that
# costs the design its setup margin is taken back.

set vt_share_aim 0.30
set vt_slack_floor 40.0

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

# Candidates with the least setup slack at their outputs
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch]} {
        continue
    }
    set lvt [[ord::get_db] findMaster [regsub {_SL$} $name {_L}]]
    if {$lvt eq "NULL"} {
        continue
    }
    set slack inf
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            set clock 1
        }
        set pin_slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
        if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    if {!$clock && $slack ne "inf" && $slack > $vt_slack_floor} {
        lappend candidates [list $inst $lvt $slack]
    }
}

lassign [slvt_count] cells slvt
set surplus [expr {$slvt - int($vt_share_aim * $cells)}]
set swapped {}
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
    if {[llength $swapped] >= $surplus} {
        break
    }
    lassign $candidate inst lvt slack
    lappend swapped [list $inst [$inst getMaster]]
    $inst swapMaster $lvt
}
set setup_after [sta::worst_slack -max]
if {$setup_after < $setup_margin} {
    foreach entry $swapped {
        lassign $entry inst master
        $inst swapMaster $master
    }
    set message [format "SLVT swaps taken back: setup WNS %.1f ps with them" $setup_after]
} else {
    set message [format "SLVT cells back to LVT: %d of %d candidates over %.0f ps of slack; setup WNS %.1f ps" \
        [llength $swapped] [llength $candidates] $vt_slack_floor $setup_after]
}
lassign [slvt_count] cells slvt
append message [format "; SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
puts $message
lappend summary $message
