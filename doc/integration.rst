Savusavu-XTC integration notes
==============================

These notes are for the chip team that places ``xtc`` between the
eye-tracking processor (north) and the frame-buffer controller (south). The
block comes in two revisions from one netlist. Revision A fits the current
chip floorplan. Revision B fits the next one, in which the frame-buffer
controller takes a strip along this block's south edge. Ports and registers
are described in *Savusavu-XTC interface*. Figures come from the release 1.7
sign-off and hand-off runs that the README names.

Outline
-------

Both revisions use one coordinate system, revision A's, in which revision A's
die runs from (0, 0) to (583.20, 116.64) um. Revision B keeps rows, tracks,
power straps and every north, west and east pin exactly where revision A has
them, and cedes the 42 southernmost rows.

=========================  ==========================  ==========================
Item                       Revision A                  Revision B
=========================  ==========================  ==========================
die and core (block)       (0, 0) to (583.20, 116.64)  (0, 11.34) to
                                                       (583.20, 116.64)
size                       583.20 x 116.64 um          583.20 x 105.30 um
area                       68,024 um2                  61,411 um2
utilization at floorplan   57.85%                      64.06%
LEF origin                 die's south-west corner,    die's south-west corner,
                           block point (0, 0)          block point (0, 11.34)
=========================  ==========================  ==========================

Each LEF and GDS describes its own outline from its own south-west corner.
To keep the north, west and east pins in place, revision B's origin goes
11.34 um north of where revision A's origin was, at the same x. The ceded
strip is then the 583.20 x 11.34 um band between revision A's old south edge
and revision B's south edge.

Pins
----

Signal pins on the north and south edges are on M5, those on the west and
east edges on M4, all on their layers' tracks. The tables below are written
from each revision's final DEF by ``scripts/pin_table.py`` (``make
pin-tables``), with positions of
pin centres from that revision's own south-west corner. In revision B the
west and east pins therefore read 11.34 um lower, at the same chip position,
and the south pins keep their x, order and layer on the new edge.

Revision A:

.. include:: pins_xtc.rst

Revision B:

.. include:: pins_xtc_revb.rst

The pin comparison (``make check-pins``) checks this rule on the two final
DEFs: every north, west and east pin has the same name, layer, shape and
position, and every south pin keeps its layer and order on the new edge.

Interfaces and budgets
----------------------

Each budget is the share of the period that the block leaves to the chip
outside it, at the SS corner, with 20 ps of setup uncertainty and 5% of
on-chip variation inside the block. Input budgets are the latest arrival at
the pin, and output budgets the time that the chip needs after the pin, both
counted from the mean arrival of the clock at the block's registers.

=========================================  ===========  ========  ===========
Ports                                      Clock        Edge      Budget
=========================================  ===========  ========  ===========
``pix_in_*`` and ``pix_in_ready``          ``clk``      west      270 ps
``eye_word``, ``eye_valid``                ``clk``      north     305 ps
``pix_out_*`` and ``pix_out_ready``        ``clk``      east      340 ps
``apb_*``                                  ``apb_clk``  south     4.0 ns
scan ports in functional mode              ``clk``      south     40%
every port in shift mode (10 ns)           tester       any       40%
=========================================  ===========  ========  ===========

The chip must time the block's ports from the same reference. With the
Liberty views this means that the clock at the block's pin is the chip's
clock, and the models' arcs already hold the block's own insertion delay.

Clocks
------

``clk`` enters at the middle of the north edge and has a built tree.
``apb_clk`` enters at the west end of the south edge and drives only the 88
registers of the APB side near the south-west corner. The two clocks are
asynchronous, and every crossing inside the block is bounded to one core
period, so the chip needs no constraint between them.

==================================  ===========  ===========
Mean insertion delay at SS          Revision A   Revision B
==================================  ===========  ===========
``clk``                             252 ps       265 ps
``apb_clk``                         69 ps        68 ps
==================================  ===========  ===========

Resets
------

``rst_n`` must be held low for at least 16 ``clk`` cycles and 4 ``apb_clk``
cycles, and ``apb_rst_n`` for at least 4 ``apb_clk`` cycles and 16 ``clk``
cycles. Both are synchronized inside the block.

Power
-----

The block's supply pins are its M7 straps, 0.544 um wide, with one strap of
each net (VDD and VSS) every 10.8 um at the same x in both revisions. The
grid stops at M7, so the chip joins it from M8. The IR-drop figures assume
that the chip's M8 straps cross the block every 21.6 um for each net, VDD at
y = 5.4 um and VSS at y = 16.2 um and every 21.6 um above, in block
coordinates. Each crossing with an M7 strap of the same net is a feed point.
In revision B the VDD crossing at y = 5.4 um lies in the ceded strip, so its
lowest VDD band is fed from above only. A coarser M8 pitch raises the block's
share of the drop, and the chip's own share must be added to it.

