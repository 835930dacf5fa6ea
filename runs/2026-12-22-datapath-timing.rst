Datapath timing at two iterations
=================================

Runs place-2a and place-2b took the two-iteration netlist through detailed
placement, before and after the iteration stages were rebalanced. Neither
ran timing repair, so they show what the RTL and synthesis give.

In place-2a the worst paths were the tap products of stage 1. One kernel
register drove the Booth encoders of every offset's five multipliers, about
200 ps of fanout, and synthesis then built long carry chains:

.. code-block:: text

   Endpoint ...iteration[1].u_iteration.offset[7].used.update.product1[4][19]
   Startpoint ...u_kernel_store.read_entry[34]
   synthesis estimate: clock missed by 97 ps

The fix keeps every cycle count. The kernel store recodes the taps to
radix-4 digits and registers a copy for each updated offset, degamma
registers a copy of its result for each reader, the error is one set of
carry-save rows with the target folded in, the step and gain are recoded a
stage ahead, and the adders are written as prefix adders.

========================  =========  =========
Figure                    place-2a   place-2b
========================  =========  =========
cells                     75,941     85,654
area (um2, with SRAMs)    36,752     38,603
synthesis estimate        -97        -27
placed WNS (ps)           -96.0      -93.9
placed TNS (ps)           -24,135    -6,745
failing endpoints         962        373
========================  =========  =========

The tap-product stage went from -96 to -39 ps. The remaining placed misses
are spread over stages 2 to 4 (-94 to -52 ps), regamma (-58) and the window
select (-46), mostly starting at x1 scan flip-flops driving 12 to 17 fF of
wire. Rebuilds of the same logic moved these by up to 50 ps, so we took
them to the repair stage after placement rather than to more RTL changes.
The residual loop itself is at -2 ps before repair.
