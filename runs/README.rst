Runs
====

Berbera-RSW is laid out flat on IHP SG13G2 by the make flow (synthesis, floorplan, scan swap,
power grid, placement, detailed placement, scan stitching, clock trees, global and detailed
routing, fill, final views and GDS). Each run below went as far as its stage column says. The
records of the runs that decided something are listed after the table.

Table of runs
-------------

Setup and hold slacks are the worst over the three modes at the slow and fast corners, in ns,
from the flow's own timing (placement estimates up to the clock tree, global-route estimates at
global route, extracted parasitics after detailed routing). TNS is the sum over the worst
scene. Area is the final stage's design area, SRAMs included.

===  ==================  =========  =======  ======  ===========================  ====  ==============
Run  Stage reached       WNS        TNS      Hold    Overflow                     DRC   Area (um2)
===  ==================  =========  =======  ======  ===========================  ====  ==============
0    detailed placement  1.762 [1]  0        -0.643  n/a                          n/a   1,217,578 [4]
1    scan stitching      1.29 [1]   0        n/a     n/a                          n/a   1,314,524 [2]
2    global route        -1.027     -2.922   -0.023  9% of the die over capacity  n/a   not recorded
3    global route        -1.022     -3.004   0.019   2 edges, free tracks left    n/a   not recorded
4    detailed route      n/a        n/a      n/a     2 edges, free tracks left    5     not recorded
5    sign-off            -0.907     -2.671   0.038   3 edges, free tracks left    0     1,355,018
6    sign-off            -0.983     -2.890   0.049   3 edges, free tracks left    0     1,358,710
7    sign-off            1.868      0        0.024   8 edges, free tracks left    0     1,351,899
8    sign-off            1.868      0        0.110   as run 7                     0     1,356,722
9    sign-off PASS       1.852 [3]  0        0.110   as run 7                     0     1,356,722
10   sign-off PASS       1.852 [3]  0        0.110   as run 7                     0     1,356,722
11   sign-off PASS       1.852 [3]  0        0.110   as run 7                     0     1,356,722
12   sign-off PASS       1.852 [3]  0        0.110   as run 7                     0     1,356,722
13   ECO sign-off PASS   1.852 [3]  0        0.110   ECO routing only             0     1,356,794
14   ECO sign-off PASS   1.852 [3]  0        0.110   ECO routing only             0     1,356,794
15   sign-off PASS       1.852 [3]  0        0.110   as run 7                     0     1,356,722
16   clock tree [5]      -0.099     -3.359   0.100   n/a                          n/a   not recorded
17   clock tree [5]      0.009      0        0.100   n/a                          n/a   not recorded
18   global route [5]    0.019      0        0.014   1,115 edges, free tracks     n/a   not recorded
19   detailed route [5]  -0.003     -0.003   0.037   540 edges, free tracks       0     not recorded
20   global route [5]    0.056      0        0.008   486 edges, free tracks       n/a   not recorded
21   clock tree [5]      -0.134     -7.040   0.100   n/a                          n/a   not recorded
22   detailed route [5]  -0.008     -0.008   -0.025  516 edges, free tracks       0     not recorded
23   sign-off PASS       1.852 [3]  0        0.110   as run 7                     0     1,356,722
24   ECO sign-off PASS   1.852 [3]  0        0.110   ECO routing only             0     1,356,794
25   clock tree [6]      -0.068     -0.845   0.101   n/a                          n/a   not recorded
26   clock tree [6]      0.120      0        0.100   n/a                          n/a   not recorded
27   GDS [6]             -0.059     -0.081   0.111   not recorded                 0     not recorded
28   GDS [6]             0.054      0        0.111   not recorded                 n/r   not recorded
29   sign-off [6] [7]    0.157 [3]  0        0.069   not recorded                 n/r   not recorded
30   GDS [6]             0.094      0        0.111   403 edges, free tracks       0     1,370,756
31   sign-off PASS [6]   0.089 [3]  0        0.069   as run 30                    0     1,370,756
32   sign-off PASS [6]   0.089 [3]  0        0.069   as run 30                    0     1,370,756
33   clock tree [8]      1.314      0        0.100   n/a                          n/a   not recorded
34   GDS [8]             1.457      0        0.113   1 edge, free tracks          0     1,344,364
35   sign-off [8]        1.475 [3]  0        0.112   as run 34                    0     1,344,364
36   sign-off PASS [8]   1.475 [3]  0        0.112   as run 34                    0     1,344,364
37   sign-off PASS [8]   1.475 [3]  0        0.112   as run 34                    0     1,344,364
38   global route [9]    0.943      0        0.070   1,606 edges, free tracks     n/a   not recorded
39   global route [9]    -0.914     -1.543   -0.008  9% of the die over capacity  n/a   not recorded
40   GDS [9]             0.671      0        0.112   423 edges, free tracks       0     not recorded
41   global route [9]    0.619      0        0.008   98 edges, free tracks        n/a   not recorded
42   sign-off [9]        0.889 [3]  0        0.072   not recorded                 0     1,360,676
43   GDS [9]             0.918      0        0.072   176 edges, free tracks       0     not recorded
44   GDS [9]             1.102      0        0.074   111 edges, free tracks       0     not recorded
45   GDS [9]             0.700      0        0.051   423 edges, free tracks       0     not recorded
46   GDS [9]             0.501      0        0.074   67 edges, free tracks        0     not recorded
47   GDS [9]             0.790      0        0.072   144 edges, free tracks       0     not recorded
48   sign-off PASS [9]   0.594 [3]  0        0.075   91 edges, free tracks        0     1,352,677
49   sign-off PASS [9]   0.594 [3]  0        0.075   91 edges, free tracks        0     1,352,677
50   ECO sign-off [10]   0.594 [3]  0        0.075   ECO routing only             0     1,352,677
51   sign-off PASS [10]  0.594 [3]  0        0.075   ECO routing only             0     1,352,677
52   sign-off PASS [10]  0.594 [3]  0        0.075   ECO routing only             0     1,352,677
53   clock tree [11]     0.434      0        0.074   n/a                          n/a   not recorded
54   clock tree [11]     1.128      0        0.074   n/a                          n/a   not recorded
55   clock tree [11]     1.880      0        0.074   n/a                          n/a   not recorded
56   clock tree [11]     0.029      0        0.072   n/a                          n/a   not recorded
57   clock tree [11]     1.477      0        0.074   n/a                          n/a   not recorded
58   clock tree [11]     1.431      0        0.073   n/a                          n/a   not recorded
59   sign-off [11]       0.466      0        0.073   691 edges, free tracks       0     not recorded
60   GDS [11]            0.755      0        0.073   691 edges, free tracks       0     not recorded
61   sign-off [11]       0.755      0        0.073   691 edges, free tracks       0     not recorded
62   GDS [11]            0.612      0        0.073   696 edges, free tracks       0     not recorded
63   sign-off [11]       0.612      0        0.073   696 edges, free tracks       0     not recorded
64   stopped [11]        n/a        n/a      n/a     n/a                          n/a   n/a
65   sign-off PASS [11]  0.915 [3]  0        0.073   696 edges, free tracks       0     2,802,041
70   GDS [12]            0.062      0        0.074   not recorded                 0     not recorded
71   sign-off [12]       n/a        n/a      n/a     n/a                          n/a   n/a
73   sign-off [12]       1.188 [3]  0        0.077   not recorded                 0     not recorded
74   GDS [12]            0.062      0        0.074   not recorded                 0     not recorded
76   GDS [12]            1.794      0        0.110   not recorded                 0     not recorded
===  ==================  =========  =======  ======  ===========================  ====  ==============

