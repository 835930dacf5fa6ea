Savusavu-XTC specification
==========================

Savusavu-XTC removes view crosstalk in an eye-tracked autostereoscopic 4K
monitor. The host renders eight views side by side on every line. For each
output subpixel the block picks a source view, a source column and a lens
phase, reads the codes of all eight views at that column, and solves the
five-tap leakage system around the subpixel's own view by a fixed number of
projected-Jacobi iterations. It accepts and delivers one pixel per cycle at
1.475 GHz in ASAP7. The block is one flat level, ``xtc``, in a 5:1 outline
between the eye-tracking processor (north) and the frame-buffer controller
(south).

Ports, registers and the outcome of every conflict are in the interface
description (*Savusavu-XTC interface*). This document gives the function,
the number formats, the structure and the physical plan.

Function
--------

Lines and columns
~~~~~~~~~~~~~~~~~

``COLUMNS`` (C, 12 to 480, 480 for the panel) is the number of source columns
per view. An input line has 8C pixels. Input column i belongs to view i / C at
source column i mod C. An output line also has 8C pixels, and output line N is
computed from input line N alone. Output pixel x (0 to 8C - 1) reads source
column s = x / 8 (integer division), so the source column never moves back and
advances by at most one per pixel.

A pixel is three 10-bit codes, {red, green, blue} from bit 29 down. Each color
is handled by its own lane with its own tables and kernels. Color index c is 0
for red, 1 for green and 2 for blue.

View mapper
~~~~~~~~~~~

The lens phase is a 20-bit unsigned fraction of one lens period. For output
line N, with the values that line latched at its first input pixel (see
*Line metadata*), subpixel (x, c) gets

.. code-block:: text

   acc(x, c) = (PHASE_ORIGIN + R_N + (3x + c) * PHASE_STEP + (e << 10)) mod 2^20
   view      = acc[19:17]
   phase     = acc[16:13]

where e is the 10-bit eye offset. The row term R_N is 0 for a line whose first
input pixel carries ``pix_in_sof`` and for the first line after a core reset,
and R_(N-1) + ROW_STEP (mod 2^20) otherwise, with ROW_STEP as latched by line
N. ROW_STEP therefore sets the slant and PHASE_STEP the lens pitch in
subpixels.

Example: PHASE_ORIGIN = 0, R = 0x01000, PHASE_STEP = 0x0AAAB, e = 0x080 and
subpixel (x = 2, c = 1). Then 3x + c = 7, 7 * 0x0AAAB = 0x4AAAD, and
acc = 0x01000 + 0x4AAAD + 0x20000 = 0x6BAAD. The view is 0x6BAAD >> 17 = 3 and
the phase is (0x6BAAD >> 13) & 15 = 5. The subpixel reads source column 0.

Degamma and regamma
~~~~~~~~~~~~~~~~~~~

Both are piecewise linear with 16 segments, from a table per color and
direction. A degamma entry holds a 12-bit base and an 8-bit slope in
sixteenths of a linear step per code. A regamma entry holds a 10-bit base and
an 8-bit slope in 1/64 of a code per linear step.

.. code-block:: text

   degamma(k) = min(4095, dbase[k[9:6]] + ((dslope[k[9:6]] * k[5:0]) >> 4))
   regamma(l) = min(1023, rbase[l[11:8]] + ((rslope[l[11:8]] * l[7:0]) >> 6))

After a core reset every degamma entry j is (base 256j, slope 64) and every
regamma entry j is (base 64j, slope 16), so that regamma(degamma(k)) = k.

Leakage kernel
~~~~~~~~~~~~~~

A kernel entry is indexed by {eye bin, lens phase} (6 + 4 bits) and holds
five taps t[-2] to t[+2] for the view offsets -2 to +2, a step s and a clip
gain g. All seven are unsigned 8-bit values in units of 1/128, so 128 is 1.0.
The main tap t[0] is typically 100 to 128 and the step about 128 * 128 / t[0].

Projected-Jacobi iterations
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For subpixel (x, c) with view v, the lane reads the c-codes of all eight views
at source column s and forms the target vector in view offsets:

.. code-block:: text

   T[o] = degamma(code of view (v + o) mod 8 at column s),   o = 0 .. 7

Offsets are taken mod 8, so offset -1 is 7 and -2 is 6. The estimate starts as
L0 = T. ITERATIONS (K) iterations follow. Iteration k updates the offsets in
U(k) from L(k-1) and copies the others:

.. code-block:: text

   U(K)   = {0}
   U(K-1) = {-2, -1, 0, 1, 2}
   U(k)   = all eight offsets, for k <= K - 2

because the last iteration reads offsets -2 to +2, and the one before reads
-4 to +4, which is the whole ring. The number of updates per lane is 6, 14, 22
and 30 for K = 2, 3, 4 and 5.

Every update of offset o computes, with sat14 saturating to the 14-bit signed
range [-8192, 8191], clamp to [0, 4095], and >> an arithmetic shift that
rounds toward minus infinity:

.. code-block:: text

   P  = sum over d = -2 .. 2 of t[d] * L(k-1)[o + d]      (23-bit unsigned)
   e  = sat14(T[o] - (P >> 7))                             (error)
   u  = sat14((s * e) >> 7)                                (correction)

An offset other than 0 takes L(k)[o] = clamp(L(k-1)[o] + u).

