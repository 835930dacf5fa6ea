Release 1.1
===========

Release 1.1 is commit ce4dcc0. It changes the layout and the hand-off
views only: the RTL, the synthesized netlist, the testbench and the locked
files are those of release 1.0. Three changes reach the layout. The layout
tool now times each gate input alone, as sign-off does, every routed stage
is timed on an OpenRCX extraction that equals sign-off's
(runs/2026-12-23-timer-correlation.rst), and a post-route ECO stage repairs
setup at SS and hold at FF on that extraction. Since the first change moves
every repair from placement on, both revisions were laid out anew.

A clean checkout of the release commit, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff`` and the
hand-off self-test of each revision. Both layouts came out bit for bit equal to those of
a run from the working tree before the release.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS xtc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xtc_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS check-pins: 204 signal pins kept (north 18, west 34, east 34 in place, south 118 in order on y = 11.340), supply pins VDD, VSS in both
   make signoff: passed

For each revision the own checks passed: the floorplan and scan targets,
four-state and latency (22, 27, 32 and 37 cycles against 23, 29, 35 and 41),
16 chains shifting 256 bits each under the scan protocol, equivalence of the
routed netlist with the RTL, and the flow gate (no router violation after
detailed route and after the ECO, no negative slack). Revision B's frozen
check passed its four items, with 118 south pins excepted.

ECO
---

The ECO reads the detailed route with its OpenRCX SPEF, repairs setup at SS
with a 5 ps margin and hold at FF with an 8 ps margin under the flow's
constraints, which leave ``scan_en`` and ``test_mode`` free so that both
modes' hold paths are seen, places only new and resized cells, and routes
only their nets again. The figures before come from the flow's timer on the
detailed route's extraction, which reads within 0.1 ps of sign-off on these
layouts; those after are sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - A before
     - A after
     - B before
     - B after
   * - setup slack, func, SS
     - +20.6 ps
     - +20.6 ps
     - +21.7 ps
     - +21.7 ps
   * - hold slack, FF (both modes)
     - +0.9 ps
     - +8.0 ps
     - -2.3 ps (1 end)
     - +9.5 ps
   * - cells added by the ECO
     - \-
     - 2,673 hold buffers
     - \-
     - 2,093 hold buffers
   * - nets routed again
     - \-
     - 5,205
     - \-
     - 4,036
   * - router violations
     - 0
     - 0
     - 0
     - 0

The first ECO run of revision A added nothing: it locked every placed cell
before taking the fill out, so the fill stayed, the rows were 96% full and
hold repair found no room for its cells (RSZ-9913), leaving hold at +0.9 ps.
The fill now goes before the cells are locked.

Setup was met before the ECO, and the ECO left it met. The hold margin
reached is the ECO's own aim of 8 ps, since the repair stops once every end
has it by the flow's reading; sign-off reads revision A's worst at 7.99 ps.
Hold at FF is now limited, in both revisions, by register-to-SRAM write
paths, whose SRAMs ask 50 ps of hold and are clocked 15 to 33 ps after
their launching registers, and by scan connections from QN straight to SI.
The ECO mended the latter where they arise, on the routed database, with
hold buffers between QN and SI; the stitching order stays as placed.

Timer agreement
---------------

