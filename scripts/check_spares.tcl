# Own check of the spare-cell islands on the routed database
#
# Prints PASS or FAIL for each item and exits with 1 on any FAIL. It reads
# the final database of the build, or the one that CHECK_DB names.
#
# On a metal revision, CHECK_TAKEN names the metal stage's report, whose
# section "Spare cells taken" lists each spare that the patch took, by its
# spare name and its name in the layout. A taken cell counts in its island
# under either name and is exempt from the tie check, but must have left its
# tie net; a taken flop must still be on the clock tree and on its chain.
# Every spare that the report does not list must still be tied and open.

source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {item ok text} {
    global failures
    puts [format "%s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} {
        incr failures
    }
}

proc faults_text {faults} {
    set shown [lrange $faults 0 4]
    if {[llength $faults] > 5} {
        lappend shown "and [expr {[llength $faults] - 5}] more"
    }
    return [join $shown {; }]
}

# Expected island: kind, master prefix, count
set contents {
    flop SDFH  4
    inv  INV   2
    buf  BUF   2
    nand NAND2 2
    nor  NOR2  2
    and  AND2  2
    or   OR2   2
    ao   AO21  2
    aoi  AOI22 2
    oai  OAI21 1
    xor  XOR2  1
    tie  TIELO 1
}
set island_count 24
set reach_limit 60.0
set port_limit 10.0
# The derivative's islands were sited anew for a reach of 50 um.
if {$grade eq "wide"} {
    set reach_limit 50.0
}

# Taken spares of a metal revision: spare name to name in the layout
set taken {}
set taken_faults {}
if {[info exists ::env(CHECK_TAKEN)]} {
    if {![file readable $::env(CHECK_TAKEN)]} {
        puts "FAIL check-spares: no report $::env(CHECK_TAKEN)"
        exit 1
    }
    set channel [open $::env(CHECK_TAKEN)]
    set section ""
    foreach line [split [read $channel] \n] {
        if {$line eq ""} {
            continue
        }
        if {$line in {"Spare cells taken" "Nets routed again"}} {
            set section $line
            continue
        }
        if {$section ne "Spare cells taken"} {
            continue
        }
        if {![regexp {^([a-z]+)\s+(spare_\S+)\s+(\S+)\s+[0-9.]+ um\s} $line -> kind spare_name current]} {
            puts "FAIL check-spares: unparsed line in $::env(CHECK_TAKEN): $line"
            exit 1
        }
        # A hold buffer is listed by its spare name and the net it mends.
        if {![string match spare_* $current] && $kind ne "flop"} {
            set current $spare_name
        }
        dict set taken $spare_name $current
    }
    close $channel
    if {$section eq ""} {
        puts "FAIL check-spares: $::env(CHECK_TAKEN) has no section \"Spare cells taken\""
        exit 1
    }
}
set taken_names {}
dict for {spare_name current} $taken {
    dict set taken_names $current $spare_name
}

# Islands by name; a taken flop under its new name counts in its island
set islands {}
set bad_names {}
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set spare_name $name
    if {[dict exists $taken_names [string map {\\ {}} $name]]} {
        set spare_name [dict get $taken_names [string map {\\ {}} $name]]
        dict set present $spare_name 1
    }
    if {![string match spare_* $spare_name]} {
        continue
    }
    if {[regexp {^spare_([a-z0-9]+)_([a-z]+)(\d+)$} $spare_name -> island kind number]} {
        dict lappend islands $island [list $kind $inst $spare_name]
    } else {
        lappend bad_names $name
    }
}
set found_taken 0
dict for {spare_name current} $taken {
    if {[dict exists $present $spare_name]} {
        incr found_taken
    } else {
        lappend taken_faults "taken $spare_name ($current) is not in the layout"
    }
}

