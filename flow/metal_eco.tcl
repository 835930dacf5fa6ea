# Metal-only change on the spare cells of the final layout
#
# Applies a gate-level patch (ECO_PATCH) to the final database of the base
# build (BASE_BUILD) and writes the changed layout as the final views of its
# own build folder. Each gate of the patch takes the nearest free spare cell
# of its kind to the logic that it joins, and each flop is renamed to the
# register that synthesis of the new RTL gives. Hold is then mended with
# spare buffers. Only the nets whose pins changed are routed again, and
# every other net is held under dont_touch, so that the router leaves its
# wires. No cell is added, moved, resized or removed, fill included; the
# stage fails otherwise.

source flow/settings.tcl
set ::clock_tree_built 1
set build $::env(BASE_BUILD)
load_corners final
read_spef $build/eco.spef
set build $::env(BUILD)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports
set patch_file $::env(ECO_PATCH)
set reach [expr {[info exists ::env(ECO_REACH)] ? $::env(ECO_REACH) : 60.0}]
set hold_margin 8

proc fail {text} {
    puts "FAIL metal ECO: $text"
    exit 1
}

proc timing_summary {label} {
    format "%s: setup WNS %.1f ps (%d ends failing), hold WNS %.1f ps (%d ends failing)" $label \
        [sta::worst_slack -max] [sta::endpoint_violation_count max] \
        [sta::worst_slack -min] [sta::endpoint_violation_count min]
}
set summary [list [timing_summary "base, extracted"]]
source flow/port_paths.tcl
report_port_paths $reports/metal_ports_base.txt

# Cells as they stand, to prove that none is added, moved or changed
proc cell_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set cells_before [cell_state $block]

# Nets that the base holds under dont_touch, such as the spare cells' ties
set base_held {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        dict set base_held [$net getName] 1
    }
}

# Global routing notes every net that changes from here on.
global_route -start_incremental

# Names as the patch writes them, without the escapes of the database
array set inst_named {}
foreach inst [$block getInsts] {
    set inst_named([string map {\\ {}} [$inst getName]]) $inst
}

proc find_inst {name} {
    global inst_named
    if {![info exists inst_named($name)]} {
        fail "the patch names $name, which the layout lacks"
    }
    return $inst_named($name)
}

proc find_iterm {reference} {
    if {![regexp {^(.+)/([A-Za-z0-9]+)$} $reference -> name pin]} {
        fail "'$reference' is no INSTANCE/PIN"
    }
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$name has no pin $pin"
    }
    return $iterm
}

# Net of the base by name. port:NAME is the net behind the input port's
# buffer, since sign-off fails a port that meets logic without one.
proc find_net {name} {
    global block
    if {[regexp {^port:(.+)$} $name -> port]} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "the patch names port $port, which the layout lacks"
        }
        set loads [lsearch -all -inline -not [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }] NULL]
        if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
            fail "port $port does not feed exactly one buffer"
        }
        return [[[lindex $loads 0] findITerm Y] getNet]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "the patch names net $name, which the layout lacks"
    }
    return $net
}

# Where a net of the base starts: its driver, or its input port
proc net_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre_of [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    fail "net [$net getName] has no driver"
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free spares by kind: cells named spare_ISLAND_KINDn whose inputs are all
# still on their island's tie net
set spare_masters {flop SDFH inv INV buf BUF nand NAND2 nor NOR2 and AND2 or OR2 ao AO21 aoi AOI22 oai OAI21 xor XOR2}
proc free_spares {kind} {
    global block
    set free {}
    foreach inst [$block getInsts] {
        if {![regexp "^spare_(\[a-z0-9\]+)_${kind}\\d+\$" [$inst getName]]} {
            continue
        }
        set tied 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} &&
                ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
                set tied 0
            }
        }
        if {$tied} {
            lappend free $inst
        }
    }
    return $free
}

proc nearest_spare {kind x y} {
    global reach dbu
    set best NULL
    set distance inf
    foreach inst [free_spares $kind] {
        lassign [centre_of $inst] sx sy
        set d [expr {hypot($sx - $x, $sy - $y) / $dbu}]
        if {$d < $distance} {
            set distance $d
            set best $inst
        }
    }
    if {$best eq "NULL" || $distance > $reach} {
        return [list NULL $distance]
    }
    return [list $best $distance]
}

# Nets whose pins change. A net that loses a pin is routed anew, since its
# old wire still reaches that pin; one that only gains pins keeps its wire
# and gets a branch, so that its upper layers stay as they are.
set touched {}
set lost {}
proc touch {net {how gains}} {
    global touched lost
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
        if {$how eq "loses"} {
            dict set lost [$net getName] 1
        }
    }
}

# A spare cell leaves its tie net.
proc untie {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_low [$net getName]]} {
            touch $net loses
            $net setDoNotTouch 0
            $iterm disconnect
        }
    }
}

