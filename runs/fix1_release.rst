Reset fix 1: releases 1.1.1, 1.2.1, 1.3.1, 1.5.1 and 1.6.1
==========================================================

Two faults stood in every release up to 1.6, both in what a reset of ``clk_sys`` alone does:

- The registers that drive the routing table's and the slot table's SRAM pins (enable, write,
  address, and the write data from the access and staging registers) were cleared
  asynchronously by ``rst_sys_n``, so a reset that fell inside a macro's setup or hold window
  during a table write could land the write on a word that mixed the two addresses, with mixed
  data. That word kept the wrong contents after the reset.
- ``response_data`` in ``rsw_regs`` was cleared by the same reset, so a read whose acknowledge had
  already entered the ``clk_cfg`` side's synchronizer was answered with 0.

The fix is one patch, ``rtl/sys_reset.patch``, applied after each release's own patches: the
tables' enable and write registers clear synchronously, their address registers have no reset,
the access fields and the slot staging register clear synchronously, and ``response_data`` has
no reset (in the gated releases its clock gate opens only on a load). The specification states
the result in its sections Memories, Clocks and resets and Reset fix 1. Each fixed release is
laid out anew by its release's flow from its release's copy of the RTL with the patch, in
``build/fix1`` (``make FIX1=1 ...``, ``flow/fix1.mk``), and keeps its release's core, outline,
pins and macro places. ``ID`` reads as in the release that each one fixes.

The ECO layouts of releases 1.1 and 1.5, which 1.1.1 and 1.5.1 replace, are no longer built:
their rules stand in ``eco/layout.mk`` and ``eco/compact/layout.mk``, outside the build and CI,
and run at commit 226e84d.

The reset sweep
---------------

``tests/reset_tables`` (``make FIX1=1 reset-tables-test FIX1_COPY=build/fix1/<copy>``) monitors
every pin of both table macros and fails on any change that is not at a rising edge of the
macro's clock, and sweeps the fall of ``rst_sys_n`` over every half cycle of five operations:
a ``ROUTE`` write (75 falls), a slot write (141), and reads of ``ID`` (63), a ``ROUTE`` word (75)
and ``PORT_CONTROL`` (63), 417 resets in all. After each reset it reads the table back and checks
every word and every read's value. It runs in zero-delay simulation of the RTL, at the grade's
``clk_sys`` period.

======================  ======================================================================
Copy                    Result
======================  ======================================================================
Releases 1.1, 1.2,      FAIL, each with the same figures: 36 reads answered 0 (12 each in the
1.3, 1.5 and 1.6,       ``ID``, ``ROUTE`` and ``PORT_CONTROL`` sweeps), and pin changes off the
without the fix         clock edge at every fall:
                        routing table 370 (``A_MEN`` 6, ``A_WEN`` 3, ``A_REN`` 3, ``A_ADDR`` 6,
                        ``A_DIN`` 352), slot table 740 (``A_MEN`` 3, ``A_WEN`` 3, ``A_ADDR`` 316,
                        ``A_DIN`` 418)
The five fixed copies   PASS: 417 resets, 9,673 and 21,014 table pin changes all at ``A_CLK``
                        edges, every read its register's value
======================  ======================================================================

Each fixed release's sign-off file has a fault that patches ``flow/fix1.mk``
(``signoff/faults/fix1_unfixed.patch``) so that the release's copy is built without the fix in
``build/fix1/faults``, where the sweep must fail. All five were run by hand on a copy of the
tree at commit bc63f4f: each passes without the patch and prints
``reset tables (rtl): FAIL`` with it, with the figures of the first row. In zero-delay
simulation the write sweeps show the first fault only through the pin monitor: no word came out
wrong there, since the SRAM model samples its pins only at the clock edge, where the cleared
enable writes nothing; the macro's setup and hold windows are not modelled.

Layout runs
-----------