Offset 0 carries the clipped residual from the previous subpixel of the same
color in the same line. Each iteration has its own residual r(k), 14-bit
signed, cleared to 0 before the first subpixel of every line:

.. code-block:: text

   u0   = sat14((g * u) >> 7)          (clip gain applied ahead of the loop)
   a    = sat14(L(k-1)[0] + u0)
   sum  = sat14(a + r(k))              (r(k) from the previous subpixel)
   L(k)[0] = clamp(sum)
   r(k) = sum - L(k)[0]                (kept for the next subpixel)

The clip gain scales the correction before the residual is added, and the
residual itself is carried unscaled. Every product is therefore known ahead
of the one-cycle loop, which holds only the 14-bit add, the saturation, the
clamp and the select of the new residual. r(k) lies in [-8192, 4096].

The output code of the subpixel is regamma(L(K)[0]).

Worked example. Take K = 2, identity tables, a kernel of t = (8, 16, 112, 16,
8), s = 146, g = 128, residual 0, and the codes of views 0 to 7 at the column
equal to 100, 100, 100, 400, 100, 100, 100, 100 for a subpixel of view 3.
Then T = (1600, 400, 400, 400, 400, 400, 400, 400) in offsets 0 to 7.
Iteration 1 updates offsets -2 to 2. For offset 0,
P = 8*400 + 16*400 + 112*1600 + 16*400 + 8*400 = 198400, P >> 7 = 1550,
e = 50, u = (146 * 50) >> 7 = 57, u0 = 57, a = 1657, sum = 1657, so
L1[0] = 1657 and r = 0. For offset 1, P = 8*400 + 16*1600 + 112*400 + 16*400 +
8*400 = 83200, P >> 7 = 650, e = -250, u = (146 * -250) >> 7 = -286 (floor of
-285.2), so L1[1] = 114; offset -1 gives the same. Offsets 2 and -2 see
(1600, 400, 400, 400, 400) from offset 0 outward, so P = 73600, P >> 7 = 575,
e = -175, u = -200 and L1[2] = L1[-2] = 200. Iteration 2 updates offset 0
from L1 = (1657, 114, 200, ., ., ., 200, 114):
P = 8*200 + 16*114 + 112*1657 + 16*114 + 8*200 = 192432, P >> 7 = 1503,
e = 97, u = 110, L2[0] = 1767, and the output code is regamma(1767) =
384 + ((16 * 231) >> 6) = 441. The residual stays 0 because nothing was
clipped. The reference model prints this
case in its self-test.

Line metadata
~~~~~~~~~~~~~

The input side latches, at the first pixel of every input line, the values
that the whole output line uses: COLUMNS, PHASE_ORIGIN, PHASE_STEP, ROW_STEP,
the eye bin and eye offset, and whether the pixel carries ``pix_in_sof``. The
eye register is updated by every accepted eye word, and a word accepted in the
same cycle as the line's first pixel counts. So a word accepted up to and
including the cycle in which the first pixel of input line N is accepted
applies to all of output line N, a later one to line N + 1, and of several
words the last one wins.

Output markers follow the line: ``pix_out_sof`` is set on output pixel 0 of a
line whose first input pixel carried ``pix_in_sof``, and ``pix_out_eol`` on
output pixel 8C - 1 of every line. The input side ends a line after 8C pixels
whatever ``pix_in_eol`` says, and sets STATUS.FRAMING_ERROR when
``pix_in_eol`` is not exactly on pixel 8C - 1 or ``pix_in_sof`` is set on a
pixel other than the first of a line.

Number formats
~~~~~~~~~~~~~~

=========================  ==========================  ===================
Quantity                   Format                      Range
=========================  ==========================  ===================
code                       10-bit unsigned             0 to 1023
linear value, T, L         12-bit unsigned             0 to 4095
tap, step, clip gain       8-bit unsigned, 1/128       0 to 1.992
error e, correction u, a   14-bit signed               -8192 to 8191
residual r                 14-bit signed               -8192 to 4096
lens phase accumulator     20-bit unsigned fraction    0 to 1 - 2^-20
eye offset                 10-bit period fraction
=========================  ==========================  ===================

Structure
---------

Units
~~~~~

=========================  =========  ==================================================
Unit                       Instances  Contents
=========================  =========  ==================================================
``xtc_input``              1          input pin register, column and line counters, bank
                                      control, line metadata, eye register,
                                      ``pix_in_ready``
``xtc_view_mapper``        1          read-side start logic, credits, phase
                                      accumulator, kernel write slots
``xtc_lane``               3          one color: window, degamma, rotation, iterations,
                                      regamma, tables, kernel staging
``xtc_line_buffer``        3          four 256x128 SRAMs, word packing, read and write
``xtc_kernel_store``       3          four 256x64 SRAMs, pixel reads, kernel writes
``xtc_jacobi_iteration``   3K         one iteration, with the residual loop at offset 0
``xtc_output``             1          credit FIFO with bypass, output register
``xtc_registers``          1          configuration, ID, STATUS flags, APB handshake core
                                      side, register write bus to the lanes
``xtc_apb``                1          APB3 slave in the APB clock domain
wrappers                              ``xtc_sram_256x128``, ``xtc_sram_256x64``,
                                      ``xtc_clock_gate``, ``xtc_synchronizer``
