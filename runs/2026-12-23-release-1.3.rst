Release 1.3
===========

Release 1.3 is metal revision 1 of both revisions, on release 1.2's base
layers. It changes the function: ID reads 0x58544302, and STATUS gains
INPUT_STALL in bit 1 (*Savusavu-XTC interface*, Status). The RTL in rtl/,
the specification, the interface description, the model and the testbench
carry the change. The base layers are rebuilt from release 1.2's function,
kept in eco/base, and the change is laid on spare cells by the gate-level
patch ``eco/input_stall.txt``: 9 gates and 2 flip-flops. The release is
commit f14ec35.

A clean checkout of commit e7c16e1, with an empty build folder, synthesized
the base and the new function and built both revisions' bases and metal
revisions side by side. The figures of the metal revisions were then
recorded (aed14e5), the checkout was brought to each later commit, and
``make signoff-metal SIGNOFF_FLAGS=--release`` and ``make handoff-metal``
ran there. The bases did not change on the way, and the metal revisions
were built again only where the stage changed (f14ec35, below). The base is not signed off again: release 1.2's
sign-off stands for it, and ``make base-check`` proves the rebuilt base
layers equal to release 1.2's.

First release run
-----------------

The first run, at aed14e5, failed revision A's sign-off on one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 351 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: pix_in_valid

The patch's AND2 had joined the port's own net ahead of its input buffer.
The patch now names ``port:pix_in_valid``, the net behind the buffer, and
the run was stopped during revision B and started again at f14ec35. In an
earlier build, the stage's hold mending placed one spare buffer in front of
the flag's D when sign-off read that port path at +2.3 ps where the flow's
timer read +7.7 ps; the stage now asks 8 ps more of paths from input ports,
and behind the port buffer no spare buffer is needed.

Before the release, a frozen check of revision A's first metal build
(``--only frozen,equiv``) failed with the layers that the patch changes
named under ``layers``:

.. code-block:: text

   fail placement: 2 changes: spare_west0_flop1 (removed), spare_west0_flop3 (removed)
   fail layer/M1: 26 changes: _021953_ (VIA12 new at 5.751 10.989), ...

The check holds the layers that it names, so the tables now name M6, M7, V5
and V6, and except the taken spare flops by their spare names, which
placement and the clock tree count as removed. The equiv check passed in
that run.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS xtc_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS xtc_revb_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS check-pins: 204 signal pins kept (north 18, west 34, east 34 in place, south 118 in order on y = 11.340), supply pins VDD, VSS in both
   make signoff-metal: passed

For each metal revision the own checks passed: four-state and latency on
rtl/ (22, 27, 32 and 37 cycles against 23, 29, 35 and 41), the scan shift
through 16 chains on its routed netlist (the two renamed flip-flops stay on
their chains), equivalence of its routed netlist with rtl/, and the flow
gate. The frozen check passed its 12 items in both, with these figures:

.. code-block:: text

   A  cells_added 2, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 26
   B  cells_added 2, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 25

The two cells added and removed are the renamed spare flip-flops, counted by
name. Their masters and places are unchanged: the base_layers item passed,
and so did the checksum below. The equiv check proved each routed netlist
against synthesis of rtl/, and the rtl check compared it with rtl/, with the
930 compare points (of 69,237 in A and 69,247 in B) resting on random
cycles, as before.

``make handoff-metal`` then wrote every view of both metal revisions and
read each back (10 checks each, ``handoff checks: 10 passed, 0 failed``), and
``check-handoff-selftest`` on each metal build caught its 21 planted cases.
The models' ``clk`` minimum period at SS is 660.6 ps (A) and 673.5 ps (B),
as for release 1.2. The LEF is release 1.2's but for its header.

Base layers
-----------

The base netlist that synthesis gave from rtl/ with eco/base was release
1.2's byte for byte, and so were both revisions' final DEFs. The checksums
matched release 1.2's record for the bases and for their metal revisions:

.. code-block:: text

   PASS base-layers: build/xtc/final.def matches xtc's recorded base layers 6fb5631e1561790a21b0e005a9bf3fdcc68776b6bc1af22e41c6898bf83569e8 (263082 components)
   PASS base-layers: build/xtc_metal/final.def matches xtc's recorded base layers 6fb5631e1561790a21b0e005a9bf3fdcc68776b6bc1af22e41c6898bf83569e8 (263082 components)
   PASS base-layers: build/xtc_revb/final.def matches xtc_revb's recorded base layers 86a2e23758a46513bd8b423663a2014f13cb6109a7ecf9a03aeb5044129aac36 (238502 components)
   PASS base-layers: build/xtc_revb_metal/final.def matches xtc_revb's recorded base layers 86a2e23758a46513bd8b423663a2014f13cb6109a7ecf9a03aeb5044129aac36 (238502 components)

The check was seen to fail twice: on its planted case, a copy of the final
DEF with one filler flipped, and on a base laid out from rtl/ itself (the
new function), whose checksum was 7142ecc9... over 260,298 components
against the recorded 6fb5631e... over 263,082.

