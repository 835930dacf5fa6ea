Release 1.5
===========

Release 1.5 takes back area and power from the speed grade
``xtc_revb_fast``. Its function, outline, pins, limits and ``clk`` period
(645.1 ps at SS) are release 1.4's. The grade's flow changed behind its
switch: synthesis to LVT and RVT, a tree with a 54 ps skew limit, SRAM
clocks ahead of their writers, scan chains stitched again in clock order,
hold cells for the hold repair, a 2.5 ps hold guard band and leakage
recovery in the post-route ECO. How the flow came about, attempt by
attempt, is in 2026-12-24-power-recovery.rst. This record is the release
run's. The released bases and metal revisions are not changed and not
signed off again.

A clean clone of commit c61a3bd, with an empty build folder, built revision
A's netlist, revision B's layout (whose pins the grade takes) and the
grade's layout in 13 min 24 s. The grade's final DEF had the checksum of
the working checkout's, 436778e312f20796b74563d722fb7be4, whose figures
c61a3bd records in ``runs/signoff.csv``. Then ``make signoff-fast
SIGNOFF_FLAGS=--release`` ran the whole sign-off, the grade's own checks,
the pin comparison with revision B and the design file check (29 min
48 s). ``make handoff-fast`` wrote the hand-off views and read them back
(2 min 32 s). A later commit, ec71292, works out each spare island's
centre once in the grade's placement hook instead of once per port
register; the grade rebuilt from synthesis at that commit gave the same
final DEF checksum.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS xtc_revb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS check-equivalence: build/xtc_revb_fast/final.v is equivalent to the RTL
   PASS check-pins: 204 signal pins kept (north 18, west 34, east 34 in place, south 118 in place), supply pins VDD, VSS in both
   PASS check-design-file: designs/xtc_revb_fast.json is design.json with clk at 0.6451 ns and flow constraints constraints/xtc_revb_fast_flow.sdc
   make signoff-fast: passed
   handoff checks: 10 passed, 0 failed

The own checks also passed: floorplan, chains on the tree's and the placed
databases (16 chains, 22,285 of 22,285 scan flip-flops), spare islands (24
of 24, no logic cell more than 48.9 um from one, the input unit's two port
registers 6.7 and 7.0 um from their island), four-state reset, latency (22
cycles at two iterations), scan shift through all 16 chains and the flow
gates. Sign-off's record check compared the run's figures with
``runs/signoff.csv`` and passed (16 of 16).

Targets against release 1.4
---------------------------

Release 1.4's figures are those of its release record
(2026-12-24-release-1.4.rst) and of ``make measure`` on its final layout
(2026-12-24-power-recovery.rst). Release 1.5's are this run's.

============================================  ===================  ====================  ====================
Figure                                        Target               Release 1.4           Release 1.5
============================================  ===================  ====================  ====================
SIGNOFF PASS xtc_revb_fast, ``--release``     pass                 pass, 29              pass, 30
setup slack, func, SS                         >= +10 ps            +14.2 ps              +14.1 ps
hold slack, FF, both modes                    >= 0                 +6.8 ps               +4.7 ps
hold buffers in the final layout              <= 6,000             14,180                1,178
SLVT cells                                    <= 25% of cells      29.8% (38,492)        3.7% (4,091 of
                                                                                         110,287)
power that the layout controls, workload      <= 39.66 mW (-5%)    41.745 mW             37.733 mW (-9.6%)
static IR drop, worst rail                    <= 3%                1.37%                 1.64%
pins, outline, die area, function             as release 1.4       -                     204 pins in place,
                                                                                         583.20 x 105.30 um,
                                                                                         61,411 um2, equal
============================================  ===================  ====================  ====================

The hold guard band of the flow is 2.5 ps over the 8 ps of uncertainty;
its derivation is in the plan's flow section, and the timer correlation
below checks it on this layout. CI is in the last section.

