# Grade hook of the clock tree: the released tree with 22 ps of skew
#
# On release 1.4's placement, 15 ps of skew gave 2,722 tree buffers and
# 22 ps gave 1,881, with the same spread of the gated registers at SS after
# the balance step (30.5 ps), 21 ps less latency and setup 17.2 ps against
# 15.5 after the tree's repair.
clock_tree_synthesis -max_skew 22 -sink_clustering_size 24 -sink_clustering_max_diameter 40
