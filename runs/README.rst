Runs
====

One row per run that decided something. Timing is at the SS corner
(0.63 V, 100 C) with 5% OCV and 20 ps setup uncertainty, in ps. Placed
figures use placement parasitics and ideal clocks. Each run's record is the
file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - ITERATIONS
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - size-4
     - 4
     - synthesis
     - -149 (estimate)
     -
     -
     -
     -
     - 177,434
     - 51,022
     - 2026-12-22-size.rst
   * - size-3
     - 3
     - synthesis
     - -130 (estimate)
     -
     -
     -
     -
     - 119,631
     - 43,258
     - 2026-12-22-size.rst
   * - size-2
     - 2
     - synthesis
     - -97 (estimate)
     -
     -
     -
     -
     - 70,492
     - 36,228
     - 2026-12-22-size.rst
   * - place-4a
     - 4
     - detailed placement
     - -377.7
     - -2,832,624
     - -6.5
     - peak 122%
     -
     - 166,280
     -
     - 2026-12-22-first-floorplan.rst
   * - place-4b
     - 4
     - detailed placement
     - -151.9
     - -306,710
     - -9.0
     - peak 120%
     -
     - 166,280
     - 54,307
     - 2026-12-22-first-floorplan.rst
   * - place-2a
     - 2
     - detailed placement, no repair
     - -96.0
     - -24,135
     - 
     - 
     -
     - 75,941
     - 36,752
     - 2026-12-22-datapath-timing.rst
   * - place-2b
     - 2
     - detailed placement, no repair
     - -93.9
     - -6,745
     - about -9
     -
     -
     - 85,654
     - 38,603
     - 2026-12-22-datapath-timing.rst
   * - route-2a
     - 2
     - GDS, 47% utilization, whole sign-off
     - +14.2 (sign-off +13.5)
     - 0
     - +6.2 (sign-off FF +4.8)
     - 0
     - 0
     - 92,838 placed
     - 40,386 placed
     - 2026-12-22-first-route.rst
   * - route-2b
     - 2
     - GDS, 58% outline, SIGNOFF PASS
     - +4.6
     - 0
     - +3.3
     - 0
     - 0
     - 100,122 placed
     - 42,510 placed
     - 2026-12-22-first-route.rst
   * - revb-1
     - 2
     - revision B, GDS, 64% outline, whole sign-off (frozen and record
       failed)
     - +10.3 (sign-off +18.2)
     - 0
     - +3.4 (sign-off FF +1.8)
     - 0
     - 0
     - 102,939 placed
     - 42,710 placed
     - 2026-12-23-revision-b.rst
   * - release-1.0 A
     - 2
     - revision A, clean checkout, SIGNOFF PASS with release bars
     - +4.6 (sign-off +8.7)
     - 0
     - +3.3 (sign-off FF +3.2)
     - 0
     - 0
     - 100,122 placed
     - 42,510 placed
     - 2026-12-23-release-1.0.rst
   * - release-1.0 B
     - 2
     - revision B, clean checkout, SIGNOFF PASS with release bars
     - +10.3 (sign-off +18.2)
     - 0
     - +3.4 (sign-off FF +1.8)
     - 0
     - 0
     - 102,939 placed
     - 42,710 placed
     - 2026-12-23-release-1.0.rst
   * - correlation
     - 2
     - release 1.0 database of revision A timed again, no layout
     - +8.6 (model session, was -8.3; sign-off +8.7)
     - 0
     - +3.2 (FF)
     - \-
     - \-
     - 100,122 placed
     - 42,510 placed
     - 2026-12-23-timer-correlation.rst
   * - eco-0 A
     - 2
     - revision A, first ECO, failed: no hold buffer placed
     - +20.5
     - 0
     - +0.9 (FF)
     - 0
     - 0
     - \-
     - \-
     - 2026-12-23-release-1.1.rst
   * - skew-15 A
     - 2
     - revision A through the ECO with a 15 ps skew bound, not taken
     - +21.6
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - \-
     - 42,955 placed
     - 2026-12-23-release-1.1.rst
   * - release-1.1 A
     - 2
     - revision A, clean checkout, SIGNOFF PASS with release bars
     - +20.5 (sign-off +20.6)
     - 0
     - +8.3 (sign-off FF +8.0)
     - 0
     - 0
     - 103,515 placed
     - 42,744 placed
     - 2026-12-23-release-1.1.rst
   * - release-1.1 B
     - 2
     - revision B, clean checkout, SIGNOFF PASS with release bars
     - +21.6 (sign-off +21.7)
     - 0
     - +9.5 (sign-off FF +9.5)
     - 0
     - 0
     - 102,278 placed
     - 42,593 placed
     - 2026-12-23-release-1.1.rst
   * - spares-0 B
     - 2
     - revision B with spare islands, to final; post-route ECO locked every
       cell before its setup repair
     - -65.4 (29 ends)
     - -489.5
     - +8.6 (FF)
     - 0
     - 0
     - 105,447 placed
     - \-
     - 2026-12-23-release-1.2.rst
   * - release-1.2 A
     - 2
     - revision A with 24 spare islands, clean checkout, SIGNOFF PASS with
       release bars
     - +17.3 (sign-off +17.2)
     - 0
     - +8.1 (sign-off FF +8.1)
     - 0
     - 0
     - 105,400 placed
     - 17,335 (cells)
     - 2026-12-23-release-1.2.rst
   * - release-1.2 B
     - 2
     - revision B with 24 spare islands, clean checkout, SIGNOFF PASS with
       release bars after the figures were recorded
     - +4.4 (sign-off +4.5)
     - 0
     - +8.6 (sign-off FF +8.6)
     - 0
     - 0
     - 105,390 placed
     - 17,278 (cells)
     - 2026-12-23-release-1.2.rst
   * - metal-frozen-0 A
     - 2
     - frozen and equiv checks of revision A's first metal build: frozen
       failed (changed layers named as held, renamed flops as removed)
     - \-
     - \-
     - \-
     - 0
     - 0
     - 105,400 placed
     - \-
     - 2026-12-23-release-1.3.rst
   * - release-1.3 A, first
     - 2
     - metal revision 1 of revision A, release bars: electrical failed
       (``pix_in_valid`` met the patch's logic ahead of its port buffer)
     - +17.3 (sign-off +17.2)
     - 0
     - +8.1 (sign-off FF +7.5)
     - 0
     - 0
     - 105,400 placed
     - 17,335 (cells)
     - 2026-12-23-release-1.3.rst
   * - release-1.3 A
     - 2
     - metal revision 1 of revision A, clean checkout, SIGNOFF PASS with
       release bars
     - +17.3 (sign-off +17.2)
     - 0
     - +8.1 (sign-off FF +7.5)
     - 0
     - 0
     - 105,400 placed
     - 17,335 (cells)
     - 2026-12-23-release-1.3.rst
   * - release-1.3 B
     - 2
     - metal revision 1 of revision B, clean checkout, SIGNOFF PASS with
       release bars
     - +4.4 (sign-off +4.5)
     - 0
     - +8.6 (sign-off FF +8.6)
     - 0
     - 0
     - 105,390 placed
     - 17,278 (cells)
     - 2026-12-23-release-1.3.rst
   * - metal-checks A
     - 2
     - metal revision 1 of revision A at 4a47080, new machine, SIGNOFF PASS
       without release bars; spare and mask checks of the metal revision
     - +17.3 (sign-off +17.2)
     - 0
     - +8.1 (sign-off FF +7.5)
     - 0
     - 0
     - 105,400 placed
     - 17,335 (cells)
     - 2026-12-23-metal-checks.rst
   * - metal-checks B
     - 2
     - metal revision 1 of revision B at 4a47080, new machine, SIGNOFF PASS
       without release bars; spare and mask checks of the metal revision
     - +4.4 (sign-off +4.5)
     - 0
     - +8.6 (sign-off FF +8.6)
     - 0
     - 0
     - 105,390 placed
     - 17,278 (cells)
     - 2026-12-23-metal-checks.rst
   * - ci-disk-full
     - 2
     - CI of f679be5 on the former machine, failed after 863 s: no space left
       on the disk during revision A's early sign-off run
     -
     -
     -
     -
     -
     -
     -
     - 2026-12-23-metal-checks.rst
   * - ci-new-machine
     - 2
     - CI of f679be5, fbdce0e, 6848cf5 and e36d307 on clean clones, 23
       passed each, up to 8.5 GB
     -
     -
     -
     -
     -
     -
     -
     - 2026-12-23-metal-checks.rst
   * - fast-synth
     - 2
     - the grade's synthesis at 645.1 ps: default effort 51 ps short by the
       estimate, high effort 1 ps (used)
     - -1 (estimate)
     -
     -
     -
     -
     - 88,634
     - 38,792
     - 2026-12-24-speed-grade.rst
   * - fast-p1 to p3
     - 2
     - detailed placement with lane regions: iterations and degamma only,
       the datapath with the SRAMs counted, the datapath
     - -445.4, -188.0, -184.8
     - p3 -23,576
     - p3 -8.7
     -
     -
     -
     -
     - 2026-12-24-speed-grade.rst
   * - fast-1
     - 2
     - GDS; high effort, price of speed 20, released tree; SLVT 33.4% over
       the limit
     - +14.0 (sign-off +13.9)
     - 0
     - +8.0 (sign-off +7.95)
     -
     - 0
     - 13,376 hold buffers
     -
     - 2026-12-24-speed-grade.rst
   * - fast-2
     - 2
     - routed; tree at 15 ps, SRAMs and branches balanced; sign-off failed
       clock slew and IR drop (regions kept tree buffers out)
     - +27.8
     - 0
     - +8.1
     -
     - 0
     - 130,649 placed
     -
     - 2026-12-24-speed-grade.rst
   * - fast-3
     - 2
     - routed; default price after the repair; -78.0 after the tree
     - +9.8
     - 0
     - +8.1
     -
     - 0
     - 114,668 placed
     -
     - 2026-12-24-speed-grade.rst
   * - fast-4
     - 2
     - GDS; regions off after global placement, SLVT given back in the ECO;
       whole sign-off in the working checkout: 29 passed, record had no
       figures
     - +14.3 (sign-off +14.2)
     - 0
     - +6.8 (sign-off FF +6.8)
     -
     - 0
     - 129,167 placed
     - 20,268 (cells)
     - 2026-12-24-speed-grade.rst
   * - release-1.4
     - 2
     - the grade from a clean clone of 4532cab, SIGNOFF PASS xtc_revb_fast
       with release bars, own checks, pins, design file and hand-off views
     - +14.3 (sign-off +14.2)
     - 0
     - +6.8 (sign-off FF +6.8)
     -
     - 0
     - 129,167 placed
     - 20,268 (cells)
     - 2026-12-24-release-1.4.rst
   * - ci-grade
     - 2
     - CI of b631a23 on a clean clone with an empty HOME: both revisions, their
       metal revisions and the grade, 34 passed, 28 min 30 s, up to 11.9 GB
     -
     -
     -
     -
     -
     -
     -
     - 2026-12-24-release-1.4.rst
   * - ci-clock-corners
     - 2
     - CI of 1e72a06 (the clock reports' shared set-up) on a clean clone with
       an empty HOME, 34 passed, 29 min 16 s, up to 12.0 GB
     -
     -
     -
     -
     -
     -
     -
     - 2026-12-24-release-1.4.rst
   * - fast-recovery-1
     - 2
     - sign-off, working checkout (SIGNOFF FAIL: crossings, record)
     - +13.8 ps
     - 0
     - +7.3 ps
     - 0
     - 0
     - 118,057
     - 19,117
     - 2026-12-24-power-recovery.rst
   * - fast-recovery-4
     - 2
     - final (flow), not signed off
     - +14.4 ps
     - 0
     - +4.8 ps
     - 0
     - 0
     - 112,071
     - -
     - 2026-12-24-power-recovery.rst
   * - fast-recovery-2
     - 2
     - global route (flow stopped: SLVT 33.5%)
     - +21.4 ps
     - 0
     - +5.3 ps
     - 0
     - -
     - 107,559
     - -
     - 2026-12-24-power-recovery.rst
   * - fast-recovery-3
     - 2
     - final (flow), own spare check failed (ports, 10.1 um)
     - +13.4 ps
     - 0
     - +5.9 ps
     - 0
     - 0
     - 108,426
     - -
     - 2026-12-24-power-recovery.rst
   * - fast-recovery-5
     - 2
     - final (flow), tree with a 54 ps skew limit, not signed off
     - +10.9 ps
     - 0
     - +5.3 ps
     - 0
     - 0
     - 110,287
     - -
     - 2026-12-24-power-recovery.rst
   * - fast-recovery-6
     - 2
     - sign-off with --record, working checkout, SIGNOFF PASS (29)
     - +14.1 ps
     - 0
     - +4.7 ps
     - 0
     - 0
     - 110,287
     - 18,474 (cells)
     - 2026-12-24-power-recovery.rst
   * - release-1.5
     - 2
     - grade, clean checkout of c61a3bd, SIGNOFF PASS (30) with release bars,
       hand-off views read back
     - +14.1 ps
     - 0
     - +4.7 ps (sign-off FF)
     - 0
     - 0
     - 110,287 placed
     - 18,474 (cells)
     - 2026-12-24-release-1.5.rst
   * - ci-release-1.5
     - 2
     - CI of 9256885 on a clean clone with an empty HOME: both revisions, their
       metal revisions and the grade, 34 passed, 25 min 1 s, 12 GB at the end
     -
     -
     -
     -
     -
     -
     -
     - 2026-12-24-release-1.5.rst
   * - wide-1
     - 2
     - derivative, working checkout: route and ECO, whole sign-off with
       --record; SIGNOFF FAIL on frozen alone (revision B's DEF named SRAM
       views the derivative does not load), since mended
     - +13.7 ps
     - 0
     - +5.3 ps (sign-off FF)
     - 0
     - 0
     - 110,450 placed
     - 18,534 (cells)
     - 2026-12-24-release-1.6.rst
   * - wide-2
     - 2
     - derivative, tree step's write bound without the SRAM's own paths;
       stopped at the repair before the tree, the guess being wrong
     -
     -
     -
     -
     -
     -
     -
     - 2026-12-24-release-1.6.rst
   * - release-1.6
     - 2
     - derivative, clean checkout of 0bd8665, SIGNOFF PASS (29) with
       release bars, hand-off views read back
     - +13.7 ps
     - 0
     - +5.3 ps (sign-off FF)
     - 0
     - 0
     - 110,450 placed
     - 18,534 (cells)
     - 2026-12-24-release-1.6.rst
   * - ci-release-1.6
     - 2
     - CI of 8337689 on a clean clone: 47 passed, 1 failed (the derivative's
       equivalence took rtl/ as reference), 18 min 2 s; CI of 88aa974 with
       the mend: 48 passed, 19 min 57 s, 15.4 GB in build/; CI of ea463f0:
       48 passed, 20 min 41 s
     -
     -
     -
     -
     -
     -
     -
     - 2026-12-24-release-1.6.rst
   * - rel17-grade-1
     - 2
     - grade, first build on the repaired RTL: stopped at the gate after
       the repair before the tree, SLVT 33.0% against 32%
     - +42.0 ps (placed, after repair)
     - 0
     - +16.2 ps (placed)
     - -
     - -
     - 104,513
     - -
     - 2026-12-25-release-1.7.rst
   * - rel17-grade-2
     - 2
     - grade with SLVT kept out of that repair: route and ECO, whole
       sign-off; SIGNOFF FAIL on port skew (35.9 ps against 32.3 ps, two
       chain ends)
     - +15.8 ps (flow)
     - 0
     - +7.4 ps (flow)
     - 0
     - 0
     - 104,903
     - -
     - 2026-12-25-release-1.7.rst
   * - release-1.7-a
     - 2
     - revision A, working checkout, SIGNOFF PASS (28) with --record
     - +18.7 ps
     - 0
     - +7.8 ps (sign-off FF)
     - 0
     - 0
     - 104,040 placed
     - 17,241 (cells)
     - 2026-12-25-release-1.7.rst
   * - release-1.7-b
     - 2
     - revision B, working checkout, SIGNOFF PASS (29) with --record
     - +3.6 ps
     - 0
     - +8.9 ps (sign-off FF)
     - 0
     - 0
     - 102,307 placed
     - 17,043 (cells)
     - 2026-12-25-release-1.7.rst
   * - release-1.7-grade
     - 2
     - grade, chains ending near their mean latency, SIGNOFF PASS (29)
       with --record
     - +17.3 ps
     - 0
     - +6.9 ps (sign-off FF)
     - 0
     - 0
     - 104,738 placed
     - 17,890 (cells)
     - 2026-12-25-release-1.7.rst
   * - release-1.7-wide
     - 2
     - derivative, same restitch, SIGNOFF PASS (29) with --record
     - +17.0 ps
     - 0
     - +7.7 ps (sign-off FF)
     - 0
     - 0
     - 105,640 placed
     - 18,118 (cells)
     - 2026-12-25-release-1.7.rst
   * - ci-release-1.7
     - 2
     - CI of b8c582e on a clean clone: 43 passed, 0 failed, 18 min 30 s,
       14 GB in build/; every final DEF equal to its recorded checksum; CI
       of b4b730e (records only since): 43 passed, 19 min 28 s
     -
     -
     -
     -
     -
     -
     -
     - 2026-12-25-release-1.7.rst
   * - release-1.7
     - 2
     - all four levels, clean clone of b8c582e after CI, SIGNOFF PASS with
       release bars: xtc 28, xtc_revb 29, xtc_revb_fast 29, xtc_revb_wide 29
     - as the working checkout's
     - 0
     - as the working checkout's
     - 0
     - 0
     -
     -
     - 2026-12-25-release-1.7.rst
