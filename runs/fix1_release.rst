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

Releases 1.2.1 and 1.6.1 have had no sign-off run since run 71.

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
- Release 1.3.1's port arrivals are judged against release 1.1.1's layout, not release 1.1's.