The patch
---------

Each gate took the nearest free spare of its kind to the base logic that it
joins. The two flip-flops were renamed to the registers that synthesis of
the new RTL gives, ``registers.reset_delayed$_DFF_P_`` and
``registers.input_stall_flag$_DFFE_PP_``. The hold mending took no spare
buffer: every end on a touched net had the 8 ps aim, and 16 ps on a path from
an input port (8 ps more for the flow timer's optimism on port paths).

.. list-table::
   :header-rows: 1

   * - Gate
     - Kind
     - A: spare (distance)
     - B: spare (distance)
   * - registers.reset_delayed
     - flop
     - west0_flop3 (26.8 um)
     - west0_flop3 (13.0 um)
   * - eco_stall_seen
     - and
     - west1_and1 (2.5 um)
     - west1_and1 (2.0 um)
   * - eco_status_write
     - and
     - west0_and0 (27.4 um)
     - west0_and0 (11.7 um)
   * - eco_stall_kept
     - aoi
     - west0_aoi0 (31.3 um)
     - west0_aoi0 (16.8 um)
   * - eco_stall_any
     - ao
     - west0_ao1 (12.7 um)
     - west0_ao1 (10.8 um)
   * - eco_stall_next
     - and
     - west0_and1 (25.5 um)
     - west1_and0 (2.1 um)
   * - registers.input_stall_flag
     - flop
     - west0_flop1 (1.2 um)
     - west0_flop2 (10.2 um)
   * - eco_read_select
     - oai
     - west0_oai0 (16.5 um)
     - west0_oai0 (9.9 um)
   * - eco_read_valid
     - inv
     - west0_inv0 (20.0 um)
     - west0_inv0 (11.3 um)
   * - eco_read_bit1
     - ao
     - west0_ao0 (25.0 um)
     - west0_ao0 (18.1 um)
   * - eco_read_bit0
     - and
     - lane0line0_and0 (52.8 um)
     - west0_and1 (15.2 um)

Distances run from the spare cell to the centre of the base cells that the
gate joins. In revision A the west strip's AND2 cells were taken before
``eco_read_bit0``, whose nearest free AND2 was then 52.8 um away in the
lane-0 island south of the line buffers.

Spare cells left, of 552 in each revision:

.. list-table::
   :header-rows: 1

   * - Island
     - A
     - B
   * - west0
     - flop 2, inv 1, buf 2, nand 2, nor 2, and 0, or 2, ao 0, aoi 1, oai 0,
       xor 1 (13 of 22)
     - flop 2, inv 1, buf 2, nand 2, nor 2, and 0, or 2, ao 0, aoi 1, oai 0,
       xor 1 (13 of 22)
   * - west1
     - 21 of 22 (one AND2 taken)
     - 20 of 22 (both AND2 taken)
   * - lane0line0
     - 21 of 22 (one AND2 taken)
     - 22 of 22
   * - the other 21 islands
     - 22 of 22 each
     - 22 of 22 each
   * - in all
     - 541 of 552 (every tie cell stays)
     - 541 of 552 (every tie cell stays)

Routing
-------

Every net but the touched ones was held under dont_touch. Nets that lost a
pin (the islands' tie nets and the two read-data D nets) were routed anew on
M2 to M5. Nets that only gained a pin kept their wires and got a branch,
bounded to M2 to M5 where their wire stayed below M6. ``scripts/changed_masks.py``
compared the wire and via pieces of the base's and the metal revision's
final DEFs:

.. code-block:: text

   xtc:
   nets rerouted 17, added 9, removed 0, unchanged 116196
   masks changed: M1 (25 nets), V1 (25 nets), M2 (26 nets), V2 (25 nets), M3 (25 nets), V3 (18 nets), M4 (18 nets), V4 (11 nets), M5 (11 nets)
   xtc_revb:
   nets rerouted 16, added 9, removed 0, unchanged 116222
   masks changed: M1 (24 nets), V1 (24 nets), M2 (25 nets), V2 (23 nets), M3 (23 nets), V3 (18 nets), M4 (18 nets), V4 (12 nets), M5 (12 nets)

Every rerouted net is one that the patch touched (in A ``net10590`` and in B
``net11553`` are the nets behind ``pix_in_valid``'s port buffer). Earlier
builds of the stage saw the router move one held net aside, by a few wire
and via pieces on M2 and M3. The frozen check
holds the base layers, placement, clock tree, ports, pins, pin order and
outline, and the layers M6, M7, V5 and V6. Router violations after the
metal ECO: 0 in both revisions, and no cell was added, moved, resized or
removed.

Timing before and after
-----------------------

Sign-off figures; before is the release 1.2 run of the same base layers.

.. list-table::
   :header-rows: 1

   * - Figure
     - A before
     - A after
     - B before
     - B after
   * - setup slack, func, SS
     - +17.2 ps
     - +17.2 ps
     - +4.5 ps
     - +4.5 ps
   * - hold slack, FF (both modes)
     - +8.1 ps
     - +7.5 ps
     - +8.6 ps
     - +8.6 ps
   * - setup slack, shift, SS
     - +398 ps
     - +398 ps
     - +387 ps
     - +387 ps
   * - IR drop, worst rail
     - 1.20%
     - 1.20%
     - 1.41%
     - 1.41%
   * - wire length
     - 761,666 um
     - 762,058 um
     - 830,325 um
     - 830,530 um
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Revision A's worst hold end after the change is a base path,
``pix_in_data[21]`` to ``input_side.pin_entry[21]``, at +7.5 ps; the patch
loads the net behind ``pix_in_valid``'s port buffer beside it. The patch's own
ends read at sign-off (A): the flag's D from ``pix_in_valid`` +16.8 ps of
hold, the read-data bit 1 D +49.8 ps. Sign-off reads the flag's port path
6.2 ps below the flow's timer (+23.0 ps), within the stage's 8 ps allowance.

Paths from the port register and the port that the patch taps
---------------------------------------------------------------

The flow's timer on OpenRCX parasitics, worst path to each end, SS for
setup and FF for hold, before (base) and after:

.. list-table::
   :header-rows: 1

   * - From
     - Check
     - To
     - A before
     - A after
     - B before
     - B after
   * - ``pix_in_ready``
     - hold
     - ``input_side.pin_gate.gate/ENA``
     - +85.9
     - +88.6
     - +81.1
     - +86.4
   * - ``pix_in_ready``
     - hold
     - ``input_side.pin_valid/D``
     - +83.4
     - +86.1
     - +97.3
     - +102.5
   * - ``pix_in_ready``
     - hold
     - ``input_side.pix_in_ready/D``
     - +88.8
     - +91.7
     - +90.6
     - +96.1
   * - ``pix_in_ready``
     - hold
     - ``input_side.skid_entries[1].stored[*]/SI``
     - +24.2
     - +27.0
     - +19.3
     - +24.6
   * - ``pix_in_ready``
     - hold
     - ``pix_in_ready``
     - +41.6
     - +44.3
     - +56.8
     - +62.1
   * - ``pix_in_ready``
     - hold
     - ``registers.input_stall_flag/D``
     - -
     - +62.1
     - -
     - +81.9
   * - ``pix_in_ready``
     - setup
     - ``input_side.pin_gate.gate/ENA``
     - +383.4
     - +374.2
     - +341.2
     - +325.7
   * - ``pix_in_ready``
     - setup
     - ``input_side.pin_valid/D``
     - +379.7
     - +370.6
     - +351.5
     - +335.9
   * - ``pix_in_ready``
     - setup
     - ``input_side.pix_in_ready/D``
     - +366.1
     - +356.9
     - +364.4
     - +348.9
   * - ``pix_in_ready``
     - setup
     - ``input_side.skid_entries[1].stored[*]/SI``
     - +480.7
     - +472.0
     - +486.7
     - +472.0
   * - ``pix_in_ready``
     - setup
     - ``pix_in_ready``
     - +170.2
     - +160.8
     - +164.3
     - +148.7
   * - ``pix_in_ready``
     - setup
     - ``registers.input_stall_flag/D``
     - -
     - +422.2
     - -
     - +364.8
   * - ``pix_in_valid``
     - hold
     - ``input_side.pin_gate.gate/ENA``
     - +26.7
     - +27.8
     - +28.3
     - +29.6
   * - ``pix_in_valid``
     - hold
     - ``input_side.pin_valid/D``
     - +22.5
     - +23.6
     - +32.6
     - +33.9
   * - ``pix_in_valid``
     - hold
     - ``input_side.pix_in_ready/D``
     - +25.6
     - +26.7
     - +23.5
     - +24.7
   * - ``pix_in_valid``
     - hold
     - ``registers.input_stall_flag/D``
     - -
     - +23.0
     - -
     - +39.5
   * - ``pix_in_valid``
     - setup
     - ``input_side.pin_gate.gate/ENA``
     - +167.7
     - +164.7
     - +154.8
     - +151.3
   * - ``pix_in_valid``
     - setup
     - ``input_side.pin_valid/D``
     - +158.2
     - +155.2
     - +142.5
     - +139.3
   * - ``pix_in_valid``
     - setup
     - ``input_side.pix_in_ready/D``
     - +140.5
     - +137.8
     - +151.7
     - +148.6
   * - ``pix_in_valid``
     - setup
     - ``registers.input_stall_flag/D``
     - -
     - +182.8
     - -
     - +145.4

The tap on ``pix_in_ready``'s register costs 9.4 ps (A) and 15.6 ps (B) of
setup on its port path, which keeps 160.8 and 148.7 ps. The flag's D from
``pix_in_valid`` is the patch's tightest hold end, at +23.0 and +39.5 ps in
the flow's timer.

Not run
-------

The timer correlation was not repeated on the metal revisions. The spare
check (``check_spares.tcl``) was run on the bases only, since a metal
revision's islands are short by the cells that it took. A later commit
gave it the taken spares of the metal stage's report, and its runs on the
metal revisions are recorded in runs/2026-12-23-metal-checks.rst.
