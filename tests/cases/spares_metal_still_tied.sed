# expect: ties
# The metal stage's report with a free spare listed as taken: spare_east2_xor0,
# which no patch takes, still has its inputs on its tie net.
/^Spare cells taken$/a xor  spare_east2_xor0       spare_east2_xor0                         0.0 um  east2
