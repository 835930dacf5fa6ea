# expect: instances of .* have no power
# The first hold buffer's line is dropped.
0,/^hold[0-9]*\t/{/^hold[0-9]*\t/d}
