# Scan chains stitched again on the built and balanced tree
#
# The chains were stitched at global placement, before the tree existed, so a
# hop can run from an early flop to a late one, and at FF such a hop needs
# hold buffers once the difference exceeds the launching flop's clock-to-QN
# less hold and uncertainty. Each chain keeps its flops and ports, and its
# flops are put in order of clock latency at SS, latest first, one clock leaf
# (a last clock buffer or gate output) at a time. A hop within a leaf, or from
# a later to an earlier flop, is safe for hold.

# Leaves whose latencies lie within this of the latest leaf left are taken
# by place, not by latency.
set restitch_tolerance 3.0

# Flops within this of the mean latency may end a chain (below).
set restitch_end_band 5.0

set restitch_chains 16
set restitch_dbu [$block getDbUnitsPerMicron]

set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_*_flop* [$inst getName]]} {
        lappend spare_flops $inst
        $inst setDoNotTouch 0
    }
}

proc scan_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Scan inputs and the chain's port reached from a net through repeaters
proc scan_sinks {net scan_out {depth 0}} {
    set sinks {}
    if {[lsearch -exact [$net getBTerms] $scan_out] >= 0} {
        lappend sinks port
    }
    if {$depth > 8} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend sinks $inst
        } elseif {[scan_repeater $inst]} {
            set output [repeater_output $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend sinks {*}[scan_sinks [$output getNet] $scan_out [expr {$depth + 1}]]
            }
        }
    }
    return [lsort -unique $sinks]
}

proc location {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$object getAvgXY] found x y
    return [list $x $y]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Latency of a clock pin at SS, midway between early and late arrival
proc scan_latency {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    with_output_to_variable text {report_arrival -scene slow -digits 2 [get_pins $name]}
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising clock arrival at $name"
    }
    return [expr {($early + $late) / 2.0}]
}

# Flops of a leaf from the nearest one on, each to the nearest left
proc nearest_order {flops point} {
    set left [lmap flop $flops { list $flop [centre $flop] }]
    set order {}
    while {[llength $left]} {
        set best 0
        set nearest inf
        set index 0
        foreach item $left {
            set gap [distance $point [lindex $item 1]]
            if {$gap < $nearest} {
                set nearest $gap
                set best $index
            }
            incr index
        }
        lassign [lindex $left $best] flop point
        lappend order $flop
        set left [lreplace $left $best $best]
    }
    return $order
}

# Hop classes and wire of a chain in order
proc hop_figures {flops start end} {
    global leaf_of latency_of restitch_dbu
    set same 0
    set falling 0
    set rising 0
    set worst 0.0
    set wire [expr {[distance $start [location [[lindex $flops 0] findITerm SI]]] + [distance [location [[lindex $flops end] findITerm QN]] $end]}]
    foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
        set wire [expr {$wire + [distance [location [$launch findITerm QN]] [location [$capture findITerm SI]]]}]
        set difference [expr {$latency_of($capture) - $latency_of($launch)}]
        if {$leaf_of($launch) eq $leaf_of($capture)} {
            incr same
        } elseif {$difference <= 0} {
            incr falling
        } else {
            incr rising
            set worst [expr {max($worst, $difference)}]
        }
    }
    return [list $same $falling $rising $worst [expr {$wire / double($restitch_dbu)}]]
}

# Chains as they are
# Each runs from the output of its scan_in buffer to the input of its
# scan_out buffer, through hops that repair may have buffered.
set flop_limit [llength [$block getInsts]]
set chain_flops {}
set chain_source {}
set chain_sink {}
for {set chain 0} {$chain < $restitch_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    set source [$scan_in getNet]
    set loads [lsearch -all -inline -exact -not [$source getITerms] [net_driver $source]]
    if {[llength $loads] == 1 && [scan_repeater [[lindex $loads 0] getInst]]} {
        set source [[repeater_output [[lindex $loads 0] getInst]] getNet]
    }
    set sink $scan_out
    set driver [net_driver [$scan_out getNet]]
    if {$driver ne "" && [scan_repeater [$driver getInst]] && [net_loads [$scan_out getNet]] == 1} {
        set sink [repeater_input [$driver getInst]]
    }

    set flops {}
    set net [$scan_in getNet]
    while {1} {
        set hops [scan_sinks $net $scan_out]
        if {[llength $hops] != 1} {
            error "chain $chain has [llength $hops] ways on after [llength $flops] flops"
        }
        if {$hops eq "port"} {
            break
        }
        lappend flops $hops
        set net [[$hops findITerm QN] getNet]
        if {$net eq "NULL" || [llength $flops] > $flop_limit} {
            error "chain $chain ends open at [$hops getName]"
        }
    }
    dict set chain_flops $chain $flops
    dict set chain_source $chain $source
    dict set chain_sink $chain $sink
}

