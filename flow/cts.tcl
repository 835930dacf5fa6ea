# Clock tree, then timing and hold repair at the slow and the fast corner

source flow/settings.tcl
load_corners repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a tree of their own, clocked well
# apart from their registers. They are joined to the register tree below.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_pins $pin
        $pin disconnect
    }
}

# Clock gates beside their registers
# A gate whose registers lie together moves to their median, where it can
# drive them with the fewest buffers. A gate of registers spread along a
# transport bus stays where placement put it, near its enable.
proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

set gathered_span [expr {40 * $dbu}]
grade_hook gates
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        continue
    }
    set x [median $xs]
    set y [median $ys]
    set span 0
    foreach sink_x $xs sink_y $ys {
        set span [expr {max($span, abs($sink_x - $x) + abs($sink_y - $y))}]
    }
    if {$span < $gathered_span} {
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        incr moved
    }
}
puts "Clock gates moved to their registers: $moved"
detailed_placement

# Tree
# Buffers of the x12 class in SLVT, rooted at the clk pin in the middle of the
# north edge. The builder drops to mid-height and runs its trunk east and west
# along the core from there.
set_cts_config -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL
# Spare flops are sinks like any other, and the builder stops at a flop under
# dont_touch, so it is lifted while the tree is built.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_*_flop* [$inst getName]]} {
        lappend spare_flops $inst
        $inst setDoNotTouch 0
    }
}
if {![grade_hook tree]} {
    clock_tree_synthesis -max_skew 30 -sink_clustering_size 24 -sink_clustering_max_diameter 40
}
foreach inst $spare_flops {
    $inst setDoNotTouch 1
}

report_cts -out_file $build/reports/cts.txt

# SRAMs onto the register tree
# Each SRAM gets a buffer of its own beside its clock pin, driven from the net
# above the nearest ungated leaf of clk. It so reaches the SRAM with the
# leaf's latency, and the SRAM's 25 fF stays off the registers' leaf nets.
proc clock_leaves {net} {
    set leaves {}
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[clock_leaves [$output getNet]]
                }
            }
        } elseif {[[$inst getMaster] isSequential]} {
            incr registers
        }
    }
    # Only a net that drives registers and no further buffer is a leaf: one
    # that also feeds buffers sits higher in the tree and is early.
    if {$registers && !$buffers} {
        lappend leaves $net
    }
    return $leaves
}

set leaves {}
foreach net [clock_leaves [[$block findBTerm clk] getNet]] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend leaves [list [$iterm getInst] $x $y]
        }
    }
}

# A grade hangs the SRAMs on the tree by a hook of its own.
if {![grade_hook sram_clock]} {
    set sram_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
    set index 0
    foreach pin $sram_pins {
        lassign [$pin getAvgXY] found x y
        set nearest inf
        foreach leaf $leaves {
            lassign $leaf driver leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set leaf_buffer $driver
            }
        }
        set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
        set net [odb::dbNet_create $block clknet_sram_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $pin connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "%s from above %s, %.1f um away" [[$pin getInst] getName] [$leaf_buffer getName] [expr {$nearest / double($dbu)}]]
        incr index
    }
}
detailed_placement

# A grade's balancing of the built tree
grade_hook balance

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $constraints
estimate_parasitics -placement

# Setup, then hold with a margin at both corners
repair_design
repair_timing -setup -setup_margin 5
if {![grade_hook hold 10]} {
    repair_timing -hold -hold_margin 10
}

detailed_placement
check_placement

report_stage cts
save_stage cts
