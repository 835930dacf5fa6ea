Release 1.6
===========

Release 1.6 adds the derivative ``xtc_revb_wide``, which builds each
line-buffer bank from one fakeram7_256x256 instead of two 256x128s, in
revision B's slot and at the released period (677.9 ps at SS). Its function
at every port and register is release 1.3's. A store is a read-modify-write
of the 256x256's word, and the input unit raises ``line_written`` four cycles
later (the plan, *Derivative with wide line-buffer SRAMs*). The layout uses
the grade's methods through the hooks of ``flow/wide/``, with one 22 um pin
channel per lane. The released bases, metal revisions and grade do not move:
``make base-check`` compares them with their recorded checksums in CI.

A clean clone of commit 0bd8665, with an empty build folder, built revision
A's netlist, revision B's layout (whose pins the derivative takes) and the
derivative's layout in 16 min 21 s. The derivative's final DEF had the
checksum of the working checkout's, 65ca7f57bebb7a4298282312f511c754, whose figures
``runs/signoff.csv`` records. Then ``make signoff-wide
SIGNOFF_FLAGS=--release`` ran the whole sign-off, the derivative's own
checks, the pin comparison with revision B, the design file check and the
directed tests of the line buffer and hand-over (27 min 35 s). ``make
handoff-wide`` wrote the hand-off views and read them back (2 min 7 s).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS xtc_revb_wide: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS check-equivalence: build/xtc_revb_wide/final.v is equivalent to the RTL
   PASS check-pins: 204 signal pins kept (north 18, west 34, east 34 in place, south 118 in place), supply pins VDD, VSS in both
   PASS check-design-file: designs/xtc_revb_wide.json is design.json with clk at 0.6779 ns and flow constraints constraints/xtc_revb_wide_flow.sdc, 4 files and macros swapped
   PASS core resets in cycles c+1 to c+6 of a back-to-back pair
   PASS hand-over, derivative, C = 13: first fetch of a bank at least 4 edges after its last write, limit 2
   make signoff-wide: passed
   handoff checks: 10 passed, 0 failed

The lock check is not applicable in a clone, which has no lock to compare;
``signoff lock`` passes in the working checkout. Sign-off's record check
compared the run's figures with ``runs/signoff.csv`` and passed (16 of 16).
The own checks also passed: floorplan with the derivative's channel and
column items (three shared line-buffer channels of 22.04 um, 9 shared
channels in all), chains on the tree's and the placed databases (16 chains,
23,087 scan flip-flops), spare islands (24 of 24, 552 cells, no logic cell
more than 43.1 um from one), four-state reset, the derivative's latency check
(22, 27, 32 and 37 cycles from the fetch at two to five iterations), scan
shift through all 16 chains, equivalence of the routed netlist with the
derivative's RTL, and the flow gates.

Targets against revision B
--------------------------

Revision B's figures are release 1.2's (``runs/signoff.csv`` and
2026-12-23-release-1.2.rst). The derivative's are this run's.

============================================  ===================  ====================  ======================
Figure                                        Target               Revision B            Release 1.6
============================================  ===================  ====================  ======================
SIGNOFF PASS, ``--release``                   pass                 pass, 30 (xtc_revb)   pass, 29
setup slack, func, SS                         >= +10 ps            +4.5 ps               +13.7 ps
hold slack, FF, both modes                    >= 0                 +8.6 ps               +5.3 ps
hold buffers in the final layout              <= 3,000             -                     2,172
SLVT cells                                    <= 32%               16.0%                 3.7% (4,074 of
                                                                                         110,450)
workload power (sign-off)                     <= 209 mW            227.2 mW              205.5 mW
  SRAMs (estimate)                                                 194.3 mW              169.9 mW
  the layout                                                       32.9 mW               35.6 mW
