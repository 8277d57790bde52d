Release 1.3, power recovery at 100 MHz (runs 33 to 37)
=======================================================

Release 1.3 is release 1.1's function at 100 MHz with 320 register banks of ``clk_sys`` behind
clock gates, in release 1.0's outline, pins and macro places. Its goal is the power of sign-off's
workload at 10 ns, at most 26.0 mW against release 1.1's 35.15 mW (run 14). We broke release
1.1's power down by unit and bank on its final layout while the gated RTL was written from the
plan's bank table, checked every gated bank against that count and the workload's activity,
built a tree in which every gate stands where a buffer that feeds leaves would, and signed the
release off with ``make lp-signoff``. The bank table was committed after the RTL (commits
eda0ba4 and f3b388e), not before it. Every run here is the release's flow in ``build/lp`` with its settings
(``flow/grade_lp.tcl``), from its own synthesis, eight threads.

.. image:: lp_units.png

The release's final layout by unit (``make lp-pictures``, run 35). It keeps release 1.0's
floorplan and unit places.

.. image:: lp_clock_trees.png

Its clock trees as routed (run 35). The gated branches below each gate are magenta, and a dot
marks each gate.

Power by bank before gating
---------------------------

These figures come from release 1.1's sign-off (run 14). We took its per-instance power at 10 ns
(typical corner, workload activity on the final netlist) and broke it down by category, unit,
clock tree level and enable bank with ``scripts/power_banks.py``. The categories add up exactly to
sign-off's 35.150 mW. Its categories are kept in ``excerpts/release_1_1_power_categories.csv``,
which the release's power check compares with its own.

=====================================  =======  ========  =====
Category                               Cells    Power mW  Share
=====================================  =======  ========  =====
Flops                                    5,959    23.338  66.4%
Clock buffers                            1,056    10.117  28.8%
Controllers' clock gates and muxes           5     0.042   0.1%
Combinational logic                     26,371     0.974   2.8%
SRAMs                                       10     0.619   1.8%
Fill, decap, antenna and tie cells     103,946     0.060   0.2%
Total                                  137,347    35.150   100%
=====================================  =======  ========  =====

Leakage, which the rows include, is 0.070 mW in total. Of the 1,056 clock buffers, 65 are of size
16 and 124 of size 8. A held flop takes 4.29 uW at its clock pin (the median of the flops whose D
and Q never toggle in the workload), and each ``clk_sys`` sink takes 1.15 uW of its leaf buffer.

There are 3,970 flops with an enable, and they take 15.30 mW. Synthesis merged most hold muxes
into the data logic, so the script evaluates the logic cone of each enable flop's D pin and takes
the net (or, for counters with a clear, the pair of nets) that forces D to equal Q. That net is
traced back through buffers and inverters to a root, and flops are grouped by root. The enable
duty is the root's duty in the workload. For a pair of nets it is the sum of the two, an upper
bound. Flops on ``clk_tx``, the transaction timers, the FCT counts, the D/S flops, the clock
controllers and the AXI4-Lite slave are excluded (1,059 enable flops). That leaves 3,347 candidate
flops on ``clk_sys``, of which 22 have no enable that the script could find. A bank qualifies with
8 or more flops on one enable that is asserted in fewer than half of the cycles:

===============================  =====  =====  ========  ==========  =====  ========  =========
Unit                             Banks  Flops  Power mW  Qualifying  Flops  Power mW  Saving mW
===============================  =====  =====  ========  ==========  =====  ========  =========
``u_switch.u_slice*``              259  1,008     3.788          73    643     2.388      2.608
``u_switch.u_route``                52    279     1.121          16    240     0.960      1.165
``u_switch.u_scheduler``             4     88     0.374           3     87     0.369      0.450
``u_switch.u_crossbar``            117    207     0.838           8     72     0.269      0.307
``g_port*.u_tx.u_fifo`` storage    128  1,152     3.939         128  1,152     3.939      4.678
``g_port*.u_tx``, the rest          24    120     0.492           8     64     0.256      0.298
``u_regs``                          51    471     2.026          45    465     2.000      2.356
Total                              635  3,325    12.576         281  2,723    10.181     11.862
===============================  =====  =====  ========  ==========  =====  ========  =========