========================  ===================  ===================
Figure (typical corner)   Revision A           Revision B
========================  ===================  ===================
power on the workload     227.7 mW             227.2 mW
static drop, worst rail   1.59% (11.1 mV)      1.35% (9.5 mV)
========================  ===================  ===================

Of the power, 194.4 mW is the SRAMs'. That is their Liberty power on the
workload (98.4 mW, typical view) plus the 96 mW that the specification
counts for them (5 mW per 256x128 and 3 mW per 256x64 macro), which the
sign-off command adds to each macro. The IR check used the same sum. Both
rest on the SRAMs' typical-only views and are estimates.

Test
----

Scan is full, in 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 14 are on ``clk`` and chain 15 on ``apb_clk`` (the 88 APB flip-flops).
Some chains invert because the ASAP7 scan flip-flops have only a QN output,
and the scan shift check prints the length and polarity of each. The chains
are stitched by location, so revision B's chains differ from revision A's.
In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
100 MHz from the tester. ``test_mode`` also bypasses both reset
synchronizers.

``scan_en`` and ``test_mode`` may change only while both clocks run at the
tester's 10 ns period, and at least one period before the next rising edge
that captures them. The block's constraints give the paths from these ports
5,423 ps (eight core periods), against the 6,000 ps that the period leaves
after the 40% port budget of the shift mode. The scan shift check asserts
this protocol.

Hand-off views
--------------

``make handoff`` writes the views of both revisions into
``build/xtc/handoff`` and ``build/xtc_revb/handoff``, and reads each back.

======================  ==================================================
View                    Contents
======================  ==================================================
``xtc.gds``             layout, merged with the cells' layouts
``xtc.v``               final netlist
``xtc.lef``             outline, signal pins, M7 supply pins, obstructions
                        on M1 to M7 over the whole block
``xtc_ss.lib``          SS (0.63 V, 100 C), for setup, functional mode
``xtc_ff.lib``          FF, for hold, functional mode
``xtc_shift_ss.lib``,   SS and FF, shift mode at the tester's 10 ns
``xtc_shift_ff.lib``
``xtc_ss.spef``,        parasitics of the routed design, extracted from the
``xtc_ff.spef``         final DEF by OpenRCX as sign-off extracts them.
                        ASAP7 has one set of extraction rules, so both hold
                        the same values.
``xtc_func.sdc``,       the sign-off constraints of each mode in one file,
``xtc_shift.sdc``       with the clocks, budgets, exceptions and their
                        reasons
``xtc_pins.csv``        the pin table
======================  ==================================================

Each Liberty view is written in a session of its own, from its mode's
constraints without driving cells and with the SPEF views, so that a fast
view holds only fast delays. The shift views are written without the mode's
case analysis, because ``scan_en`` and ``test_mode`` would otherwise have no
arcs. Both ports reach registers of both clocks, so their arcs relate to
``clk`` and ``apb_clk``. In its shift run the chip must hold them at 1 by
its own case analysis, as ``xtc_shift.sdc`` does.

The read-back check compares the LEF's size and pins with the DEF, the
Liberty's pins with the netlist's ports, and the SPEF's nets with the
netlist. In the functional views each interface's setup or output delay at
SS and its hold at FF must meet its budget. In the shift views the scan
ports must meet the shift mode's 40% budgets in the same way, and every port
but the two unread address bits must have arcs. Every clock's minimum period
in each model must be at most the period of the model's mode.

====================================  ===========  ===========
Minimum period in the models          Revision A   Revision B
====================================  ===========  ===========
``clk`` at SS                         659.3 ps     674.3 ps
``clk`` at FF                         458.9 ps     458.6 ps
``apb_clk`` at SS                     515.9 ps     481.8 ps
``apb_clk`` at FF                     261.4 ps     246.6 ps
====================================  ===========  ===========

The shift models give the same figures as the functional ones.

Releases and metal revisions
----------------------------

Release 1.3 was metal revision 1 on release 1.2's base layers: ID reads
0x58544302, whose low byte counts the metal revisions, and STATUS gains
INPUT_STALL in bit 1. Release 1.7 lays both revisions out anew from that
function with two repairs (*Savusavu-XTC interface*, Pixel streams and
Kernel writes): ``pix_in_ready`` is low before the first pixel of a line
whose bank the read side still owes, and a KERNEL_WRITE ends without PSLVERR
only once its entry is in the kernel SRAM. The ports, pins, outline, timing
budgets and power pins stay as they are, but every layer of both revisions
changes, so no view of an earlier release may be mixed with release 1.7's.
ID still reads 0x58544302, so a host cannot tell release 1.7 from release
1.3 by ID. A KERNEL_WRITE can take one APB cycle more than before.

