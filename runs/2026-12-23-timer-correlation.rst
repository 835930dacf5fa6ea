Timer correlation
=================

Release 1.0's hand-off model of revision A gave ``clk`` a minimum period of
686.2 ps at SS, above the 677.9 ps period. On the same routed database three
timers disagreed: the model session read the worst setup slack at -8.3 ps,
the flow's final report at +4.6 ps and sign-off at +8.7 ps. We took the
release 1.0 database of revision A (``build/xtc-r10``, bit for bit the
release's) and timed six named paths in the layout tool under set-ups that
each change one input, against sign-off's slacks from its ``sta.tsv`` at SS
and FF. ``make timer-correlation CORRELATION_BUILD=build/xtc-r10`` runs them
(``scripts/timer_correlation.tcl``, paths in
``tests/cases/correlation_paths.txt``).

Paths
-----

==  =====  ==================================================================
S1  setup  ``lanes[1].lane.u_regamma.slope1[0]`` to ``out_code[7]``, sign-off's
           worst
S2  setup  ``lanes[1]`` ... ``offset[7].used.update.error_rows1[78]`` to
           ``error2[10]``, the flow's worst
S3  setup  ``lanes[0]`` ... ``iteration[2]`` ... ``offset[0]`` ...
           ``error_rows1[122]`` to ``error2[26]``, the model's worst
M1  setup  SRAM ``lanes[1]`` ... ``quarter_memories[3]`` to ``taps_copy[6]``
           ... ``taps[82]``
H1  hold   ``output_side.storage[36].stored[23]`` QN to
           ``storage[34].stored[24]`` SI, sign-off's worst
M2  hold   ``lanes[2].lane.staged_taps[20]`` to SRAM ``quarter_memories[1]``
           ``wd_in[20]``
==  =====  ==================================================================

Results
-------

Slack in ps, setup at SS and hold at FF. *Joined* is the layout tool's
timing of a gate's inputs that share a net as one switching event. *Own*
parasitics are the layout tool's extraction, *OpenRCX* those of
``scripts/extract_spef.tcl``, which equal sign-off's net for net. The model
sessions take the functional constraints without driving cells.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 12 7 7 7 7 7 7

   * - Set-up
     - SDC
     - Joined
     - Parasitics
     - S1
     - S2
     - S3
     - M1
     - H1
     - M2
   * - model session, release 1.0
     - func
     - on
     - own
     - 9.48
     - 4.56
     - -8.26
     - 64.45
     - 4.69
     - 3.33
   * - flow's final, release 1.0
     - flow
     - on
     - own
     - 9.48
     - 4.56
     - 6.28
     - 64.45
     - 4.69
     - 3.33
   * - sign-off's parasitics, joined
     - func
     - on
     - OpenRCX
     - 8.63
     - 9.91
     - -2.86
     - 67.80
     - 3.22
     - 3.38
   * - own parasitics, single
     - func
     - off
     - own
     - 9.48
     - 4.64
     - 6.50
     - 64.45
     - 4.69
     - 3.33
   * - sign-off's parasitics, single
     - func
     - off
     - OpenRCX
     - 8.63
     - 9.99
     - 11.93
     - 67.80
     - 3.22
     - 3.38
   * - model session, now
     - func
     - off
     - OpenRCX
     - 8.63
     - 9.99
     - 11.93
     - 67.80
     - 3.22
     - 3.38
   * - flow's final, now
     - flow
     - off
     - OpenRCX
     - 8.63
     - 9.99
     - 11.93
     - 67.80
     - 3.22
     - 3.38
   * - sign-off (release 1.0 run)
     - func
     - \-
     - OpenRCX
     - 8.71
     - 9.96
     - 11.95
     - 67.80
     - 3.22
     - 3.41

Every row uses the constraints' 20 ps setup and 8 ps hold uncertainty and
their 5% derates (10% on the SRAMs). The flow's rows load both corners in
one session; the others load one. The reconvergence credit is the same in
every row where the parasitics are: 8.08 ps on S1, 20.12 ps on S2 and
15.95 ps on S3 with OpenRCX's.

Causes
------

Two causes account for the whole difference.

The layout tool times the inputs of a gate that share a net as switching
together, and sign-off's timer does not. On S3 that made the AO331x1
``_104077_`` (A2 and A3 on one net) 60.0 ps for 53.4 and the FAx1
``_104043_`` 59.7 ps for 52.6, so with sign-off's own parasitics the tool
read -2.86 ps where sign-off reads +11.95 ps. Only the model session saw it
at full size, since it times with the functional mode's case analysis; under
the flow's constraints S3 read +6.28 ps. The flow now sets the timer to single
inputs for every layout script.

The layout tool's extraction reads more wire capacitance than OpenRCX: the
median ratio over the 111,155 nets was 1.113, and 1.026 to 1.202 from the
10th to the 90th percentile. That cost S2 5.4 ps and left H1 1.5 ps
optimistic. The flow now extracts every routed DEF with OpenRCX, and the
ECO, the final report, the clock tree figures and the hand-off models read
that SPEF. The tools' notes give the options of the layout tool's extraction
that were tried.

Ruled out by the table and the reports: extraction with or without
``-for_timing`` (the flow's and the model's rows differ only where the
joined inputs do), the SRAMs' doubled derate (M1 and M2 agree with sign-off
within 0.03 ps once the parasitics do), the clock network's derate and
reconvergence credit (the clock arrivals and credits of S1 to S3 agree to
0.1 ps), the driving cells that the model session leaves out (its row equals the
one with drivers, *sign-off's parasitics, single*, on every path), and the via resistances
(the database's cut layers already held the platform's values).

With both causes removed the flow's final timing and the model session read
every path within 0.1 ps of sign-off, at SS and at FF.

Rebuilt layouts
---------------

Both revisions were then laid out anew with the fixes, through the ECO
(runs/2026-12-23-release-1.1.rst). The same make target, with the paths of
``tests/cases/correlation_paths_1.1_a.txt`` and ``_1.1_b.txt`` (sign-off's
two worst setup paths at SS and its two worst hold paths at FF), gave these
slacks in ps. Sign-off's come from its ``sta.tsv``, which lists each
endpoint's worst path.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11 11 11

   * - Timer
     - A S1
     - A S2
     - A H1
     - A H2
     - B S1
     - B S2
     - B H1
     - B H2
   * - flow's final
     - 20.53
     - 21.00
     - 8.66
     - 8.26
     - 21.63
     - 22.18
     - 9.52
     - 9.73
   * - model session
     - 20.53
     - 21.00
     - 8.66
     - 8.26
     - 21.63
     - 22.18
     - 9.52
     - 9.73
   * - layout tool's own extraction
     - 15.08
     - 19.27
     - 9.63
     - 9.53
     - 18.78
     - 17.42
     - 13.02
     - 11.01
   * - sign-off
     - 20.62
     - 21.03
     - 7.99
     - 8.25
     - 21.70
     - 22.23
     - 9.53
     - 9.66

The flow and the model agree with sign-off within 0.1 ps on every path but
revision A's H1, a register-to-SRAM write path, which they read 0.67 ps
better. There the launch and the capture clock arrive as in sign-off within
0.1 ps, and the SRAM's clock pin 0.55 ps earlier, with the reconvergence
credit 0.07 ps larger. We did not trace these 0.6 ps further; they lie
well inside the 5 ps of agreement that the flow is held to. On its own extraction the layout tool
would have read setup up to 5.5 ps pessimistic and hold up to 3.5 ps
optimistic.