Of the 354 banks that do not qualify, 350 have fewer than 8 flops and 4 are enabled in half of
the cycles or more.

The saving of each qualifying bank was modelled as its flops' clock-pin power and their shares
of leaf buffer power, each scaled by one minus the enable duty, plus the hold logic that goes,
less one gate at 4 uW. That gives 11.86 mW, which projects 35.15 mW down to 23.29 mW, 2.71 mW
under the goal. The plan's rule of thumb (4.35 uW for each qualifying flop) gives 11.85 mW for
the same 2,723 flops. The model leaves out each gate's load on the tree above it and any lighter
tree, and it groups banks by synthesis's enables, which split some slice registers into banks
under 8 flops.

The RTL
-------

The RTL gates 3,251 flops in 320 banks (Berbera-RSW specification, section Clock gating in
release 1.3). That is more than the 2,723 flops counted above: the RTL's banks of the slices'
head entries, stored count and pointers have one enable for the whole register, where synthesis
gave their bits enables of their own, and the RTL gates ``time_code_held`` and ``dropped_count``
too. Each gate's enable also holds it open while its reset is asserted, because the simulator
that sign-off's bench runs in can start in reset with no falling reset edge, and a bank that is
never clocked there keeps its start-up values until its first load. On the release's workload
(run 34) every gate's enable is high in at most 14.4% of the cycles, and half of them in under
0.55%, so every gated bank qualifies.

The clock tree
--------------

Run 33 is eight builds of the clock-tree stage, each read in its reports before the next.

=====  ===========================================================  =========  =========
Build  Structure                                                    Insertion  Skew
=====  ===========================================================  =========  =========
1      each gate on the input net of a buffer that feeds leaves     stopped    stopped
2, 3   gates under feeder buffers of their own, hung higher         3.548 ns   1.859 ns
4      a tree built to stand-in flops at the gates and feeders      3.469 ns   1.873 ns
5      and a gate copy for each part of a bank wider than 120 um    2.524 ns   0.818 ns
6      and the free feeders and SRAM clocks built the same way      2.260 ns   0.294 ns
7, 8   and the lighter-tree step, which undid itself                2.260 ns   0.294 ns
=====  ===========================================================  =========  =========

Figures are ``clk_sys`` in func at the slow corner on placement estimates at sign-off's RC
corners, over every sink.

- The tree builder fills every net of its tree to the fanout limit of 8, so build 1 found no
  room for 320 gates beside the feeders and stopped.
- Builds 2 and 3 gave the gates feeder buffers of their own, one level higher for each level that
  lacked room. The gated branches then joined the tree four cells above the flops, 554 um on
  average from a sibling, and came up to 1.9 ns late.
- Build 4 let the tree builder balance to a stand-in flop at each gate and at each of our own
  feeders of the free flops, and then gave each gate and feeder the stand-in's clock net. The
  inputs of the gates and feeders then arrived within 30 ps of each other. The late flops were
  those of banks spread over up to 511 um (the route unit's fields of each input, the slices' push
  banks), whose one weak gate drove long wires.
- Build 5 copies the gate of a bank wider than 120 um (half the perimeter of its flops) for each
  part, on the same enable. 154 copies were made. The latest flops were then the free ones, whose
  feeders served leaves up to 764 um apart.
- Build 6 keeps each free feeder's leaves within the same span and hangs the SRAM clock pins on
  free leaves too, so they lie two cells below the tree as the flops do. Registers spread by
  0.239 ns, and every sink by 0.294 ns.
- Builds 7 and 8 tried the lighter tree. Taking the tree builder's 32 buffers of size 16 above
  the gates down to size 8 moved the port registers' mean arrival by 0.167 ns (0.27 ns for every
  buffer a size down), more than the 0.1 ns allowed against release 1.1, so the step was undone
  and the tree stays as measured. Release 1.1 had 65 buffers of size 16; the gated tree has 115
  tree-builder buffers above the gates and feeders, 91 of them at the level above the stand-ins.

Routed and signed off
---------------------