=========================  =========  ==================================================

The STATUS flags are kept in ``xtc_registers``, which takes ``pix_in_valid``
from the port and ``pix_in_ready`` from ``xtc_input``. The resets of the two
units are registered copies of the west trunk, so they mark the same cycles.
``pix_in_ready`` is still low in the first cycle after a core reset, and
INPUT_STALL is masked in that cycle by a register of its own that holds the
core reset delayed by one cycle. The flag and that register are plain
single-bit registers on the ungated clock.

The low byte of ID counts the block's metal revisions. It is 0x02 since the
first metal revision, which added INPUT_STALL.

ITERATIONS is the parameter of the top, accepted from 2 to 5. Throughput does
not depend on it. Its value is set from the cell count of the first synthesis
(runs/).

Memories
~~~~~~~~

================  ===============  =====  ==========================================
Memory            Macro            Count  Organization
================  ===============  =====  ==========================================
line buffer       fakeram_256x128  12     per color two banks of two SRAMs
kernel store      fakeram_256x64   12     per color one SRAM per quarter of the
                                          eye bins
================  ===============  =====  ==========================================

The macros have one port and no write mask, so whole words are written.

Line buffer. Input line N goes to bank N mod 2, counting lines from the core
reset. In a bank, SRAM 0 holds views 0 to 3 and SRAM 1 views 4 to 7. Word w of
a view holds source columns 12w to 12w + 11, column 12w + j in bits
10j + 9 to 10j, with bits 127 to 120 zero. The address is {view[1:0],
w[5:0]}, so a view takes 40 words at C = 480. The last word of a view is
written with the columns it has when C is not a multiple of 12. A lane writes
one word every twelve cycles at most.

Kernel store. The SRAM of quarter eye_bin[5:4] holds the entry at address
{eye_bin[3:0], phase[3:0]}. The word is t[-2] in bits 7:0, then t[-1], t[0],
t[+1], t[+2], s and g up to bit 55. Bits 63 to 56 are written as zero.

Read side
~~~~~~~~~

The read side starts line N only after the whole of input line N has been
written. Each lane keeps a window of two words for each of the eight views:
the word that holds the current source column and the next one, fetched ahead.
Splitting the views across the two SRAMs of a bank lets the window load one
word of all eight views in four cycles. At a line start the first words are
loaded into the slots of the next word while the last pixels of the previous
line still use the current ones, so line and frame turnarounds cost no cycle.

A bank is handed to the next input line as soon as the window has fetched the
last word of its line, which at C = 480 is about 190 cycles before that line's
last output pixel. ``pix_in_ready`` is low only while the next input line
would need a bank whose words are still to be fetched, so lines sent back to
back never wait. The input unit counts columns and views as pixels are
accepted, so at a line's last pixel it already knows whether the next line's
bank is free, and ``pix_in_ready`` is low before that line's first pixel is
offered. A waiting line therefore has none of its pixels taken, and the
settings, eye word and framing check of its first pixel belong to the cycle
in which that pixel is accepted and the one after it. Every cycle in which the source is held back anyway
(``pix_in_valid`` high and ``pix_in_ready`` low) sets STATUS.INPUT_STALL,
except during a core reset and in the first cycle after it.

The read side starts a pixel only when it holds a credit of the output FIFO
(48 entries). A credit returns when a pixel leaves the FIFO. The credit loop
is the start decision, the transport to the lanes, the pipeline, the output
FIFO and the credit's way back west, about 41 cycles at K = 5, so a ready that
stays high never costs a cycle. The FIFO is bypassed when it is empty.

Kernel writes
~~~~~~~~~~~~~

A kernel entry is staged in the lane by two register writes and committed by
a third (interface, *Kernel writes*). The read-side start logic carries the
commit to the lane in a pixel slot, where it reaches the kernel SRAMs in the
same cycle as that slot's kernel read. Every pixel of a line reads the SRAM of
the line's eye quarter. A commit to another quarter takes the next slot. A
commit to the quarter in use takes the next slot in which no pixel is started,
and when none comes within 16 cycles the start logic withholds one pixel from
all three lanes and uses that slot. The output then loses one cycle. Pixels
started before the commit's slot use the old entry, and every later one the
new entry.

The register unit answers a commit only in the cycle in which the lane
writes it into the SRAM, four edges after the slot: the west commit stage,
the lane's two transport stages and the lane's commit register. It follows
the commit through four registers of its own, which the core reset clears at
the same edges as those stages, since both reset leaves hang at the same
depth of the reset tree. A reset that drops the commit on its way therefore
drops the answer as well, and the access ends with PSLVERR. Because the
kernel SRAMs keep their contents over a core reset, an answer sent any
earlier could report an entry that was never written.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The pipeline has no backpressure inside. Its fixed part is 12 cycles and each
iteration takes 5.

============================================================  ======
Stage                                                         Cycles
============================================================  ======
SRAM read, address to registered data                         2
window fill at a line start (last of eight words)             3
window select with rotation to the subpixel's view            1
degamma                                                       2
iterations                                                    5K
regamma                                                       2
transport to the east edge, ending in the output register     2
============================================================  ======

The latency from the first line-buffer read of a line to its first pixel at
the pins, with the FIFO empty and ``pix_out_ready`` high, is 12 + 5K cycles.
The limit is 35 at four iterations and moves by six per iteration, so it is
11 + 6K. The design keeps 12 + 5K <= 11 + 6K for every K >= 1:

