First floorplan and placement
=============================

Runs place-4a and place-4b took the four-iteration netlist (166,280 cells)
through the first floorplan to detailed placement, before the iteration count
was settled, to prove the floorplan, the pin access and the scan stitching on
the largest netlist.

The core is 658.80 um by 131.76 um (5.000:1, 61 steps of 8 rows). The SRAMs
stand upright in pairs facing 10 um pin channels, line-buffer pairs against
the north edge and kernel pairs against the south edge. The router's
pin-access step found an access point for every SRAM pin (20 unique
patterns), so review row 8 holds on this floorplan.

Place-4a left the placer free. It pulled the input side and the view mapper
to x = 170 to 210 um and the output FIFO to x = 232 um, 430 um from the east
pins, and pix_out_eol missed by 378 ps with 600 ps of wire:

.. code-block:: text

   setup WNS -377.7 ps, TNS -2832624 ps, 26612 endpoints failing
   peak congestion 122% at (404, 13), kernel SRAM channel of lane 1

Place-4b holds the west units and the output FIFO in 12 um strips at their
edges. A first try at this let scan_en's tree come out as a chain of slow
buffers (-1.7 ns). scan_en is constant in both sign-off modes, so the flow's
constraints give it eight cycles. The rest of the miss is in the
datapath:

===============================  =========  =====
Registers                        failing    worst
===============================  =========  =====
tap products (product1)          2,336      -144
sum and error (error2)           924        -152
step product and clamp           549        -148
clip-gain product, offset 0      336        -134
residual loop                    47         -35
lane 2 table bus stage           4          -136
reset registers                  3          -83
===============================  =========  =====

The table-bus and reset misses were fixed in the RTL by a third transport
stage per lane and a second reset-tree level. The datapath stages are being
rebalanced. A trial repair on place-4b alone reached -71.6 ps at the cost of
61,840 threshold swaps, whose SLVT share was not measured. Congestion peaks
at 120% over lane 2's line-buffer SRAMs, with 3% of the die over 100%, and
the global router's estimate says the design will route. Neither the clock
tree nor routing was run.