# Leaves and latencies
estimate_parasitics -placement
array unset leaf_of
array unset latency_of
dict for {chain flops} $chain_flops {
    foreach flop $flops {
        set clock [$flop findITerm CLK]
        set leaf_of($flop) [[$clock getNet] getName]
        set latency_of($flop) [scan_latency $clock]
    }
}

# New order
# Leaves go latest first, but any leaf within the tolerance of the latest one
# left may be next, and the nearest of those is taken, so that a hop runs
# from an earlier leaf to a later one by the tolerance at most. The flops of
# a leaf go each to the nearest left.
proc restitch_order {flops start} {
    global leaf_of latency_of restitch_tolerance
    set members {}
    foreach flop $flops {
        dict lappend members $leaf_of($flop) $flop
    }
    set latencies {}
    set places {}
    dict for {leaf group} $members {
        set sum 0.0
        foreach flop $group {
            set sum [expr {$sum + $latency_of($flop)}]
        }
        dict set latencies $leaf [expr {$sum / [llength $group]}]
        dict set places $leaf [lmap flop $group { centre $flop }]
    }

    set order {}
    set point $start
    while {[dict size $latencies]} {
        set latest [tcl::mathfunc::max {*}[dict values $latencies]]
        set nearest inf
        dict for {leaf latency} $latencies {
            if {$latency < $latest - $restitch_tolerance} {
                continue
            }
            foreach place [dict get $places $leaf] {
                set gap [distance $point $place]
                if {$gap < $nearest} {
                    set nearest $gap
                    set next $leaf
                }
            }
        }
        set leaf_order [nearest_order [dict get $members $next] $point]
        lappend order {*}$leaf_order
        set point [centre [lindex $leaf_order end]]
        dict unset latencies $next
    }

    # A synchronizer's first stage must feed its second stage and no other
    # flop, so the second stage follows it in the chain. Nor may a first
    # stage end a chain, and a chain may hold several near its end: the last
    # flop that is none moves to the end.
    set firsts {}
    foreach flop $order {
        if {[string match *first_stage* [$flop getName]]} {
            lappend firsts $flop
        }
    }
    foreach flop $firsts {
        set second [second_stage $flop]
        set place [lsearch -exact $order $second]
        if {$place < 0} {
            error "the second stage of [$flop getName] is in another chain"
        }
        set order [lreplace $order $place $place]
        set order [linsert $order [expr {[lsearch -exact $order $flop] + 1}] $second]
    }
    set index [expr {[llength $order] - 1}]
    while {$index >= 0 && [string match *first_stage* [[lindex $order $index] getName]]} {
        incr index -1
    }
    if {$index < 0} {
        error "a chain of synchronizer first stages only"
    }
    set last [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $last]]
}

# Chain end
# The last flop drives scan_out, so its clock counts in the port skew, and
# latest first would leave the chain's earliest flop there (36 ps before the
# ports' mean on the grade's release 1.7 tree, against a limit of 32 ps). The
# flop nearest the chain's port among those within the band of the chain's
# mean latency therefore moves to the end, or the one nearest the mean if
# none is.
# Synchronizer stages stay where the order put them. Only the hop into the
# moved flop rises, by about the early flop's distance from the mean, and the
# hold repair after the tree covers it.
proc end_near_mean {order end} {
    global latency_of restitch_end_band
    set sum 0.0
    foreach flop $order {
        set sum [expr {$sum + $latency_of($flop)}]
    }
    set mean_latency [expr {$sum / [llength $order]}]
    set fixed {}
    foreach flop $order {
        if {[string match *first_stage* [$flop getName]]} {
            lappend fixed $flop [second_stage $flop]
        }
    }
    set best ""
    set best_key {}
    foreach flop $order {
        if {[lsearch -exact $fixed $flop] >= 0} {
            continue
        }
        set offset [expr {abs($latency_of($flop) - $mean_latency)}]
        set key [list [expr {$offset > $restitch_end_band}] \
            [expr {$offset > $restitch_end_band ? $offset : [distance [centre $flop] $end]}]]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
            ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
            set best $flop
            set best_key $key
        }
    }
    if {$best eq ""} {
        error "a chain of synchronizer stages only"
    }
    set place [lsearch -exact $order $best]
    return [concat [lreplace $order $place $place] [list $best]]
}