===  =========  =====
K    latency    limit
===  =========  =====
2    22         23
3    27         29
4    32         35
5    37         41
===  =========  =====

Inside an iteration, the five cycles form the tap products, the sum and
error, the step product, the clip-gain product with the offset-0 sum (or the
clamp for other offsets), and the residual loop. All three lanes have the
same latency.

Clocks, resets and modes
------------------------

==========  ===========  ======================================  ==============================
Clock       Port         Period                                  Used by
==========  ===========  ======================================  ==============================
core        ``clk``      0.6779 ns (1.475 GHz) or slower in      everything but the APB slave
                         func, 10 ns in shift
APB         ``apb_clk``  10 ns, asynchronous to ``clk``          APB slave and its handshake
==========  ===========  ======================================  ==============================

Resets. ``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain.
Both are active low and asynchronous at the pins. Each is synchronized by two
flip-flops in its own domain and then applied synchronously through a
registered tree, because no ASAP7 scan flip-flop has an asynchronous reset.
The tree has two register levels, because one cannot cross the die in a
cycle, so the reset acts 4 cycles after the pin falls and leaves the
registers 4 cycles after it rises. Every clock gate
whose registers have a reset also opens while the reset is applied. Datapath
registers behind a valid bit have no reset. In test mode the synchronizers are
bypassed and the pins drive the trees directly.

======================  ====================================================  =================================
Reset                   What it does                                          What the other domain sees
======================  ====================================================  =================================
``rst_n`` alone         Clears every valid, the banks, the line and row       APB accesses end with PSLVERR = 1
                        counters, the credits, the FIFO and the output        from the APB cycle in which the
                        register, resets the configuration registers and      APB side sees the core in reset
                        tables, leaves the staged kernel entry undefined      until the core leaves it. None is
                        and drops a kernel commit still in progress, and      lost or replayed.
                        holds ``pix_in_ready`` and ``pix_out_valid`` low.
                        Kernel SRAM contents are kept.
``apb_rst_n`` alone     Resets the APB slave. ``apb_pready`` is low while     The core ignores requests; pixel
                        it lasts. An access in progress is dropped, and a     traffic and configuration go on.
                        write in progress may or may not take effect.
======================  ====================================================  =================================

A reset never clears a toggle against the other side. While either side is in
reset, each side loads its reference from the other side's synchronized
toggle, so no access is replayed or invented when either reset ends. A side
clears its own toggle only once the other side is known to follow it, which
keeps four-state simulation free of X without a visible change. An access may
start in the first APB cycle after either reset ends. After an APB reset it is
carried out normally. After a core reset the APB side still sees the core in
reset for up to 4 APB cycles beyond the end of ``rst_n`` with ``clk`` at its
full rate, and at any rate up to 4 APB cycles after the sixth ``clk`` edge
after ``rst_n`` rises (its synchronizer). An access that starts in that time
ends with PSLVERR like any other access that meets the core in reset.

Minimum reset length. ``rst_n`` must be low for at least 16 ``clk`` cycles and
4 ``apb_clk`` cycles, which covers the synchronizer and tree (8 cycles), one
cycle to clear the pipeline, and the APB side seeing the core in reset (3 APB
cycles). ``apb_rst_n`` must be low for at least 4 ``apb_clk`` cycles and 16
``clk`` cycles, which covers its own synchronizer and the core seeing it.

Modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are
1 and the tester drives ``clk`` and ``apb_clk`` at 100 MHz. Scan is full, in
16 chains stitched by placement, with ``scan_in[i]`` and ``scan_out[i]`` at
the ends of chain i: chains 0 to 14 on ``clk`` (1,479 or 1,480 flip-flops
each, spare flip-flops included) and chain 15 on ``apb_clk`` (88). No chain crosses a clock domain or ends on a
synchronizer's first stage. Every clock gate is an ``xtc_clock_gate`` around
an ASAP7 ICG with ``scan_en`` on its test enable. The RTL declares the scan
ports and ties ``scan_out`` low. Gating is by pipeline valid, by window
refill and by register write.

Crossings. An APB access becomes a toggle request through a two-flop
synchronizer, with address and data held. The core answers with a toggle
acknowledge and held read data. Each domain's reset state is passed to the
other through a two-flop synchronizer. Every crossing path is bounded by
set_max_delay of one core period.

Physical plan
-------------

Outline. Utilization is standard cells, taps and macros over the core area.
The 24 macros take 25,281 um2. Revision A's core is sized from the
synthesized cell area at 58% and a 5:1 aspect. Its height is a whole number
of 8-row steps (2.16 um), where the 0.270 um rows and the 0.048 um M4 tracks
of the SRAM pins meet, and its width a multiple of 0.432 um, where the sites
meet the M5 tracks. At two iterations the synthesized cells took 13,836 um2
and the taps 332 um2, which with the SRAMs gave a core of 583.20 um by
116.64 um (54 steps) at 57.99%. That outline is now fixed, and the netlist
of the first sign-off run fills it to 57.85% (cells 13,741 um2, taps 332 um2
and SRAMs 25,281 um2, 39,354 um2 in all).