[1] func at the slow corner with ideal clocks, before the other modes were timed.
[2] detailed placement, before scan stitching and the clock trees.
[3] sign-off's own timing of the run's layout; the other rows give the flow's.

Runs 10 to 12 were whole ``make signoff`` runs from the committed files. Run 10 rebuilt commit
8accbeb in a fresh clone and repeated run 8's layout and run 9's figures exactly. Run 11 added
decap cells in the fill stage (``decap.rst``) and recorded the figures with ``--record``. Run 12
is the sign-off of record, a fresh clone of commit 8a7fb9a (``signoff_record.rst``). The area
column counts no decap or fill cells. Runs 13 and 14 are functional ECO 1 on run 12's routed
database (``eco1.rst``): run 13 in the working tree with ``--record``, run 14 ``make
eco-signoff`` on a fresh clone of commit a786e31, the record of release 1.1. Run 15 is
``make signoff`` of release 1.0 on a fresh clone of the same commit.
[4] synthesis, SRAMs included, before the scan flop swap.
Runs 23 and 24 are ``make signoff`` and then ``make eco-signoff`` on one fresh clone of commit
4223156, after the grade's changes to the constraints, flow scripts, clock figures and bench.
Run 23 ended SIGNOFF PASS (30 checks) and run 24 SIGNOFF PASS (32 checks), each with its seven
project checks passing (``excerpts/signoff_run23.txt``, ``excerpts/signoff_run24.txt``). Run
23's final DEF is byte for byte run 12's, and both give run 12's and run 14's figures but
power: 35.139 and 35.140 mW against 35.149 and 35.150 mW, from the new bench's workload run,
within the record check's 2%.
[5] the 125 MHz grade at 8 ns, in its own build folder (``grade125_trial.rst``). Runs 16 to 20
sized the core from the grade's netlist, and runs 21 and 22 keep release 1.0's. None of the
grade's trial runs went to sign-off beyond its function checks.
[6] the 125 MHz grade's closure (``grade125_closure.rst``). Runs 25 to 28 time nominal wires in
the flow; from run 29 on every stage times sign-off's RC corners (capacitance times 1.12 at the
slow corner and 0.88 at the fast one). Run 28's +0.054 ns was -0.49 ns at sign-off.
[7] sign-off's timing, parasitics, routing and antenna checks alone; slack passed and parasitics
failed on 18 nets, which run 30 mends.
Run 31 is ``make grade-signoff SIGNOFF_ARGS=--record`` on run 30's layout in the working tree at
commit 40bdc47, and run 32, the sign-off of release 1.2, the same target without ``--record`` on a
fresh clone of commit afa1504, which rebuilt run 30's final DEF byte for byte.
[8] release 1.3, the low-power release at 100 MHz, in its own build folder (``lp_release.rst``).
Run 33 is the eight builds of its clock-tree stage (the row gives build 6's figures), run 34 the
flow to GDS on build 6 with sign-off's power check alone (21.94 mW), run 35 ``make lp-signoff``
in the working tree before the views were committed, run 36 the same target with ``--record`` at
commit 2edb207 on run 34's layout, and run 37, the sign-off of release 1.3, the same target without
``--record`` on a fresh clone of commit 880be57, which rebuilt run 36's final DEF byte for byte.
[9] release 1.4, the compact derivative, in its own build folder (``compact_release.rst``). Runs
38 and 39 compared the side tables with turned buffers at global route on release 1.3's
netlist. Run 40 took the derivative's netlist to GDS, and run 41 held the crossbar outputs in
the port columns. Run 42 was the first sign-off. Runs 43 to 47 each routed one change and ran
sign-off's power check alone (23.42, 22.71, 22.65, 22.47 and 22.08 mW). Run 48 is
``make compact-signoff`` with ``--record`` in the working tree, and run 49, the sign-off of
release 1.4, the same target on a fresh clone of commit 8f8e4ba.
[10] release 1.5, metal-only ECO 1 on release 1.4's final database (run 48's final DEF, rebuilt
byte for byte), in its own build folder (``compact_eco1.rst``). Run 50 is the ECO stage and sign-off's logic, layout, timing and deck
checks on its layout. Run 51 is ``make compact-eco-signoff`` with ``--record`` in the working
tree at commit 2ea1362, and run 52, the sign-off of release 1.5, the same target on a fresh
clone. Runs 51 and 52 are marked ``[10]`` too.
[11] release 1.6, the deep-buffer derivative, in its own build folder (``deep_release.rst``).
Runs 53 to 58 each built the flow to the clock tree with one set of clock-tree and placement
settings, run 59 went to GDS and sign-off's layout and timing checks, and run 60 to GDS with each
SRAM output's load below its pin. Run 61 is ``make deep-signoff`` on a fresh clone of commit
9eb7af7 (run 60's layout), run 62 the working tree with a buffer on the controllers' selects, run
63 ``make deep-signoff`` on a fresh clone of 6e2b870, and run 64 a fresh clone stopped in its
flow. Run 65, the sign-off of release 1.6, is ``make deep-signoff SIGNOFF_ARGS=--record`` on a
fresh clone of commit 9609889, which rebuilt run 62's final DEF byte for byte.

[12] reset fix 1, releases 1.1.1 to 1.6.1, each in ``build/fix1`` (``fix1_release.rst``, which
gives each release's figures). Runs 67 and 68 built the five layouts before their cores were
pinned, and run 69 was their sign-off at commit 226e84d, which failed in every release. Run 70's
row gives the worst over the five layouts (1.2.1's setup, 1.6.1's hold); run 73's gives release
1.5.1's sign-off. Run 72 repeated single checks of run 71. Run 74 rebuilt the five layouts at
commit 07850a0 (the row gives the worst over them, 1.2.1's setup and 1.6.1's hold, as run 70's),
and run 76 release 1.1.1's with its ``clk_sys`` root delay; runs 75, 77 and 78 are sign-offs,
run 79 the faults checks alone and run 80 CI in a fresh clone (passed).

The negative setup slack of runs 2 to 6 is one path in the shift and capture modes, from
``rst_sys_n`` to ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` (see
``first_signoff.rst``). The RTL of run 7 holds that reset term high in test mode, and the path
is gone. The functional mode has 1.77 ns or more of setup slack in every run from the clock
tree on. Overflow counts the gcell edges over the adjusted capacity at global route, all of
which still had free tracks. DRC counts the router's markers, and sign-off's DRC found no
marker in runs 5 and 6. The RTL changed between runs 1 and 5 (fewer ``clk_tx`` flops, a reset
synchronizer for the AXI ready signals) and again before run 7.

Sign-off runs
-------------

Each was ``signoff run signoff/berbera_rsw.toml -j 8 --out build/signoff/full``, runs 6 to 8
and 11 with ``--record``, but runs 29, 31 and 32, which ran ``signoff/berbera_rsw_125.toml``, run
29 with ``--only`` and runs 31 and 32 through ``make grade-signoff``, and runs 34 to 37, which
ran ``signoff/berbera_rsw_lp.toml``, run 34 with ``--only power`` and runs 35 to 37 through
``make lp-signoff``. Runs 10, 12 and 15 ran it through ``make signoff``. Runs 13 and 14 ran
``signoff/berbera_rsw_eco1.toml`` with ``--out build/signoff/eco1``, run 13 with ``--record`` and
run 14 through ``make eco-signoff``. Runs 50 to 52 ran ``signoff/berbera_rsw_compact_eco1.toml``,
run 50 with ``--only logic,layout,timing,decks`` and runs 51 and 52 through
``make compact-eco-signoff``. Run 66 ran each configuration's file with ``--only size`` and an
``--out`` of its own, on the synthesis of each release's copy of the tree at commit 9051809.

===  ==============  =============================================================
Run  Verdict         Checks that failed
===  ==============  =============================================================
5    SIGNOFF FAIL    structure, crossings, electrical, slack, coverage, mutants, record
6    SIGNOFF FAIL    structure, crossings, electrical (rst_sys_n only), slack, coverage, mutants
7    SIGNOFF FAIL    slack (hold -19 ps at the slot table), rows of the pending list that
                     nothing failed under any more; open: structure, crossings
8    SIGNOFF OPEN    none; open: structure, crossings (``signoff/pending``)
9    SIGNOFF PASS    none
10   SIGNOFF PASS    none (fresh clone of 8accbeb)
11   SIGNOFF PASS    none (decap layout, ``--record``)
12   SIGNOFF PASS    none; the project's own checks all pass (fresh clone of 8a7fb9a)
13   SIGNOFF PASS    none (ECO configuration, working tree, ``--record``)
14   SIGNOFF PASS    none; the project's own checks all pass on the ECO (fresh clone)
15   SIGNOFF PASS    none; the project's own checks all pass (fresh clone, release 1.0)
29   SIGNOFF FAIL    parasitics (18 nets); only timing, layout and parasitics checks run
31   SIGNOFF PASS    none; the grade's eight project checks pass (``--record``)
32   SIGNOFF PASS    none; the grade's eight project checks pass (fresh clone of afa1504)
34   PARTIAL         power alone passed: 21.94 mW, release 1.3
35   SIGNOFF FAIL    rebuilt (views not yet committed), record; two project checks failed,
                     both faults of the checks, mended for run 36
36   SIGNOFF PASS    none; release 1.3's ten project checks pass (``--record``)
37   SIGNOFF PASS    none; release 1.3's ten project checks pass (fresh clone of 880be57)
42   SIGNOFF FAIL    antenna (two scan_in nets), ir (release 1.0's power sources),
                     electrical (one slew), rebuilt (views not yet committed), goals
                     (23.057 mW), record
43   PARTIAL         power alone, 23.419 mW; runs 44 to 47 likewise (22.709 to 22.082 mW)
48   SIGNOFF PASS    none; release 1.4's eleven project checks pass (``--record``)
49   SIGNOFF PASS    none; release 1.4's eleven project checks pass (fresh clone of 8f8e4ba)
50   PARTIAL         none; logic, layout, timing and deck checks alone (23 passed, ``frozen``
                     among them), release 1.5
51   SIGNOFF PASS    none; release 1.5's twelve project checks pass (``--record``)
52   SIGNOFF PASS    none; release 1.5's twelve project checks pass (fresh clone of 3551ecb)
59   PARTIAL         electrical (five A_DOUT pins of port 5's buffer over 64 fF); every
                     layout, timing and deck check else passed, function and power not run
61   SIGNOFF FAIL    electrical (slew at the controllers' mux selects); stopped after ``ir``,
                     before DRC ended, with 26 checks passed
63   SIGNOFF FAIL    ten layout and timing checks ended in error when a stop meant for
                     another run also hit some of their processes; the others passed, DRC
                     among them; two project checks failed as in run 62 (not counted)
65   SIGNOFF PASS    none; release 1.6's thirteen project checks pass (fresh clone of 9609889)
66   PARTIAL         none; the size check alone, in each of the seven configurations, with
                     the locked limits' cells = 31000: 22,506 to 26,883 cells counted, at
                     most 46,500 allowed (``excerpts/size_run66.txt``)
69   SIGNOFF FAIL    every fixed release (out of memory, faults, floorplan; see
                     ``fix1_release.rst``)
71   SIGNOFF FAIL    1.3.1 and 1.5.1: routing (a time-out under load); 1.1.1, 1.2.1 and 1.6.1
                     killed for want of memory before their verdict
72   PARTIAL         routing alone passed in 1.3.1 and 1.5.1
73   SIGNOFF PASS    1.3.1 and 1.5.1 (32 checks each; 1.3.1's port arrival project check
                     fails); 1.1.1 SIGNOFF FAIL on faults alone (working tree at b62cff4)
75   SIGNOFF PASS    1.1.1 (run 74's layout, since replaced) and 1.2.1, 31 checks each and
                     their project checks; 1.6.1 SIGNOFF FAIL on mutants alone, whose build
                     was stopped by hand (see ``fix1_release.rst``)
76   SIGNOFF PASS    1.1.1 with its ``clk_sys`` root delay, in a second checkout (``lock``
                     not applicable there); its new arrival check failed on a faulty
                     reference layout, mended at 6dc94f4
77   SIGNOFF PASS    1.6.1, the sign-off command alone on run 74's layout (32 checks)
78   SIGNOFF PASS    1.1.1 (31 checks, nine project checks) and 1.3.1 (32 checks, ten project
                     checks), working tree at 0aab47b
79   PARTIAL         none; bench and faults alone of the five fixed releases under a
                     parallel make, after the faults' commands were split at 9250ba4
===  ==============  =============================================================

Run 8 passed 27 checks, DRC and LVS among them. Its main sign-off figures are these (the
insertion figures are the mean arrivals that sign-off records; ``excerpts/clock_figures_run8.txt``
has the latest arrivals and the skew of each tree).

==========================================  ==========
Figure, run 8                               Value
==========================================  ==========
Setup slack, slow corner (func, capture)    1.852 ns
Setup slack, slow corner (shift)            4.819 ns
Hold slack, fast corner, every mode         0.110 ns
clk_sys / clk_cfg / clk_tx mean, func slow  1.958 / 1.992 / 2.207 ns
Port skew                                   0.394 ns
Power (workload)                            35.1 mW
IR drop                                     0.07%
Router and DRC markers                      0 and 0
Utilization                                 54.5%
==========================================  ==========

Records
-------

* ``placement.rst``: the trial placement of the whole RTL (run 0)
* ``size.rst``: the transmit FIFO depth and the synthesized size
* ``scan_chain_domains.rst``: flops per domain and the chains (runs 1 and 5)
* ``transmitter_columns.rst``: placement regions for the transmitters and the congestion they
  caused (runs 2 and 3)
* ``grid_cut_short.rst``: overlapping supply vias left by the grid (runs 4 and 5)
* ``clock_trees.rst``: the ``clk_tx`` tap balance and the port buffers (runs 5 to 7)
* ``first_signoff.rst``: the whole sign-off of run 5
* ``signoff_final.rst``: the whole sign-off of run 8's layout with the final configuration
  (run 9, SIGNOFF PASS)
* ``size.rst``: the transmit FIFO depth sweep and the choice of 16
* ``routed_hold_eco.rst``: hold into the slot table after routing, and the ECO stage (runs 7
  and 8)
* ``decap.rst``: decap cells in the fill stage, the trials and their DRC (runs 10 and 11)
* ``density.rst``: the kit's density rules on the decap layout, not judged by sign-off
* ``views.rst``: the hand-off views, their read-back and the model's arcs against flat timing
* ``signoff_record.rst``: the sign-off of record, run 12, against runs 8 to 11
* ``eco1.rst``: functional ECO 1 and release 1.1, runs 13 to 15
* ``grade125_trial.rst``: the 125 MHz grade's trial through the first clock tree, the
  transmitter columns and the buffer clock lead, runs 16 to 22
* ``grade125_closure.rst``: the 125 MHz grade's closure and sign-off, release 1.2, runs 25 to 32
* ``lp_release.rst``: release 1.3, the power recovery at 100 MHz with clock gates, runs 33 to 37
* ``compact_release.rst``: release 1.4, the compact derivative with spare and revision cells,
  runs 38 to 49
* ``compact_eco1.rst``: release 1.5, metal-only ECO 1 on release 1.4, runs 50 to 52
* ``deep_release.rst``: release 1.6, the deep-buffer derivative with 4096x16 buffers read in two
  cycles, its budget (``deep_budget.txt``), first clock tree and closure, runs 53 to 61
* ``lp_mutants.rst``: the mutants that survived the testbench on release 1.3's RTL
* ``fix1_release.rst``: reset fix 1, the reset sweep and releases 1.1.1 to 1.6.1, runs 67 to 80
* ``releases.rst``: the figures, clock tables and make targets of releases 1.0 to 1.2, the
  125 MHz grade's trial as it stood before release 1.2, and the open items in full

``excerpts/`` holds the lines of the reports quoted there, and ``layout.png`` is the routed
layout of release 1.6 (run 62's final DEF, which run 65 rebuilt byte for byte).