Speed grade xtc_revb_fast
-------------------------

``xtc_revb_fast`` is a faster grade for revision B's place in the chip. It
has the function of ``rtl/``, synthesized and laid out anew for ``clk``
at 1.55 GHz, a period of 645.1 ps at SS (0.63 V, 100 C). ``apb_clk`` stays
at 10 ns and the shift mode at the tester's 10 ns. The port budgets keep
their values in ps, and the 40% of the scan ports in functional mode comes
to 258 ps. Every crossing between the two clocks is bounded to one core
period of the grade, 645.1 ps.

The grade's outline is revision B's, 583.20 x 105.30 um with its south edge
at y = 11.34 um in revision A's coordinates, and its LEF origin is at the
same point. Its pins are revision B's in name, layer, shape, position and
order, so revision B's pin table above holds for it too. The grade's
sign-off compares its ports, pins, pin order and outline with revision B's
final layout. Its cells, clock tree and routing are its own, so its GDS,
netlist, parasitics and Liberty views must be taken together and not mixed
with revision B's.

``make handoff-fast`` writes the grade's views into
``build/xtc_revb_fast/handoff``, under the same file names as the
revisions' views (``xtc.gds``, ``xtc.v``, ``xtc.lef``, ``xtc_ss.lib``,
``xtc_ff.lib``, ``xtc_shift_ss.lib``, ``xtc_shift_ff.lib``, ``xtc_ss.spef``,
``xtc_ff.spef``, ``xtc_func.sdc``, ``xtc_shift.sdc`` and ``xtc_pins.csv``).
Its Liberty and SDC views come from its own constraints,
``constraints/xtc_revb_fast_func.sdc`` and
``constraints/xtc_revb_fast_shift.sdc``, which share the interface
constraints of the released modes. The read-back check judges them against
the grade's limits, so the minimum period of ``clk`` in the functional SS
model must be at most 645.1 ps. The insertion delays, minimum periods and
power figures in these notes are those of the two revisions only.

From release 1.5 the grade's clock tree is a new one: the mean insertion
delay of ``clk`` at the registers is about 294 ps at SS in release 1.7
(release 1.5: about 278 ps, release 1.4: about 303 ps), its SRAMs are
clocked ahead of the registers that write them, and
its hold repairs keep 2.5 ps beyond the 8 ps of uncertainty rather than
8 ps. A chip that balanced its tree to an earlier release's grade must take the
insertion delay from release 1.7's Liberty views, and leave for the
block's hold the margin that flat timing needs.

Derivative xtc_revb_wide
------------------------

``xtc_revb_wide`` is a derivative for revision B's place in the chip built
from one fakeram7_256x256 per line-buffer bank: 6 line-buffer SRAMs and the
12 kernel-store 256x64s, 18 in all. Its function at every port and register
is that of ``rtl/``, and ``clk`` runs at the released 677.9 ps at SS with the
released port budgets. Each output line leaves four cycles later than in
the released design, counted from the line's last input pixel (the
interface description, Pixel streams). Throughput and the latency from the
first line-buffer read stand.

Its outline, LEF origin and pins are revision B's in name, layer, shape,
position and order, so revision B's pin table above holds for it too, and
its sign-off compares ports, pins, pin order and outline with revision B's
final layout. Its cells, clock tree and routing are its own, so its views
must be taken together. ``make handoff-wide`` writes them into
``build/xtc_revb_wide/handoff`` under the revisions' file names, from its
own constraints (``constraints/xtc_revb_wide_func.sdc`` and
``constraints/xtc_revb_wide_shift.sdc``). The minimum period of ``clk`` in
its functional SS model is 660.9 ps. Its mean insertion delay of ``clk`` at
the registers is about 293 ps at SS, and its hold repairs keep 2.5 ps beyond
the 8 ps of uncertainty, as the grade's do. The static IR figures count
10 mW for each 256x256 and 3 mW for each 256x64, 96 mW in all as for the
revisions.

What integration must honour
----------------------------

- The feed points assume the M8 crossings given under Power. Other crossings
  need a new IR run of the block.
- The LEF obstructs M1 to M7 over the whole block, so chip routing may cross
  it on M8 and above only.
- The port budgets assume the clock reference above. The block's own
  insertion delay is in the Liberty views.
- The Liberty views hold clock-to-output delays without on-chip variation,
  so a late arc reads the block's own late arrival divided by its 5% late
  derate (about 22 ps less on a pixel output at SS). The chip must derate
  the block's arcs as it derates a cell's, or its outputs read that much
  early.
- The shift models leave ``scan_en`` and ``test_mode`` free, so that they
  have arcs. The chip's shift run must hold both at 1, as ``xtc_shift.sdc``
  does.
- Figures that involve the SRAMs rest on their typical-only timing and power
  views and are estimates.