Revision B. The south neighbour takes a strip along the south edge, sized to
raise utilization to 64%. With revision A's figures the core may then hold at
most 39,354 / 0.64 = 61,491 um2, so revision B cedes the 42 southernmost rows
(11.34 um). Its core is 583.20 um by 105.30 um (61,411 um2) and runs from
y = 11.34 um to 116.64 um in revision A's coordinates. The shorter rows need
fewer taps (319 um2), which gives 64.06%. Rows, row orientation and tracks
keep revision A's grid from y = 0, so that the north, west and east pins stay
exactly in place and the south pins keep their order and layers on the new
edge. The kept grid puts an M4 track at 11.340 um and an M6 track at
11.344 um, right on the new edge, so the first track of each layer is the
first one at least half a wire width inside it. The kernel SRAMs move up to
the next 8-row step (y = 12.96 um), where their M4 pins meet the kept tracks.
That leaves six rows under them, and the 1 um tap halo takes rows 44 to 47
of these, so two rows (42 and 43) remain below the SRAMs. The strip widths
follow from the shorter height, and the SRAM columns move with them.

Macros. ASAP7 is a FinFET process, so a macro may be placed only R0, R180, MX
or MY. The SRAM pins lie on M4 along one vertical edge, so they face east or
west. Each lane places its four line-buffer SRAMs (84 um tall) in pairs
against the north edge, each pair facing a shared pin channel, and its four
kernel SRAMs (42 um tall) against the south edge in the same way. The 84 um
and 42 um columns do not share an x range. The window and degamma sit under
the line-buffer columns, the iterations follow in the columns between and
above the kernel SRAMs, and only the transport buses run east-west.

Pins. The pixel input is on the west edge and the pixel output on the east
edge, both between 35 um and 80 um above revision A's core bottom so that
they stay inside the band that both revisions keep. The eye word and
``clk`` are on the north edge, and APB, resets and scan on the south edge in
a fixed order.

Clock tree. ``clk`` enters at the middle of the north edge. SRAM clock pins are
taken off the tree while it is built and hung on the register tree afterwards,
so that the SRAMs and their registers are clocked alike.

Spare cells. From release 1.2 the base layers hold 24 islands of spare cells
for changes of the function that are laid out on metal only. Each island has
four scan flip-flops, two each of INVx2, BUFx2, NAND2x1, NOR2x1, AND2x2,
OR2x2, AO21x1 and AOI22x1, one OAI21x1, one XOR2x2 (all LVT) and a TIELOx1
that ties every input low. Outputs stay open. That is 552 cells and 77 um2,
or 0.12 points of utilization. The islands are placed as fixed cells after
the SRAMs and before global placement, so that the logic settles round them.
Each lane has six. Along the line buffers, one sits in the middle of the
cells south of them and one half way up each of the two wide channels
between them. Along the kernel SRAMs, one sits in each of their two wide
channels, 12 um below their top, and one north of them, 70% of the way to
the north edge and half way between the line buffers and the next lane. Each
strip has three, on its centre line: one level with the pixel pins of its
edge and one half way to each end. The west one by the pins lies within 5 um
of the input unit's ``pix_in_ready`` and registered valid, whose outputs
are weak and cannot carry a long branch. With these sites no logic cell lies
more than 50 um from an island in either revision. Spare cells carry names
``spare_<island>_<kind><n>`` and are under dont_touch, so that repair leaves
them alone. The flip-flops are clocked straight from ``clk``, so they become
sinks of the ungated register tree, and scan stitching puts them into the
chains by location. The 96 spare flip-flops make the 15 core chains 1,479 or
1,480 long (22,195 flip-flops) beside the APB chain of 88.

Metal revisions. A metal revision is a gate-level patch on the base's final
layout. Each gate of the patch takes the nearest free spare cell of its kind
to the logic that it joins, within 60 um, and only the nets whose pins change
are routed again, on M2 to M5, so the changed masks are M1 to M5 and V1 to
V4 at most. Metal revision 1 (release 1.3) carried the ID 0x58544302 and
STATUS.INPUT_STALL in 9 gates and 2 flip-flops on release 1.2's base layers.
From release 1.7 both revisions are laid out anew from ``rtl/``, which holds
that function, so the metal stage, its patch and the base-layer checksums are
no longer part of the build. They run at commit 39174d7.

Closure. Every routed stage is timed on an extraction of its DEF that equals
sign-off's, with each gate input timed alone as sign-off times it. After
detailed routing an ECO repairs setup at SS with 5 ps and hold at FF with
8 ps in hand, beyond the 20 ps and 8 ps of uncertainty. The 8 ps of hold
cover the 4 to 6 ps by which flat chip timing can read hold inside a block
worse than the block alone.

