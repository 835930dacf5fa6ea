Speed grade xtc_revb_fast: first layouts
=========================================

The grade runs ``clk`` at 645.1 ps (1.55 GHz) at SS in revision B's outline
(583.20 x 105.30 um) and with revision B's pins, from the RTL of release 1.3
(``rtl/``) synthesized at its own period. Revision B's release 1.2 layout
met 677.9 ps by +4.5 ps, so the grade needs about 33 ps more. The plan
named three causes: gated branches of one unit reached 28 to 55 ps apart by
the tree, an adder chain of lane 0 split across a line-buffer SRAM, and
synthesis at the old period. All figures below are the flow's own at SS with
5% OCV and 20 ps of setup uncertainty, unless they name the sign-off
command. Each layout was built with ``make REVISION=FAST`` from the commit
of its day in a working checkout. The first three are kept in
``build/fast_a1`` to ``build/fast_a3`` of that machine, not in the
repository.

Synthesis
---------

At the default effort the estimate missed 645 ps by 51 ps (86,706 cells).
Synthesis itself names high effort for such a miss, and at high effort the
estimate misses by 1 ps:

=====================  ====================  ====================  ====================
Netlist                Revision B (release   Grade, default        Grade, high effort
                       1.2, 677.9 ps)        effort                (used)
=====================  ====================  ====================  ====================
cells                  84,772                86,706                88,634
registers              22,187                22,189                22,189
cell area (um2)        38,507.7              38,681.6              38,792.0
estimated miss         66 ps of 678          51 ps of 645          1 ps of 645
utilization at         64.06%                -                     64.52%
floorplan
=====================  ====================  ====================  ====================

The grade's netlist holds the two registers of metal revision 1 that
revision B carries on spare flip-flops, and its function is rtl/ in every
layer.

Placement
---------

Revision B's placement, timed with the grade's constraints, put 20 of its 20
worst paths across a macro: the degamma of lane 0 sat in the channel west of
``half_memories[1]`` and its iteration east of it (-160.4 ps placed). The
grade's floorplan script groups each lane's cells by their names and their
neighbours' (``flow/fast/regions.tcl``) and holds the lane's datapath
(iterations, degamma, tables, kernel store) in a region east of the line
buffers and north of the kernel SRAMs, while the window and the line
buffer's own logic take the rows south of the line buffers, and soft
blockages keep logic out of the line buffers' wide channels. The regions
are taken off after global placement (attempt 4).

=======  ==========================================  ============  =========
Step     Change                                      Placed WNS    Crossing
                                                     (TNS, ends)   a macro
=======  ==========================================  ============  =========
B        revision B's placement, grade constraints   -160.4        20 of 20
p1       region of iterations and degamma only       -445.4        20 of 20
p2       region of every lane part but the window    -188.0        -
p3       p2 without the SRAMs' area in the region    -184.8        12 of 20
         (they had counted against it, 102%)         (-23,576,
                                                     860)
4        p3 with the regions taken off after         -64.5         16 of 20
         global placement                            (-2,336)      (0 of 20
                                                                   after
                                                                   repair)
=======  ==========================================  ============  =========

In p1 the logic outside the region was pushed into the channels (the
placer keeps others out of a region), and paths ran from there to the
iterations. The placed figures are before the repair that precedes the tree;
after it, each full attempt met the placed gate of -17 ps (below).

Full attempts
-------------

=========================  =========  =========  =========  =========  =========
Figure                     1          2          3          4 (used)   B, 1.2
=========================  =========  =========  =========  =========  =========
placed, after repair       +18.9      +18.9      +18.9      +21.3      +18.2
after the tree and repair  -0.5       +16.8      -78.0      +9.8       -2.4
global route               +21.2      +25.7      +5.8       +14.5      -83.9
extracted, before ECO      +14.1      +27.8      +4.0       +13.8      -65.4
final (flow)               +14.0      +27.8      +9.8       +14.3      +4.4
hold, final (flow)         +8.0       +8.1       +8.1       +6.8       +8.6
hold buffers in the        13,376     14,549     14,275     14,180     10,801
layout
SLVT share, final          33.4%      32.5%      27.5%      29.8%      16.0%
=========================  =========  =========  =========  =========  =========

