Savusavu-XTC integration notes
==============================

These notes are for the chip team that places ``xtc`` between the
eye-tracking processor (north) and the frame-buffer controller (south).
Figures come from the routed revision A and its sign-off run (run route-2b
in runs/). Ports and registers are in *Savusavu-XTC interface*.

Outline and pins
----------------

Revision A's die is 583.20 um by 116.64 um, with the core equal to the die.
Signal pins on the north and south edges are on M5, those on the west and east
edges on M4, all on their layers' tracks.

=======================================  ======  ==============================================
Ports                                    Edge    Position
=======================================  ======  ==============================================
``pix_in_*``, ``pix_in_ready``           west    between 35 um and 80 um above the core bottom
``pix_out_*``, ``pix_out_ready``         east    between 35 um and 80 um above the core bottom
``clk``                                  north   middle
``eye_word``, ``eye_valid``              north   west end
``apb_*``, ``rst_n``, ``apb_rst_n``      south   west end
``test_mode``, ``scan_en``, scan ports   south   in a fixed order along the edge
=======================================  ======  ==============================================

Revision B will keep revision A's coordinates. Its south edge rises by six
steps of 8 rows (12.96 um), so the north, west and east pins keep their exact
positions and layers, and the south pins keep their order on the new edge.

Power
-----

The block's supply pins are its M7 straps, 0.544 um wide, with one strap of
each net (VDD and VSS) every 10.8 um. The grid stops at M7, so the chip joins it from M8.
The IR-drop figure below assumes that the chip's M8 straps cross the block
every 21.6 um for each net, with VDD and VSS 10.8 um apart. Each crossing
with an M7 strap of the same net is then a feed point. A coarser M8 pitch
raises the block's share of the drop. The chip's own share must be added,
because the drops of the levels add.

=======================  ===============================================
Figure                   Value (sign-off, typical corner)
=======================  ===============================================
power on the workload    227.4 mW, of which 194.4 mW in the 24 SRAMs
static drop, VDD         1.11% (7.8 mV)
static drop, VSS         1.29% (9.1 mV)
=======================  ===============================================

The SRAM power is the specification's 5 mW per 256x128 and 3 mW per 256x64
macro, and their timing view is typical only, so these figures are
estimates.

Clocks and timing
-----------------

``clk`` has a built tree. At SS its mean insertion delay is 274 ps, and the
port budgets of the specification count from that mean arrival. Chip-level
timing must use the same reference. ``apb_clk`` drives only 88 registers
near the south-west corner, with a mean insertion delay of 77 ps at SS.
The two clocks are asynchronous. Every crossing inside the block is bounded
to one core period and needs nothing at the chip level.

Resets must be held low for at least 16 ``clk`` cycles and 4 ``apb_clk``
cycles (``rst_n``), or 4 ``apb_clk`` cycles and 16 ``clk`` cycles
(``apb_rst_n``). Both are synchronized inside the block.

Test
----

Scan is full, in 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 14 are on ``clk`` (1,473 or 1,474 flip-flops each) and chain 15 on
``apb_clk`` (88 flip-flops). Some chains invert because the ASAP7 scan
flip-flops have only a QN output. The polarity of each chain is printed by
the scan shift check. In shift mode ``test_mode`` and ``scan_en`` are 1 and
both clocks run at 100 MHz from the tester. ``test_mode`` also bypasses both
reset synchronizers.

``scan_en`` and ``test_mode`` may change only while both clocks run at the
tester's 10 ns period, and at least one period before the next rising edge
that captures them. The block's constraints give the paths from these ports
5,423 ps (eight core periods), against the 6,000 ps that the period leaves
after the 40% port budget of the shift mode. The scan shift check asserts
this protocol.