Worst slack of ``clk`` in ps, read by the flow's final report, by the model
session of the hand-off views (period less the SS model's minimum period,
and the FF session's record), and by sign-off.

=====================  ===========  ===========  ===========  ===========
Timer                  A setup SS   A hold FF    B setup SS   B hold FF
=====================  ===========  ===========  ===========  ===========
flow's final report    +20.5        +8.3         +21.6        +9.5
model session          +20.5        +8.7         +21.6        +9.5
sign-off               +20.6        +8.0         +21.7        +9.5
=====================  ===========  ===========  ===========  ===========

The flow's hold is read under its own constraints, which merge both modes.
The model session's column is its reading of sign-off's worst hold path. Its
own worst hold is an input port read without a driving cell (``scan_in[0]``
at +6.8 ps in revision A), which the chip times with its own driver. The
paths behind these figures are compared one by one in the correlation
record.

Worst paths in sign-off
-----------------------

From sign-off's ``setup.rpt`` at SS and ``hold.rpt`` at FF of the
functional mode (the shift mode's FF hold paths are the same three in both
revisions). *Launch* and *capture* are the clock arrivals at the registers'
clock pins, the capture edge less one period.

Revision A, setup at SS (``clk``):

.. code-block:: text

   +20.6  lanes[0] iteration[2] offset[0] step_digits2[3] -> center.correction3[13]
          launch 298.2 ps (gate[2], one leaf buffer), capture 262.1 ps (gate[3])
          21 stages: QN 67.7, FAx1 SN 60.7, XNOR2x2 42.7 ps
   +21.0  lanes[2] degamma[0] slope1[2] -> result[4].kept.value[10]
          launch 300.7 ps (u_gate1), capture 262.2 ps (u_gate2)
          18 stages: QN 66.4, FAx1 SN 61.2, FAx1 SN 53.9 ps
   +21.6  lanes[1] iteration[2] offset[0] step_digits2[1] -> center.correction3[3]
          launch 291.3 ps (gate[2]), capture 262.9 ps (gate[3])
          21 stages: FAx1 SN 74.1, QN 58.8, hold buffer 39.1 ps

Revision A, hold at FF:

.. code-block:: text

   +8.0   lanes[1] u_line_buffer pack_place[9].code[7] -> SRAM bank_memories[0]
          half_memories[1] wd_in[97]; launch 168.2 ps, capture 183.7 ps
          3 stages: QN 42.2, INVx3 14.6 ps; SRAM hold 50 ps
   +8.1   pack_place[10].code[7] -> the same SRAM, wd_in[107]
   +8.3   output_side storage[36].stored[23] QN -> storage[19].stored[23] SI
          no cell between; launch 179.4 ps, capture 210.7 ps

Revision B, setup at SS (``clk``):

.. code-block:: text

   +21.7  lanes[1] iteration[1] offset[2] error2[27] -> plain.correction3[12]
          launch 263.7 ps, capture 230.8 ps
          16 stages: QN 83.3, FAx1 SN 72.6, FAx1 SN 62.3 ps
   +22.2  lanes[2] iteration[1] offset[0] error2[27] -> center.correction3[22]
          launch 267.7 ps, capture 234.1 ps
          17 stages: QN 79.9, FAx1 SN 71.3, FAx1 SN 63.4 ps
   +22.3  the same start -> center.correction3[8]

Revision B, hold at FF:

.. code-block:: text

   +9.5   lanes[2] staged_taps[8] -> SRAM kernel_store quarter_memories[2] wd_in[8]
          launch 146.8 ps, capture 179.8 ps
          3 stages: QN 54.3, wire 20.6, INVx4 18.7 ps; SRAM hold 50 ps
   +9.7   output_side storage[29].stored[4] QN -> storage[33].stored[9] SI
          no cell between
   +9.8   view_mapper descriptors[1].stored_pixel_step[2] QN ->
          input_side descriptors[1].stored_step[2] SI, no cell between

The setup paths are the correction arithmetic of the iterations and the
degamma interpolation, chains of 16 to 21 cells led by full adders. Each
loses 28 to 39 ps to the clock, since the capturing gate drives its
registers directly and the launching gate through a leaf buffer (see Clock
tree below). The hold paths are the register-to-SRAM writes, whose SRAMs
ask 50 ps of hold and are clocked 15 to 33 ps after the launching register,
and scan connections from QN straight to SI. Both stop at the ECO's 8 ps
aim, plus what its last buffer gave.

Clock tree
----------

Every worst setup path above runs between two gated branches of one unit,
and its capturing branch reaches its registers 30 to 40 ps before the
launching one: the launching gate drives a buffered subtree, while the
capturing gate drives its few registers directly. That is where release
1.0's worst path lost its 50 ps as well, so the cause lies in the tree. We
tried a tighter skew bound (``-max_skew 15`` for 30) on revision A through
the ECO. The registers' spread at SS fell from 38.9 to 30.1 ps and setup
rose by 1.1 ps, but the SRAMs' spread grew from 40.9 to 73.6 ps, the ECO
needed 3,418 hold buffers for 2,673, and the area grew by 211 um2. The tree
was left as it is: setup holds over 20 ps in both revisions, and hold was
mended where it arises, by the ECO on the routed database.

Figures
-------

=================================  ==============  ==============
Figure (sign-off)                  Revision A      Revision B
=================================  ==============  ==============
setup slack, func, SS              +20.6 ps        +21.7 ps
hold slack, FF (func and shift)    +8.0 ps         +9.5 ps
setup slack, shift, SS             +398 ps         +360 ps
IR drop, worst rail                1.17% (VDD)     1.40% (VDD)
power on the workload              227.1 mW        227.2 mW
clock skew / port skew             38.9 / 14.3 ps  32.0 / 12.7 ps
clock slew at registers            32.7 ps         26.2 ps
mean clk insertion at SS           279.5 ps        249.3 ps
placed cells                       103,515         102,278
utilization, routed                62.8%           69.4%
SLVT share (flow)                  19.8%           20.5%
die area                           68,024 um2      61,411 um2
DRC, LVS                           0, pass         0, pass
frozen (B against A's final DEF)   \-              ports, pin order, pins
mutants (drawn, control)           28/30, 18/20    28/30, 18/20
coverage (lines, branches)         100%, 100%      100%, 100%
=================================  ==============  ==============

Against release 1.0, setup rose from +8.7 and +18.2 ps and hold from +3.2
and +1.8 ps. The placed cells went from 100,122 to 103,515 in revision A and
from 102,939 to 102,278 in revision B, with the ECO's 2,673 and 2,093 hold
buffers among them. The SRAMs' figures rest on their typical-only views and are
estimates. The RTL comparison of each run left 930 of 69,197 compare points
to 20,000 random cycles, which the sign-off command notes, and four mutants
survived the draw of each run (5, 9, 97 and 109), as the testbench notes
argue.

Hand-off views
--------------

``make handoff`` passed every read-back check on both revisions, and
``make check-handoff-selftest`` saw each of its 21 planted cases fail as
expected on each revision:

.. code-block:: text

   # revision A
   PASS handoff-views: 12 views present; xtc.gds has 293 cells under xtc; xtc.v has the DEF's 204 signal pins ...
   PASS handoff-lef: SIZE 583.200 BY 116.640 with ORIGIN 0 0 for the die from (0.000, 0.000); 204 signal pins ...
   PASS handoff-liberty: both corners have the netlist's 204 ports with their directions; 82 timed against apb...
   PASS handoff-spef: both corners hold every connected net of the netlist and no other (114513 nets; 254 nets...
   PASS handoff-budgets: 11 interfaces within their budgets, least setup margin 53.6 ps at SS and hold margin ...
   PASS handoff-shift-liberty: both corners have the netlist's 204 ports with their directions; 84 timed again...
   PASS handoff-shift-budgets: 6 groups of scan ports within their budgets, least setup margin 3900.0 ps at SS...
   PASS handoff-period: every clock's minimum period in both modes' models is within the mode's period; least ...
   PASS handoff-pins: 312 rows agree with the DEF (108 area, 34 east, 18 north, 118 south, 34 west)
   PASS handoff-sdc: both modes stand alone and read back with the constraints' port slacks
   # revision B
   PASS handoff-views: 12 views present; xtc.gds has 289 cells under xtc; xtc.v has the DEF's 204 signal pins ...
   PASS handoff-lef: SIZE 583.200 BY 105.300 with ORIGIN 0 0 for the die from (0.000, 11.340); 204 signal pins...
   PASS handoff-liberty: both corners have the netlist's 204 ports with their directions; 82 timed against apb...
   PASS handoff-spef: both corners hold every connected net of the netlist and no other (113273 nets; 254 nets...
   PASS handoff-budgets: 11 interfaces within their budgets, least setup margin 74.7 ps at SS and hold margin ...
   PASS handoff-shift-liberty: both corners have the netlist's 204 ports with their directions; 84 timed again...
   PASS handoff-shift-budgets: 6 groups of scan ports within their budgets, least setup margin 4066.4 ps at SS...
   PASS handoff-period: every clock's minimum period in both modes' models is within the mode's period; least ...
   PASS handoff-pins: 312 rows agree with the DEF (108 area, 34 east, 18 north, 118 south, 34 west)
   PASS handoff-sdc: both modes stand alone and read back with the constraints' port slacks
   # self-test
   revision A: check-handoff-selftest: 21 passed, 0 failed
   revision B: check-handoff-selftest: 21 passed, 0 failed

Minimum periods in the models, in ps (the shift models give the same):

.. code-block:: text

   A func ss clk: minimum period 657.4 ps, period 677.9 ps; worst register-to-register slack of the session 20.5 ps
   A func ff clk: minimum period 459.5 ps, period 677.9 ps; worst register-to-register slack of the session 218.6 ps
   B func ss clk: minimum period 656.3 ps, period 677.9 ps; worst register-to-register slack of the session 21.6 ps
   B func ff clk: minimum period 458.7 ps, period 677.9 ps; worst register-to-register slack of the session 219.5 ps

Revision B's kept pins
----------------------

Revision B's frozen check now starts from revision A's final DEF and keeps
ports, pin order and pins, with the south edge's pins (``apb_*``,
``scan_*``, ``test_mode``, ``rst_n``) excepted, since that edge moves up by
the ceded 11.34 um. Without the exception it failed on exactly those 118
pins. The exception holds for every kept item: on a copy of revision B's DEF
with ``test_mode`` and ``scan_en`` swapped, the check passed and noted
``pin_order: frozen.except allows 3 changes``. The south edge's order is
therefore judged by ``scripts/compare_pins.py`` alone, which ``make
signoff`` runs beside it and whose self-test fails on that swap.

Notes and what was not run
--------------------------

The release run's record check compared its figures with release 1.0's rows
of ``runs/signoff.csv``, within the command's 2%. The rows were then renewed
from the release builds, by ``signoff run --record --only
placement,routing,power,slack`` on each revision, which gave the same
figures as the release run.

The ECO's before figures are the flow's timer, not a sign-off run of the
detailed route. The clock-to-output arcs of the Liberty views still carry no
on-chip variation, as the integration notes say.
