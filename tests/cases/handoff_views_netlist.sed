# Netlist whose rst_n port has another name
# file: views/xtc.v
# checks: views
# expect: netlist's ports differ
s/^ input rst_n;/ input rst_in_n;/
