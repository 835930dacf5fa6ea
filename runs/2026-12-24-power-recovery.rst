Grade xtc_revb_fast: power and area recovery, attempts
======================================================

Release 1.4's grade spends 14,180 hold buffers, 38,492 SLVT cells and
41.7 mW of workload power in its layout. We measured where, changed the
grade's flow behind its switch, and took six attempts. The sixth is
release 1.5, whose release run is recorded in 2026-12-24-release-1.5.rst.
All layouts below were built in a working checkout into build folders of
their own (``BUILD=build/fast_a1`` and so on), which are not in the
repository.

Release 1.4, measured
---------------------

``make measure`` on release 1.4's final layout, with the power of its
release sign-off run.

=====================  ======  ===================  ======
Hold buffers by class  Count   SLVT by the stage     Cells
                               that made them
=====================  ======  ===================  ======
SRAM input pin         1,472   synthesis            3,892
scan hop               11,250  global placement     2,862
register copy          0       repair before tree   3,790
port                   239     tree                 6,603
other                  1,219   global route         21,316
total                  14,180  total                38,479
=====================  ======  ===================  ======

All hold buffers were BUFx2 (10,935) and BUFx4 (3,245) in RVT. The
"register copy" class is empty because the walk stops at inverters, and most
of "other" are flip-flop to inverter to D paths. The share was 29.4% after
the repair before the tree and 37.6% after global routing, and the ECO's
give-back took it to 29.8%. So two of the plan's causes hold far beyond
expectation (scan hops, SLVT from the global route's repair) and one is
smaller than expected (SRAM inputs, 1,250 pins with a buffer).

==================================  ==========
Workload power by group (TT)        mW
==================================  ==========
clock tree buffers                  11.282
clock gates                         1.410
registers                           14.868
combinational                       13.645
hold buffers                        0.540
power the layout controls           41.745
of it leakage                       0.644
==================================  ==========

Budget written from this before the first attempt: hold buffers and
leakage give about 0.6 mW, the clock tree about 1.8 mW (a tree of 22 ps of
skew had 31% fewer buffers on release 1.4's placement), for 2.4 mW against
the target of 2.1 mW (5%).

Clock-tree studies on release 1.4's placement
---------------------------------------------

Each study ran the tree stage alone from release 1.4's placed database.
"Clock power" is ``report_power`` at SS with default activity, which
compares studies only; the first attempt showed it misleading (below).

=====  ===========================================  ========  =======  ======  ==============  ========
Study  Change                                       Tree      Setup    Hold    SRAM lead at    Clock
                                                    buffers   after    cells   FF, least /     power
                                                              tree             mean (ps)       (mW)
=====  ===========================================  ========  =======  ======  ==============  ========
1.4    15 ps skew, SRAMs at writers' mean           2,727     +9.8     5,771   about 0         15.8
x1     SRAMs raised in the tree, 75 ps offset,      2,722     +15.5    3,654   39.8 / 48.1     15.9
       hold cells, 3 ps guard band
x3     x1's hold settings, 30 ps skew               2,067     +8.4     3,256   -               13.4
x5     x1's hold settings, 22 ps skew               1,881     +17.2    2,875   -               13.6
x7     22 ps, SRAM buffer from the nearest early    1,900     +13.8    2,876   17.7 / 40.4     13.8
       tree buffer, tap beyond 30 um
=====  ===========================================  ========  =======  ======  ==============  ========

Raising the SRAM buffers in the tree (x1) put long wires on shared trunk
nets: the registers came 12 ps later and their spread grew from 30.5 to
46.4 ps. Moving the raised buffer beside its new driver (x2) ran away to an
SRAM 165.7 ps late at FF, and a tap raised level by level (x4) stopped at a
least lead of -9.1 ps. Hanging the SRAM's buffer from the nearest tree
buffer whose input comes early enough (x6) left far SRAMs late at FF,
because the long wire's delay does not scale with the corner (-18.1 ps); a
tap buffer at the tree for SRAMs over 30 um away (x7) fixed that. x7 is the
grade's method. On the first attempt's placement, 30 ps of skew gave 2,119
buffers and 22 ps gave 2,539, so the tree's buffer count did not follow the
skew bound from one placement to the next.

Attempts
--------

=================================  ========  ========  ========  ========  ========  ========
Figure                             1         2         3         4         5         6
=================================  ========  ========  ========  ========  ========  ========
placed, after repair (ps)          +21.4     +21.4     +21.4     +21.1     +21.1     +21.1
after the tree and repair (ps)     +38.4     +21.8     +18.9     +31.9     +14.9     +14.9
tree buffers                       2,674     -         -         2,621     1,900     1,900
hold cells added at the tree       528       -         -         555       333       333
global route setup (ps)            +33.0     +21.4     +27.7     +36.4     +43.6     +43.6
SLVT after global route            14.3%     33.5%     29.1%     26.5%     23.4%     23.4%
final setup, flow (ps)             +13.8     stopped   +13.4     +14.4     +10.9     +14.1
final hold, flow (ps)              +6.2      stopped   +5.9      +4.8      +5.3      +4.6
hold buffers, final                2,075     -         2,359     1,936     1,178     1,178
SLVT, final                        4.7%      -         6.4%      4.3%      3.4%      3.7%
placed cells, final                118,057   -         108,426   112,071   110,287   110,287
router violations                  0         -         0         0         0         0
own checks                         spares    -         spares    pass      -         pass
                                   ports               ports
                                   fail                fail
=================================  ========  ========  ========  ========  ========  ========

1. Everything of the plan at once: synthesis to LVT and RVT (92,091 cells,
   estimate -129 ps against -292 ps with SLVT), 22 ps tree, SRAM clocks
   75 ps ahead, chains stitched again in clock order, HB1xp67 to HB4xp67
   for hold at a 2.5 ps guard band, leakage recovery in the ECO. Its whole
   sign-off run (working checkout, no ``--release``) read setup +13.8 ps
   at SS, hold +7.3 ps at FF in both modes, shift +399 ps, IR 1.48%, DRC
   0, LVS pass, and 238.30 mW on the workload, of which 39.21 mW is the
   layout's (-2.54 mW, -6.1%): combinational 12.05, registers 14.14, clock
   buffers 11.66, clock gates 1.29, hold buffers 0.07 mW. The 2,024 HB
   cells routed with no router violation and passed sign-off's DRC, which
   is the routed trial for them. It ended ``SIGNOFF FAIL xtc_revb_fast:
   28 passed; failed: crossings, record``. Crossings: the chains put
   ``apb.core_sync.first_stage[0]`` ahead of ``first_stage[1]``, so the
   first stage fed a second flip-flop. Record: the figures differ from
   release 1.4's (cell area, synthesized cells), as they must until a
   release run records them. The own spare check failed its ``ports``
   item: the input unit's valid register stood 10.1 um from its island
   against 10 um. The clock buffers did not shrink (2,674 against 2,727),
   so the saving came from fewer and smaller logic cells and registers,
   not from the tree.
2. The chain end rule, and the few ungated registers of a unit padded to
   their gated branches (for the units whose branches lie 16 to 32 ps
   after them). The repair after the tree took another course (107,559
   cells at global route) and the global route's repair left 33.5% SLVT,
   which the flow then stopped at. Dropped.
3. Attempt 1 with each synchronizer's second stage put right after its first
   stage in the chains, and the SLVT share counted without a limit at the
   tree and the routes (judged at the repair before the tree, the ECO and
   the final layout). Spares ``ports`` failed again, by the same 0.1 um.
4. Attempt 3 with the input unit's two port registers drawn to within 6 um
   of their island after global placement (6.6 and 7.4 um after
   legalization). The floorplan, chain (placed and tree databases) and
   spare checks pass. This was the grade's flow at commit 9c87d61. A clean
   clone of 9a65a51 (the same flow) with an empty build folder built a
   final DEF with attempt 4's checksum (da65e17af96d7ba025cb60cdd6d6533e).
5. Attempt 4 with the tree's skew limit at 54 ps. At 22 ps the tree
   builder reported that its reserve for what cells, legalizing and routing
   add (46 ps) took up the whole limit, and that about 54 ps leaves room, so
   it had balanced as tightly as it could. At 54 ps it built 1,900 buffers
   (1,655 at the leaves) against 2,621 (2,053), with 65,183 um of clock wire
   against 72,499 um, and its skew before routing was 27.1 ps against
   18.4 ps. Setup after the tree's repair fell from +31.9 to +14.9 ps, but
   the global route's repair left +43.6 ps, and the hold repairs ended with
   1,178 cells against 1,936. Final setup was +10.9 ps: the ECO's leakage
   recovery aimed at 12.5 ps on its estimate (it read 13.0 ps), and the
   routed, extracted layout lost 2.1 ps from that.
6. Attempt 5 with the leakage recovery's target at 14.5 ps, taking in the
   2.1 ps that attempt 5 lost after the ECO: 21,753 of 25,844 SLVT cells
   went back to LVT (22,064 in attempt 5), and the final setup was
   +14.1 ps. The floorplan, chain and spare checks pass. This is the
   grade's flow at commit e60841d, which release 1.5 is built from.

After the attempts
------------------

Attempt 6's layout went through a whole sign-off run in the working
checkout with ``--record`` (``SIGNOFF PASS xtc_revb_fast: 29 passed``,
record not applicable while recording), and then through the release run
from a clean checkout (2026-12-24-release-1.5.rst), which also holds its
measurement, power by group, timer correlation and clock groups. Units
whose gated branches lie more than 15 ps from their few ungated registers:
nine in attempt 6 (worst 25.3 ps), five in attempt 4 (worst 25.4 ps) and
seven in attempt 1 (worst 31.7 ps), against two in release 1.4. Attempt 2,
the one fix tried for them, failed on SLVT. Why the late branches stay is
given among the release record's weaknesses.
