Release 1.4
===========

Release 1.4 adds the speed grade ``xtc_revb_fast`` for the next chip:
revision B's slot with ``clk`` at 1.55 GHz (645.1 ps at SS, 0.63 V,
100 C). Its function is release 1.3's (``rtl/``, ID 0x58544302 with
STATUS.INPUT_STALL), synthesized at 645.1 ps, and its outline and every pin
are revision B's. How the layout came about is in
2026-12-24-speed-grade.rst; this record is its sign-off. The released bases
and metal revisions are not changed and not signed off again.

A clean clone of commit 4532cab, with an empty build folder, synthesized
revision A's netlist and built revision B's layout (whose pins the grade
takes), then synthesized and built the grade, in 22 min 48 s. The grade's
final DEF had the checksum of the working checkout's
(f12f9728cb01f84d304fad195bc6db8a), whose figures 4532cab records in
``runs/signoff.csv``. Then ``make signoff-fast SIGNOFF_FLAGS=--release``
ran the whole sign-off, the grade's own checks, the pin comparison with
revision B and the design file check (39 min 38 s), and ``make
handoff-fast`` wrote and read back the hand-off views (2 min 42 s).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS xtc_revb_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS check-equivalence: build/xtc_revb_fast/final.v is equivalent to the RTL
   PASS check-pins: 204 signal pins kept (north 18, west 34, east 34 in place, south 118 in place), supply pins VDD, VSS in both
   PASS check-design-file: designs/xtc_revb_fast.json is design.json with clk at 0.6451 ns and flow constraints constraints/xtc_revb_fast_flow.sdc
   make signoff-fast: passed
   handoff checks: 10 passed, 0 failed

The lock check is not applicable in a clone that stands alone, where the
locked files are not beside it; in the working checkout it passed (3 of 3
items). The own checks also passed: floorplan, spare islands (24 of 24, no
logic cell more than 49.1 um from one), four-state reset, latency (22
cycles at two iterations), scan shift through all 16 chains and the flow
gates. The frozen check passed with ports, pins, pin order and outline kept
against revision B's final layout.

Against revision B
------------------

Revision B's figures are those of release 1.2 (2026-12-23-release-1.2.rst),
the grade's those of this run. Clock latency is at the clock pins of
``clk``, midway between early and late arrival, from
``scripts/clock_groups.tcl`` on the final layouts.

==========================================  =====================  =====================
Figure                                      Revision B, 1.2        Grade, 1.4
==========================================  =====================  =====================
``clk`` period                              677.9 ps               645.1 ps
setup slack, func, SS                       +4.5 ps                +14.2 ps
hold slack, FF (both modes)                 +8.6 ps                +6.8 ps
setup slack, shift, SS                      +387 ps                +358 ps
``clk`` minimum period, SS model            673.5 ps               630.8 ps
power on the workload                       227.2 mW               240.8 mW
IR drop, worst rail                         1.41% (VDD)            1.37% (VDD)
SLVT share (flow)                           16.0%                  29.8%
utilization at floorplan                    64.06%                 64.52%
utilization, routed                         69.8%                  74.7%
placed cells                                105,390                129,167
hold buffers                                10,801                 14,180
clock latency SS, ungated registers         241.8 ps, 24.5 spread  303.1 ps, 27.3 spread
clock latency SS, gated registers           238.4 ps, 54.0 spread  303.1 ps, 32.1 spread
clock latency SS, SRAMs                     253.7 ps, 59.2 spread  302.9 ps, 22.5 spread
clock latency FF, gated registers           156.8 ps, 38.9 spread  202.5 ps, 22.4 spread
clock skew (sign-off)                       53.9 ps                32.0 ps
clock slew at registers, TT                 27.2 ps                29.4 ps
port skew                                   11.5 ps                17.8 ps
wire length                                 830,325 um             913,083 um
router violations, DRC                      0, 0                   0, 0
==========================================  =====================  =====================

Of the power, 199.1 mW is the SRAMs' (their Liberty power and the
specification's 96 mW), 12.7 mW the clock tree's and 3.7 mW leakage. The
hand-off budget check's least port setup margin is 31.5 ps at SS (hold
12.4 ps at FF), below the plan's estimate of about 42 ps.

Worst paths
-----------

The three worst setup paths of the functional mode at SS, from sign-off's
report (times in ns):

.. code-block:: text

   Startpoint: lanes[0].lane.iteration[1].u_iteration.offset[7].used.update.estimate3[0]$_DFF_P_
   Endpoint: lanes[0].lane.iteration[1].u_iteration.offset[7].used.update.plain.estimate4[0]$_DFF_P_
                                           0.8841   data arrival time
                                -0.0198    0.8983   library setup time
                                           0.0142   slack (MET)

   Startpoint: pix_out_ready (input port clocked by clk)
   Endpoint: output_side.pix_out_valid$_DFFE_PP_
                                           0.8554   data arrival time
                                -0.0340    0.8711   library setup time
                                           0.0157   slack (MET)

   Startpoint: lanes[0].lane.iteration[1].u_iteration.offset[7].used.update.step_digits2[1]$_DFF_P_
   Endpoint: lanes[0].lane.iteration[1].u_iteration.offset[7].used.update.plain.correction3[7]$_DFF_P_
                                           0.8691   data arrival time
                                -0.0318    0.8852   library setup time
                                           0.0161   slack (MET)

The three worst hold paths of the functional mode at FF (the shift mode's
are the same):

.. code-block:: text

   Startpoint: lanes[1].lane.u_line_buffer.pack_place[6].code[5]$_DFF_P_
   Endpoint: lanes[1].lane.u_line_buffer.bank_memories[0].half_memories[0].u_sram.u_macro
                                 0.0500    0.2642   library hold time
                                           0.2710   data arrival time
                                           0.0068   slack (MET)

   Startpoint: lanes[2].lane.u_kernel_store.taps_copy[0].kept.taps[76]$_DFF_P_
   Endpoint: lanes[2].lane.u_kernel_store.taps_copy[0].kept.taps[69]$_DFF_P_
                                 0.0075    0.2053   library hold time
                                           0.2140   data arrival time
                                           0.0087   slack (MET)

   Startpoint: output_side.pix_out_data[8]$_DFF_P_
   Endpoint: output_side.skid_entry[11]$_DFF_P_
                                 0.0058    0.2117   library hold time
                                           0.2204   data arrival time
                                           0.0088   slack (MET)

The setup paths are the residual loop and the output's ready path, which
the plan named as the limits. The worst hold path writes a line-buffer SRAM,
whose 50 ps of hold the ECO met with 6.8 ps to spare, under its 8 ps aim.

Picture
-------

``doc/xtc_revb_fast_placed.png`` shows the grade's final layout, made by
``scripts/picture.py`` (``make REVISION=FAST picture``) from the working
checkout's final DEF, which equals this build's. The line buffers'
wide channels hold only repeaters and the spare islands.

Continuous integration
----------------------

CI (``.ci/run``) on a clean clone of b631a23, with an empty HOME, built both
revisions, their metal revisions and the grade side by side and ended in
``ci: 34 passed, 0 failed`` after 1,710 s, with up to 11.9 GB in
``build/``. The grade waits for revision B's layout, whose pins it takes,
and its layout and checks ended last. After the clock reports' set-up was
shared (1e72a06), CI on a clean clone of that commit passed the same 34
steps in 1,756 s, with up to 12.0 GB.

Not done
--------

The timer correlation was not run on the grade. ``make timer-correlation``
reads the released model constraints, not the grade's.
