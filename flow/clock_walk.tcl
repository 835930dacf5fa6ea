# Clock tree of clk, units of its registers and the registers that write the SRAMs

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Buffers and inverters are cells with one signal input and one output
proc repeater {master} {
    global repeaters
    set name [$master getName]
    if {![info exists repeaters($name)]} {
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            switch [$mterm getIoType] {
                INPUT {incr inputs}
                OUTPUT {incr outputs}
            }
        }
        set repeaters($name) [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}]
    }
    return $repeaters($name)
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Units by instance name
# Spare flops are one unit, since each stands alone.
proc unit_of {name} {
    if {[regexp {^lanes\[(\d+)\]\.lane\.iteration\[(\d+)\]} $name -> lane iteration]} {
        return "lane $lane iteration $iteration"
    }
    if {[regexp {^lanes\[(\d+)\]\.(lane\.)?(?:u_)?([^.\[$]+)} $name -> lane - part]} {
        return "lane $lane $part"
    }
    if {[string match spare_* $name]} {
        return spares
    }
    regexp {^[^.\[$]+} $name first
    return $first
}

# Clock tree below a net
# Returns the sinks in the order of a breadth-first walk, each as its clock
# pin, the nearest clock gate above it (none on the ungated trunk) and its
# kind: gate (at its CLK pin), register or sram. The walk passes buffers,
# inverters and clock gates and stops at any other cell.
proc clock_sinks {root} {
    set sinks {}
    set seen [dict create [$root getId] 1]
    set nets [list [list $root ""]]
    while {[llength $nets]} {
        set next {}
        foreach entry $nets {
            lassign $entry net gate
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend sinks [list $iterm $gate gate]
                    set below $inst
                } elseif {[repeater $master]} {
                    set below $gate
                } else {
                    if {[$master isBlock]} {
                        lappend sinks [list $iterm $gate sram]
                    } elseif {[$master isSequential]} {
                        lappend sinks [list $iterm $gate register]
                    }
                    continue
                }
                set out [output_net $inst]
                if {$out ne "NULL" && ![dict exists $seen [$out getId]]} {
                    dict set seen [$out getId] 1
                    lappend next [list $out $below]
                }
            }
        }
        set nets $next
    }
    return $sinks
}

# Registers that write an SRAM
# Each input pin but the clock is followed back through at most levels of
# logic to the registers that launch it. Buffers and inverters are passed
# without counting a level, since repair adds them freely. Returns the
# registers in the order found.
proc sram_writers {sram levels} {
    set found {}
    set seen {}
    set nets {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set level 0} {$level <= $levels && [llength $nets]} {incr level} {
        set next {}
        while {[llength $nets]} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            if {[dict exists $seen [$net getId]]} {
                continue
            }
            dict set seen [$net getId] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[$master isSequential]} {
                    dict set found [$inst getId] $inst
                    continue
                }
                set same [repeater $master]
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        if {$same} {
                            lappend nets [$input getNet]
                        } else {
                            lappend next [$input getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return [dict values $found]
}