==========================================  =====================  =====================
Figure beside the targets                   Release 1.4            Release 1.5
==========================================  =====================  =====================
setup slack, shift, SS                      +358 ps                +402 ps
``clk`` minimum period, SS model            630.8 ps               631.0 ps
power on the workload (sign-off)            240.8 mW               236.8 mW
synthesized cells                           88,610                 92,091
placed cells                                129,167                110,287
cell area (sign-off)                        20,268 um2             18,474 um2
utilization at floorplan                    64.52%                 65.27%
utilization, routed                         74.7%                  71.8%
wire length                                 913,083 um             887,275 um
clock-tree buffers (tree stage)             2,727                  1,900
clock-tree power (buffers, gates)           11.28, 1.41 mW         9.98, 1.45 mW
clock skew (sign-off)                       32.0 ps                46.5 ps
clock slew at registers                     29.4 ps                37.5 ps
port skew                                   17.8 ps                21.7 ps
router violations, DRC                      0, 0                   0, 0
==========================================  =====================  =====================

Clock groups of ``clk`` on the final layout, latency at the clock pins
midway between early and late arrival, from ``scripts/clock_groups.tcl``
(mean, and the spread from the earliest to the latest):

=======  =====================  =====================  =====================
Corner   Ungated registers      Gated registers        SRAMs
=======  =====================  =====================  =====================
SS       271.5 ps, 31.1         278.2 ps, 46.5         216.3 ps, 44.5
TT       208.8 ps, 24.2         212.4 ps, 44.1         166.2 ps, 32.0
FF       176.0 ps, 22.7         177.9 ps, 44.8         140.1 ps, 27.2
=======  =====================  =====================  =====================

Each SRAM's latency less the mean of the registers that write it (within six
logic levels) lies from -78.3 to -32.4 ps at SS (mean -63.5), -57.6 to
-23.5 ps at TT (mean -47.0) and -48.4 to -16.7 ps at FF (mean -38.1). The
FF lead is 0.47 to 0.70 of the SS lead. The least, 16.7 ps at FF, is
``lanes[1].lane.u_line_buffer.bank_memories[0].half_memories[0]``, whose
write side bounds its offset at SS (35.2 ps there). No SRAM input pin has a
hold buffer in front of it.

Worst slacks at the SRAMs, from ``scripts/sram_slack.tcl`` on the final
layout with the extracted parasitics and the grade's functional constraints:

=====================  ========  ============================================================================
Check                  Slack     SRAM
=====================  ========  ============================================================================
write setup at SS      83.4 ps   ``lanes[0].lane.u_line_buffer.bank_memories[0].half_memories[1]``
write hold at FF       21.4 ps   ``lanes[1].lane.u_line_buffer.bank_memories[0].half_memories[0]``
read setup at SS       65.8 ps   ``lanes[2].lane.u_kernel_store.quarter_memories[2]``
read hold at FF        147.4 ps  ``lanes[2].lane.u_line_buffer.bank_memories[0].half_memories[1]``
=====================  ========  ============================================================================

The hand-off budget check's least port setup margin is 60.0 ps at SS and
its hold margin 15.0 ps at FF (release 1.4: 31.5 and 12.4 ps).

Measurement before and after
----------------------------

``make measure`` on this run's final layout, with the power of this run's
sign-off, gave the same report in the clean clone and in the working
checkout.

=====================  ===========  ===========
Hold buffers by class  Release 1.4  Release 1.5
=====================  ===========  ===========
SRAM input pin         1,472        0
scan hop               11,250       670
register copy          0            0
port                   239          148
other                  1,219        360
total                  14,180       1,178
=====================  ===========  ===========

Release 1.5's hold buffers are HB1xp67 (1,031), HB2xp67 (59), HB3xp67 (32)
and HB4xp67 (33) in RVT, BUFx2 (17) and BUFx4 (5) in RVT and one BUFx6f in
LVT. Release 1.4's were BUFx2 (10,935) and BUFx4 (3,245) in RVT.

======================  ===========  ===========
SLVT cells by the       Release 1.4  Release 1.5
stage that made them
======================  ===========  ===========
synthesis               3,892        0
global placement        2,862        201
repair before tree      3,790        165
tree                    6,603        3,282
global route            21,316       443
total                   38,479       4,091
======================  ===========  ===========

