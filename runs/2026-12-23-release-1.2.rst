Release 1.2
===========

Release 1.2 adds 24 islands of spare cells to the base layers of both
revisions, for changes of the function that are later laid out on metal
only. The RTL, the synthesized netlist, the testbench, the model,
``design.json``, the ports and the outlines are those of release 1.1. The
layouts come from commit 1d55ed0. On main, release 1.2 is commit ec70662,
which records the sign-off figures of this run in ``runs/signoff.csv``. The
run itself recorded them in commit 6d5f150 on a branch ``release-1.2``,
which never reached main, so that commit is not part of this repository.

A clean checkout of 1d55ed0, with an empty build folder, synthesized once,
built revision B's layout beside revision A's, and ran ``make signoff
SIGNOFF_FLAGS=--release``. Revision A passed. Revision B failed only the
record check, since its figures had moved from release 1.1's:

.. code-block:: text

   FAIL  record       14 of 16 items passed, 0 s
           fail setup_slack_ns: 0.004475, recorded as 0.021703 (within 0.0136)
           fail wire_length_um: 8.3032e+05, recorded as 8.1359e+05 (within 1.63e+04)

Both revisions' figures were recorded from these runs (6d5f150), and the
same clone, checked out at 6d5f150, ran revision B's whole sign-off again
with its own checks and then the pin comparison. No stage of the flow ran
again, since no input of it had changed. The layouts of both revisions were
byte for byte equal to those of a run from the working tree.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS xtc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (1d55ed0)
   SIGNOFF PASS xtc_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults         (6d5f150)
   PASS check-pins: 204 signal pins kept (north 18, west 34, east 34 in place, south 118 in order on y = 11.340), supply pins VDD, VSS in both

For each revision the own checks passed: the floorplan and scan targets, the
spare-cell check, four-state and latency (22, 27, 32 and 37 cycles against
23, 29, 35 and 41), the scan shift through 16 chains, equivalence of the
routed netlist with the RTL, and the flow gate. ``make handoff`` then wrote
and read back every view of both revisions (10 checks each), and
``check-handoff-selftest`` caught its 21 planted cases for each.

The equiv and rtl checks accepted the 96 spare flip-flops as they are. Their
D is tied low and their output reaches only the next flip-flop's SI, which
``scan_en = 0`` deselects in the compared mode.

Figures against release 1.1
---------------------------

Sign-off figures unless marked.

.. list-table::
   :header-rows: 1

   * - Figure
     - A 1.1
     - A 1.2
     - B 1.1
     - B 1.2
   * - setup slack, func, SS
     - +20.6 ps
     - +17.2 ps
     - +21.7 ps
     - +4.5 ps
   * - hold slack, FF (both modes)
     - +8.0 ps
     - +8.1 ps
     - +9.5 ps
     - +8.6 ps
   * - setup slack, shift, SS
     - +398 ps
     - +398 ps
     - +360 ps
     - +387 ps
   * - ``clk`` minimum period, SS model (hand-off)
     - 657.4 ps
     - 660.6 ps
     - 656.3 ps
     - 673.5 ps
   * - IR drop, worst rail
     - 1.17%
     - 1.20%
     - 1.40%
     - 1.41%
   * - port skew
     - 14.3 ps
     - 17.4 ps
     - 12.7 ps
     - 11.5 ps
   * - clock skew
     - 38.9 ps
     - 44.4 ps
     -
     - 53.9 ps
   * - clock slew at registers, TT
     - 32.7 ps
     - 32.7 ps
     - 26.2 ps
     - 27.2 ps
   * - placed cells
     - 103,515
     - 105,400
     - 102,278
     - 105,390
   * - utilization, routed
     - 62.8%
     - 63.1%
     - 69.4%
     - 69.8%
   * - SLVT share (flow)
     - 19.8%
     - 18.3%
     - 20.5%
     - 16.0%
   * - wire length
     - 766,280 um
     - 761,666 um
     - 813,590 um
     - 830,325 um
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Revision B's setup slack fell to +4.5 ps. On the first build of the spare
islands its ECO left 29 ends failing, down to -65.4 ps, on an adder chain of
``lanes[0].lane.iteration[1]`` that placement had split across a line-buffer
SRAM: an INVx1 drove 14.3 fF through a 222 ps slew. The ECO's setup repair
did nothing, because the ECO locked every cell before the repair and the
repair sizes no locked cell. The ECO now locks the unchanged cells only after
the repair; it then resized 201 cells in B (401 in A), mostly to another
threshold voltage, and B ended at +4.5 ps. A's worst path was above the
ECO's 5 ps aim, so A kept +17.2 ps.

