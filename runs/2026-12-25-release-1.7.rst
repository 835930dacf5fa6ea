Release 1.7
===========

Release 1.7 repairs two faults that were found by driving the ports of
release 1.6's levels, and lays out revisions A and B, the grade
``xtc_revb_fast`` and the derivative ``xtc_revb_wide`` anew.

- A line whose bank the read side still owed had its first two pixels taken
  by the pin register and the skid buffer, and was started only when the bank
  freed, with the settings and counters of that later cycle. The input unit
  now counts columns and views as pixels are accepted and drops
  ``pix_in_ready`` before the first pixel of such a line.
- A KERNEL_WRITE was answered when the read side gave its slot, four edges
  before the lane wrote the kernel SRAM, so a core reset in between dropped an
  entry whose write had ended without PSLVERR. The register unit now answers
  in the cycle of the SRAM write, through four registers that the core reset
  clears at the same edges as the commit's stages.

Both revisions are synthesized from ``rtl/``, which also holds metal revision
1's function, so the metal stage left the build; it runs at commit 39174d7.

Bench
-----

The bench's ``framing`` run gained a line that waits for its bank while
COLUMNS and the phase registers are written, with its eol on pixel 0 and then
pixel 1, and ``reset_core``, ``reset_min`` and ``reset_commit`` a core reset
swept over every ``clk`` edge of a KERNEL_WRITE to the quarter in use. On the
RTL before the repair (commit 39174d7) two runs fail:

.. code-block:: text

   fail run/test=framing,seed=7: ERROR cycle 17226 time 11679.906 ns: line 12 was accepted after 0 output pixels, before its bank can be free (47)
   fail run/test=reset_commit,seed=11: ERROR cycle 22979 time 46012.590 ns: line 21 pixel 0 color 1 (view 0 phase 0 kernel 0x000): expected 872, seen 957
   note: line 21 read green entry 0, written without pslverr by a transfer that a reset met 24 edges in