The share in release 1.5 was 8.2% after global placement, 11.5% after the
repair before the tree, 17.1% after the tree, 23.4% after global routing
and 3.7% after the ECO's leakage recovery, which returned 21,753 of 25,844
SLVT cells to LVT. More than half of the cells left in SLVT (2,304) are
the tree's buffers and clock gates, which the recovery does not touch.

==================================  ===========  ===========
Workload power by group (TT), mW    Release 1.4  Release 1.5
==================================  ===========  ===========
clock tree buffers                  11.282       9.983
clock gates                         1.410        1.454
registers                           14.868       15.217
combinational                       13.645       11.044
hold buffers                        0.540        0.035
power the layout controls           41.745       37.733
of it leakage                       0.644        0.181
==================================  ===========  ===========

Against the budget written before the first attempt (hold buffers and
leakage 0.6 mW, clock tree 1.8 mW), hold buffers and leakage gave 0.97 mW,
the clock-tree buffers 1.30 mW, and combinational logic 2.60 mW (fewer and
smaller cells after LVT/RVT synthesis and fewer repairs). Registers rose by
0.35 mW with the same 22,285 flip-flops; their clock edges are slower (the
clock slew at the registers rose from 29.4 to 37.5 ps with the tree's
larger leaves), which we take to be the cause without having measured it
apart. The saving is 4.01 mW (9.6%) against the target of 2.09 mW (5%).

Timer correlation
-----------------

``make REVISION=FAST timer-correlation`` ran in the working checkout on the
same final layout (the same DEF checksum) with 20 paths that
``scripts/correlation_paths.py`` picked from the working checkout's sign-off
timing tables, whose slack rows equal this run's. The flow's timer in the
post-route ECO's set-up (both corners loaded as the stages load them, the
flow's constraints) against sign-off's worst slack at each endpoint, in ps:

=====  =====================================  =========  =======  ==============
Path   Kind                                   Sign-off   Flow     Flow less
                                                                  sign-off
=====  =====================================  =========  =======  ==============
W1-3   hold into an SRAM write pin, FF        21.67      21.44    -0.23 to -0.21
C1-3   hold of a scan hop, FF                 4.65       4.63     -0.02 to 0.00
L1-3   hold between registers, FF             13.52      13.54    +0.02
I1-2   hold from an APB input port, FF        14.55      10.14    -4.41 to -4.40
O1-2   hold into a scan output, FF            45.92      31.53    -14.39, -14.35
R1     SRAM read, setup, SS                   65.77      65.77    0.00
S1-3   worst setup paths, SS                  14.14      14.14    -0.05 to 0.00
P1     worst port setup path, SS              42.71      44.29    +1.58
=====  =====================================  =========  =======  ==============

(The Sign-off and Flow columns give the first path of each class.) On hold
the flow's timer is at most 0.02 ps optimistic, within the 0.52 ps of
release 1.4's correlation that the 2.5 ps guard band takes in. On setup it
is 1.58 ps optimistic on the port path, within the 2.3 ps that the
leakage recovery's target takes in. R2, the read path timed for hold, has
no sign-off row of its own, since sign-off's worst hold path into that
register comes from another register. A one-corner session with sign-off's
parasitics and the grade's functional constraints read the scan outputs'
hold 33.6 ps worse than sign-off (12.29 against 45.92 ps), because the port
budgets count from the register nearest the mean clock arrival, and each
session picked another register; its register and SRAM paths equal the
flow's.

Worst paths
-----------

The three worst setup paths of the functional mode at SS, from sign-off's
report (times in ns):