Run 34 routed build 6 and ran sign-off's power check alone: 21.94 mW. Run 35 was
``make lp-signoff`` in the working tree. Every check of the sign-off command passed but
``rebuilt`` (the views were not yet committed) and ``record``, and two project checks failed, both
faults of the checks: the port-arrival check rebuilt release 1.1 under the release's settings,
and the clock-controller simulation expected both capture pulses at flops behind a gate whose
enable was low. Both were mended (a gated flop must see every shift edge and at most the two
capture pulses) and seen to fail on a bad input (a gate with its scan enable tied low).

The release's new checks were each seen to fail once. The clock figures, which trace through
the gates, failed with ``MISS 1 flops reached by no tree`` on a copy of the final DEF in which the
clock pin of ``u_regs.timer_limit[0]`` was taken off its gated leaf. The port-arrival comparison
failed on release 1.1's logs with one mean moved by 0.2 ns and with one line of means removed.
The power breakdown failed on a truncated instance file, on a netlist without a named clock root
and, in its gated mode, on a netlist without gates.

Run 36 was ``make lp-signoff SIGNOFF_ARGS=--record`` on run 35's layout in the working tree at
commit 2edb207: **SIGNOFF PASS** for ``berbera_rsw_lp`` (30 checks passed; frozen, levels, faults
and record not applicable, the figures written to ``signoff.csv``), and all ten project checks
passed (``excerpts/signoff_run36.txt``). Run 37 repeated it from a fresh clone (section Run of
record).

==============================================  =====================================
Figure, run 36                                  Value
==============================================  =====================================
Power in the workload, typical corner           21.94 mW (goal at most 26.0)
Setup slack, slow corner                        +1.475 ns (func, capture), +3.766 (shift)
Hold slack, fast corner                         +0.112 ns
``clk_sys`` insertion / skew, every sink        2.081 / 0.199 ns (registers 0.186)
``clk_tx`` insertion / skew                     2.386 / 0.073 ns
``clk_cfg`` mean against ``clk_sys``            +0.032 ns slow, +0.027 ns fast
D/S launch offset of one port                   2 ps at most
Static drop, VDD and VSS                        0.082% and 0.036%
Utilization                                     53.96% routed
Synthesized cells                               23,075 (release 1.1: 27,999)
Scan chains                                     16, 147 to 393 flops, one domain each
Mutants caught, all and control                 29 of 30, 17 of 20
Coverage, lines and branches                    99.8%, 99.7%
DRC, LVS, antennas, router markers              none
==============================================  =====================================

The clock figures are the project's own at sign-off's RC corners, func at the slow corner but
where named. The port registers' mean arrival stays within 0.1 ns of release 1.1's at the slow
corner and 0.04 ns at the fast one in every mode (integration notes, section Release 1.3), and
the closest is ``clk_sys`` in func and capture at the slow corner, 0.100 ns early against the
0.15 ns allowed.

Power after gating
------------------

Sign-off's figure of the workload at 10 ns fell from 35.15 mW to 21.94 mW, 4.06 mW under the
goal and 1.35 mW under the projection. ``scripts/power_banks.py`` on run 36's sign-off
(``make lp-power-breakdown``):

=====================================  ==============  ==============  =========
Category                               Release 1.1     Release 1.3     Change
=====================================  ==============  ==============  =========
Flops                                  23.338 mW       11.759 mW       -11.579
Clock buffers                          10.117 mW       7.658 mW        -2.459
Bank clock gates (474)                 none            0.811 mW        +0.811
Controllers' gates and muxes           0.042 mW        0.038 mW        -0.004
Combinational logic                    0.974 mW        0.998 mW        +0.024
SRAMs                                  0.619 mW        0.612 mW        -0.007
Fill, decap, antenna and tie cells     0.060 mW        0.061 mW        +0.001
Total                                  35.150 mW       21.936 mW       -13.214
=====================================  ==============  ==============  =========

In release 1.1 the gates were counted with the logic (none existed), so the gate row is the
release's own. By unit, the flops of the transmit FIFOs' storage fell from 3.939 to 0.184 mW,
those of ``u_regs`` from 2.605 to 0.052 mW and the slices' from 5.840 to 2.650 mW. The
``clk_tx`` flops (3.010 mW) and the free ``clk_sys`` flops of the transmitters (2.240 mW) are
about where they were. Of the clock buffers, the 672 gated leaves take 0.110 mW, the 234 free
leaves 2.237 mW and the 118 free feeders 0.668 mW. The tree builder's ``clk_sys`` buffers above
them take 2.20 mW, about what the 139 upper buffers of release 1.1 took (1.86 mW) with the
stand-ins' larger level added.

