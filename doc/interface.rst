Savusavu-XTC interface
======================

This is what is seen at the ports and registers of ``xtc``. The function
behind them is in *Savusavu-XTC specification*.

Ports
-----

==================  ===  ====  =====  ==========  ===============================================
Port                Dir  Bits  Edge   Clock       Use
==================  ===  ====  =====  ==========  ===============================================
``clk``             in   1     north              core clock
``rst_n``           in   1     south  async       core reset, active low
``apb_clk``         in   1     south              APB clock
``apb_rst_n``       in   1     south  async       APB reset, active low
``pix_in_data``     in   30    west   clk         {red, green, blue}, 10 bits each
``pix_in_valid``    in   1     west   clk         pixel present
``pix_in_sof``      in   1     west   clk         first pixel of a frame
``pix_in_eol``      in   1     west   clk         last pixel of a line
``pix_in_ready``    out  1     west   clk         pixel accepted when valid and ready are high
``pix_out_data``    out  30    east   clk         {red, green, blue}
``pix_out_valid``   out  1     east   clk
``pix_out_sof``     out  1     east   clk
``pix_out_eol``     out  1     east   clk
``pix_out_ready``   in   1     east   clk
``eye_word``        in   16    north  clk         eye bin in bits 15:10, eye offset in 9:0
``eye_valid``       in   1     north  clk         the word is accepted in every cycle it is high
``apb_psel``        in   1     south  apb_clk     APB3
``apb_penable``     in   1     south  apb_clk
``apb_pwrite``      in   1     south  apb_clk
``apb_paddr``       in   12    south  apb_clk     byte address, bits 1:0 ignored
``apb_pwdata``      in   32    south  apb_clk
``apb_prdata``      out  32    south  apb_clk
``apb_pready``      out  1     south  apb_clk
``apb_pslverr``     out  1     south  apb_clk
``test_mode``       in   1     south  static      1 in scan modes
``scan_en``         in   1     south  clk         shift enable, on every clock gate
``scan_in``         in   16    south  clk         chain inputs
``scan_out``        out  16    south  clk         chain outputs, 0 in the RTL
==================  ===  ====  =====  ==========  ===============================================

Reset timing at the ports
-------------------------

Both reset pins are synchronized before they act (*Savusavu-XTC
specification*, Resets). Count the clock edges after a pin changes, the first
edge after the change being 1 (a synchronizer can add one more). The core
reset acts on the registers at every ``clk`` edge from the fifth after
``rst_n`` falls to the fourth after it rises, so ``pix_in_ready`` and
``pix_out_valid`` are low from the fifth edge after the fall and can rise
again from the fifth edge after the rise. The APB reset acts at every
``apb_clk`` edge from the fourth after ``apb_rst_n`` falls to the third after
it rises, so ``apb_pready`` is low from the fourth edge after the fall. "During
a reset" below means these windows. Before a reset acts, the ports behave as
in normal operation.

Pixel streams
-------------

Both streams use valid and ready. A pixel moves in every cycle in which both
are high. Once ``pix_out_valid`` is high, the pixel and its markers stay until
they are taken. ``pix_in_ready`` comes straight from a register.
``pix_out_ready`` acts on the output register in the same cycle. The source
may drop ``pix_in_valid`` before its pixel is taken.

``pix_in_ready`` is low during a core reset, and
while the next input line would need a bank whose words the read side has yet
to fetch. With the output always ready and lines sent back to back, it stays
high and the output delivers one pixel per cycle from its first pixel on.
With the output FIFO empty and ``pix_out_ready`` high, a line's first output
pixel is taken 21 + 5K ``clk`` edges after the edge that takes its last input
pixel (25 + 5K in the derivative), for lines sent back to back too.

``pix_out_valid`` is low during a core reset. The output order is the input
order. No pixel is lost or repeated whatever ``pix_out_ready`` does.

In the derivative ``xtc_revb_wide`` (one 256x256 SRAM per line-buffer
bank), the first output pixel of each line leaves four cycles later than in
the released design (25 + 5K edges after the edge that takes the line's last
input pixel, against 21 + 5K), since the read side starts the line four
cycles later. The delay is constant and does not add up
over lines, so the rule for ``pix_in_ready``, one pixel per cycle and the
latency from the first line-buffer read of a line to its first output pixel
are those above. Every other port behaves as in the released design.

The eye word has no ready. A word applies to output line N when it is
accepted up to and including the cycle in which the first pixel of input line
N is accepted, and to line N + 1 when later. Of several, the last wins. After
a core reset the eye bin and offset are 0.