# Patch
# One gate a line: KIND NAME PIN=NET ..., where NET is a net of the base,
# port:NAME (behind that input's buffer), INSTANCE/PIN (the net on that pin
# of the base), @INSTANCE/PIN on an output (the gate takes that pin over
# from its net) or a new net, eco_*. A flop's NAME is the
# register that it becomes, and its QN keeps its scan chain net.
set gates {}
set file [open $patch_file]
set number 0
foreach line [split [read $file] \n] {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    set kind [lindex $words 0]
    if {![dict exists $spare_masters $kind]} {
        fail "line $number: no spare kind '$kind'"
    }
    set connections {}
    foreach word [lrange $words 2 end] {
        if {![regexp {^([A-Za-z0-9]+)=(\S+)$} $word -> pin net]} {
            fail "line $number: '$word' is no PIN=NET"
        }
        dict set connections $pin $net
    }
    lappend gates [list $number $kind [lindex $words 1] $connections]
}
close $file
if {![llength $gates]} {
    fail "$patch_file holds no gate"
}

# Anchors: the base cells that a gate joins, or else the gates of the patch
# that it shares a new net with, once those have their cells
array set anchor {}
array set new_net_users {}
foreach gate $gates {
    lassign $gate number kind name connections
    set points {}
    dict for {pin net} $connections {
        if {[string match */* $net]} {
            lappend points [centre_of [[find_iterm [string trimleft $net @]] getInst]]
        } elseif {[string match eco_* $net]} {
            lappend new_net_users($net) $name
        } else {
            lappend points [net_point [find_net $net]]
        }
    }
    if {[llength $points]} {
        set anchor($name) [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
                                [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
    }
}

# Each gate takes its spare, in the order of the patch, gates without an
# anchor of their own after their neighbours.
array set taken {}
array set new_nets {}
set used_report {}
set pending $gates
while {[llength $pending]} {
    set next {}
    foreach gate $pending {
        lassign $gate number kind name connections
        if {![info exists anchor($name)]} {
            set points {}
            dict for {pin net} $connections {
                if {[string match eco_* $net]} {
                    foreach user $new_net_users($net) {
                        if {[info exists taken($user)]} {
                            lappend points [centre_of $taken($user)]
                        }
                    }
                }
            }
            if {![llength $points]} {
                lappend next $gate
                continue
            }
            set anchor($name) [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
                                    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
        }
        lassign [nearest_spare $kind {*}$anchor($name)] inst distance
        if {$inst eq "NULL"} {
            fail [format "line %d: no free %s spare within %.0f um of %s (nearest %.1f um)" $number $kind $reach $name $distance]
        }
        set spare_name [$inst getName]
        regexp {^spare_([a-z0-9]+)_} $spare_name -> island
        untie $inst

        # Inputs first, since an output may take over a pin that an input reads.
        set ordered [concat [dict filter $connections script {pin net} { expr {![string match @* $net]} }] \
                           [dict filter $connections value @*]]
        dict for {pin reference} $ordered {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                fail "line $number: $spare_name has no pin $pin"
            }
            if {[string match @* $reference]} {
                # The gate's output takes over a pin of the base.
                set target [find_iterm [string range $reference 1 end]]
                touch [$target getNet] loses
                $target disconnect
                set net [odb::dbNet_create $block $name]
                if {$net eq "NULL"} {
                    fail "line $number: net $name exists already"
                }
                $iterm connect $net
                $target connect $net
            } elseif {[string match */* $reference]} {
                set net [[find_iterm $reference] getNet]
                if {$net eq "NULL"} {
                    fail "line $number: $reference is on no net"
                }
                $iterm connect $net
            } elseif {![string match eco_* $reference]} {
                set net [find_net $reference]
                $iterm connect $net
            } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                # A flop's QN keeps its chain net, which the new logic joins,
                # also where gates of the patch took the net before.
                set net [$iterm getNet]
                if {[info exists new_nets($reference)]} {
                    foreach load [[set new_nets($reference)] getITerms] {
                        $load disconnect
                        $load connect $net
                    }
                    dict unset touched [$new_nets($reference) getName]
                    odb::dbNet_destroy $new_nets($reference)
                }
                set new_nets($reference) $net
            } else {
                if {![info exists new_nets($reference)]} {
                    set new_nets($reference) [odb::dbNet_create $block $reference]
                    if {$new_nets($reference) eq "NULL"} {
                        fail "line $number: net $reference exists already"
                    }
                }
                set net $new_nets($reference)
                $iterm connect $net
            }
            touch $net
        }
        if {$kind eq "flop"} {
            $inst rename $name
            set inst_named($name) $inst
        }
        set taken($name) $inst
        lappend used_report [format "%-4s %-22s %-38s %5.1f um  %s" $kind $spare_name $name $distance $island]
    }
    if {[llength $next] == [llength $pending]} {
        fail "gates [join [lmap gate $next { lindex $gate 2 }] {, }] join no logic of the base or of placed gates"
    }
    set pending $next
}
foreach {name inst} [array get taken] {
    $inst setDoNotTouch 1
}

lappend summary [timing_summary "patched, new wires without parasitics"]