1. Placement and repair at high effort, with 20% of area worth 1% of period
   (``set_opt_config -area_per_period``, the layout tool's price of speed;
   the core has room at 64%), and the released tree. Sign-off's slack check
   read +13.9 ps of setup and +7.95 ps of hold. The SLVT share broke its
   32% limit: the global route's repair swapped about 26,000 cells to SLVT
   for slack the design did not need.
2. The tree at 15 ps of skew, and ``flow/fast/balance.tcl``: each SRAM is
   brought to the mean latency of the registers that write it (raised a
   level in the tree where late, padded where early), and early gated
   branches are padded to their unit's ungated registers. The SRAMs' spread
   at the tree went from 127 to 21 ps. The whole sign-off failed clock slew
   at TT (75.7 ps against 60, 127 pins) and static IR drop (4.06% on VDD,
   3.79% on VSS). Both came from the regions, which keep every other cell out,
   tree buffers too: a leaf buffer of lane 0's iterations stood in a
   line-buffer channel and drove a net 115 um long over an SRAM, and the
   leaf buffers crowded the short rows at the kernel SRAMs' tops, where the
   drop peaked. Its DRC and LVS items compared a GDS of attempt 1 and do not
   count.
3. The default price of speed from the tree on, to hold SLVT down. The
   tree's repair then stopped at -78.0 ps, which misses the -32 ps gate.
   The layout tool keeps the price in the database, so in attempts 1 and 2
   every stage after the repair had run at 20 whatever its hook said.
4. The regions taken off after global placement, the price of 20 in every
   stage, and the ECO gives surplus SLVT back: the SLVT cells with the most
   setup slack return to LVT until the share is 30% (8,818 cells, all with
   over 40 ps). This is the grade's layout.

Gates
-----

=====================================  =======  =====================
Gate                                   Bar      Attempt 4
=====================================  =======  =====================
placed, SS, ideal clocks, after the    -17 ps   +21.3 ps (0 failing
repair before the tree                          ends)
after the tree, propagated clocks      -32 ps   +9.8 ps
20 worst placed paths across a macro   none     0 of 20 after repair
=====================================  =======  =====================

Before that repair, 16 of the 20 worst placed paths crossed a macro, most
of them transport stages from the west strip to a lane, which run over the
SRAMs by design and which the repair buffers.

Clock tree
----------

Latency at the clock pins of ``clk`` (ps, midway between early and late
arrival, 5% derates), from ``scripts/clock_groups.tcl`` on the final layouts:

======  =================  ===========================  ===========================
Corner  Group              Revision B, release 1.2      Grade, attempt 4
                           (mean, spread)               (mean, spread)
======  =================  ===========================  ===========================
SS      ungated registers  241.8, 24.5                  303.1, 27.3
SS      gated registers    238.4, 54.0                  303.1, 32.1
SS      SRAMs              253.7, 59.2                  302.9, 22.5
TT      ungated registers  187.5, 23.2                  236.3, 19.1
TT      gated registers    184.7, 44.0                  236.7, 22.3
TT      SRAMs              195.1, 44.7                  234.9, 14.0
FF      ungated registers  159.1, 23.1                  201.6, 18.1
FF      gated registers    156.8, 38.9                  202.5, 22.4
FF      SRAMs              164.4, 37.2                  199.4, 9.8
======  =================  ===========================  ===========================

In 41 of 43 units every gated branch lies within 15 ps of the unit's
ungated registers at SS; the two others are lane 0's second iteration
(15.3 ps) and lane 2's line buffer (16.7 ps). Every SRAM lies within
14.7 ps of its writers. The grade's tree is about 60 ps longer than
revision B's.