APB
---

APB3 with 32-bit data. Every transfer has a setup and an access phase, and the
access phase lasts until ``apb_pready`` is high. Register state lives in the
core domain, so every access is carried to the core and answered from there.
An access takes 5 APB cycles (setup and four access cycles) with ``clk`` at
its full rate. A KERNEL_WRITE is answered five cycles after its slot, so it
can take one APB cycle more, and longer while it waits for its slot.

``apb_pslverr`` is high with ``apb_pready`` when:

- the address is not in the register map (a write is ignored, a read gives 0),
- a write to COLUMNS is outside 12 to 480 (the register keeps its value),
- the core is in reset, as the APB side sees it (nothing is written and a read
  gives 0). This lasts up to 4 APB cycles beyond the end of ``rst_n`` with
  ``clk`` at its full rate, and at any rate up to 4 APB cycles after the
  sixth ``clk`` edge after ``rst_n`` rises.

A master that keeps ``apb_psel`` and ``apb_penable`` high through an APB reset
has its access carried out after the reset, so a write in progress at the
reset can take effect twice. Masters are expected to be reset with the
slave.

During an APB reset ``apb_pready`` is low, and the core ignores requests.
``apb_clk`` may stop while no access is in progress and both reset pins are
high.

Registers
---------

Addresses are byte addresses of 32-bit words. Bits not listed read 0 and are
ignored on writes. WO registers read 0 without an error.

Configuration
~~~~~~~~~~~~~

=======  ================  ====  =====  ===========  ==================================================
Address  Name              Type  Bits   Reset        Meaning
=======  ================  ====  =====  ===========  ==================================================
0x000    ID                RO    31:0   0x58544302   identifies the block and its metal revision
0x008    COLUMNS           RW    8:0    480          source columns per view, C, 12 to 480
0x00C    PHASE_ORIGIN      RW    19:0   0            lens phase of subpixel 0 of row 0
0x010    PHASE_STEP        RW    19:0   0            lens phase step per subpixel
0x014    ROW_STEP          RW    19:0   0            lens phase step per row (slant)
0x018    STATUS            W1C   1:0    0            sticky flags of the input side (*Status*)
0x01C    EYE               RO    15:0   0            last accepted eye word
=======  ================  ====  =====  ===========  ==================================================

ID holds "XTC" in ASCII in its upper three bytes. The low byte counts the
block's metal revisions. It read 0x01 in the first release and reads 0x02
since the first metal revision, which added STATUS.INPUT_STALL.

Status
~~~~~~

