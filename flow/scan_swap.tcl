# Scan flops in place of the plain ones
#
# Every DFFHQNx becomes the SDFHx of its size and flavour, under its own name.
# Both have only QN, so D, CLK and QN keep their nets. SE joins scan_en now, and
# SI is left open until the chains are stitched by location. Each keeps its
# unit's region.

source flow/settings.tcl
load_stage pin_access untimed

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set plain {}
foreach inst [$block getInsts] {
    if {[string match DFFHQNx* [[$inst getMaster] getName]]} {
        lappend plain $inst
    }
}

set swapped 0
foreach inst $plain {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
        error "no scan twin for $master_name"
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        incr left
        puts "Warning: [$inst getName] ([$master getName]) is no scan flop"
    }
}
puts "Scan swap: $swapped flops, $left sequential cells left without scan"

save_stage scan_swap
