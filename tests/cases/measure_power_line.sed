# expect: cannot parse line
# The first hold buffer loses its total.
0,/^hold[0-9]*\t/s/^\(hold[0-9]*\t.*\)\t[^\t]*$/\1/
