# Grade hook of the clock tree: the released tree with 15 ps of skew, so that
# gated branches meet the ungated registers of their unit within 15 ps
clock_tree_synthesis -max_skew 15 -sink_clustering_size 24 -sink_clustering_max_diameter 40