Runs 67 and 68 built the five fixed releases to GDS with the releases' flows. Release 1.2.1's
first layout (run 67) missed setup by 0.030 ns at slice 8's first read register: its clock came
0.26 ns before its slice's mean, and the buffer between the receive buffer's output and the read
register took the rest. Run 68 adds ``routed_direct_reads`` to the routed ECO stage
(``flow/eco.tcl``, set by ``flow/grade_125_fix1.tcl`` for release 1.2.1 alone), which takes out
the 112 buffers between the receive buffers' ``A_DOUT`` and their read registers; the read then
kept +0.073 ns, and the whole layout +0.062 ns. The other releases' final DEFs are unchanged by
that script change.

Run 69 was the sign-off of the five at commit 226e84d, each on a fresh clone. None passed:

- Releases 1.1.1 and 1.6.1 were stopped by the machine running out of memory, with five sign-offs
  and four layout runs side by side.
- Releases 1.2.1, 1.3.1 and 1.5.1 failed the faults check: each fault named a copy that the
  sign-off's clean run of its command never built.
- The floorplan checks of 1.2.1, 1.3.1, 1.5.1 and 1.6.1 failed: 1.1.1, 1.5.1 and 1.6.1 took
  their core from their own netlist's area, which the fix had moved by one site (release 1.1.1
  1933.44 um wide against 1932.96, release 1.5.1 1141.56 um high against 1137.78, release 1.6.1
  2715.36 um wide against 2714.88), so their macros and pins moved, and releases 1.2.1 and 1.3.1
  were compared with release 1.1.1's moved floorplan. Release 1.3.1's port arrival check missed
  for the same reason (``clk_tx`` +0.178 ns against the moved layout).
- Release 1.5.1's spare-cell check failed: its revision cells were placed for release 1.4's
  ``ID`` byte (0x01), while its RTL reads release 1.5's (0x02).

Run 70 (commit bc63f4f) keeps each release's core (``flow/grade_fix1.tcl``,
``flow/grade_compact_fix1.tcl`` with the revision byte 0x02, ``flow/grade_deep_fix1.tcl``; 1.2.1
and 1.3.1 already kept theirs) and built all five to GDS. Its figures, from the flow's own final
timing at sign-off's RC corners:

=======  ======================  ==========  ==========  ===============================================
Release  Core (um)               Setup (ns)  Hold (ns)   Floorplan against the release
=======  ======================  ==========  ==========  ===============================================
1.1.1    1932.96 x 1288.98       +1.793      +0.110      release 1.0's: 0 differences
1.2.1    1932.96 x 1288.98       +0.062      +0.109      release 1.1.1's (views equal to run 68's)
1.3.1    1932.96 x 1288.98       +1.466      +0.109      release 1.1.1's
1.5.1    1709.28 x 1137.78       +1.166      +0.077      release 1.4's: 0 differences but the starting
                                                         utilization, 65.143 against 65.099%
1.6.1    2714.88 x 1810.62       +1.861      +0.074      release 1.6's: 0 differences but the starting
                                                         utilization, 54.996 against 54.977%
=======  ======================  ==========  ==========  ===============================================

The floorplan comparisons are ``scripts/compare_floorplan.py`` on the floorplan DEFs: release
1.0's figures in ``flow/release_floorplan.json`` (written from release 1.0's floorplan run of
this tree), and releases 1.4's and 1.6's committed figures, which differ from
``flow/compact_fix1_floorplan.json`` and ``flow/deep_fix1_floorplan.json`` only in the starting
utilization. The LEFs of releases 1.5.1 and 1.6.1 equal those of releases 1.5 and 1.6 line for
line but the antenna figures (``scripts/compare_views.py``); release 1.2.1's and 1.3.1's views came
out equal byte for byte to the committed ones of runs 67 and 68.

Sign-off
--------

Run 71 is ``make FIX1=1 signoff``, ``grade-signoff``, ``lp-signoff``, ``compact-signoff`` and
``deep-signoff``, each with ``SIGNOFF_ARGS=--record``, side by side in the working tree, with CI
in a fresh clone beside them: the first three started at commit bc63f4f, the last two at 3026a49
(which commits release 1.5.1's and 1.6.1's views). Fifteen cores and 47 GB served more than
fifty threads. None was signed off:

