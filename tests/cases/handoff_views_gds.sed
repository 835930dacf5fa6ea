# GDS cut short before its end record
# file: views/xtc.gds
# checks: views
# expect: xtc.gds
$d