Speed grade. The grade ``xtc_revb_fast`` runs ``clk`` at 645.1 ps
(1.55 GHz) at SS, with every other requirement as above. It takes revision
B's slot, so it keeps revision B's outline and every pin of revision B in
place and layer. Its function is that of ``rtl/`` (metal revision 1), now
synthesized at its own period in every layer, to LVT and RVT cells only.
Its floorplan differs from revision B's in three ways. Each lane's
iterations, degamma, tables and kernel-store logic are held through global
placement to an L-shaped region east of the lane's line buffers and north
of its kernel SRAMs, while the window and the line buffer's own logic take
the rows south of the line buffers and the line buffers' wide channels keep
only repeaters and the spare islands. The tree is built with a skew limit
of 54 ps, and early gated branches are then padded to their unit's ungated
registers, so that launch and capture within one unit lie within about
15 ps at SS. The tree builder counts its reserve for what cells,
legalizing and routing add (46 ps on the grade's placement) into that
limit, so a limit under the reserve leaves it no room and it balances as
tightly as it can, with about 40% more buffers.
After uncertainty and setup, the ports keep about 330 ps (west), 295 ps
(north) and 285 ps (east, from the mean clock arrival).

The grade's area and power. From release 1.5 the grade spends cells only
where a path needs them.

* SRAM clocks lead their writers. Every SRAM input asks 50 ps of hold, and
  at FF an SDFHx1 gives QN 45 ps after its clock. With 8 ps of uncertainty
  and the 2.5 ps guard band below, a write path straight from a flip-flop
  needs its SRAM clocked 15.5 ps before that flip-flop, and the earliest
  writer of an SRAM leads the writers' mean by up to about 9 ps at FF, so
  about 25 ps at FF is needed. Each SRAM is therefore clocked 75 ps ahead of
  its writers' mean at SS. Clock buffers at FF run at 0.57 to 0.63 of their
  SS delay, so that gives about 40 to 45 ps at FF, read from the tree before
  the hold repair. The write side keeps at least 20 ps of setup slack at SS,
  which bounds the offset of an SRAM whose writes are slow. The read side
  gains the offset, and its hold, behind 218 ps of read delay, is not at
  risk. The SRAM's own clock buffer is hung from the nearest tree buffer
  whose input comes early enough. A buffer more than 30 um away gets a tap
  buffer at the tree that drives the long wire, so that the wire's delay,
  which does not scale with the corner, stays off the SRAM pin's edge.
* Scan chains follow the tree. The chains are stitched again after the
  tree, in the same 16 chains, slabs, pins and lengths. Each slab is ordered
  by clock leaf, latest first, and a hop may run from a leaf to one at most
  3 ps later at SS. In shift mode at FF a hop has no logic, so a hop whose
  capturing flip-flop is clocked later than its launching one needs a hold
  buffer.
* Hold cells. Hold is repaired after setup at the tree, after global
  routing and in the post-route ECO, with HB1xp67 to HB4xp67 in RVT allowed
  for that repair alone (about 34 to 48 ps each at FF, against 13 to 19 ps
  for BUFx2).
* Guard band. The grade's hold repairs aim 2.5 ps beyond the 8 ps of
  uncertainty. On release 1.4's layout, the grade's timer correlation found
  the flow's timer at most 0.52 ps more optimistic on hold than sign-off
  (on an input port's path; 0.02 ps on paths between registers and
  SRAMs), and the ECO's hold fell 1.9 ps from its estimate to the routed
  and extracted layout (8.7 to 6.8 ps). 0.52 ps and 1.9 ps make 2.42 ps.
* Threshold voltage. Synthesis maps to LVT and RVT. Each setup repair from
  placement on may swap to SLVT the cells of paths below its target, and the
  post-route ECO returns to LVT every SLVT cell off the clock tree whose
  paths keep 14.5 ps of setup: the grade's 10 ps at sign-off, the 2.3 ps
  by which the flow's timer read a port path better than sign-off, and the
  2.1 ps that setup fell from the ECO's estimate (13.0 ps) to the routed and
  extracted layout (10.9 ps) in the attempt that first used the 54 ps tree.

Cells that the flow never uses:

======================  ======================================================
Cells                   Reason
======================  ======================================================
``DFFHQx4``,            no scan twin, and every flip-flop becomes a scan
``DFFLQx4``             flip-flop after the floorplan
``*x1p*``               thin cells whose pins the router reaches badly, barred
                        as the kit's flow bars them
``*xp*``                cells below unit drive, barred for the same reason;
                        the grade frees HB1xp67 to HB4xp67 in RVT for its hold
                        repairs, after its first routed attempt placed them
                        with no router violation
``SDF*`` (synthesis)    the scan flip-flops go in after the floorplan
``*_SL`` (the grade's   SLVT only where a setup repair needs it
synthesis)
======================  ======================================================

Power. Standard-cell rails on M1 and M2 join M5 vertical, M6 horizontal and
M7 vertical straps. The M7 straps are the block's power pins. The SRAMs get a
macro grid of their own from M5. Static drop must stay within 3% per rail at
the typical corner, counting 5 mW per 256x128 and 3 mW per 256x64 SRAM
(96 mW in all) on top of the workload's power.

In revision B the chip's VDD strap at y = 5.4 um lies in the ceded strip, so
the VDD straps from the new edge up to y = 27.0 um are fed from above only,
over 15.66 um. A strap fed at one end drops about L^2/2 against S^2/8 for a
span S fed at both ends, so the drop there is about 2.1 times that of
revision A's 21.6 um spans.

Timing budget at SS
~~~~~~~~~~~~~~~~~~~

====================================  =========================================================
Path                                  Plan
====================================  =========================================================
residual loop                         about 11 gates inside 678 ps, with OCV, uncertainty and
                                      a scan flip-flop
SRAM clock to output (typical view)   bank mux only, then a register
``pix_in``, 270 ps                    first register next to the west pins
``eye_*``, 305 ps                     register next to its north pins
``pix_out``, 340 ps                   driven straight from the output register
``pix_out_ready``, 340 ps             output register enable and FIFO skid select
transport                             a register stage at least every 200 um
APB, 4 ns each way at 10 ns           no concern
====================================  =========================================================

Figures that involve the SRAMs rest on their typical-only view and are
estimates.

Derivative with wide line-buffer SRAMs
--------------------------------------

The derivative ``xtc_revb_wide`` takes revision B's slot (outline, pins and
die area) and release 1.3's function, and builds each line-buffer bank from
one fakeram7_256x256 instead of two 256x128s. A lane then has two line-buffer
macros instead of four, and the block 18 SRAMs instead of 24. Its clock is
``clk`` at 677.9 ps. The units below change, as files of their own under
``rtl/wide/`` with the released module names and ports, which its file list
picks in place of the released ones. Every other file is rtl/'s.