static IR drop, worst rail                    <= 3%                1.41%                 1.47% (VSS; VDD 1.24%)
latency, fetch to pins, two iterations        <= 23 cycles         22                    22
SRAMs                                         6 + 12               12 + 12               6 fakeram7_256x256,
                                                                                         12 fakeram_256x64
pins, outline, die area, function             as revision B        -                     204 pins in place,
                                                                                         583.20 x 105.30 um,
                                                                                         61,411 um2, equal
CI                                            about 30 min         25 to 26 min          20 min (48 steps)
============================================  ===================  ====================  ======================

The SRAM power is their Liberty power on the workload (73.9 mW) plus the
specification's 10 mW for each 256x256 and 3 mW for each 256x64 (96 mW); it
rests on the kit's single typical view and is an estimate. Revision B's is
98.3 mW plus the same 96 mW. The six line-buffer macros that go save 24.4 mW
there, close to the plan's 23.8 mW of clock-pin power and 0.8 mW of leakage.
The layout's part rose by 2.7 mW. The store path adds about 800 flip-flops
(23,087 scan flip-flops against the grade's 22,285), and the clock tree that
reaches them takes 10.3 mW.

==========================================  =====================  =====================
Figure beside the targets                   Revision B             Release 1.6
==========================================  =====================  =====================
synthesized cells (sign-off)                84,748                 93,204
placed cells                                105,390                110,450
utilization at floorplan                    64.06%                 65.37%
utilization, routed                         69.8%                  71.6%
wire length                                 830,325 um             933,659 um
setup slack, shift, SS                      -                      +292 ps
clock-tree power (sign-off)                 -                      10.28 mW
clock skew (sign-off)                       -                      55.8 ps
clock slew at registers, TT                 27.2 ps                34.0 ps
port skew, SS (limit 33.9 ps)               -                      33.4 ps
router violations, DRC                      0, 0                   0, 0
==========================================  =====================  =====================

Shared pin channels
-------------------

Each lane's two 256x256s face one channel of 22.04 um (the plan's
derivation: about 20 um at the released channel's density, at most 22.5 um
to keep ``clk`` clear of lane 1's bank 1). The router's pin access found an
access point on all 523 pins of each 256x256 on the first floorplan. Global
routing of the placed layout ended with no overflow on any layer. Per
channel, from the route guides scaled to the router's layer totals (an
estimate of our own, on the working checkout's placed database, which this
run's layout shares):

=====  ==================================  ======================  ====================
Lane   Wires through the mouth             Whole channel,          6 um below the
       (M3 / M5 / M7, share of tracks)     busiest layer           mouth (M4 / M6)
=====  ==================================  ======================  ====================
0      148 / 137 / 113 (26 / 33 / 38%)     22% (M7)                47% / 45%
1      224 / 195 / 155 (40 / 46 / 52%)     26% (M7)                66% / 64%
2      204 / 196 / 144 (36 / 47 / 48%)     24% (M7)                57% / 56%
=====  ==================================  ======================  ====================

The released channels on the same measure used 7% to 24% of their mouth,
since their logic could leave on M6 over the macros. The router's own
tightest spot (123% of what detailed routing can fill over 2.3 um) lies over
lane 1's first kernel SRAM, not in a channel; the grade reads 121% there.

Clock tree
----------

Clock groups of ``clk`` on the final layout, latency at the clock pins
midway between early and late arrival (``scripts/clock_groups.tcl``; mean,
then the spread from the earliest to the latest):

=======  =====================  =====================  =====================
Corner   Ungated registers      Gated registers        SRAMs
=======  =====================  =====================  =====================
SS       273.4 ps, 36.0         283.0 ps, 44.1         217.8 ps, 60.0
TT       209.9 ps, 29.7         216.2 ps, 43.0         168.0 ps, 43.3
FF       176.6 ps, 27.0         181.2 ps, 46.0         142.0 ps, 36.5
=======  =====================  =====================  =====================

Each SRAM's latency less the mean of the registers that write it (within six
logic levels), at SS, TT and FF:

===========================  =======================  =======================  =======================
SRAMs                        SS                       TT                       FF
===========================  =======================  =======================  =======================
kernel stores (12)           -81.1 to -64.5 ps        -57.6 to -47.1 ps        -46.4 to -37.0 ps
line buffer, lane 0          -51.8, -24.7 ps          -37.0, -17.9 ps          -29.0, -14.0 ps
line buffer, lane 1          -33.8, -29.0 ps          -25.4, -20.9 ps          -21.0, -16.8 ps
line buffer, lane 2          -70.8, -70.7 ps          -52.4, -52.4 ps          -42.7, -42.6 ps
===========================  =======================  =======================  =======================

The line-buffer SRAMs of lanes 0 and 1 lead by less than the planned 75 ps
at SS, because the write side's 20 ps setup reserve bounds their offset. The
tree step placed them 20 to 42 ps ahead of their writers; their writers are
161 registers each, and the address select of the store path (from the store
path's bank register) is the slowest write, 64.3 ps at SS on the final
layout. The read-modify-write path from an SRAM's output back to its own
input starts and ends on one clock pin, so the offset leaves it alone
(188.1 ps at SS at worst). Write hold keeps 18.8 ps at FF at worst, and 2 of
the 2,172 hold buffers sit in front of an SRAM input (write data).

Worst slacks at the SRAMs (``scripts/sram_slack.tcl``, the derivative's
functional constraints, final layout with extracted parasitics):

==========================  ========  ==============================================================
Check                       Slack     SRAM and far end
==========================  ========  ==============================================================
write setup, SS             64.3 ps   lane 0 bank 0, from ``u_line_buffer.store_bank``
write hold, FF              18.8 ps   lane 0 bank 1, from ``fetch_stage.stages[2].held[3]``
read setup, SS              86.3 ps   lane 0 kernel quarter 3, to ``taps_copy[7].kept.taps[46]``
read hold, FF               150.1 ps  lane 1 kernel quarter 2, to ``read_kernel[50]``
read-to-write, SS           188.1 ps  lane 0 bank 1, to its own ``wd_in[213]``
==========================  ========  ==============================================================

Branch balance. Of the 43 units with both gated and ungated registers, 20
have a gated branch more than 15 ps later than the unit's ungated registers
at SS (the grade: 9), worst ``lane 0 fetch_stage`` at 36.6 ps, then
``lane 0 iteration 2`` (30.8), ``lane 1 regamma`` (32.6), ``lane 1
degamma`` (32.0), ``lane 0 iteration 1`` (26.5), ``lane 0 degamma`` (25.7)
and ``lane 2 line_buffer`` (25.4). Every one of them is late, none early.
The cause is the one found in the grade: each of these units has two to
nine ungated registers, which the tree reaches early, and the balance step
pads only early branches. The tree's 54 ps skew limit leaves late branches
as they come, and the derivative's placement puts more leaves far from the
ungated registers of the lanes' front end. The own figure per unit is in
``build/xtc_revb_wide/reports/clock_groups_final.txt``.

Power by group
--------------

From ``make REVISION=WIDE measure`` on the final layout and the sign-off's
instance power (the workload, TT):

=====================================  ========  ========
Group                                  Cells     mW
=====================================  ========  ========
SRAMs (Liberty power only)             18        73.882
clock tree                             2,425     10.284
registers                              23,087    15.194
hold buffers                           2,172     0.068
combinational                          201,742   10.030
the layout (total less SRAMs)          229,426   35.576
=====================================  ========  ========

The layout's groups add up to sign-off's total less the macro power
(35.576 mW).

Timer correlation and guard band
--------------------------------

``make REVISION=WIDE timer-correlation`` timed 20 paths, which
``scripts/correlation_paths.py`` picked from the working checkout's sign-off
tables (``tests/cases/correlation_paths_wide.txt``), and ``make
REVISION=WIDE timer-correlation-compare`` compared the flow's timer in the
post-route ECO's set-up with sign-off's worst slack at each endpoint, in ps:

.. code-block:: text

   Path   Check        Sign-off      Flow   Flow less sign-off
   W1-3   hold, FF        18.30     18.80   +0.50 to +0.60
   C1-3   hold, FF         5.32      5.32   0.00
   L1-3   hold, FF        12.66     12.67   -0.03 to +0.01
   I1-2   hold, FF         8.52      8.91   +0.39
   O1-2   hold, FF        46.27     25.54   -20.75 to -20.73
   R1     setup, SS       86.18     86.25   +0.07
   S1-3   setup, SS       13.74     13.72   -0.02 to -0.01
   P1     setup, SS       27.66     32.26   +4.60
   flow-session hold optimism worst +0.60 ps (W3)
   flow-session setup optimism worst +4.60 ps (P1)

The flow's hold estimate in the ECO (5.3 ps) equals the routed and
extracted figure, so this level's correlation asks a guard band of 0.6 ps.
The flow keeps the grade's 2.5 ps, which covers it (the plan, *Derivative
with wide line-buffer SRAMs*, Flow). The leakage recovery's 14.5 ps target
was not derived again: with this layout's 4.6 ps of port-path optimism and
the 1.2 ps that setup fell from the ECO's estimate to the routed layout
(14.9 to 13.7 ps), the same sum gives 15.8 ps. Sign-off's worst port path
keeps 27.7 ps, so no path is short of the 10 ps target.

