# Grade hook of every stage that loads a database: placement and repair at
# high effort, with 20% of area worth 1% of period, since the core has room
# (64% utilization)
#
# At that price the repairs after the tree swap far more cells to SLVT than
# the slack needs, up to 33% of cells against the limit of 32%, and the
# ECO's hook gives the surplus back. At the default price of 1.2 from the
# tree on, the tree's repair stopped at -78 ps.
repair_for_speed 20
