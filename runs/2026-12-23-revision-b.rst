Revision B: first layout and sign-off
=====================================

Revision B was laid out from revision A's synthesized netlist (84,748 cells)
in the outline that the specification derives: revision A's coordinates,
rows and tracks, with the south edge raised by 42 rows to y = 11.34 um. The
kernel SRAMs moved up to y = 12.96 um, and the first track of each layer was
taken half a wire inside the new edge. The strips widened slightly with the
shorter height, and the SRAM columns moved with them. No script other than
the floorplan's outline, SRAM height and track start changed from revision A.

Run revb-1 (build/xtc_revb, out folder build/signoff/xtc_revb_1)
----------------------------------------------------------------

At the floorplan the cells, taps and SRAMs filled 64.06% of the 61,411 um2
core. Global routing ended with no overflow. Its tightest spot was the clock
entry in the middle of the north edge, at 121% of what detailed routing can
fill, and 4% of the die was above 100%. The picture of the routed layout
showed the logic between the SRAM columns packed but even, with two thin
rows of cells under the raised kernel SRAMs. Detailed routing left no router
violations.

=========================  ==============  ==============
Figure                     Revision A      Revision B
=========================  ==============  ==============
flow setup WNS, SS         +4.6 ps         +10.3 ps
flow hold WNS, FF          +3.3 ps         +3.4 ps
sign-off setup, SS         +8.7 ps         +18.2 ps
sign-off hold, FF          +3.2 ps         +1.8 ps
shift setup, SS            +388 ps         +353 ps
placed cells               100,122         102,939
utilization, routed        62.5%           69.5%
wire length                757,580 um      821,776 um
clock skew / port skew     55.4 / 22.5 ps  48.3 / 9.7 ps
``clk`` insertion, SS      274 ps          258 ps
IR drop VDD / VSS          1.11% / 1.29%   1.16% / 1.42%
power                      227.4 mW        227.6 mW
DRC, LVS                   0, pass         0, pass
=========================  ==============  ==============

The sign-off run passed 28 checks and failed two:

.. code-block:: text

   FAIL  frozen       1 of 2 items passed, 121 s
           fail logic: 22206 changes: apb.acknowledge_reference (its cell or an input differs), ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for xtc_revb: run once with --record, and commit it
   SIGNOFF FAIL xtc_revb (not signed off): 28 passed; failed: frozen, record

Diagnosis. The frozen check compared the routed netlist with revision A's
synthesized one and kept ports and logic. Ports held. The logic item lists
every register (22,187), because both revisions swap each register for a
scan flip-flop and stitch the chains by location in layout, and the clock
inverters that the tree builder puts on gated clock paths. None of that is
specific to revision B, and the equiv check, which compares the same two
netlists with ``scan_en`` at 0, passed. The record check had no row set for
the new configuration yet.

Fix. The configuration keeps only the ports frozen and says why logic is not
kept. The next whole run of each revision is made with ``--record``.

Review cases
------------

The south VDD band. The chip's VDD crossing at y = 5.4 um lies in the ceded
strip, so the VDD straps from 11.34 to 27.0 um are fed from above only. The
review estimated 2.3 times revision A's worst-span drop there. In the IR
check's voltages the worst VDD drop below y = 27 um was 0.89% in revision B
(at x = 542.3, y = 17.6 um) against 0.92% in revision A, and the worst VDD
drop anywhere was 1.16% at y = 41.3 um. The M1 and M2 rails and the M5 and
M6 mesh spread the current sideways to the fed straps, so the band needs no
denser grid.

Tracks at the edge. The first M4 track lies at 11.388 um and the first M6
track at 11.408 um. The router left no violations and the DRC check passed.

Rows under the kernel SRAMs. Rows 42 and 43 remain below the raised SRAMs.
The placement check and the early check passed on the placed design.

Not checked by this run: the pin comparison (run by ``make signoff``), the
hand-off views, and the own checks on revision B's routed netlist, which
``make signoff`` runs.

.. image:: ../doc/xtc_revb_placed.png
   :alt: Routed layout of xtc, revision B

The picture is revision B's routed layout of release 1.1 (``make REVISION=B
picture``). That of this run had the same outline, SRAMs and pins, and
differed in the placement of its cells. The die starts 11.34 um above revision A's, and the kernel SRAMs
stand 1.62 um above its south edge.
