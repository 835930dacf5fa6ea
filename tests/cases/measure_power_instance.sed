# expect: instance hold[0-9]*_moved .* is not in
# The first hold buffer is renamed to one that the layout does not hold.
0,/^hold[0-9]*\t/s/^\(hold[0-9]*\)\t/\1_moved\t/
