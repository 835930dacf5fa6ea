# Scan chains stitched by location
#
# Chain 15 holds the APB domain. The core domain is cut into 15 slabs by x,
# west to east, and each slab is one chain that runs north along its west half
# and back south along its east half, so that it starts and ends at its pins
# on the south edge. SDFHx has only QN, so every chain inverts at each flop.

source flow/settings.tcl
load_stage global_place untimed

set block [ord::get_db_block]
set chain_count 16
set apb_chain 15

# Clock domain of a net: the clock port behind gates and buffers
proc clock_port {net} {
    global clock_of
    if {[info exists clock_of($net)]} {
        return $clock_of($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set master [$driver getMaster]
                set input [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
                set upstream [$driver findITerm $input]
                if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
                    set port [clock_port [$upstream getNet]]
                }
            }
        }
    }
    set clock_of($net) $port
    return $port
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up one half of a slab and down the other, in bands of four rows
proc serpentine {flops} {
    set band 1080
    set placed [lmap flop $flops { concat [centre $flop] [list $flop] }]
    set placed [lsort -integer -index 0 $placed]
    set middle [expr {[llength $placed] / 2}]
    set order {}
    foreach half [list [lrange $placed 0 [expr {$middle - 1}]] [lrange $placed $middle end]] direction {increasing decreasing} {
        set banded [lmap item $half { list [expr {[lindex $item 1] / $band}] {*}$item }]
        set banded [lsort -integer -$direction -index 0 $banded]
        set rows {}
        foreach item $banded {
            dict lappend rows [lindex $item 0] $item
        }
        set flip 0
        dict for {row items} $rows {
            set sense [expr {$flip ? "decreasing" : "increasing"}]
            foreach item [lsort -integer -$sense -index 1 $items] {
                lappend order [lindex $item 3]
            }
            set flip [expr {!$flip}]
        }
    }
    return $order
}

# Spare flops are under dont_touch, which also bars new connections, so it
# is lifted while the chains are stitched.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_*_flop* [$inst getName]]} {
        lappend spare_flops $inst
        $inst setDoNotTouch 0
    }
}

# Flops by domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk apb_clk}} {
        error "[$inst getName] is clocked from '$port'"
    }
    dict lappend domains $port $inst
}

set chains [dict create $apb_chain [serpentine [dict get $domains apb_clk]]]
set core [lsort -integer -index 0 [lmap flop [dict get $domains clk] { list [lindex [centre $flop] 0] $flop }]]
set per_chain [expr {double([llength $core]) / ($chain_count - 1)}]
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
    set first [expr {round($chain * $per_chain)}]
    set last [expr {round(($chain + 1) * $per_chain) - 1}]
    dict set chains $chain [serpentine [lmap item [lrange $core $first $last] { lindex $item 1 }]]
}

# Output net of a flop, made if QN drives nothing yet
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

file mkdir $build/reports
set report [open $build/reports/scan_chains.txt w]
dict for {chain flops} $chains {
    # A synchronizer's first stage may not end a chain: move it one place in.
    if {[string match *first_stage* [[lindex $flops end] getName]]} {
        set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
    }

    # The RTL ties scan_out low, so its tie cell goes.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    }

    set domain [expr {$chain == $apb_chain ? "apb_clk" : "clk"}]
    puts $report [format "chain %2d %-7s %5d flops, first %s, last %s" $chain $domain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts [exec cat $build/reports/scan_chains.txt]

foreach inst $spare_flops {
    $inst setDoNotTouch 1
}

save_stage scan_stitch
