Own checks of the metal revisions
=================================

After release 1.3 (commit f14ec35), two own checks were added for the metal
revisions, and the metal stage's header comment and one comment of its
patch were rewrapped. This record gives the runs that tested those commits
on a newly installed machine, with an empty build folder at the start.

Continuous integration
----------------------

The CI run of the commits up to f679be5 on the former machine failed after
863 s with ``OSError: [Errno 28] No space left on device``, in revision A's
early sign-off run, after its grid run had passed. The machine's disk
(about 120 GB) then also held the build folders of the release 1.2 and 1.3
runs and of earlier CI clones. The failure was in writing files, not in a
check of the design.

On the new machine, ``.ci/run`` on a clean clone of f679be5, with an empty
HOME and ``CI=true``, ended in ``ci: 23 passed, 0 failed`` after 21 min 22 s.
The clone's folder, sampled every 30 s, held 8.3 GB at most, nearly all in
``build/``.

The same run on a clean clone of fbdce0e, which adds the checks below to
CI, ended in ``ci: 23 passed, 0 failed`` after 20 min 36 s, with 8.5 GB at
most in the clone's folder. A clean clone of 6848cf5, which shares one
loop between the base and metal self-tests of the spare check, passed too:
``ci: 23 passed, 0 failed`` after 19 min 17 s, and so did e36d307, which
defines the metal build folder once for the Makefile and the checks, after
18 min 21 s.

Rewrapped comments
------------------

Commit 7186e68 changed comments only in ``flow/metal_eco.tcl`` and
``eco/input_stall.txt``, both inputs of the metal stage, so the stage ran
again on both revisions. Its final DEFs, netlists and reports were
byte-identical (``cmp``) to those of the CI build of f679be5.

Spare-cell check on the metal revisions
---------------------------------------

``scripts/check_spares.tcl`` ran on the bases only in release 1.3, since a
metal revision's islands are short by the cells that its patch took. It now
reads the metal stage's report (``CHECK_TAKEN``): a taken spare counts in
its island under its spare name or its new name, must have left its tie
net, and a taken flop must keep exactly one chain link; every spare that the
report does not list must still be tied and open. ``make
check-spares-metal`` at 4a47080:

.. code-block:: text

   xtc_metal:
   PASS islands        24 islands of 24, 552 cells (11 of 11 taken)
   PASS ties           every spare input on its island's tie cell, every output open
   PASS tree           96 spare flops on the ungated clk tree
   PASS chains         96 spare flops on scan chains
   PASS reach          0 of 104499 logic cells more than 60 um from an island, farthest 49.7 um (credit_delay\[1\]$_DFF_P_ from lane1line1)
   PASS ports          input_side.pix_in_ready 0.8 um from west1, input_side.pin_valid 2.7 um from west1, output registers 28 of 33 within 10 um, nearest 2.4 um
   xtc_revb_metal:
   PASS islands        24 islands of 24, 552 cells (11 of 11 taken)
   PASS reach          0 of 104489 logic cells more than 60 um from an island, farthest 49.3 um (rebuffer10347 from lane2line1)
   PASS ports          input_side.pix_in_ready 3.1 um from west1, input_side.pin_valid 4.2 um from west1, output registers 30 of 33 within 10 um, nearest 1.1 um

(revision B's ties, tree and chains lines read as revision A's.) The 11
taken spares are the patch's 9 gates and 2 flip-flops; the hold mending
took no spare buffer in either revision. Earlier documents counted the
patch as 10 gates, a miscount now corrected: every version of
``eco/input_stall.txt`` has held 11 lines of gates and flip-flops.

``make check-spares-metal-selftest`` plants seven cases on revision A's
metal revision: the five database cases of the base check, each on a copy
of the metal layout, and two edited copies of the stage's report. The check
failed on each with the item that the case names:

.. code-block:: text

   spares_far_island        FAIL reach   2482 of 104499 logic cells more than 60 um from an island
   spares_gated_clock       FAIL tree    spare_west2_flop0 is clocked from 'apb_clk'
   spares_missing_cell      FAIL islands lane1kernel0 has 0 xor of 1
   spares_off_chain         FAIL chains  spare_lane2line1_flop0/QN reaches nothing; spare_lane2line1_flop2/SI comes from none
   spares_tied_elsewhere    FAIL ties    spare_east2_nand0/A is on scan_en
   spares_metal_still_tied  FAIL ties    taken spare_east2_xor0/A is still on its tie net; taken spare_east2_xor0/B is still on its tie net
   spares_metal_unlisted    FAIL islands west0 has 3 flop of 4

Changed nets and masks
----------------------

``scripts/changed_masks.py`` compared the wire and via pieces of the base's
and the metal revision's final DEFs for release 1.3's record, and the claim
that every rerouted net was a touched one was read from its list. It now
fails on a rerouted or added net that the metal stage's report does not list
under "Nets routed again", and on a changed layer outside M1 to M5 and V1
to V4. ``make check-masks`` at bbfc1f9:

.. code-block:: text

   xtc_metal:
   nets rerouted 17, added 9, removed 0, unchanged 116196
   PASS routed-nets: every one of 26 changed nets is among the stage's 26 touched nets
   PASS masks: every changed layer is among M1,V1,M2,V2,M3,V3,M4,V4,M5
   xtc_revb_metal:
   nets rerouted 16, added 9, removed 0, unchanged 116222
   PASS routed-nets: every one of 25 changed nets is among the stage's 25 touched nets
   PASS masks: every changed layer is among M1,V1,M2,V2,M3,V3,M4,V4,M5

``make check-masks-selftest`` failed it on two edited copies of revision A's
metal DEF: ``masks_untouched_net`` (net ``_000001_``, which the stage did
not touch, with its M2 pieces on M3) gave ``FAIL routed-nets: 1 nets changed
that the metal stage did not touch: _000001_``, and ``masks_upper_layer``
(the touched net ``eco_stall_seen`` with its M5 piece on M6) gave ``FAIL
masks: changed outside M1,V1,M2,V2,M3,V3,M4,V4,M5: M6 (1 nets)``.

Sign-off of the metal revisions
-------------------------------

``make signoff-metal`` ran at 4a47080 in the working checkout, without
``--release`` and without ``--record``, on the layouts of the steps above.
The base layers matched release 1.2's checksums in both revisions, and:

.. code-block:: text

   SIGNOFF PASS xtc_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS xtc_revb_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS check-pins: 204 signal pins kept (north 18, west 34, east 34 in place, south 118 in order on y = 11.340), supply pins VDD, VSS in both
   make signoff-metal: passed

The figures equal release 1.3's: revision A setup +17.2 ps (func, SS), hold
+7.5 ps (FF, ``pix_in_data[21]`` to ``input_side.pin_entry[21]``), IR drop
1.20%; revision B setup +4.5 ps, hold +8.6 ps (FF, a scan link of the
output unit), IR drop 1.41%. The frozen figures read cells added 2 and
removed 2 (the renamed spare flip-flops, as in the release), and nets
rerouted 26 (A) and 25 (B). The own checks that the target runs after each sign-off
(base checksums, the spare check with the taken spares, the four-state,
latency, scan shift and equivalence checks on the metal netlist, the flow
gates) passed, and so did the pin comparison of revision B's metal revision
against A's. The target at 4a47080 did not yet run ``check-masks``; it was
run on its own, above.

Not run
-------

The hand-off views of the metal revisions were not built again, since the
layouts are byte-identical to the CI build and the comments changed nothing
else. The timer correlation was not repeated.