The saving beat the projection because the gates took 474 x 1.7 uW rather than 281 x 4 uW, and
the gated leaves hold still with their banks. The projection did not count the copies of the
gates or the free leaves and feeders, which the tree needs.

Run of record
-------------

Run 37 was ``make lp-signoff`` on a fresh clone of commit 880be57, eight threads, with its own
empty build folder: the release's synthesis to GDS, its views, release 1.0's and 1.1's final
layouts, the sign-off and the project checks. It ended **SIGNOFF PASS** for ``berbera_rsw_lp``
with 31 checks passed (``rebuilt`` and ``record`` among them; frozen, levels and faults not
applicable) and all ten project checks passing (``excerpts/signoff_run37.txt``). Its final DEF is
byte for byte run 36's, so every figure above stands for run 37. In the same clone
``make grade-gds`` then built release 1.2. The final DEFs of releases 1.0, 1.1 and 1.2 equal,
byte for byte, those that the tree built before this release's changes to the shared flow
scripts (release 1.0's is run 12's and release 1.2's run 30's), so ``make signoff``,
``make eco-signoff`` and ``make grade-signoff`` still stand on runs 12, 14 and 32.

What was proved and what was simulated
--------------------------------------

- The release's final netlist is equivalent to its own RTL (the equivalence tool, gates read as
  cells, the layout's copies of a gate allowed, after a reset of all three reset inputs,
  ``make lp-equivalence`` on run 35's final netlist, which runs 36 and 37 kept byte for byte).
  Sign-off's own equivalence check passed on the synthesized netlist in runs 35 to 37.
- The gated netlist was not proved equivalent to release 1.1's function. With the library's gates
  read as enables (``make lp-equivalence-100``), the tool left the 320 gates' latches unpaired and
  found a difference at ``link1_autostart`` within three to five frames, with test mode held or
  free. Compared after a reset, it found differences at the D/S outputs with 12,242 registers
  unpaired. Its witnesses were incomplete and were not traced to a cause. This stays a listed
  miss.
- What stands for that proof is simulation. ``make lp-differential`` runs the release's RTL and
  release 1.1's function (the same copy with the 100 MHz package) under one random stimulus and
  compares every output port and the register banks in every ``clk_sys`` cycle: 11 seeds of
  200,000 cycles and one of 1,000,000 agreed, without a difference or an unknown value. It failed
  at cycle 107 with the 125 MHz package as the reference, and at cycle 76,828 with one gate's
  enable changed from ``push ^ pop`` to ``push | pop``. It holds ``scan_en`` low, reaches no
  saturation of the discard, corrected and uncorrectable counters, and mostly drives congested
  traffic.
- The locked bench passed on the RTL and on the final netlist (sign-off's bench and gatesim), as
  did coverage, the reset test with release 1.1's cases, the core latency and SEC-DED tests and the
  credit cases of release 1.1.

Not run or not checked
----------------------

- The gated netlist is not proved equivalent to release 1.1's function (above). The proof that
  stands is the release's netlist against its own RTL; the step from there to release 1.1's
  function rests on the differential simulation and the bench.
- The lighter tree was tried and undone, so the tree builder's buffers above the gates keep
  their sizes. A step that took only the buffers below the port registers' branch points down was
  not tried.
- The port registers' mean arrival of ``clk_sys`` at the slow corner keeps 0.05 ns to its limit.
- Sign-off's mutation check leaves four survivors on the release's RTL, two caught by project
  tests and two argued equivalent (``lp_mutants.rst``).
- In capture, two of the 17 sampled gated banks had an unknown clock in the four-state
  clock-controller simulation, since their enables read state that no reset sets. The check
  counts these apart and does not fail on them.
- The differential simulation holds ``scan_en`` low, so the gates' test enable is covered by the
  scan flush and the clock-controller simulation only.
- Glitch power is not in the power figure, and the gates' enables were not checked for glitches
  beyond sign-off's clock-gating timing checks.