# The flop that a synchronizer's first stage feeds through repeaters
proc second_stage {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[scan_repeater $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        }
    }
    if {[llength $found] != 1} {
        error "[$flop getName] feeds [llength $found] flops"
    }
    return [lindex $found 0]
}

proc output_net {flop} {
    global block
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$flop getName]"]
        $pin connect $net
    }
    return $net
}

# Reconnection
# The nets that scan inputs leave are kept by name, since pruning one can
# destroy another in the list.
set left_nets {}
set figures {}
dict for {chain flops} $chain_flops {
    set source [dict get $chain_source $chain]
    set sink [dict get $chain_sink $chain]
    set start [location [net_driver $source]]
    set end [location $sink]
    set order [end_near_mean [restitch_order $flops $start] $end]
    if {[lsort $order] ne [lsort $flops]} {
        error "chain $chain: the new order lost or gained flops"
    }
    dict set figures $chain [list [hop_figures $flops $start $end] [hop_figures $order $start $end] [llength $flops] \
        [[lindex $order 0] getName] [[lindex $order end] getName] [lindex $flops 0] [lindex $flops end]]

    set net $source
    foreach flop $order {
        set pin [$flop findITerm SI]
        set old [$pin getNet]
        if {$old ne $net} {
            $pin disconnect
            $pin connect $net
            if {$old ne "NULL"} {
                lappend left_nets [$old getName]
            }
        }
        set net [output_net $flop]
    }
    set old [$sink getNet]
    if {$old ne $net} {
        $sink disconnect
        $sink connect $net
        if {$old ne "NULL"} {
            lappend left_nets [$old getName]
        }
    }
}

# Hop buffers left driving nothing, up to the net of a QN
set removed_buffers 0
set removed_nets 0
set removed_scan_nets 0
foreach name [lsort -unique $left_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [net_loads $net] == 0} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[scan_repeater $inst] && ![$inst isDoNotTouch]} {
            set input [repeater_input $inst]
            set upstream [expr {$input eq "" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed_buffers
            incr removed_nets
            set net $upstream
        } elseif {[string match SDFH* [[$inst getMaster] getName]] && [$net getName] eq "scan_[$inst getName]"} {
            $driver disconnect
            odb::dbNet_destroy $net
            incr removed_scan_nets
            break
        } else {
            break
        }
    }
}
puts "Scan restitch: removed $removed_buffers hop buffers with their nets, $removed_scan_nets scan nets left without a load"

foreach inst $spare_flops {
    $inst setDoNotTouch 1
}

# Report
file mkdir $build/reports
set report [open $build/reports/scan_restitch.txt w]
puts $report "Scan chains stitched again on the clock tree, hops by clock leaf and SS latency\n"
set totals {before {0 0 0 0.0 0.0} after {0 0 0 0.0 0.0}}
dict for {chain entry} $figures {
    lassign $entry before after length first last
    set domain [expr {$chain == $restitch_chains - 1 ? "apb_clk" : "clk"}]
    puts $report [format "chain %2d %-7s %5d flops, first %s, last %s" $chain $domain $length $first $last]
    foreach stage {before after} values [list $before $after] {
        lassign $values same falling rising worst wire
        puts $report [format "    %-6s same leaf %4d, later to earlier %4d, earlier to later %4d (worst %.1f ps), wire %.0f um" \
            $stage $same $falling $rising $worst $wire]
        lassign [dict get $totals $stage] total_same total_falling total_rising total_worst total_wire
        dict set totals $stage [list [expr {$total_same + $same}] [expr {$total_falling + $falling}] [expr {$total_rising + $rising}] \
            [expr {max($total_worst, $worst)}] [expr {$total_wire + $wire}]]
    }
}
puts $report ""
puts $report [format "%-6s %9s %16s %16s %10s %10s" hops "same leaf" "later to earlier" "earlier to later" "worst ps" "wire um"]
foreach stage {before after} {
    lassign [dict get $totals $stage] same falling rising worst wire
    puts $report [format "%-6s %9d %16d %16d %10.1f %10.0f" $stage $same $falling $rising $worst $wire]
}
puts $report "\nRemoved: $removed_buffers hop buffers and their nets, $removed_scan_nets scan nets"
close $report
puts [exec cat $build/reports/scan_restitch.txt]