=======  ==========================================================================================
Release  Run 71
=======  ==========================================================================================
1.1.1    22 checks passed (slack, power, electrical, antenna, parasitics among them), then the
         routing check's rule run had not ended after 30 minutes, and the sign-off process was
         killed for want of memory before DRC, LVS, mutants and faults ended; its seven project
         checks passed
1.2.1    22 checks passed, the routing check timed out as in 1.1.1, gate-level simulation had no
         verdict on one test after 20 minutes, and the process was killed for want of memory
1.3.1    SIGNOFF FAIL, 30 checks passed, failed: routing (the same time-out); setup +1.478 ns,
         hold +0.109 ns, 22.199 mW, 23,192 cells (recorded in ``runs/signoff.csv``)
1.5.1    SIGNOFF FAIL, 30 checks passed, failed: routing (the same time-out); setup +1.188 ns,
         hold +0.077 ns, 22.111 mW, 23,166 cells (recorded in ``runs/signoff.csv``)
1.6.1    killed for want of memory after 12 checks had passed
=======  ==========================================================================================

The project checks of releases 1.2.1 to 1.6.1 in run 71 ran the base release's list, not their
own, because ``flow/fix1.mk`` set that list with ``override``, which beat the derivatives'
command-line lists (mended at commit a9c3466). Run 72 repeated what failed one at a time or two
side by side: ``signoff run --only routing`` of releases 1.3.1 and 1.5.1 (each PARTIAL, routing
passed in about seven minutes), and the project checks with each release's own list: release
1.2.1's eight passed, release 1.5.1's twelve passed, and release 1.6.1's passed but its power
breakdown, which reads the sign-off's power run, killed in run 71. Run 73 is ``make FIX1=1
lp-signoff`` and ``compact-signoff`` (without ``--record``, so their record check compares run
71's rows) and ``make FIX1=1 signoff SIGNOFF_ARGS=--record``, three side by side at commit
b62cff4:

=======  ==========================================================================================
Release  Run 73
=======  ==========================================================================================
1.1.1    SIGNOFF FAIL, 29 checks passed, failed: faults (release 1.0's credit fault named a copy,
         ``build/fix1/eco1_credit``, that the clean run never built; mended at the next commit and
         tried by hand, not yet in a whole sign-off); setup +1.795 ns, hold +0.087 ns, 37.057 mW,
         28,166 cells, 14 figures recorded; seven project checks pass, ``fix1_floorplan`` among them
1.3.1    SIGNOFF PASS, 32 checks passed; the project check ``port_arrivals`` fails: 15 misses
         against release 1.1.1's layout (capture, fast corner: ``clk_sys`` +0.118 ns and
         ``clk_cfg`` +0.176 ns against 0.10), the other project checks pass
