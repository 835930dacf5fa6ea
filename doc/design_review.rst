Savusavu-XTC design review
==========================

The plan was reviewed twice by reading, against the requirements, before any
design work. The reviewers worked concrete cases through it and reported only
faults that they could show. Each row gives the failing case, its severity,
the fix now in the specification (or the reason for none), and the test or
run that covers it. Rows 1 to 12 come from the first review and rows 13 to 17
from the second. Row 18 was found while the specification was written. Rows
19 to 24 were found by reading revision A's repository and results,
rows 25 to 28 by the review of the revision B plan, rows 29 to 33 by
reading release 1.0's hand-off views and run records, rows 34 to 38 by
the review of the plan for spare cells and the metal-only change, rows
39 to 43 by the review of the plan for the 1.55 GHz grade in revision B's
outline, rows 44 to 47 by the review of the grade's power and area
recovery, and rows 48 to 52 by the review of the plan for the derivative
with wide line-buffer SRAMs. Rows 53 and 54 were found by driving the ports
of release 1.6's levels.

The Status column says whether the covering test or run exists and passes at
the commit that the README names. The bench runs are those of the sign-off
command's bench check, the own checks are described in the README, and the
runs are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 28 20 7

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - 1
     - Latency was 14 fixed cycles plus 5 an iteration against the limit of
       11 plus 6. At two iterations that gives 24 cycles against 23.
     - high
     - Rotation is folded into window select, transport ends in the output
       register and the FIFO is bypassed when empty, so latency is
       12 + 5 ITERATIONS (specification, *Pipeline and latency*).
     - Own latency measurement in simulation at the chosen count, and the
       derivation for 2 to 5 in the specification.
     - passes (22 against 23)

   * - 2
     - A bank was released only when its line had been read out, so with
       back-to-back lines each input line waits about 10 cycles and four
       lines give 0.998 pixels per cycle.
     - high
     - A bank is released when the window has fetched its line's last word.
     - Bench run ``test=workload``: four 3840-pixel lines back to back,
       ``FIGURE pixels_per_cycle``.
     - passes (1.000)

   * - 3
     - A 40-entry credit FIFO covers only the forward pixels. At five
       iterations the credit loop is about 41 cycles and the output falls to
       0.976 pixels per cycle.
     - medium
     - The FIFO holds 48 pixels, enough for the whole credit loop at five
       iterations plus a margin.
     - Bench runs ``test=workload`` and ``test=stalls`` (ready dropped and
       raised in bursts, order and no loss checked).
     - passes

   * - 4
     - The eye word applied at the output line start, but the read side
       chooses the mapping and kernel quarter about 36 cycles earlier, so a
       word arriving just before would hit the line only partly.
     - medium
     - A word accepted up to and including the cycle of input line N's first
       pixel applies to all of output line N, a later one to N + 1.
     - Bench run ``test=eye``: words just before, in and just after that
       cycle, checked line by line.
     - passes

   * - 5
     - The request and acknowledge toggles both sit at 1 after an odd number
       of accesses. A core reset alone clears the core's reference and
       replays the last access. An APB reset alone flips the request and
       invents one.
     - high
     - A reset never clears a toggle against the other side. While either
       side is in reset, each loads its reference from the other's
       synchronized toggle, and the core ignores requests while the APB side
       is in reset.
     - Bench runs ``test=reset_core`` and ``test=reset_apb``: each reset alone
       in mid-traffic with both toggle parities, then an access in the first
       cycle after it ends.
     - passes

   * - 6
     - Configuration registers gated by register write never see an edge
       during a synchronous reset and keep their old value (or X).
     - medium
     - Every clock gate whose registers have a reset also opens while the
       reset is applied.
     - Bench run ``test=registers`` (write, reset at minimum length, read the
       reset values) and the own four-state simulation from X.
     - passes

   * - 7
     - Degamma and regamma tables in the west strip put about 1,600 wires
       east-west across the red lane and a 650 to 810 ps path to the blue
       lane against 658 ps.
     - high
     - Each lane keeps its own tables and kernel staging, loaded over a
       narrow register write bus with a register stage every 200 um. Codes
       travel east as 10-bit codes.
     - Congestion map and placed timing of the first floorplan (runs/).
     - recorded (runs/)

   * - 8
     - Two rows of SRAMs that touched put the outer row's pins on the inner
       row's obstruction, so 1,602 pins had no access point.
     - medium
     - The SRAMs now stand upright in pairs that face a shared pin channel
       (row 13), and pin access is proven on the first floorplan.
     - The router's pin-access step on the first floorplan (runs/).
     - passes (no pin without access)

   * - 9
     - Every clock gate takes scan_en on its test enable, and the flow's
       timer passes no edge through an ICG whose test enable is held at 1, so
       shift-mode hold would never be repaired.
     - medium
     - The flow times one SDC with scan_en and test_mode free. Only the
       sign-off modes set them by case analysis.
     - Sign-off hold in mode ``shift`` at FF, and the own scan shift
       simulation through every chain.
     - passes (hold +3.2 ps in A, +1.8 ps in B, 16 chains)

   * - 10
     - A revision B strip of 11.44 um is 238.3 M4 pitches, so kept pins fall
       off their tracks.
     - low
     - Superseded by row 15: revision B keeps revision A's coordinates and
       tracks and moves only the south edge, by whole rows.
     - The pin comparison script between the two revisions.
     - passes

   * - 11
     - 132 multipliers a lane at 190 to 380 cells each give 110,000 to
       180,000 cells at four iterations, past what one sign-off run fits.
     - high
     - The first synthesis at four counts the cells, and ITERATIONS is set
       within 2 to 5 to come nearest 87,000. Rows 1 and 3 hold over that
       range.
     - Cell counts of the first synthesis and of the chosen count (runs/).
     - recorded (runs/)

   * - 12
     - The locked limit cells = 174000 lets the size check accept up to
       261,000 synthesized cells.
     - medium
     - No change. The limit is a ceiling against a runaway netlist. The
       planned size is held by row 11's rule.
     - As for row 11.
     - recorded

   * - 13
     - Every SRAM was rotated by 90 degrees so that its pins face south or
       north. ASAP7 is a FinFET process with fins and gates in one fixed
       direction, so a rotated SRAM cannot be built, and abstract-level
       checks do not see it.
     - high
     - Only R0, R180, MX and MY are allowed. The SRAMs stand upright with
       their pins facing shared vertical channels, line-buffer pairs on the
       north edge and kernel pairs on the south edge in other x ranges.
     - The own floorplan check (macro orientation), run in CI, and the
       placed congestion of the new floorplan.
     - passes

   * - 14
     - The plan formed the clip-gain product ahead of the loop but never said
       what it multiplies. The model could carry half of a clipped 100 while
       the RTL carries all of it, or the gain would put a multiply inside the
       one-cycle loop.
     - high
     - The specification writes the offset-0 recurrence exactly: the clip
       gain scales the correction before the residual is added, the residual
       is carried unscaled, and the loop holds only add, saturation, clamp
       and select.
     - Bench run ``test=clipping`` against the reference model, and the
       residual loop's slack in placed timing.
     - passes

   * - 15
     - Raising revision B's south edge by 11.52 um (42.67 rows) puts every
       cell 18 nm off revision A's row and fin grid, which only chip assembly
       would show.
     - medium
     - Revision B keeps revision A's coordinates, rows and tracks and raises
       the south edge by whole rows, the 42 rows (11.34 um) that give 64%.
       The kernel SRAMs move up by whole 8-row steps (2.16 um), to
       y = 12.96 um, where their M4 pins meet the kept tracks.
     - The pin comparison script on both revisions' final DEFs, and
       revision B's floorplan check and sign-off run.
     - passes

   * - 16
     - A lane that skips one kernel read after 16 cycles of waiting cannot
       stall alone in a pipeline without backpressure, so it would either
       use a stale kernel or slip behind the other lanes.
     - high
     - Commits travel in pixel slots from the read-side start logic. A commit
       to the quarter in use takes a slot with no pixel, and after 16 cycles
       the start logic withholds one pixel from all three lanes.
     - Bench run ``test=kernel_traffic``: writes to the quarter in use and to
       another one during traffic, old and new entries checked, at most one
       cycle lost.
     - passes

   * - 17
     - With a registered pix_out_ready the output register loads the next
       pixel in the cycle in which ready first falls, so a pixel is lost.
     - high
     - The unregistered pix_out_ready drives the output register's load
       enable. The registered copy serves only the FIFO and the credits,
       behind a skid entry. The 340 ps budget of that path is in the timing
       plan.
     - Bench run ``test=stalls`` (ready dropped in single cycles and bursts),
       and the pix_out_ready path in sign-off timing.
     - passes

   * - 18
     - The plan counted nine view updates a lane at two iterations. With a
       reach of two views the second-to-last iteration needs only offsets -2
       to 2, so two iterations need six.
     - low
     - The specification gives 6, 14, 22 and 30 updates for 2 to 5
       iterations.
     - The reference model's U(k) sets and the cell counts in runs/.
     - recorded

   * - 19
     - The make targets and log of the equivalence check carried the
       checker's own name outside the tools' folder.
     - low
     - The targets are ``check-equivalence`` and
       ``check-equivalence-selftest`` and the log is equivalence.log. The
       checker's name, commands and messages stay in the tools' folder.
     - A search of the repository outside the tools' folder for the four
       tools' names.
     - fixed

   * - 20
     - The run table listed runs place-2a and place-2b twice.
     - low
     - Each run has one row.
     - runs/README.rst
     - fixed

   * - 21
     - The README gave 194.4 mW of the 227.4 mW as the SRAMs as the
       specification counts them, but the specification counts 96 mW.
     - low
     - The sign-off power figure for the SRAMs is the sum of their Liberty
       power on the workload (98.4 mW, typical view) and the specification's
       96 mW, which the sign-off command adds for each macro. The IR check
       used the same 194.4 mW. The README and the integration notes say so.
     - The power and IR checks of the sign-off run.
     - fixed

   * - 22
     - Five mutants survived the bench, and no stimulus was found that shows
       them at a port.
     - medium
     - Each gets a test that shows it at a port, or the argument why none
       can in the testbench's notes. The design is not changed.
     - The mutants check of the sign-off run.
     - 1 caught (run ``reset_commit``), 4 argued in the testbench notes

   * - 23
     - The flow's eight-period bound on scan_en and test_mode rested on the
       sign-off modes holding both constant, with no check of its own.
     - medium
     - The bound is derived where it is set: 8 x 677.9 ps = 5,423 ps is
       tighter than the 6,000 ps that the 10 ns tester period leaves after
       the 40% port budget. The scan shift simulation asserts the tester
       protocol that it rests on.
     - The scan shift check (``make check-scan``) with its assertion, seen
       to fail on a planted protocol break.
     - passes

   * - 24
     - Synthesis gives 84,748 cells and the routed design 100,122, with no
       breakdown of the added cells.
     - low
     - The route record breaks the added cells down by kind (hold buffers,
       repeaters, clock buffers, taps and tie cells, resizes).
     - ``make report-cells`` and the revision A route record in runs/.
     - recorded

   * - 25
     - With revision A's coordinates kept, revision B's die runs from
       (0, 11.34) to (583.20, 116.64). An abstract writer that takes SIZE
       from the die's upper corner writes 583.2 BY 116.64, overlapping the
       ceded strip, and neither the die-area goal nor the pin comparison
       would notice.
     - high
     - Revision B's LEF and GDS describe its own 583.20 x 105.30 um outline
       from its south-west corner, and the integration notes say where that
       corner lies.
     - The hand-off read-back check, which compares each LEF's size and pins
       with its DEF.
     - passes (583.20 BY 105.30)

   * - 26
     - The chip's VDD crossing at y = 5.4 um falls in the ceded strip, so VDD
       from 11.34 to 27.0 um is fed from above only, over 15.7 um, across
       the lower part of all twelve kernel SRAMs. That is about 2.3 times
       revision A's worst-span drop on M7.
     - medium
     - The static drop is run on revision B, and the grid is made denser in
       that band if the margin is short.
     - The IR check of revision B's sign-off run.
     - passes (1.40% at release 1.1, the worst VDD point at y = 18.1 um,
       in that band)

   * - 27
     - The kept track grid puts an M4 track at exactly 11.340 um and an M6
       track at 11.344 um, so wires on them stick 12 nm out of the die.
     - low
     - The first track of each layer is the first at least half a wire
       width inside the edge.
     - Revision B's routing and the DRC check of its sign-off run.
     - passes (DRC 0)

   * - 28
     - The 1.0 um tap halo cuts rows 44 to 47 under the raised kernel SRAMs,
       leaving 2 rows beneath them, not 6.
     - low
     - The specification says so in its derivation of revision B.
     - Revision B's early check (taps) and the placement check of its
       sign-off run.
     - passes

   * - 29
     - Revision A's SS Liberty gives ``clk`` a minimum period of 686.2 ps,
       above the 677.9 ps period, because the timer that writes it reads one
       lane-0 path at -8.3 ps where sign-off reads a positive slack.
     - high
     - The cause was measured: the layout tool timed a gate's joined inputs
       as one event, and its extraction read 11% more wire capacitance than
       sign-off's. The flow times single inputs and reads an OpenRCX SPEF,
       and the read-back check fails any model whose minimum period exceeds
       its mode's period.
     - runs/2026-12-23-timer-correlation.rst; the period item of
       ``make handoff`` and its planted case ``handoff_liberty_period``.
     - passes (``clk`` 657.4 ps in A's SS model, 656.3 ps in B's)

   * - 30
     - No stage after detailed routing can mend a path or a hold miss that
       routing creates.
     - medium
     - A post-route ECO stage (``make eco``) repairs setup at SS and hold at
       FF on the extracted parasitics, and reroutes only what it changed.
     - The ECO of both revisions in the release 1.1 run.
     - passes (hold at FF +8.0 ps in A, +9.5 ps in B; router violations 0)

   * - 31
     - No shift-mode model, so a chip timer has no arcs for the test ports.
     - medium
     - Shift-mode Liberty views at SS and FF, written with ``scan_en`` and
       ``test_mode`` free, and read back like the functional ones.
     - The shift-liberty, shift-budgets and period items of ``make
       handoff``, with planted cases.
     - passes

   * - 32
     - Revision B's kept pins are judged by the project's own script only.
     - low
     - The frozen check starts from revision A's final DEF and keeps ports,
       pin order and pins, with the south edge's pins excepted by name. The
       exception covers their order too, so the pin comparison still judges
       the south edge.
     - Revision B's frozen check in the release 1.1 run, and ``make
       check-pins``.
     - passes (118 south pins excepted)

   * - 33
     - The run records hold no excerpts of sign-off's worst paths, so the
       margins can't be read from them.
     - low
     - Each whole run's record quotes the three worst setup paths at SS and
       hold paths at FF of each revision, with what limits each.
     - runs/2026-12-23-release-1.1.rst
     - passes

   * - 34
     - Once rtl/ carries the new function, a base rebuilt from rtl/ is not
       release 1.2's, and a bench run on it fails on the ID.
     - high
     - The base is synthesized from rtl/ with the changed files taken from
       eco/base (release 1.2's text), which gives release 1.2's netlist byte
       for byte. ``make base-check`` fails unless the rebuilt base and its
       metal revision match the checksums that release 1.2 recorded. Only
       the metal revision is signed off in release 1.3, with the new bench.
     - ``make base-check`` in CI and in release 1.3's run, its planted case
       ``base_layers_fill_flipped``, and a base laid out from rtl/ itself,
       which the check failed (runs/2026-12-23-release-1.3.rst).
     - passes (both bases and metal revisions match; the base laid out from rtl/ failed)

   * - 35
     - Equivalence cannot pair spare flip-flops with the reference's
       registers: release 1.2 adds 96 registers that synthesis lacks, and in
       1.3 the new registers carry RTL names in the reference but ``spare_``
       names in the layout.
     - high
     - The metal stage renames each spare flip-flop that it takes to the
       register name that synthesis of the new RTL gives, excepted in the
       frozen table with its reason. The 96 unread spare flip-flops of
       release 1.2 were accepted by both checks as they are.
     - The equiv and rtl checks of releases 1.2 and 1.3, and the own
       equivalence check of both metal netlists.
     - passes (equiv and rtl of releases 1.2 and 1.3 in both revisions)

   * - 36
     - INPUT_STALL would be set in the first cycle after every core reset in
       traffic, since ``pix_in_ready`` still holds its reset value.
     - medium
     - The set excludes the core reset and the first cycle after it, by a
       register that holds the reset delayed by one cycle.
     - Bench run ``input_stall`` (valid held from inside a core reset until
       a pixel is accepted, then STATUS read as 0).
     - passes

   * - 37
     - 96 spare flip-flops lengthen the scan chains, so scan targets and the
       shift simulation written for the old lengths would fail.
     - medium
     - The chains are stitched by location with the spare flip-flops, 15 of
       1,479 or 1,480 and the APB chain of 88, and the scan checks take
       their lengths from the netlist. The plan's figure of 16 chains of 262
       assumed 4,096 flip-flops; the block has 22,283.
     - The floorplan check's chains item and the scan shift check of
       releases 1.2 and 1.3.
     - passes (15 chains of 1,479 or 1,480 and one of 88 in both revisions)

   * - 38
     - A branch of 30 to 60 um on a weak port register costs 38 to 72 ps
       against about 21 ps of slack.
     - medium
     - An island sits level with the pixel input pins, within 5 um of the
       input unit's ``pix_in_ready`` and registered valid, and the metal
       stage reports the slack of every path from the register and the port
       that the patch taps, before and after.
     - Release 1.3's record of those paths, and the ports item of the spare
       check.
     - passes (the tap costs 9.4 ps (A) and 15.6 ps (B) on the ``pix_in_ready`` port path, which keeps 160.8 and 148.7 ps; the flag has 182.8 and 145.4 ps of setup)

   * - 39
     - The grade's period and flow changes would reach the released bases:
       synthesis reads the flow constraints that build release 1.2's base,
       and revision B's metal sign-off reads the functional constraints, so
       645.1 ps in either changes the base netlist or times the metal
       revision at the wrong period. Regions or tree changes in the shared
       scripts would move the bases' cells.
     - high
     - The grade has its own flow and mode constraints, which share only
       ``xtc_common.sdc``, its own synthesis and build folder, and its
       floorplan, placement, tree and ECO changes in ``flow/fast/``, which
       the stages source at fixed hook points only when ``REVISION=FAST``.
     - ``make base-check`` on both bases and the metal revisions' checks
       (``check-spares-metal``, ``check-masks``) in CI on every commit.
     - passes (both bases and both metal revisions match release 1.2's
       checksums after the hooks went in)

   * - 40
     - The locked ``design.json`` gives ``clk`` at 677.9 ps, so the power
       check would run the workload at a period 5% longer than the grade's
       constraints, fail, and read the power 5% low.
     - high
     - The grade has ``designs/xtc_revb_fast.json``: ``design.json`` with
       ``clk`` at 0.6451 ns and the grade's flow constraints.
     - The grade's power and IR checks in sign-off, and ``make
       check-design-file`` (with its self-test) in CI.
     - passes (power 240.8 mW on the workload at 645.1 ps, IR drop 1.37%
       on VDD; the design file check and its two planted faults)

   * - 41
     - Placed timing with ideal clocks hides the tree's spread, so a placed
       -32 ps could become about -47 ps once a 15 ps spread is built.
     - medium
     - Two gates before routing: placed timing within -17 ps, and within
       -32 ps after the tree with propagated clocks.
     - The grade's placement and clock-tree records.
     - passes (+21.3 ps placed after the repair before the tree, +9.8 ps
       after the tree)

   * - 42
     - A crossing bound of one core period over a locked ``max_delay_ns`` of
       0.645 would fail the sdc check in both modes.
     - low
     - The locked limit is 0.6451 ns, and the grade's mode files set the
       crossing bound to 645.1 ps.
     - The grade's sdc check.
     - passes (23 of 23 items in both modes)

   * - 43
     - Port budgets at 645.1 ps were stated without uncertainty and setup:
       about 330, 295 and 285 ps remain, not 375, 340 and 305.
     - low
     - The plan states 330, 295 and 285 ps before derate.
     - The grade's port timing in sign-off and the hand-off budget check.
     - passes (sign-off's port timing; the hand-off budget check's least
       setup margin is 31.5 ps at SS, hold 12.4 ps at FF)


   * - 44
     - With LVT and RVT only through the tree's repair, the limiting paths
       slow by 1.21 to 1.24 times and read about -85 ps at the gate after
       the tree.
     - high
     - Synthesis maps to LVT and RVT, each setup repair may swap to SLVT
       the cells of paths below its target, and the ECO's leakage recovery
       returns the rest to LVT.
     - The gate after the tree in each attempt's record, with the SLVT
       count (runs/2026-12-24-power-recovery.rst).
     - passes in attempts 1 and 3 to 6 (+14.9 to +38.4 ps after the tree
       against -32 ps; SLVT 14.3% to 29.1% after global routing, 3.4% to
       6.4% final); release 1.5: +14.9 ps after the tree, 23.4% after
       global routing, 3.7% final (runs/2026-12-24-release-1.5.rst)

   * - 45
     - The power target had no budget: fewer hold buffers and SLVT cells
       give only about 1 mW.
     - medium
     - A budget by group written from the measurement of release 1.4, with
       the target at 5%.
     - Power by group before and after in the release record
       (runs/2026-12-24-release-1.5.rst).
     - passes: release 1.5's layout controls 37.733 against 41.745 mW
       (-9.6%); the clock-tree buffers gave 1.30 mW of the 1.8 mW budgeted,
       hold buffers and leakage 0.97 mW against 0.6 mW, and logic 2.60 mW
       that the budget did not count; registers rose 0.35 mW

   * - 46
     - Fewer hold buffers raise the SLVT share past 32%.
     - medium
     - The threshold policy landed with the hold changes, and the SLVT
       count is reported at every stage from the first placement.
     - The SLVT count in every attempt's record and the flow's own SLVT
       check.
     - passes (3.4% to 6.4% final; release 1.5: 3.7%, 23.4% at its highest
       after global routing); attempt 2 reached 33.5% after global routing
       and the flow stopped it

   * - 47
     - The SRAM clock offset shrinks more than planned at FF.
     - low
     - 75 ps at SS, read at FF from the tree before the hold repair; far
       SRAMs get a tap buffer at the tree.
     - Each SRAM's latency less its writers' at SS, TT and FF in the clock
       group report.
     - passes with a weakness: release 1.5's SRAMs lead their writers by
       32.4 to 78.3 ps at SS and 16.7 to 48.4 ps at FF, 0.47 to 0.70 of the
       SS lead against the plan's 0.57 to 0.63; no SRAM input has a hold
       buffer and the least write hold slack is 21.4 ps at FF
       (runs/2026-12-24-release-1.5.rst)

   * - 48
     - The last store meets the first fetch at the hand-over: at C = 13 the
       last write of a read-modify-write falls at the end of t + 8, on the
       bank's first fetch. The released comment's four cycles of margin are
       two edges.
     - high
     - The derivative's input unit raises ``line_written`` four cycles
       later, the line buffer keeps its no-collision assertion, and the
       released comment now gives the traced two edges.
     - ``make check-wide-handover`` (C = 13, derivative and released
       design), the back-to-back and reset tests of ``make
       check-wide-line-buffer``, and the assertion in every bench run.
     - passes: two edges traced for the released design, four for the
       derivative, 0 collisions; fails on the released hand-over delay
       (runs/2026-12-24-release-1.6.rst)

   * - 49
     - The shared channel's width had no budget: one M5 track per pin needs
       50.2 um where the lane leaves at most 24.9 um.
     - high
     - The plan derives 22.04 um from the free tracks of every escape layer
       against the released channel's density (about 20 um), within the
       22.5 um that keeps ``clk`` clear.
     - Pin access on the first floorplan, global routing of the placed
       layout with each channel's usage, and the floorplan check's channel
       and column items.
     - passes: every pin of the six 256x256s has an access point; 0
       overflow, 26% to 52% of each channel's mouth tracks used
       (runs/2026-12-24-release-1.6.rst)

   * - 50
     - The latency check counts a store's read as the line's first read, and
       probes the 256x128 hierarchy.
     - medium
     - The derivative's latency check counts from the line buffer's fetch;
       the released check stays.
     - ``make check-wide-latency`` and its bad input (an extra result
       stage).
     - passes: 22, 27, 32 and 37 cycles at two to five iterations; fails at
       24 against 23 on the bad input

   * - 51
     - Leaving the released files alone cannot be done, since the floorplan,
       grid, spare islands, views, GDS merge, picture and checks find the
       line buffers by the 256x128's name.
     - medium
     - Shared scripts take the derivative's switch, and the released
       builds are proved unchanged by checksum.
     - ``make base-check`` of every level's whole final DEF against the
       checksum of its last release, in CI. Until release 1.6 it held both
       bases and metal revisions to release 1.2's base layers.
     - passes: all four levels against release 1.7's checksums
       (runs/2026-12-25-release-1.7.rst); CI on every commit

   * - 52
     - The plan's CI budget was relaxed to about 40 minutes where the
       requirements aim at 30.
     - low
     - The derivative's flow runs in CI side by side with the revisions'
       and the grade's.
     - CI time in the release record.
     - passes: CI of 88aa974 on a clean clone, 48 steps including the
       derivative's, 19 min 57 s; CI of the release commit itself failed
       one step, since mended (runs/2026-12-24-release-1.6.rst)

   * - 53
     - A line whose bank the read side still owes has its first two pixels
       taken by the pin register and the skid buffer, and is started only
       when the bank frees, with the settings and counters of that later
       cycle. With COLUMNS written during the wait the line is counted with
       the new C and every later line is misframed, and a framing error on
       pixel 0 or 1 shows only after the wait.
     - high
     - The input unit counts columns and views as pixels are accepted and
       drops ``pix_in_ready`` after a line's last pixel while the next
       line's bank is owed, so no pixel of a waiting line is taken. The skid
       buffer goes (plan, *Read side*).
     - Bench run ``test=framing``: a line that waits while COLUMNS and the
       phase registers are written, eol on pixel 0 and on pixel 1.
     - passes; fails on the RTL before the fix

   * - 54
     - A KERNEL_WRITE is answered when the read side gives its slot, four
       edges before the lane writes the kernel SRAM. A core reset in between
       drops the commit, yet the access can end without PSLVERR, and the
       kernel SRAM keeps its old entry over the reset.
     - high
     - The register unit answers in the cycle of the SRAM write, following
       the commit through four registers that the core reset clears at the
       same edges as the commit's stages (plan, *Kernel writes*).
     - Bench runs ``test=reset_core``, ``test=reset_min`` and
       ``test=reset_commit``: a core reset swept over every ``clk`` edge of
       a KERNEL_WRITE to the quarter in use, the line after each reset
       checked.
     - passes; ``reset_commit`` fails on the RTL before the fix