Spare cells
-----------

Every island holds 23 cells: four SDFHx1, two each of INVx2, BUFx2,
NAND2x1, NOR2x1, AND2x2, OR2x2, AO21x1 and AOI22x1, one OAI21x1, one
XOR2x2 (all LVT) and a TIELOx1, 552 cells in each revision. The spare check
found all 24 islands complete in both revisions, every input on its
island's tie cell, every output open, the 96 flip-flops on the ungated
``clk`` tree and on scan chains. Island centres, from ``flow/spares.tcl``:

.. list-table::
   :header-rows: 1

   * - Island
     - A (um)
     - B (um)
   * - lane0line0, lane1line0, lane2line0
     - (59.8, 16.3), (244.2, 16.3), (430.6, 16.3)
     - same x, y 22.0
   * - lane0line1, lane0line2
     - (37.9, 74.6), (81.4, 74.6)
     - same
   * - lane1line1, lane1line2
     - (224.2, 74.6), (267.8, 74.6)
     - same
   * - lane2line1, lane2line2
     - (410.6, 74.6), (454.2, 74.6)
     - same
   * - lane0kernel0, lane0kernel1
     - (129.3, 30.0), (172.8, 30.0)
     - same x, y 43.0
   * - lane1kernel0, lane1kernel1
     - (315.6, 30.0), (359.2, 30.0)
     - same x, y 43.0
   * - lane2kernel0, lane2kernel1
     - (502.0, 30.0), (545.6, 30.0)
     - same x, y 43.0
   * - lane0kernel2, lane1kernel2, lane2kernel2
     - (152.8, 94.2), (339.2, 94.2), (523.5, 94.2)
     - same x, y 98.1
   * - west0, west1, west2
     - (6.0, 38.1), (6.0, 76.2), (6.0, 96.4)
     - (6.0, 43.8), same, same
   * - east0, east1, east2
     - (577.2, 28.8), (577.2, 57.5), (577.2, 87.1)
     - (577.2, 34.4), same, same

.. code-block:: text

   A  PASS reach   0 of 104499 logic cells more than 60 um from an island, farthest 49.7 um (credit_delay\[1\]$_DFF_P_ from lane1line1)
   A  PASS ports   input_side.pix_in_ready 0.8 um from west1, input_side.pin_valid 2.7 um from west1, output registers 28 of 33 within 10 um, nearest 2.4 um
   B  PASS reach   0 of 104489 logic cells more than 60 um from an island, farthest 49.3 um (rebuffer10347 from lane2line1)
   B  PASS ports   input_side.pix_in_ready 3.1 um from west1, input_side.pin_valid 4.2 um from west1, output registers 30 of 33 within 10 um, nearest 1.1 um

The 15 core chains are 1,480, 1,479, 1,480, 1,480, 1,479, 1,480, 1,480,
1,479, 1,480, 1,480, 1,479, 1,480, 1,480, 1,479 and 1,480 long in both
revisions, and the APB chain 88. The plan's figure of 16 chains of 262
assumed 4,096 flip-flops; the block has 22,283. The spare check failed on
each of its five planted cases (an island short of its XOR2, a spare input
on ``scan_en``, a spare flop behind a clock gate, a spare flop off its chain,
and an island moved away).

Base layers
-----------

``scripts/base_layers.py hash`` reads a final DEF and hashes, with SHA-256,
the die area and every component's master, place and orientation, sorted:
SRAMs, standard cells, spare cells, taps and fill. Instance names, wires,
vias and pins are left out.

.. code-block:: text

   xtc       6fb5631e1561790a21b0e005a9bf3fdcc68776b6bc1af22e41c6898bf83569e8  263082 components
   xtc_revb  86a2e23758a46513bd8b423663a2014f13cb6109a7ecf9a03aeb5044129aac36  238502 components

``eco/base_layers.txt`` holds these, and ``make base-check`` compares a
rebuilt base with them.

The pictures ``doc/xtc_placed.png`` and ``doc/xtc_revb_placed.png`` show
these layouts with the islands framed in magenta.

Not run
-------

The timer correlation of release 1.1 was not repeated on these layouts; the
flow's final report read +17.3 and +4.4 ps against sign-off's +17.2 and
+4.5 ps.