Attempts
--------

Attempt 1 is the released layout. It was judged at the clock tree with
propagated clocks: +32.2 ps against the gate of -34 ps, with 16.6% SLVT
cells, and the hold repair there had made 546 cells (181 on scan hops, 54
at ports, 2 at SRAM inputs, 309 between registers), so it was routed. After the post-route ECO the flow read +13.7 ps of
setup and +5.3 ps of hold, with no router violation. Its first whole
sign-off failed on one check only, frozen, which could not load revision
B's final DEF with the derivative's SRAM views (its 256x128 instances have
no view in the derivative's configuration). The frozen start is now that
DEF without wires and without the twelve 256x128s
(``scripts/outline_def.py``); ports, pins, pin order and outline are
revision B's, and the frozen check passes 4 of 4.

A second attempt was started with the tree step's write-side bound reading
only paths from other launch points than the SRAM itself, on the guess that
the read-modify-write path bounded the line-buffer SRAMs' offset. The SRAM
slack report then showed that path at 188.1 ps and the store path's address
select at 64.3 ps, so the guess was wrong. The attempt was stopped at the
repair before the tree and the change dropped; no figure of it is kept.

Worst paths
-----------

The three worst setup paths of the functional mode at SS and hold paths at
FF (both modes give the same hold paths), from sign-off's reports (ns):

.. code-block:: text

   Startpoint: lanes[0].lane.degamma[1].u_degamma.slope1[0]$_DFF_P_
   Endpoint: lanes[0].lane.degamma[1].u_degamma.result[4].kept.value[10]$_DFF_P_
                                -0.0317    0.9242   library setup time
                                           0.0137   slack (MET)

   Startpoint: lanes[0].lane.degamma[1].u_degamma.slope1[0]$_DFF_P_
   Endpoint: lanes[0].lane.degamma[1].u_degamma.result[2].kept.value[10]$_DFF_P_
                                -0.0317    0.9242   library setup time
                                           0.0138   slack (MET)

   Startpoint: lanes[0].lane.degamma[1].u_degamma.slope1[0]$_DFF_P_
   Endpoint: lanes[0].lane.degamma[1].u_degamma.result[3].kept.value[10]$_DFF_P_
                                -0.0316    0.9242   library setup time
                                           0.0148   slack (MET)

   Startpoint: lanes[1].lane.iteration[1].u_iteration.offset[0].used.update.step_digits2[31]$_DFF_P_
   Endpoint: lanes[1].lane.iteration[1].u_iteration.offset[0].used.update.step_top2[1]$_DFF_P_
                                 0.0091    0.1935   library hold time
                                           0.0053   slack (MET)

   Startpoint: lanes[2].lane.u_kernel_store.taps_copy[1].kept.taps[6]$_DFF_P_
   Endpoint: lanes[2].lane.u_kernel_store.taps_copy[1].kept.taps[17]$_DFF_P_
                                 0.0091    0.1886   library hold time
                                           0.0069   slack (MET)

   Startpoint: lanes[1].lane.iteration[1].u_iteration.offset[0].used.update.step_digits2[4]$_DFF_P_
   Endpoint: lanes[1].lane.iteration[1].u_iteration.offset[0].used.update.clip_correction2[8]$_DFF_P_
                                 0.0091    0.1895   library hold time
                                           0.0070   slack (MET)

The worst hold paths are scan hops into an SI pin.

Directed tests
--------------

``make REVISION=WIDE check-wide-line-buffer check-wide-handover
check-wide-latency check-wide-selftest`` ran in the release run and in CI.
The hand-over trace at C = 13 gives the released design's first fetch of a
bank two edges after the line's last write and the derivative's four. The
reset test first found that the store path dropped the stores it held at a
core reset, against the plan. The store path now finishes them and is
cleared from the fifth reset cycle. Each check failed on its bad input:

===============================================  ==================================================
Bad input                                        FAIL line
===============================================  ==================================================
other half written as zeros                      ``line buffer C = 13: 144 stores, stored words
                                                 wrong (48)``
a due write held back in reset                   ``reset in cycle c+5 ...: stored words wrong``
store path reading through reset                 ``reset in cycle c+1 ...: store path busy in reset
                                                 or against a fetch``
store path cleared in the first reset cycle      ``reset in cycle c+2 ...: stored words wrong``
the released hand-over delay                     ``first fetch of a bank at least 0 edges after its
                                                 last write, limit 2``
an extra result stage                            ``latency 24 from the fetch, limit 23``
===============================================  ==================================================

Not checked: malformed lines (short views, ``pix_in_eol`` out of place)
in the directed tests, C other than 12, 13, 25 and 480 there, and the
output held not ready; the locked bench's runs cover framing errors and
stalls.

Released builds
---------------

In the working checkout, after synthesis, the views and the constraints
took the derivative's switch, revisions A and B and their metal revisions
were built again from synthesis and passed ``make base-check``, and the
grade built again and matched release 1.5's final DEF checksum
(e329e1f0...). After the floorplan, grid and spare scripts took theirs, the
stages from floorplan to spare cells were run again for A, B and the grade
and wrote byte-identical DEFs. CI builds all of them from nothing on every
commit and runs ``make base-check`` on each.

CI
--

``.ci/run`` ran with an empty HOME on a clean clone of the release commit,
8337689. It built both revisions, both metal revisions, the grade and the
derivative side by side and ended in ``ci: 47 passed, 1 failed`` after
18 min 2 s: the derivative's equivalence check took rtl/ as its default
reference, whose 256x128 wrapper names a macro the derivative does not load,
and its reference could not be built. The release run had passed that check
because ``make signoff-wide`` names the file list. Commit 88aa974 makes the
derivative's file list the default under ``REVISION=WIDE``, and CI on a
clean clone of it ended in ``ci: 48 passed, 0 failed`` after 19 min 57 s,
with at most 13.7 GB of memory in use on the machine and 15.4 GB in
``build/`` at the end. Its derivative layout had the release run's final
DEF checksum, and base-check passed for both bases, both metal revisions
and the grade's whole final DEF. After ea463f0 merged a sequence that two
of the derivative's benches repeated, CI on a clean clone of it passed 48 of
48 again in 20 min 41 s, with the same derivative DEF checksum.
