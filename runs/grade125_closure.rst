125 MHz grade, closure and sign-off (runs 25 to 32)
=====================================================

The trial ended at run 22 with the worst buffer read 3 ps inside 8 ns at the clock tree, 8 ps
outside it once routed, and the ``clk_sys`` spread over every sink 50 ps under the 0.6 ns cap
(``grade125_trial.rst``). Closure worked on the cause first, then routed the grade, repaired it
on extracted wires and signed it off. Every run here is the grade's flow (``make grade-cts`` or
``make grade-gds``) in ``build/grade125`` with the grade's settings (``flow/grade_125.tcl``),
from the grade's own synthesis, eight threads.

.. image:: grade125_units.png

The grade's final layout of run 30 by unit (``make grade-pictures``). The transmitters (yellow)
fill their columns of the south band, under their pins.

.. image:: grade125_clock_trees.png

Its clock trees as routed. Each buffer SRAM's clock pin is ringed; its net starts at a branch
buffer of its own high in the ``clk_sys`` tree.

Margin aimed for
----------------

We aimed for about 0.1 ns of setup on each buffer read and 0.05 ns under the 0.6 ns skew cap at
sign-off. Runs 20 to 22 moved the reads by up to 0.05 ns between the clock tree and global
routing, so the reads keep about twice that. Run 27 below moved the SRAM clocks by up to 0.12 ns
between placement estimates and extraction, which the routed ECO now trims on extracted wires.
The two margins share the cap: once routed, the read registers' clocks arrive 0.03 to 0.06 ns
before the latest register's, so a lead of 0.5 ns leaves about 0.05 ns of it. At sign-off the
worst read keeps 0.089 ns, a little under the aim, and the spread keeps 0.055 ns.

Run 25: a branch buffer for each SRAM clock
-------------------------------------------

The trial moved each buffer's clock pin up its branch onto the trunk. With run 22's clock-tree
stage run again and stopped after its repairs, the registers' own spread was 0.127 ns, against
0.192 ns once the pins had moved: the long wires to the SRAMs loaded the trunk nets and delayed
every register below them, the west half most. Run 25 gives each pin a branch buffer of its own
beside the driver of a net higher in the tree, so the trunk sees one input pin. Of every net,
size and an optional delay buffer beside the SRAM, the arrival nearest the lead target and not
before the skew-cap floor is kept.

Feeding the latest leaves from one level higher was tried first and dropped: it loaded the
upper nets and moved the latest register from 1.979 to 2.003 ns.

Run 26: the columns' regions go before the tree
-----------------------------------------------

The latest registers were the transmit FIFOs' write sides of ports 1 and 5. In that same
stopped stage, their leaf buffers stood at the core's edge and in the 10 um
gaps between columns, up to 290 um from their registers (the latest, leaf 65 of port 1, 97 um
from the middle of its registers and 255 um from its parent), while the median leaf stood 17 um
from its registers. The detailed placer keeps every cell that is not a member out of a region,
so the tree builder's buffers could not enter the columns. The columns only need to hold each
transmitter together in global placement, so the clock-tree stage now removes their regions
first.

Run 27: routed
--------------

Routed, the worst path moved to logic across the die (``pick_valid`` of the route unit into a
crossbar owner, -0.059 ns), and the SRAM clocks came 0.04 to 0.12 ns earlier on extracted wires
than placement had estimated, which took the spread to 0.592 ns. The routed ECO stage now
repairs setup as well as hold, and sizes each branch and delay buffer again on the extracted
wires: a size changes no wire, so each try is timed exactly.

Run 28: sign-off's RC corners
-----------------------------

Run 28 met 8 ns in the flow's own routed timing (+0.054 ns), but sign-off's slack check failed
12 endpoints by up to 0.49 ns. Sign-off times the slow corner with the extraction rules'
capacitance times 1.12 and the fast one times 0.88, with the technology LEF's cut resistances,
while the flow had timed nominal wires with a tenth of those resistances. The worst path,
through buffers of the smallest size on long wires, was 7% slower there. Every stage of the
grade now scales its estimates and its extraction by the corner, so placement, the tree's
repairs and the routed ECO all see what sign-off sees.

Run 29: names
-------------

With the corners in every stage, sign-off's slack check passed (a quick run of its timing,
layout and parasitics checks), but its parasitics check failed 18 nets: the trunk nets with a
branch buffer on them and the branch nets themselves. The new buffers had been named after their
SRAM, brackets and dots included, which the parasitics files read as a bus and a hierarchy. They
now take plain names, and the routed trim finds a delay buffer by its pin, since buffers that it
inserts get a number appended.

Run 30: release 1.2's layout
----------------------------

Run 30 is the layout that was signed off. Setup and hold are those of sign-off, the clock
figures and leads the project's own on the routed layout at sign-off's RC corners.

