# expect: islands
# The metal stage's report without its first taken spare: the flop that the
# patch took and renamed then counts in no island, which is one flop short.
/^Spare cells taken$/{n;d}
