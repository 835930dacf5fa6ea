First synthesis and the iteration count
=======================================

Run: synthesis of the full design at the slow corner, flow settings of the
first commit of the RTL, on 2026-12-22, ITERATIONS 4, 3 and 2 side by side.

The plan expected four iterations to come out well above the planned 87,000
cells, and it did. Each iteration adds about 50,000 cells over the three
lanes, almost all of it in the 8x12 tap products and the 8x14 step and gain
products.

==========  =======  =========  ==========  ===========================
ITERATIONS  cells    registers  area (um2)  view updates per lane
==========  =======  =========  ==========  ===========================
4           177,434  31,064     51,022      22
3           119,631  23,735     43,258      14
2           70,492   17,515     36,228      6
==========  =======  =========  ==========  ===========================

We chose ITERATIONS = 2. It comes nearest 87,000 (16,500 below, against
32,600 above for three), and three iterations would also pass the roughly
110,000 cells that one sign-off run fits on this machine. Throughput does not
depend on the count. The latency at two iterations is 22 cycles against the
limit of 23.

The same synthesis after the first timing fixes in the lanes gave 166,280,
119,331 and 72,949 cells. At two iterations 21% of the cells are SLVT
(limit 32%).

Not checked here: timing. Every count missed 678 ps in synthesis's own
estimate (by 97 to 149 ps after the fixes), which the placed runs take up.