.. code-block:: text

   routed buffer clocks (flow/eco.tcl, extracted wires at the slow corner)
   u_switch.u_slice[2].u_buffer.u_macro: clock 1.701 ns, branch sg13g2_buf_8 and delay sg13g2_buf_8 to 1.701 ns, 0.476 ns ahead of its read registers
   u_switch.u_slice[8].u_buffer.u_macro: clock 1.709 ns, branch sg13g2_buf_4 to 1.709 ns, 0.468 ns ahead of its read registers
   routed buffer clocks: latest clk_sys register 2.237 ns, earliest allowed arrival 1.687 ns

   buffer reads, sign-off setup slack at func, slow corner (runs/excerpts/signoff_run31.txt)
   u_slice[1] 0.106   u_slice[2] 0.145   u_slice[3] 0.172   u_slice[4] 0.146
   u_slice[5] 0.171   u_slice[6] 0.089   u_slice[7] 0.117   u_slice[8] 0.090

==========================================  =======  =======  =======  =======  =======  =======
Figure                                      Run 22   Run 25   Run 26   Run 27   Run 28   Run 30
==========================================  =======  =======  =======  =======  =======  =======
Worst setup, func and capture, clock tree   +0.003   -0.068   +0.120   +0.048   n/r      +0.063
Worst buffer read, routed                   -0.008   n/a      n/a      +0.005   +0.104   +0.089
Worst setup, routed                         -0.008   n/a      n/a      -0.059   +0.054   +0.089
``clk_sys`` skew over every sink, tree      0.550    0.538    0.554    n/r      n/r      0.532
``clk_sys`` skew over every sink, routed    0.551    n/a      n/a      0.592    0.542    0.545
``clk_sys`` skew over registers, tree       0.192    0.129    0.086    n/r      n/r      0.054
``clk_tx`` insertion, tree                  2.499    2.499    2.293    n/r      n/r      2.387
``clk_tx`` insertion, routed                2.333    n/a      n/a      2.062    2.036    2.175
==========================================  =======  =======  =======  =======  =======  =======

The tree rows come from the clock-tree stage's own summary and clock figures, on placement
estimates: nominal in runs 22 to 28, at the RC corners in run 30. The routed rows of runs 22, 27
and 28 are the flow's own timing on nominal extracted wires, and run 30's are sign-off's timing
and the project's clock figures at the RC corners. Run 28's +0.054 ns was -0.49 ns at sign-off.
Run 22's routed clock figures were measured again on its database in this closure. n/r: not
recorded, and n/a: the run did not route.

Run 31: sign-off in the working tree
------------------------------------

``make grade-signoff SIGNOFF_ARGS=--record`` at commit 40bdc47 ended SIGNOFF PASS for
``berbera_rsw_125``, 31 checks passed and frozen, levels and record not applicable, and the
eight project checks passed (``excerpts/signoff_run31.txt``). It wrote the grade's rows of
``signoff.csv``.

==========================================  ==================  ==================
Figure, run 31                              Value               Limit or goal
==========================================  ==================  ==================
Setup slack, slow corner (func, capture)    +0.089 ns           >= 0
Setup slack, slow corner (shift)            +3.483 ns           >= 0
Hold slack, fast corner                     +0.069 ns           >= 0
Power (workload at 8 ns)                    47.4 mW
Static drop, VDD and VSS                    0.30% and 0.07%     3%
Output load in the workload                 100%                >= 95%
Die area                                    2,561,829 um2       release 1.0's
Coverage, lines and branches                99.8%, 99.7%        90%
Mutants caught, all and control             100%, 95%           85%, 70%
DRC, LVS, router markers                    none                none
==========================================  ==================  ==================

Run 32: sign-off from a clean checkout
--------------------------------------

``make grade-signoff`` on a fresh clone of commit afa1504, which holds run 31's record, eight
threads, took 49 minutes. It rebuilt run 30's final DEF byte for byte and its committed views
equal, and ended SIGNOFF PASS for ``berbera_rsw_125`` with 32 checks passed, the record check
among them (16 figures within 2% of run 31's), frozen and levels not applicable. All eight
project checks passed (``excerpts/signoff_run32.txt``). Every figure equals run 31's, so the
tables above stand for run 32, the sign-off of release 1.2.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2065 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 29 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS berbera_rsw_125: 32 passed; not applicable: frozen, levels
   ...
   grade_reset_ports  PASS
   core_latency       PASS
   PROJECT CHECKS PASS

What was not done
-----------------

* The routed trim times each size on extracted wires, but a delay buffer that it inserts has no
  extracted net of its own until the final stage. Run 30 inserted one (slice 2).
* The margins are those aimed for, not more: the worst buffer read keeps 0.089 ns at sign-off and
  the ``clk_sys`` spread 0.055 ns under the cap. The three slowest reads are those of slices 6, 8
  and 1, whose read registers lie farthest from their SRAM's data pins.
* The project's clock figures of releases 1.0 and 1.1 stay on nominal wires; the grade's are at
  sign-off's RC corners.