==========================  ================================================
File                        Change
==========================  ================================================
``xtc_line_buffer.sv``      one 256x256 per bank, stores by read-modify-write
``xtc_sram_256x256.sv``     wrapper of the fakeram7_256x256 macro
``xtc_input.sv``            ``line_written`` four cycles later
==========================  ================================================

Organization
~~~~~~~~~~~~

Bank b of a lane is one 256x256 macro. Word {view[1:0], w[5:0]} holds word w
of view view[1:0] in bits 119 to 0 and word w of view view[1:0] + 4 in bits
247 to 128, with bits 127 to 120 and 255 to 248 zero. Within each half, the
columns sit as in the released memories. A fetch reads both halves in one
access, so the fetch schedule, the read latency and the bank select are
unchanged.

Store path
~~~~~~~~~~

The macro has no write mask, so a store must leave the other half of its word
as it was. A store is therefore a read of the word followed, in the next
cycle, by a write of the new half together with the other half as read. The
read data goes straight back into the write data of the same macro, through a
select on the stored half. Each half then changes only when its own view is
stored, exactly as with two 256x128s, and the memory contents after every
store (short words and malformed lines included) equal the released design's.

Stores leave the packer as in the released design, at most one a cycle. The
store path has two stages:

* the write stage, which holds the store whose read was made in the cycle
  before, with its bank, half, address and packed word, and
* the waiting stage, which holds one store that arrived while the write stage
  was busy.

A store is read in the cycle it leaves the packer if nothing waits and no
write is due, from the waiting stage otherwise, and written in the next cycle.
Since C is at least 12, two stores only come back to back when C mod 12 = 1,
where a view's one-column last word follows its previous word in the next
cycle. The path holds both and drains them in four cycles:

=======  ===================  =====================
Cycle    first store          second store
=======  ===================  =====================
s        read                 packed
s + 1    write                waits
s + 2                         read
s + 3                         write
=======  ===================  =====================

The next store comes twelve cycles after the second at the earliest, so two
stages are enough.
An assertion in the line buffer checks that a store never arrives while one
waits and the write stage is busy.

Reset. A core reset stops new stores at once, as it stops the packer, but
the store path finishes every store that had left the packer before the
reset. Those reads and writes go ahead during reset, which takes at most four
cycles, so the memory contents equal the released design's for a reset in
any cycle. The path is then cleared from the fifth cycle of reset, which the
minimum reset length of 16 cycles leaves room for. The clear waits for four
reset cycles in a row, counted by a shift register of the reset, which needs
no reset of its own, so the path also leaves an unknown start state.

Hand-over
~~~~~~~~~

The read side starts a line after ``line_written``, which the input unit
raises a fixed delay after it took the line's last pixel. In the released
design the delay is three cycles, and a bank's first fetch reaches the macro
two edges after the line's last write. At C = 13, with the view's last two
columns taken in cycles t - 1 and t, the last two stores are written at the
ends of t + 5 and t + 6 and the first fetch at the end of t + 8. The released
comment in the input unit spoke of four cycles, and the trace of the released
design in the derivative's directed tests shows the two edges, so the comment
now says two.

With a read and a write per store, the last write of the derivative falls at
the end of t + 8, on the fetch. The input unit's delay therefore grows by the
store path's worst case, four cycles, to seven: the first fetch comes at the
end of t + 12, four edges after the last write. The line buffer keeps its
assertion that a store access and a fetch never meet in one macro, and the
directed tests drive the back-to-back case against the hand-over.

Each line starts four cycles later than in the released design. The delay
does not accumulate, since the read side still runs at one pixel a cycle,
and the bank release keeps at least about 100 cycles of margin (C = 12k + 1),
so the rule for ``pix_in_ready`` and the throughput stand.

Latency
~~~~~~~

The latency rule counts from the first line-buffer read of a line, which is
the read side's fetch. A store's read is not such a read. The released
latency check takes the first access with the write enable low under the
256x128 hierarchy, so the derivative has a latency check of its own that
counts from the fetch request at the line buffer's ports. The latency from
the fetch to the pins is the released one (22 cycles at two iterations).