1.5.1    SIGNOFF PASS, 32 checks passed (record compared with run 71's rows); twelve project
         checks pass
=======  ==========================================================================================

Runs 74 to 80
-------------

Run 74 built the five fixed releases to GDS again (``make FIX1=1 gds grade-gds lp-gds
compact-gds deep-gds``, two makes side by side at eight threads each, about five minutes a
release) and release 1.0's final layout (``make final``), at commit 07850a0. It then measured
the mean clock arrival at the port registers at sign-off's RC corners:

- Release 1.3.1 against release 1.1 (release 1.0's layout), as the requirement on release 1.3
  states (``make FIX1=1 lp-project-checks LP_PROJECT_CHECKS=port_arrivals``, after commit
  4128355's change of reference): every mean within its limit, the largest change +0.108 ns
  (``clk_cfg``, shift and capture, slow corner) against 0.15
  (``excerpts/fix1_arrivals_run74.txt``).
- Release 1.1.1 against release 1.1 (``make FIX1=1 fix1-port-arrivals``): nine misses, every
  tree earlier than release 1.1's, ``clk_sys`` by 0.17 to 0.21 ns and ``clk_cfg`` by 0.30 to
  0.31 ns at the slow corner, against 0.15. Release 1.1.1's tree had come out faster than
  release 1.0's from the same flow. A chip closed against release 1.1 would see those moves, so
  commit 4128355 delays release 1.1.1's ``clk_sys`` tree at its controller's output by 0.20 ns
  (``sys_root_delay`` in ``flow/grade_fix1.tcl``), which ``clk_cfg`` follows, and makes the
  comparison a project check of release 1.1.1, ``fix1_port_arrivals``, which fails on this
  layout.

Run 75 signed off three releases at commit 829f0f0's tree, two side by side with six threads
each (``make FIX1=1 signoff``, ``grade-signoff`` and ``deep-signoff``, the last two with
``SIGNOFF_ARGS=--record``):

=======  ==========================================================================================
Release  Run 75
=======  ==========================================================================================
1.1.1    SIGNOFF PASS, 31 checks passed, faults among them; setup +1.794 ns, hold +0.087 ns,
         37.057 mW, 28,166 cells; eight project checks pass. This is run 74's layout, which run 76
         replaces.
1.2.1    SIGNOFF PASS, 31 checks passed, ``rebuilt`` among them (views equal to the committed ones);
         setup +0.062 ns, hold +0.109 ns, 47.256 mW, 28,152 cells, 14 figures recorded. Its
         project checks were stopped by hand while a changed clock tree script made them rebuild
         the layout; the layout was then rebuilt with the script as it had been, equal byte for
         byte to run 74's, and its eight project checks passed.
1.6.1    SIGNOFF FAIL, 30 checks passed, failed: mutants, whose first build was stopped by the
         same hand stop, meant for the other run (an error, not a surviving mutant); 15 figures
         recorded; its thirteen project checks pass
=======  ==========================================================================================

Run 76 is release 1.1.1 laid out with the delay, from the files of commit 4128355 in a second
checkout, so that the other releases' running sign-offs kept their stages: the tree stage added
two buffers (+0.197 ns at the slow corner before routing) and ``clk_cfg`` eleven, and the flow's
final setup is +1.794 ns and hold +0.110 ns, as before. Every port register mean now lies within
its limit of release 1.1's, the largest change -0.143 ns (``clk_tx``, shift, slow)
(``excerpts/fix1_arrivals_run76.txt``). Its sign-off, ``make FIX1=1 signoff
SIGNOFF_ARGS=--record`` in the same checkout, gave SIGNOFF PASS with 29 checks passed and
``lock`` not applicable, since that checkout had no locked limits beside it to compare; setup
+1.793 ns, hold +0.106 ns, 37.073 mW, 14 figures recorded. Eight of its nine project checks
passed; ``fix1_port_arrivals`` missed nine times, because the rule that built release 1.0's
reference layout there had carried release 1.1.1's settings, the root delay among them, into it
(release 1.1's ``clk_sys`` mean came out 2.252 ns in place of 2.055). Commit 6dc94f4 mends the
rule; release 1.0's final DEF built by it is equal byte for byte to run 74's, and release
1.1.1's final DEF rebuilt in the working tree at commit 4128355 is equal byte for byte to run
76's, as are releases 1.3.1's and 1.5.1's to run 74's after the clock tree script's change.

Run 77 is the sign-off command alone on release 1.6.1's run 74 layout (``signoff run
signoff/berbera_rsw_deep_fix1.toml``, working tree at 829f0f0), whose thirteen project checks had passed in run 75:
SIGNOFF PASS, 32 checks passed, the record check among them (run 75's rows); setup +1.934 ns,
hold +0.073 ns, 24.799 mW against the goal of 26.0, 23,788 cells; the mutants' survivors are
3 and 108, as in release 1.6.

Run 78 is ``make FIX1=1 signoff`` and ``make FIX1=1 lp-signoff``, without ``--record``, two side
by side with six threads each in the working tree at commit 0aab47b, on run 76's layout of
release 1.1.1 and run 74's of release 1.3.1 (both rebuilt there byte for byte):

=======  ==========================================================================================
Release  Run 78
=======  ==========================================================================================
1.1.1    SIGNOFF PASS, 31 checks passed, ``lock``, ``faults`` and ``record`` among them; setup
         +1.793 ns, hold +0.106 ns, 37.073 mW, 28,166 cells; nine project checks pass,
         ``fix1_port_arrivals`` among them (``excerpts/fix1_arrivals_run76.txt``)
1.3.1    SIGNOFF PASS, 32 checks passed; setup +1.478 ns, hold +0.109 ns, 22.199 mW, 23,192
         cells; ten project checks pass, ``port_arrivals`` against release 1.1 among them
=======  ==========================================================================================

With run 73's sign-off of release 1.5.1 (SIGNOFF PASS, twelve project checks, at commit
b62cff4; its flow's files have not changed since but for the clock tree script's new step, which
it does not set, and run 74 and the working tree at 0aab47b built equal final DEFs, not compared
with run 73's), every fixed release now has SIGNOFF PASS and its project checks passing: 1.1.1 and 1.3.1 in run 78, 1.2.1 in run 75,
1.5.1 in run 73 and 1.6.1 in runs 77 and 75. The lines are in
``excerpts/fix1_signoff_run75_78.txt``, and the views of releases 1.2.1 to 1.6.1 against their
releases' in ``excerpts/fix1_views_compare.txt``.

CI at commit 0aab47b, in a fresh clone with an empty HOME, failed only in the fixed releases'
lane: the faults check of all five failed, each clean run of the reset-sweep fault failing (four
with no verdict from the simulator, release 1.1.1's with no design description yet), as the new
failure report of CI printed. The sign-off command runs a fault's command under CI's parallel
make, so the copy's tree target and the sweep, named in one make call, ran side by side and the
sweep read a copy still being written; by hand, with ``MAKEFLAGS=-j3`` and no copy built, the
release 1.2.1 and 1.1.1 commands fail the same way. This was also the failure of CI at
07850a0 and of the clean runs "with no verdict under load" at 3026a49. Commit 9250ba4 makes each
command two make calls joined by ``&&``. Run 79 is ``signoff run --only bench,faults`` of each
of the five fixed configurations with ``MAKEFLAGS=-j3``: every fault caught and every clean run
passing. The sign-offs of runs 73 to 78 ran the one-call commands, outside any parallel make,
and their faults checks passed.

Run 80 is CI (``.ci/run``) in a fresh clone of commit 9250ba4 with an empty HOME, alone on the
machine: CI passed in 26 minutes, all four lanes.

Weaknesses
----------

- The fix makes every table pin change at a ``clk_sys`` edge, but the registers that feed them
  (the arbitration that selects the access) still clear asynchronously, so the first edge after
  the reset falls takes its D from logic that the reset is clearing. That path is not timed
  against the macro; it is safe only while the reset's fall reaches the pin registers' D inputs
  after the edge, which nothing constrains.
- The sweep is a zero-delay simulation of the RTL: it shows where pins move, not the macro's
  setup and hold figures, and it runs no traffic in the datapath while the reset falls.
- ``ID`` is unchanged, so software cannot tell a fixed release from the one it fixes.
- Release 1.5.1 is a new layout from release 1.4's flow, not a metal change, so it shares no base
  layers with releases 1.4 and 1.5.
- Release 1.3.1 keeps release 1.1's port arrivals, as required, but its ``clk_sys`` and
  ``clk_cfg`` means lie 0.15 and 0.19 ns later than release 1.3's own at the slow corner, so a
  chip closed against release 1.3 rather than 1.1 sees that move.
- Release 1.2.1's port arrivals are not compared with release 1.2's, whose figures were never
  taken; its ``clk_tx`` insertion is 2.362 ns against release 1.2's 2.175 at the slow corner.
- Release 1.1.1's ``clk_tx`` mean in shift lies 0.143 ns before release 1.1's at the slow corner,
  within 0.007 ns of the limit.
