# Threshold flavours of the standard cells in a layout database
#
# Taps, fillers and other physical-only cells are not counted. Exits with 1
# when the SLVT share is over the limit, which VT_LIMIT may lift for a stage
# whose count is only recorded (none).

source flow/settings.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "repair"}]
set limit [expr {[info exists ::env(VT_LIMIT)] && $::env(VT_LIMIT) ne "" ? $::env(VT_LIMIT) : 32.0}]
read_db $build/$stage.odb

array set count {R 0 L 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        incr count($flavour)
        incr total
    }
}

set share [expr {100.0 * $count(SL) / $total}]
set report [open $build/reports/vt_share_$stage.txt w]
foreach {flavour name} {L LVT R RVT SL SLVT} {
    puts $report [format "%-5s %7d cells %5.1f%%" $name $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
if {$limit eq "none"} {
    puts $report [format "COUNT: SLVT %.1f%% of %d cells (%d), no limit at this stage" $share $total $count(SL)]
} else {
    puts $report [format "%s: SLVT %.1f%% of %d cells (limit %.0f%%)" [expr {$share <= $limit ? "PASS" : "FAIL"}] $share $total $limit]
}
close $report
puts [exec cat $build/reports/vt_share_$stage.txt]

if {$limit ne "none" && $share > $limit} {
    exit 1
}