Timing of the store path. The read data returns into the write data of the
same macro. At SS, 677.9 ps less 20 ps of uncertainty, 240 ps of clock to
output (the view's 218 ps with the 10% late derate) and 50 ps of setup leave
about 368 ps for the select and the wire. At FF the path holds by about
196 ps (218 ps with the 10% early derate) against 58 ps, both ends on one
clock pin.

Floorplan
~~~~~~~~~

The derivative keeps revision B's outline, strips, pins and kernel SRAMs,
and only the line-buffer column changes. Each lane's two 256x256s stand
against the north edge side by side, bank 0 MY and bank 1 R0, and face one
shared pin channel. They share it because the bank select takes the read
data of both macros and the store path merges each macro's read data into its
own write data, so the logic that all 1,046 signal pins (523 a macro) join
lies south of the column. A released channel took 534 (267 a macro). Two
channels, one for each macro, would need the same width in all and gain
nothing.

The lane is at most (583.20 - 2 x 12) / 3 = 186.4 um wide. The 84 um column
and the 42 um kernel SRAMs cannot share an x range, because 126 um is more
than the 103.68 um between the kernel SRAMs' raised foot and the north edge.
The margins (2 x 4 um), the two macros (66.5 um) and the kernel group
(4 x 16.72 + 2 x 10 + 0.096 = 86.98 um) leave at most 24.9 um for the channel,
and lane 1's bank 1 must also stay clear of ``clk`` at x = 291.6 um, which
caps it at about 22.5 um.

The macros obstruct M1 to M4 only. A wire leaves the channel through its
open south end on M3, M5 or M7, or over a macro on M6. The table counts the
free tracks of each layer, less the core grid's straps and the M3 under the
M5 straps' via stacks. The released channels carried their 534 pins with no
overflow at 0.89 to 0.92 pins a mouth track (about 53 pins a um), and at that
density 1,046 pins need about 20 um (19.4 to 20.1 um). One M5 track for each
pin would need 50.2 um, so every escape layer counts. We take 22 um (22.04 um
on the M5 grid), which leaves 0.81 pins a mouth track and keeps ``clk``
0.54 um clear of lane 1's bank 1. M6 over the two macros adds 1,121 free
tracks along each, 2,242 for the shared channel, where a released channel
shared its back-to-back pair with its neighbour. The width therefore comes
from the mouth, and neither the kernel channels nor the strips give any up.

=====================  ===========  ==============  ==============  ==============
Layer                  Pitch (um)   Tracks a um,    Released        Derivative
                                    less straps     channel         channel
=====================  ===========  ==============  ==============  ==============
M3                     0.036        25.6            254 to 266      564
M5                     0.048        19.4            192 to 200      427
M7                     0.064        13.6            136             298 to 304
Mouth                                               582 to 602      1,289 to 1,295
Pins                                                534             1,046
Pins a mouth track                                  0.89 to 0.92    0.81
=====================  ===========  ==============  ==============  ==============

On the placed derivative the router sends about 400 to 570 of a channel's wires
through its mouth, 26% to 52% of the mouth's tracks on each of M3, M5 and
M7, and ends with no overflow.

Spare cells. The derivative keeps the 24 islands and their reach. Its line
buffers leave one channel a lane, with one island half way up it, so the
island of the released second channel goes north of the kernel SRAMs. Two
islands sit there, a quarter and three quarters of the way from the line
buffers to the next lane's line buffers (the east strip for lane 2), 70% of
the way from the kernel SRAMs' top to the north edge. One island in the
middle, as released, left the region's corners by the line buffers and by
the next lane up to 51.5 um from an island. With two, no logic cell of the
placed derivative lies more than 43.2 um from one.

Power. The SRAM grid takes the 256x256s as it took the 256x128s, with M5
straps every 2.7 um over each macro. On the first floorplan, counting 10 mW
for each 256x256 and 3 mW for each 256x64 and feeding the grid at the M7
points of the sign-off configuration, the layout tool's static analysis of
the SRAMs alone gives at most 2.5 mV on VDD and 2.8 mV on VSS at a 256x256's
pins, against 2.5 and 3.1 mV at the released 256x128 pairs of the grade
(0.61% of the supply at worst on any rail). That is an estimate of our own;
sign-off's drop on the workload is in the release record.

Flow. The derivative is laid out with the grade's methods at 677.9 ps,
through the hooks of ``flow/wide/``, which source the grade's: synthesis to
LVT and RVT, the 54 ps tree, SRAM clocks ahead of their writers, chains
stitched again in clock order, hold cells with a 2.5 ps guard band, and
leakage recovery to LVT where setup keeps 14.5 ps. Its constraints are the
released ones at the released period, with the SRAM derate on its own
masters. The gate before routing is read after the tree with propagated
clocks, at -34 ps (5% of the period).

* SRAM offset. The grade's derivation holds term by term: every input of
  the 256x256 asks 50 ps of hold like the 256x128's, its writers are the
  same SDFHx1 flip-flops, and uncertainty and guard band are the grade's,
  so each SRAM is again clocked 75 ps ahead of its writers' mean at SS. A
  256x256 has 161 writers within six logic levels (a kernel SRAM 78), and
  the slowest write runs from the store path's bank register through the
  address select. The write side's 20 ps setup reserve therefore bounds the
  lead of some line-buffer SRAMs. The read-modify-write path from a macro's
  output to its own input starts and ends on one clock pin, so the offset
  does not change it.
* Guard band. On the derivative's layout the flow's timer reads hold at
  most 0.60 ps better than sign-off (on an SRAM address pin), and the ECO's
  hold estimate equals the routed and extracted figure, so the derivative's
  own correlation asks 0.6 ps. The grade's 2.5 ps covers it and is kept.