.. code-block:: text

   Startpoint: lanes[1].lane.degamma[2].u_degamma.result[3].kept.value[6]$_DFF_P_
   Endpoint: lanes[1].lane.iteration[1].u_iteration.offset[1].used.update.error_rows1[59]$_DFF_P_
                                           0.8612   data arrival time
                                -0.0261    0.8753   library setup time
                                           0.0141   slack (MET)

   Startpoint: lanes[0].lane.iteration[1].u_iteration.kernel_carry.taps_copy[0].kept.taps_digits5[8]$_DFF_P_
   Endpoint: lanes[0].lane.iteration[2].u_iteration.offset[0].used.update.error_rows1[5]$_DFF_P_
                                           0.8650   data arrival time
                                -0.0282    0.8810   library setup time
                                           0.0160   slack (MET)

   Startpoint: lanes[1].lane.degamma[3].u_degamma.position1[1]$_DFF_P_
   Endpoint: lanes[1].lane.degamma[3].u_degamma.result[3].kept.value[4]$_DFF_P_
                                           0.8628   data arrival time
                                -0.0265    0.8788   library setup time
                                           0.0160   slack (MET)

The three worst hold paths of the functional mode at FF (the shift mode's
worst hold slack is the same, 4.7 ps):

.. code-block:: text

   Startpoint: output_side.storage[42].stored[17]$_DFF_P_
   Endpoint: output_side.storage[43].stored[17]$_DFF_P_
                                 0.0060    0.2047   library hold time
                                           0.2094   data arrival time
                                           0.0047   slack (MET)

   Startpoint: lanes[1].lane.degamma[2].u_degamma.result[2].kept.value[10]$_DFF_P_
   Endpoint: lanes[1].lane.degamma[2].u_degamma.result[4].kept.value[3]$_DFF_P_
                                 0.0073    0.1817   library hold time
                                           0.1888   data arrival time
                                           0.0071   slack (MET)

   Startpoint: lanes[2].lane.iteration[1].u_iteration.offset[0].used.update.center.gain_digits3[20]$_DFF_P_
   Endpoint: lanes[2].lane.iteration[1].u_iteration.offset[0].used.update.center.gain_digits3[13]$_DFF_P_
                                 0.0087    0.1835   library hold time
                                           0.1909   data arrival time
                                           0.0074   slack (MET)

The setup paths run from the degamma units into the first iteration and
within the iterations, the residual loop that the plan names as the limit.
The hold paths are scan hops (the capturing pin is SI), which the flow
repairs at its 2.5 ps guard band over the uncertainty.

Picture
-------

``doc/xtc_revb_fast_placed.png`` shows the grade's final layout, made by
``scripts/picture.py`` (``make REVISION=FAST picture``) from the working
checkout's final DEF, which equals this build's.

Continuous integration
----------------------

CI (``.ci/run``) on a clean clone of 9256885 (this record and the README
naming release 1.5), with an empty HOME, built both revisions, their metal
revisions and the grade side by side, passed base-check for both bases and
both metal revisions, and ended in ``ci: 34 passed, 0 failed`` after
1,501 s, leaving 12 GB in ``build/``. CI of ec71292 (the placement hook's
island centres worked out once) passed the same 34 steps in 1,556 s.

Weaknesses
----------

- Hold rests on a 2.5 ps guard band over the uncertainty, where the
  released revisions keep 8 ps for chip-level timing. The worst hold slack
  is 4.7 ps (release 1.4: 6.8 ps), on scan hops.
- Nine units have a gated branch more than 15 ps from their few ungated
  registers at SS (worst 25.3 ps, lane 2 degamma, 9 ungated against 508
  gated registers), against the plan's 15 ps and two in release 1.4. The
  balance step pads early branches only; a late branch stays, since
  raising its gate would load the net above it and move every other sink
  there, and the looser tree leaves more late branches. Two of the three
  worst setup paths start in degamma units.
- Sign-off's clock skew rose from 32.0 to 46.5 ps with the 54 ps limit.
- The SRAM with the least lead at FF (16.7 ps) keeps 21.4 ps of write hold
  slack; its lead shrank to 0.47 of its SS lead, below the 0.57 to 0.63 of
  the plan.
- Carried over: 930 of 69,231 compare points of sign-off's RTL comparison
  rest on random cycles (the routed netlist's equivalence check is a full
  proof), four surviving mutants (argued in ``tb/README.rst``), and Liberty
  clock-to-output delays without on-chip variation.
