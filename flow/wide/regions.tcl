# Derivative hook of the floorplan's regions, as the grade has them
#
# The grade's boxes follow the SRAMs as placed, so a lane's region runs from
# its 256x256 column's east edge, and its one shared channel is kept free of
# logic like the grade's two.

source flow/fast/regions.tcl