STATUS reads {30'd0, INPUT_STALL, FRAMING_ERROR}. Each bit is set by its
event, stays set until it is cleared, and is cleared by a core reset or by a
STATUS write with a 1 in its position. Writing 0 leaves a bit as it is.

===  ==============  ==============================================================
Bit  Name            Set by
===  ==============  ==============================================================
0    FRAMING_ERROR   a pixel with ``pix_in_eol`` not exactly on pixel 8C - 1 of its
                     line, or with ``pix_in_sof`` on a pixel other than the first
1    INPUT_STALL     every ``clk`` cycle with ``pix_in_valid`` high and
                     ``pix_in_ready`` low, outside a core reset and the first
                     cycle after it
===  ==============  ==============================================================

INPUT_STALL tells whether the source was ever held back. During a core reset
``pix_in_ready`` is low by design, and in the first cycle after the reset it
still holds its reset value, so neither counts as a stall. With the edges
counted as in *Reset timing at the ports*, a cycle is counted by the edge that
ends it, and the first one that can set INPUT_STALL ends at the sixth edge
after ``rst_n`` rises.

The core decodes every access in one ``clk`` cycle, the decode cycle. It
takes a request in the first cycle in which its synchronizer shows the
request, and decodes it in the next. A write to STATUS clears its bits at the
end of the decode cycle. A read returns the flags as they stand during the
decode cycle, which for INPUT_STALL covers every stall up to the cycle
before. A stall in the decode cycle itself sets INPUT_STALL at the end of
that cycle, after the read has taken its value, so only the next read
returns it. A pixel accepted in cycle c sets FRAMING_ERROR at the end of
cycle c + 2, so a read decoded in cycle c + 3 or later returns it, and a
clear decoded in cycle c + 2 leaves it set.

Per color
~~~~~~~~~

Color c (0 red, 1 green, 2 blue) has its block at 0x100 + 0x100 c.

======================  =============  ====  ==============================================
Offset                  Name           Type  Fields
======================  =============  ====  ==============================================
0x00 + 4j, j = 0 .. 15  DEGAMMA[j]     WO    base 11:0, slope 23:16
0x40 + 4j, j = 0 .. 15  REGAMMA[j]     WO    base 9:0, slope 23:16
0x80                    KERNEL_TAPS    WO    t[-2] 7:0, t[-1] 15:8, t[0] 23:16, t[+1] 31:24
0x84                    KERNEL_GAINS   WO    t[+2] 7:0, step 15:8, clip gain 23:16
0x88                    KERNEL_WRITE   WO    index 9:0, {eye bin, lens phase}
======================  =============  ====  ==============================================

The tables reset to the identity pair given in the specification. The staged
kernel entry has no reset value. After a core reset it is undefined until
KERNEL_TAPS and KERNEL_GAINS have both been written again. A KERNEL_WRITE
leaves it as it is, and each staging write replaces only its own word.

Kernel writes
~~~~~~~~~~~~~

KERNEL_TAPS and KERNEL_GAINS stage an entry in the lane of their color.
KERNEL_WRITE commits it to the given index. The core answers it in the
cycle in which the lane writes the entry into the kernel SRAM, five cycles
after the read side has given the commit its slot, and the slot comes at most
16 cycles after the commit reaches the read side. So a KERNEL_WRITE that ends
without PSLVERR has its entry in the SRAM, which a core reset keeps, and the
next staging write cannot overtake it. The commit reaches the kernel SRAM of the index's
quarter in a pixel slot:

- when the quarter is not the one of the line being read, or no line is being
  read, in the next slot,
- otherwise in the next slot in which no pixel is started, and after 16 cycles
  without one, in a slot from which the read side withholds one pixel.

Every pixel started after the commit's slot uses the new entry and every
pixel started before it the old one. A withheld pixel costs the output one
cycle, and nothing else changes.

Where requests meet
-------------------

=======================================  ============================================================
Case                                     Outcome
=======================================  ============================================================
kernel write against kernel read,        the write waits for a slot with no read, for 16 cycles at
same quarter                             most, then takes a withheld pixel's slot; pixels before the
                                         slot see the old entry and all later ones the new
kernel write against kernel read,        the write goes in the next slot; reads are not disturbed
other quarter
line buffer write against read           never meet: input and read side use different banks
bank hand-over                           a bank goes to the next input line when the read side has
                                         fetched its line's last word; ``pix_in_ready`` is low only
                                         until then
eye word against line start              a word accepted up to and including the cycle of line N's
                                         first pixel applies to all of output line N; later ones to
                                         N + 1; the last one wins
configuration write against a frame      COLUMNS, PHASE_ORIGIN, PHASE_STEP and ROW_STEP are latched by
in flight                                each line at its first input pixel; a write completed before
                                         that cycle applies to the line, a write still in progress
                                         then applies to that line or the next (the order is free)
table write against pixels in flight     each subpixel uses either the old or the new entry, and once
                                         one subpixel of that color uses the new entry every later
                                         one does; a write completed before a line's first output
                                         pixel starts applies to the whole line
APB access against a core reset          ends with PSLVERR = 1 once the APB side sees the core in
                                         reset; a KERNEL_WRITE that ends without PSLVERR has its entry
                                         in the kernel SRAM, and one that ends with it may or may not;
                                         any other write in progress may or may not take effect, and
                                         the reset clears its target anyway
APB access against an APB reset          the transfer is dropped, and a write in progress may or may
                                         not take effect; the core ignores requests during the reset
                                         and neither replays nor invents an access afterwards
access in the first cycle after an       carried out normally
APB reset
access in the first cycle after a        ends with PSLVERR = 1 while the APB side still sees the core
core reset                               in reset (up to 4 APB cycles beyond the end of ``rst_n`` with
                                         ``clk`` at its full rate, and at any rate up to 4 APB cycles
                                         after the sixth ``clk`` edge after ``rst_n`` rises), then
                                         carried out normally
STATUS event against a clear of the      the bit stays set, for FRAMING_ERROR and INPUT_STALL alike
same bit in one decode cycle
STATUS read against an input stall       a stall in the decode cycle is not seen by that read but
                                         sets INPUT_STALL for the next one, and a stall in any
                                         earlier cycle since the last clear is seen
input stall against a core reset         not counted during the reset or in the first cycle after it,
                                         and the reset clears INPUT_STALL
=======================================  ============================================================