set island_faults [concat [lmap name $bad_names { format "%s has no island name" $name }] $taken_faults]
dict for {island cells} $islands {
    foreach {kind prefix count} $contents {
        set found 0
        foreach cell $cells {
            lassign $cell cell_kind inst
            if {$cell_kind ne $kind} {
                continue
            }
            if {[string match $prefix* [[$inst getMaster] getName]]} {
                incr found
            } else {
                lappend island_faults "[$inst getName] is a [[$inst getMaster] getName]"
            }
        }
        if {$found != $count} {
            lappend island_faults "$island has $found $kind of $count"
        }
    }
    foreach cell $cells {
        if {[lsearch -exact $contents [lindex $cell 0]] < 0} {
            lappend island_faults "[[lindex $cell 1] getName] is of no kind"
        }
    }
}
set spare_count [tcl::mathop::+ {*}[lmap {island cells} $islands { llength $cells }]]
set taken_text [expr {[info exists ::env(CHECK_TAKEN)] ? " ($found_taken of [dict size $taken] taken)" : ""}]
verdict islands [expr {[dict size $islands] == $island_count && ![llength $island_faults]}] \
    "[dict size $islands] islands of $island_count, $spare_count cells$taken_text[expr {[llength $island_faults] ? ": [faults_text $island_faults]" : ""}]"

# Net walks through single-input cells
proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    return {}
}

# Source of a net behind repeaters: "port NAME", "pin INST/PIN" or "gate CELL"
proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return none
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return none
        }
        lassign $driver type object
        if {$type eq "port"} {
            return "port $object"
        }
        set inst [$object getInst]
        if {![is_repeater $inst]} {
            return "pin [$inst getName]/[[$object getMTerm] getName] [[$inst getMaster] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return none
}

# Loads of a net behind repeaters, as "port NAME" or "pin INST/PIN"
proc loads_of {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads "port [$bterm getName]"
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach output [signal_iterms $inst] {
                if {[$output isOutputSignal]} {
                    lappend loads {*}[loads_of [$output getNet]]
                }
            }
        } else {
            lappend loads "pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $loads
}

# Clock of a flop behind the tree, with the kinds of cell on the way
proc clock_path {net} {
    set cells {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list none $cells]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list none $cells]
        }
        lassign $driver type object
        if {$type eq "port"} {
            return [list $object $cells]
        }
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        lappend cells $master
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        if {[$inst findITerm $input] eq "NULL"} {
            return [list none $cells]
        }
        set net [[$inst findITerm $input] getNet]
    }
    return [list none $cells]
}

# Connections
set tie_faults {}
set tree_faults {}
set chain_faults {}
set flops 0
dict for {island cells} $islands {
    set tie_net NULL
    foreach cell $cells {
        lassign $cell kind inst
        if {$kind eq "tie"} {
            foreach iterm [signal_iterms $inst] {
                if {[$iterm isOutputSignal]} {
                    set tie_net [$iterm getNet]
                }
            }
        }
    }
    if {$tie_net eq "NULL"} {
        lappend tie_faults "$island has no tie net"
    } else {
        foreach iterm [$tie_net getITerms] {
            if {![string match spare_${island}_* [[$iterm getInst] getName]]} {
                lappend tie_faults "tie net of $island reaches [[$iterm getInst] getName]"
            }
        }
        if {[llength [$tie_net getBTerms]]} {
            lappend tie_faults "tie net of $island reaches a port"
        }
    }

    foreach cell $cells {
        lassign $cell kind inst spare_name
        if {$kind eq "tie"} {
            continue
        }
        set name [$inst getName]
        set is_taken [dict exists $taken $spare_name]
        foreach iterm [signal_iterms $inst] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$kind eq "flop" && $pin in {CLK SE SI QN}} {
                continue
            }
            if {$is_taken} {
                if {[$iterm isInputSignal] && $net ne "NULL" && $net eq $tie_net} {
                    lappend tie_faults "taken $name/$pin is still on its tie net"
                }
            } elseif {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend tie_faults "$name/$pin drives [$net getName]"
                }
            } elseif {$net eq "NULL" || $net ne $tie_net} {
                lappend tie_faults "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            }
        }
        if {$kind ne "flop"} {
            continue
        }
        incr flops

        # Ungated register tree
        lassign [clock_path [[$inst findITerm CLK] getNet]] root path
        if {$root ne "clk"} {
            lappend tree_faults "$name is clocked from '$root'"
        } elseif {[lsearch -glob $path ICG*] >= 0} {
            lappend tree_faults "$name is behind a clock gate"
        }

        # Scan enable and chain
        set enable [source_of [[$inst findITerm SE] getNet]]
        if {$enable ne "port scan_en"} {
            lappend chain_faults "$name/SE comes from $enable"
        }
        set previous [source_of [[$inst findITerm SI] getNet]]
        if {![regexp {^port scan_in\[\d+\]$} $previous] && ![regexp {^pin \S+/QN SDFH} $previous]} {
            lappend chain_faults "$name/SI comes from $previous"
        }
        # A taken flop's QN also feeds the patch's logic, but one chain link.
        set next [loads_of [[$inst findITerm QN] getNet]]
        set links [lsearch -all -inline -regexp $next {^(port scan_out\[\d+\]|pin \S+/SI)$}]
        if {[llength $links] != 1 || (!$is_taken && [llength $next] != 1)} {
            lappend chain_faults "$name/QN reaches [expr {[llength $next] ? [join $next {, }] : "nothing"}]"
        }
    }
}
verdict ties [expr {![llength $tie_faults]}] \
    "every spare input on its island's tie cell, every output open[expr {[llength $tie_faults] ? ": [faults_text $tie_faults]" : ""}]"
