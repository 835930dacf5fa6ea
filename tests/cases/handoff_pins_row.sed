# Pin table without scan_in[3]
# file: views/xtc_pins.csv
# checks: pins
# expect: DEF pins missing
/^scan_in\[3\],/d
