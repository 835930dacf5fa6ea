# Grade hook of the clock tree: the released tree with a skew limit of 54 ps
#
# The tree builder counts a reserve for what cells, legalizing and routing add
# into its skew limit. On the grade's placement that reserve was 46 ps, so a
# limit of 22 ps left it no room: it balanced as tightly as it could, with
# 2,621 buffers, and said that a limit of about 54 ps leaves room. At 54 ps it
# built 1,900 buffers (1,655 at the leaves against 2,053), 10% less clock
# wire, and the hold repair at the tree added 333 cells against 555.
clock_tree_synthesis -max_skew 54 -sink_clustering_size 24 -sink_clustering_max_diameter 40