verdict tree [expr {$flops && ![llength $tree_faults]}] \
    "$flops spare flops on the ungated clk tree[expr {[llength $tree_faults] ? ": [faults_text $tree_faults]" : ""}]"
verdict chains [expr {$flops && ![llength $chain_faults]}] \
    "$flops spare flops on scan chains[expr {[llength $chain_faults] ? ": [faults_text $chain_faults]" : ""}]"

# Island centres
set centres {}
dict for {island cells} $islands {
    set xs {}
    set ys {}
    foreach cell $cells {
        set box [[lindex $cell 1] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    dict set centres $island [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
                                  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]]
}

proc nearest_island {x y} {
    global centres
    set best {}
    set distance inf
    dict for {island centre} $centres {
        lassign $centre cx cy
        set d [expr {hypot($x - $cx, $y - $cy)}]
        if {$d < $distance} {
            set distance $d
            set best $island
        }
    }
    return [list $distance $best]
}

proc centre_of {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Reach
# Every placed logic cell, from the centre of its nearest island; taps, end
# caps, fill and decap cells are left out.
set worst 0.0
set worst_cell ""
set far 0
set counted 0
if {[dict size $centres]} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst getPlacementStatus] in {NONE UNPLACED} ||
            [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
            continue
        }
        incr counted
        lassign [nearest_island {*}[centre_of $inst]] distance island
        if {$distance > $reach_limit} {
            incr far
        }
        if {$distance > $worst} {
            set worst $distance
            set worst_cell "[$inst getName] from $island"
        }
    }
}
verdict reach [expr {$counted && !$far}] \
    [format "%d of %d logic cells more than %.0f um from an island, farthest %.1f um (%s)" $far $counted $reach_limit $worst $worst_cell]

# Port registers
# The input unit's pin registers, and the flops behind pix_out_*.
set port_faults {}
set port_text {}
foreach pattern {input_side.pix_in_ready* input_side.pin_valid*} {
    set found 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [string match SDFH* [[$inst getMaster] getName]]} {
            lassign [nearest_island {*}[centre_of $inst]] distance island
            lappend port_text [format "%s %.1f um from %s" [string trimright $pattern *] $distance $island]
            if {$distance > $port_limit} {
                lappend port_faults [format "%s is %.1f um from %s" [$inst getName] $distance $island]
            }
            incr found
        }
    }
    if {$found != 1} {
        lappend port_faults "$found registers match $pattern"
    }
}
set output_distances {}
foreach bterm [$block getBTerms] {
    if {![string match pix_out_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set source [source_of [$bterm getNet]]
    if {[regexp {^pin (\S+)/QN SDFH} $source -> flop]} {
        set inst [$block findInst $flop]
        lappend output_distances [lindex [nearest_island {*}[centre_of $inst]] 0]
    } else {
        lappend port_faults "[$bterm getName] comes from $source"
    }
}
if {[llength $output_distances]} {
    set output_distances [lsort -real $output_distances]
    set near [llength [lsearch -all -inline -real -not -index 0 [lmap d $output_distances { expr {$d > $port_limit ? "far" : $d} }] far]]
    lappend port_text [format "output registers %d of %d within %.0f um, nearest %.1f um" $near [llength $output_distances] $port_limit [lindex $output_distances 0]]
    if {[lindex $output_distances 0] > $port_limit} {
        lappend port_faults [format "no output register within %.0f um of an island" $port_limit]
    }
}
verdict ports [expr {![llength $port_faults]}] \
    "[join $port_text {, }][expr {[llength $port_faults] ? ": [faults_text $port_faults]" : ""}]"

if {$failures} {
    puts "FAIL check-spares: $failures items failed on $database"
    exit 1
}
puts "PASS check-spares: $database"