# Hold mending with spare buffers at the fast corner
# An end on a touched net with less than the margin gets the nearest free
# spare buffer in front of its pin. The new wires are not known yet. Paths
# from an input port need 8 ps more, because this timer reads their hold up
# to 5.4 ps better than sign-off does: on revision A, pix_in_valid to the
# INPUT_STALL flag read +7.7 ps here and +2.3 ps at sign-off.
set port_allowance 8
set mended 0
for {set round 0} {$round < 16} {incr round} {
    set iterm NULL
    set ends {}
    dict for {name net} $touched {
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                lappend ends [get_pins [$load getName /]]
            }
        }
    }
    foreach path [find_timing_paths -path_delay min -to $ends -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max [expr {$hold_margin + $port_allowance}]] {
        set pin_name [get_full_name [get_property $path endpoint]]
        if {![string match */* $pin_name]} {
            continue
        }
        set needed [expr {[string match */* [get_full_name [get_property $path startpoint]]] ? $hold_margin : $hold_margin + $port_allowance}]
        if {[get_property $path slack] >= $needed} {
            continue
        }
        set candidate [find_iterm [string map {\\ {}} $pin_name]]
        if {[dict exists $touched [[$candidate getNet] getName]]} {
            set iterm $candidate
            set worst [get_property $path slack]
            break
        }
    }
    if {$iterm eq "NULL"} {
        break
    }
    lassign [nearest_spare buf {*}[centre_of [$iterm getInst]]] buffer distance
    if {$buffer eq "NULL"} {
        lappend summary "hold at $pin_name ([format %.1f $worst] ps): no free spare buffer in reach"
        break
    }
    set net [$iterm getNet]
    set end [$iterm getInst]
    set held_end [$end isDoNotTouch]
    $end setDoNotTouch 0
    untie $buffer
    set delayed [odb::dbNet_create $block eco_hold_$mended]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $iterm connect $delayed
    $buffer setDoNotTouch 1
    $end setDoNotTouch $held_end
    touch $net loses
    touch $delayed
    lappend used_report [format "%-4s %-22s %-38s %5.1f um  hold at %s" buf [$buffer getName] eco_hold_$mended $distance $pin_name]
    incr mended
}
lappend summary [timing_summary "after $mended hold buffers, new wires without parasitics"]

# Routing of the touched nets alone
set held 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[dict exists $touched [$net getName]]} {
        if {[dict exists $lost [$net getName]] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net setDoNotTouch 0
    } elseif {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        incr held
    }
}
lappend summary "nets routed again [dict size $touched], held [expr {$held}]"
# Layers of a net's wire
proc wire_layers {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set found {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            dict set found [[$decoder getLayer] getName] 1
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
            dict set found [[[$decoder getTechVia] getTopLayer] getName] 1
        }
    }
    return [dict keys $found]
}

# Every other net is held, so this bounds the changed masks alone. A net
# that keeps a wire above M5 is left free, since the router would route it
# anew to meet the bound and so change its upper layers.
set bounded {}
dict for {name net} $touched {
    if {[$net getWire] eq "NULL" || ![llength [lsearch -all -inline -regexp [wire_layers [$net getWire]] {^M[6-9]$}]]} {
        lappend bounded $name
    }
}
source tools/net_layers.tcl
route_nets_on_layers $bounded M2-M5
global_route -end_incremental -congestion_report_file $reports/metal_eco_congestion.rpt
detailed_route -output_drc $reports/metal_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set markers 0
set drc [open $reports/metal_eco_drc.rpt]
foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $drc
lappend summary "router violations after the metal ECO: $markers"
foreach {file text} {route_violations.txt "after detailed route" route_violations_eco.txt "after the ECO's detailed route"} {
    set report [open $reports/$file w]
    puts $report "router violations $text: $markers"
    close $report
}

# Cells unchanged
set cells_after [cell_state $block]
set changed {}
dict for {id state} $cells_before {
    if {![dict exists $cells_after $id]} {
        lappend changed "cell $id removed"
    } elseif {[dict get $cells_after $id] ne $state} {
        lappend changed "[[odb::dbInst_getInst $block $id] getName] changed"
    }
}
if {[dict size $cells_after] != [dict size $cells_before]} {
    lappend changed "[expr {[dict size $cells_after] - [dict size $cells_before]}] cells added"
}
lappend summary "cells added, moved, resized or removed: [llength $changed]"

# Nets are held again as the base held them.
foreach net [$block getNets] {
    $net setDoNotTouch [dict exists $base_held [$net getName]]
}

set report [open $reports/metal_eco.txt w]
puts $report [join $summary \n]
puts $report "\nSpare cells taken"
puts $report [join $used_report \n]
puts $report "\nNets routed again"
puts $report [join [lsort [dict keys $touched]] \n]
close $report
puts [join $summary \n]

if {[llength $changed]} {
    fail "the base layers changed: [join [lrange $changed 0 4] {; }]"
}
if {$markers} {
    fail "$markers router violations"
}
save_stage final
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $build/final.v
