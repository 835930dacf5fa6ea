Release 1.0
===========

Release 1.0 is commit ff40577. A clean checkout of it, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release`` and then ``make
handoff``. That synthesized the netlist once, laid out both revisions to GDS,
ran the whole sign-off of each with the release bars, the own checks of each
and the pin comparison, and wrote and read back the hand-off views of both.
Both layouts came out bit for bit equal to the ones of the recorded runs.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS xtc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xtc_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS check-pins: 204 signal pins kept (north 18, west 34, east 34 in place, south 118 in order on y = 11.340), supply pins VDD, VSS in both
   make signoff: passed

For each revision the own checks gave ``PASS: all items`` for the floorplan
and scan targets, four-state and latency (22, 27, 32 and 37 cycles against
23, 29, 35 and 41), 16 chains shifting 256 bits each with the scan protocol
held, equivalence of the routed netlist with the RTL, and the flow gate
(router violations 0, no negative slack). ``make handoff`` passed every
read-back check on both revisions:

.. code-block:: text

   # revision A
   PASS handoff-views: 10 views present; xtc.gds has 288 cells under xtc; xtc.v has the DEF's 204 signal pins as ports
   PASS handoff-lef: SIZE 583.200 BY 116.640 with ORIGIN 0 0 for the die from (0.000, 0.000); 204 signal pins and 2 supp...
   PASS handoff-liberty: both corners have the netlist's 204 ports with their directions; 82 timed against apb_clk, 116 ...
   PASS handoff-spef: both corners hold every connected net of the netlist and no other (111157 nets; 252 nets with one ...
   PASS handoff-budgets: 11 interfaces within their budgets, least setup margin 54.5 ps at SS and hold margin 9.1 ps at ...
   PASS handoff-pins: 312 rows agree with the DEF (108 area, 34 east, 18 north, 118 south, 34 west)
   PASS handoff-sdc: both modes stand alone and read back with the constraints' port slacks
   # revision B
   PASS handoff-views: 10 views present; xtc.gds has 300 cells under xtc; xtc.v has the DEF's 204 signal pins as ports
   PASS handoff-lef: SIZE 583.200 BY 105.300 with ORIGIN 0 0 for the die from (0.000, 11.340); 204 signal pins and 2 sup...
   PASS handoff-liberty: both corners have the netlist's 204 ports with their directions; 82 timed against apb_clk, 116 ...
   PASS handoff-spef: both corners hold every connected net of the netlist and no other (113946 nets; 251 nets with one ...
   PASS handoff-budgets: 11 interfaces within their budgets, least setup margin 66.5 ps at SS and hold margin 13.1 ps at...
   PASS handoff-pins: 312 rows agree with the DEF (108 area, 34 east, 18 north, 118 south, 34 west)
   PASS handoff-sdc: both modes stand alone and read back with the constraints' port slacks

Figures
-------

=================================  ==============  ==============
Figure (sign-off)                  Revision A      Revision B
=================================  ==============  ==============
setup slack, func, SS              +8.7 ps         +18.2 ps
hold slack, FF (func and shift)    +3.2 ps         +1.8 ps
setup slack, shift, SS             +388 ps         +353 ps
IR drop, worst rail                1.29%           1.42%
power on the workload              227.4 mW        227.6 mW
clock skew / port skew             55.4 / 22.5 ps  48.3 / 9.7 ps
clock slew at registers            31.5 ps         31.5 ps
placed cells                       100,122         102,939
utilization, routed                62.5%           69.5%
die area                           68,024 um2      61,411 um2
DRC, LVS                           0, pass         0, pass
mutants (drawn, control)           28/30, 18/20    28/30, 18/20
coverage (lines, branches)         100%, 100%      100%, 100%
=================================  ==============  ==============

The SRAMs' figures rest on their typical-only views and are estimates. The
RTL comparison of each run left 930 of 69,197 compare points to 20,000
random cycles, which the sign-off command notes. Four mutants survived the
draw of each run (5, 9, 97 and 109), as the testbench notes argue.
