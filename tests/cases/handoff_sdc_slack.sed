# Read-back of the functional SDC with another setup slack at pix_in_data[0]
# file: records/func_read.txt
# checks: sdc
# expect: port slacks differ
s/^port pix_in_data\[0\] [-0-9.]*/port pix_in_data[0] 1.000/
