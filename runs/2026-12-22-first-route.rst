First routed revision A
=======================

Route-2a was the first pass through the clock tree, routing, fill and GDS,
and the first whole sign-off run. It kept the four-iteration outline
(658.80 x 131.76 um), so at two iterations utilization was only 47%, and it
used the lane RTL from before the last stage rebalancing. Route-2b is the
same flow on the 58% outline (583.20 x 116.64 um) with the current RTL.

Flow fixes found on the way (route-2a):

- After the tree the flow's bound on scan_en and test_mode into the APB
  domain counted from the mean clk arrival and left about 97 ps to the APB
  clock gates' SE pins. Repair stalled at -64 ps. Both pins are constant in
  every sign-off mode, so the flow's own constraints give them eight core
  periods, as scan_en already had (-64.1 to -13.0 ps).
- SRAMs standing back to back were 40 nm apart and their M4 obstructions
  need 72 nm, which left six router markers ("pins or wires hemmed in by
  obstructions", M4). The floorplan now keeps the wide-metal spacing (6 to 0).
- Fillers alone after routing gave 1.5 million instances. Decaps and fillers
  before detailed routing give about 207,000 and route clean.

Route-2a whole sign-off (53 minutes at four threads):

.. code-block:: text

   setup_slack_func_SS_ns 0.013531     hold_slack_func_FF_ns 0.0048
   setup_slack_shift_SS_ns 0.375306    hold_slack_shift_FF_ns 0.0048
   clock_skew_ns 0.0339  port_skew_ns 0.0142  clock_slew_ps 33.93
   ir_drop_pct 1.467  power_mw 222.6  drc_violations 0  router_violations 0
   FAIL crossings reset/rst_n: apb_rst_n to apb_reset: stage 1 of 2 (apb_reset)
        must feed one flip-flop of its own clock and nothing else
   FAIL rtl registers: 1128 of 18977 registers' next states differ from the RTL
   FAIL structure unread_input: apb_paddr[0], apb_paddr[1]

The crossing failure was real in structure though not in function.
Synthesis mapped the test-mode bypass of each reset synchronizer to an OA222
that carries the mux's consensus term, so rst_n reached the reset trunk with
test_mode at 0. The bypass is now one AO22 kit cell behind a wrapper. The
RTL comparison failed because the layout was older than the lane RTL. The
unread address bits are ignored by the specification and now listed under
[[allow]].

Route-2b, flow figures at SS (placement parasitics before routing, the
router's extraction after):

=============  =====  =====  ========
Stage          WNS    TNS    hold WNS
=============  =====  =====  ========
repair         +6.9   0      +15.6
clock tree     +3.2   0      +10.0
global route   -29.4  -98.8  +10.0
final          +4.6   0      +3.3
=============  =====  =====  ========

Global routing had no overflow, with 3.2% of the die above 100% of what
detailed routing can fill, and detailed routing left no violation. SLVT is
17.2% of 100,122 cells. The clock tree reaches the registers at 252 to 299 ps
at SS (mean 271, spread 46) and the SRAMs at 234 to 295 ps.

Route-2b whole sign-off (26 minutes at eight threads, with --record):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  rtl          pending/registers: nothing fails under the pending row
   FAIL  crossings    pending/reset/rst_n: nothing fails under the pending row
   ERROR ir           power.sources: ['M7', 584.872, 5.4] lies on no wire of VDD
   SIGNOFF FAIL xtc (not signed off): 25 passed; failed: rtl, crossings, ir, record

   setup_slack_func_SS_ns 0.008705    hold_slack_func_FF_ns 0.003216
   setup_slack_shift_SS_ns 0.388193   hold_slack_shift_FF_ns 0.003216
   clock_skew_ns 0.0554  port_skew_ns 0.0225  clock_slew_ps 31.47
   power_mw 227.42 (macros 194.36)  synth_cells 84748  placed_cells 100122

The kit-cell reset bypass cleared the crossing failure, and the layout of
the current RTL cleared the RTL comparison (930 of 69,197 compare points,
all in the degamma units, rest on 20,000 random cycles instead of a proof).
Both pending rows were then removed. The IR check could not run because the
feed points in the configuration were printed from route-2a's wider
outline. They were printed again from this layout (324 for VDD and 270 for
VSS, under the chip's M8 straps every 21.6 um per net), and power and IR
were run again alone:

.. code-block:: text

   PASS  power        4 of 4 items passed, 450 s
   PASS  ir           2 of 2 items passed, 755 s
   drop/VDD 1.1129 % (at most 3), 7.79 mV at clkbuf_sram_0 (125.658, 41.85)
   drop/VSS 1.2931 % (at most 3), 9.05 mV at clkbuf_sram_7 (84.996, 116.1)

The power and IR figures rest on the SRAMs' typical-only view and the
specification's 5 mW and 3 mW per SRAM, so they are estimates.

A whole run on the same build with the regenerated feed points and without
the cleared pending rows then ended in ``SIGNOFF PASS`` (25 minutes at eight
threads, out folder build/signoff/xtc_full):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 431 s
   PASS  ir           2 of 2 items passed, 1082 s
   PASS  drc          3 of 3 items passed, 1382 s
   PASS  mutants      2 of 2 items passed, 1480 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xtc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked by that run or the own checks: revision B, the pin comparison,
and hand-off views other than the GDS, DEF and netlist.

Added cells
-----------

Synthesis gives 84,748 cells and the routed design 100,122. ``make
report-cells`` sorts every routed instance by kind against the synthesized
netlist, by instance name and master (route-2b's database, read again on
2026-12-23):

=========================================  ========  ===========
Kind                                       Cells     Area (um2)
=========================================  ========  ===========
netlist cells kept as synthesized          36,267    4,246.8
netlist cells resized or given another Vt  24,573    3,030.0
registers swapped for scan flip-flops      22,187    8,185.2
hold buffers                               6,806     529.3
repeaters from timing repair               6,264     462.6
slew and load buffers                      182       18.9
port buffers                               200       14.9
gates remapped by timing repair            1,121     140.3
clock tree buffers (24 for the SRAMs)      1,647     231.0
tie cells                                  875       38.3
standard cells                             100,122   16,897.2
netlist cells removed by repair            1,721     160.9
=========================================  ========  ===========

Taps and end caps (11,378, 331.8 um2) and fill and decap cells are not
counted as standard cells here. The kept, resized, swapped and removed cells
add up to the 84,748 of the netlist. Hold buffers are the largest addition
in number, and the scan flip-flops the largest in area, so the fast corner's
clock skew and the scan cells are the first places to look for area.