On the repaired RTL all 12 runs pass, on the design and on the derivative.
At full rate 708 of the bench's KERNEL_WRITEs took 5 APB cycles and 10 took
6 (a run of the bench with a print of each transfer's length).

The grade's repair before the tree
----------------------------------

The grade's first build on the new netlist stopped at the gate after the
repair before the tree:

.. code-block:: text

   [INFO RSZ-0051] Resized 54900 instances: 14893 up, 0 up match, 1678 down, 38329 VT
   SLVT    34529 cells  33.0%
   FAIL: SLVT 33.0% of 104513 cells (limit 32%)

Placement left -33.9 ps (332 failing endpoints, the worst on the iteration
updates of lane 1). With setup still missed before routing, the repair sizes
every cell together, and its price of speed counts area alone, so it swapped
38,329 cells to a faster threshold on paths that had met (tools/README.rst).
The same repair with SLVT kept out, run on a copy of the same placed
database, reached +20.1 ps with 14,020 threshold swaps to LVT and no new
SLVT. The grade's and the derivative's repair hook (``flow/fast/repair.tcl``)
now does that; the tree's and the routes' repairs may still use SLVT.

======================================  ==============  ==============
Grade, repair before the tree           first build     with the hook
======================================  ==============  ==============
setup WNS after the repair              +42.0 ps        +20.1 ps
SLVT after the repair                   33.0%           4.2%
======================================  ==============  ==============

The derivative passed the gate at 31.0% in its first build; with the hook it
left 2.8%. Revisions A and B run the released command, and their stage
rebuilt from the changed script gave the same final DEF, byte for byte.

Builds
------

Every level was built in the working checkout from synthesis, four flows
side by side at four threads each. Revisions A and B came out with setup
+18.6 ps and +3.6 ps in the flow's final report. Rebuilt from the repair
stage after its script gained the grade hook, both gave the same final DEF
byte for byte.

The grade's second build passed the flow but failed sign-off's clocks check,
on port skew:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.035917 ns (at most 0.032255), lanes[1].lane.degamma[5].u_degamma.valid1$_DFF_P_/CLK at 0.256, mean 0.292; 2 of 118 port registers over
   SIGNOFF FAIL xtc_revb_fast (not signed off): 28 passed; failed: clocks

The two registers over the limit drive ``scan_out[6]`` and ``scan_out[7]``:
each is the last flop of its chain, at 256.0 and 256.2 ps against the port
registers' mean of 292.0 ps. The restitch after the tree orders each chain
by clock latency, latest first, for hold, so every chain ended on its
earliest flop. A chain now ends on the flop nearest its port among those
within 5 ps of the chain's mean latency (``flow/fast/restitch.tcl``), which
adds one rising hop per chain for the hold repair after the tree. The grade
and the derivative, which shares the script, were built again from the
floorplan; the derivative's sign-off of the earlier build was stopped.

Sign-off
--------

Each level's whole sign-off ran in the working checkout with ``--record``,
one at a time: revisions A and B at the files of commit b86bc80, the grade
and the derivative at those of commit 328c8e1 (their restitch script; A and
B do not read it). The runs took 28, 24, 25 and 17 minutes.

.. code-block:: text

   SIGNOFF PASS xtc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xtc_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xtc_revb_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xtc_revb_wide: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the figures. The
mutants check caught 28 of 30 (all) and 18 of 20 (control), with the four
survivors that ``tb/README.rst`` argues. The own checks passed on every
level: floorplan and chains, spare islands, four-state reset, latency (22,
27, 32 and 37 cycles at two to five iterations; from the fetch in the
derivative), scan shift through all 16 chains, equivalence of each routed
netlist with its RTL, the flow gates, ``make check-pins`` (revision B against
A), ``make check-pins-fast`` and ``make check-pins-wide`` (every pin of
revision B in place), both design file checks and the derivative's line
buffer and hand-over tests. ``make handoff``, ``make handoff-fast`` and
``make handoff-wide`` wrote every view and passed 10 of 10 read-back checks
each. ``make base-check`` passes on all four final DEFs against
``eco/release_defs.txt``.

Figures
-------

Release 1.6's figures are those of its own record and of release 1.3 for
the revisions (metal revision 1, with their base layouts of release 1.2).

==================================  ===============  ===============  ===============  ===============
Figure, sign-off                    Revision A       Revision B       Grade            Derivative
==================================  ===============  ===============  ===============  ===============
setup, func, SS (ps), 1.6           +17.2            +4.5             +14.1            +13.7
setup, func, SS (ps), 1.7           +18.7            +3.6             +17.3            +17.0
hold, FF, both modes (ps), 1.6      +7.5             +8.6             +4.7             +5.3
hold, FF, both modes (ps), 1.7      +7.8             +8.9             +6.9             +7.7
IR drop, worst rail, 1.6            1.20%            1.41%            1.64%            1.47%
IR drop, worst rail, 1.7            1.59%            1.35%            1.45%            1.77%
power on the workload (mW), 1.6     227.2            227.2            236.8            205.5
power on the workload (mW), 1.7     227.7            227.2            236.1            204.5
port skew (ps), 1.7                 12.2             18.3             25.7             24.1
placed cells, 1.7                   104,040          102,307          104,738          105,640
SLVT share, flow, 1.7               22.5%            15.3%            8.8%             7.8%
==================================  ===============  ===============  ===============  ===============

Not run
-------

CI
--

``.ci/run`` on a clean clone of b8c582e with an empty HOME passed every
step in 18 min 30 s (14 GB in ``build/`` at the end). It built all four
levels from synthesis, and ``make base-check`` found each final DEF equal
to the checksum that ``eco/release_defs.txt`` records from the working
checkout:

.. code-block:: text

   PASS release-def: build/xtc/final.def matches xtc's recorded final DEF e9e66c8c...
   PASS release-def: build/xtc_revb/final.def matches xtc_revb's recorded final DEF f7ede527...
   PASS release-def: build/xtc_revb_fast/final.def matches xtc_revb_fast's recorded final DEF fa73f037...
   PASS release-def: build/xtc_revb_wide/final.def matches xtc_revb_wide's recorded final DEF 99a7f507...
   ci: 43 passed, 0 failed

Release run
-----------

In the same clean clone of b8c582e, after CI, each level's whole sign-off ran
with the release bars, one at a time, on the layouts that CI had built
(17, 19, 16 and 18 minutes):

.. code-block:: text

   SIGNOFF PASS xtc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xtc_revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS xtc_revb_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS xtc_revb_wide: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record check passed 16 of 16 in each, so the clone's figures lie within
its bounds of those that the working checkout recorded. The lock check is not applicable in a
clone; ``signoff lock`` passes in the working checkout. The own checks of
the release are CI's on the same clone; the hand-off views were built and
read back in the working checkout only. The timer correlation, ``make measure`` (hold buffers by
class, power by group) and the clock-group study of the derivative's SRAM
leads were not run again on the new layouts; the README's figures on gated
branches and SRAM leads come from the flow's clock-group reports of these
builds.


