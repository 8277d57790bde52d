Release 1.6: the deep-buffer derivative
=======================================

Release 1.6 is release 1.5's function with a 4096x16 receive buffer in each port
(``RM_IHPSG13_1P_4096x16_c3_bm_bist``, 416.64 x 618.3 um) read in two cycles, 12-bit pointers
and a 13-bit count of words held, in its own outline. The RTL is a copy of release 1.5's with
``rtl/deep.patch`` and the package ``rtl/rsw_grade_deep.sv``, built by ``make deep-tree``, and
the layout runs the release's flow scripts with ``flow/grade_deep.tcl`` in ``build/deep``.
Runs 53 to 60 took it from the first synthesis to a routed layout, and run 61 is the sign-off
from a fresh clone.

Floorplan budget
----------------

We computed the budget with ``make deep-budget`` (``scripts/floorplan_budget.py``) from the
first synthesized netlist and the planned spare cells before the first layout run, and kept
its output in ``deep_budget.txt``.

================================  ===========================================
Standard cells, scan twins        557,213 um2 (23,694 cells)
Spare cells (30 groups)           5,770 um2
Macros                            2,139,484 um2 (eight 4096x16, two tables)
Core at 55%, 3:2                  2,714.88 x 1,810.62 um (54.98% taken)
Die, 10.08 and 11.34 um margins   2,735.04 x 1,833.30 um, 5,014,149 um2
Locked die range                  4,915,000 to 5,095,000 um2
================================  ===========================================

The stack from south to north is the band of port columns, four strips of two upright buffers
and the tables against the north edge:

=====================================  ==============================================
South band                             200 um; the fullest column (30,868 um2) needs
                                       193.5 um at 47% and sits at 45.5%
Strip of two buffers                   2 x 618.3 + 50 um pin channel + four 10 um
                                       halos = 1,326.6 um
Tables with their halo                 128.8 um
Logic band under the tables            155.2 um (421,458 um2 for 161,128 um2 of route
                                       unit, scheduler, registers and AXI slave)
Strip channels                         five of 209.7 um, 189.7 um clear of the halos,
                                       strips from x = 209.7, 836.0, 1,462.3, 2,088.6 um
Port columns                           339.4 um, each with its transmitter (20,211 um2
                                       named), crossbar output (2,030) and slice input
                                       register (826)
South-edge pins                        20 a port, 14.3 um apart over 80% of the column
=====================================  ==============================================

The registers and the AXI slave were to stand in the first channel beside the west pins. The
slice logic takes 12% of the area beside the buffers, so the channels are far from full.

Floorplan and global route
--------------------------

Run 53 took the first synthesis (23,704 cells at ``make deep-synth``, 6,085 registers) through
the floorplan (``macro_layout strips``), placement and the first clock tree. The floorplan
check compares each floorplan run with ``flow/deep_floorplan.json`` (outline, 1,895 rows, 325
pins, ten macros) and judges the starting utilization, 54.98%, against 54 to 56%.

Global route of runs 59 and 60 left 691 gcell edges over the adjusted capacity by 988 tracks,
and run 62's 696 by 983, all with free tracks, against 91 in release 1.4. The congestion report
puts them along the top rows of the south band under the lower buffers' pins (y = 200 to 216
um), most at the mouth of the middle channel (x = 1,250 to 1,476 um), where the slices' heads
come down to the crossbar. Detailed routing ended with no violation in 7 passes, and no antenna
violation.

Scan stitching made 16 chains of one domain each: 13 of ``clk_sys`` with 399 to 403 flops
(5,235 in all, against release 1.4's 5,109), two of ``clk_tx`` (345, 344) and one of
``clk_cfg`` (147). The settings and the layout check allow 420.

First clock tree
----------------

Run 53 built release 1.4's gated tree unchanged (``excerpts/deep_run53_first_tree.txt``).
Every sink in every mode and corner, at placement parasitics with sign-off's RC scaling (ns):

=======  ======  ===================  ===================  ====================
Mode     Corner  ``clk_sys``          ``clk_tx``           SRAM clock pins
=======  ======  ===================  ===================  ====================
func     slow    3.237 / 0.822        2.794 / 0.018        2.618 to 3.237
func     fast    1.558 / 0.500        1.186 / 0.008        1.153 to 1.558
shift    slow    4.204 / 0.822        3.779 / 0.018        3.584 to 4.204
shift    fast    1.818 / 0.500        1.466 / 0.008        1.414 to 1.818
capture  slow    3.237 / 0.822        2.794 / 0.018        2.618 to 3.237
capture  fast    1.558 / 0.500        1.186 / 0.008        1.153 to 1.558
=======  ======  ===================  ===================  ====================

``clk_cfg`` kept its mean within +0.075 ns of ``clk_sys``'s, and the D/S flops of each port
launched within 1 ps. Against the caps of 3.0 / 0.6 ns and 2.7 / 0.5 ns, ``clk_sys`` missed
both, ``clk_tx`` missed its insertion, and shift missed both insertions by far. The plan's
estimates were 2.6 to 2.7 ns and 2.2 to 2.35 ns.

The other figures of run 53's tree, in func at the slow corner:

- Setup +0.434 ns (``u_switch.u_slice[8].input_state`` to the buffer's ``A_DIN``), capture
  +1.446 ns, hold +0.074 ns at the fast corner.
- Buffer reads, as a multicycle path of two: +8.43 to +9.15 ns; untimed in capture.
- Crossbar cycle, from the slices' head registers to each output's character register in its
  column: +3.550 to +5.558 ns, the least at output 1 from slice 3.

We traced the latest sinks to their causes before tuning anything:

- A buffer's clock pin was grouped with flops by the macro's centre, 300 um from the pin, and
  its leaf (``sg13g2_buf_4``) drove 600 um of wire at a slew of 0.44 ns: the SRAM pins were the
  latest sinks by about 0.4 ns.
- The slice logic is sparse in the channels, so a leaf of eight flops spanned up to 600 um, and
  a gate part of 300 um left the gate's weak output driving 300 um.
- The ``clk_tx`` controller's mux drove the spine's first 1.4 mm of wire itself: 0.77 ns and a
  slew of 0.91 ns before the first spine buffer.
- In shift, timing-driven placement had put an ``sg13g2_buf_1`` on ``scan_clk``'s net to both
  controllers (a slew of 1.05 ns), since ``scan_clk`` is data in the functional mode that
  placement times.

What was changed for them
-------------------------

Each change is a setting of ``flow/grade_deep.tcl`` that no earlier release sets, so releases
1.0 to 1.5 build as before. Figures are at the clock tree (placement parasitics), slow corner.

===  ====================================================  ===================  ==========  ========
Run  Change                                                ``clk_sys`` func     ``clk_tx``  Shift
===  ====================================================  ===================  ==========  ========
53   release 1.4's tree                                    3.237 / 0.822        2.794       4.204
54   SRAM pins get leaves of their own, leaves of 120 um,  3.392 / 0.943        2.097       4.342
     gate parts of 200 um, a buffer at the spine's root;
     registers and AXI slave held at the west
55   registers free again; leaves 100 um, gate parts       3.084 / 0.363        2.212       3.910
     150 um, the tree's lowest buffers within 100 um
56   clock pins' nets held through placement, slew aim     2.874 / 0.354        2.248       3.043
     0.9 / 0.6 of the library's
57   AXI slave held at the west again, a buffer at each    3.141 / 0.340        2.235       3.465
     controller's ``scan_clk`` input
58   trunks of ``sg13g2_buf_16`` from the clock pins,      2.978 / 0.339        2.319       2.799
     at most 700 um apart, in place of those buffers
59   no trunk buffer next to the loads, slew aim 1.0       2.896 / 0.340        2.250       2.723
===  ====================================================  ===================  ==========  ========

Run 54 ended the SRAM pins' and the transmitters' lateness, but the registers, held in a
195 um strip at the west, put their gated banks 1.3 mm from the root and became the latest
sinks by 0.3 ns. Run 56's AXI input slack fell to +0.037 ns with the slave free, so run 57 held
the AXI slave alone at the west, where it stays. The buffers at the controllers' inputs of run 57
made shift later, and the tree builder's own trunks ended in small cells (0.85 ns from the
``clk_sys`` pin to its controller), so run 58 built the pins' nets by hand. The runs differ by
up to 0.15 ns in ``clk_sys`` insertion from placement alone, which is why run 59 reached for
margin.

Closure
-------

Run 59 went to GDS: routed ``clk_sys`` 2.870 / 0.506 ns, ``clk_tx`` 2.250 ns, setup +0.466 ns,
hold +0.073 ns, no router marker. Sign-off's layout and timing checks on it (function, power
and goal checks not run) passed DRC (75 minutes), LVS, routing, antenna, slack, clocks, sdc,
constrained and exceptions, but failed ``electrical``: five ``A_DOUT`` pins of port 5's buffer
were over the 64 fF that the constraints hold the SRAMs' outputs to, the worst at 80.9 fF.
Placement had put the only load of each, a repair buffer, in the channel 450 um away, and the
routed repair leaves SRAM outputs alone because their Liberty limit is one that no load meets.
Its ``ir`` check did not run, since the bench was being changed under it. Run 60 moves each
SRAM output's only load below its pin before legalization (150 loads moved).

Run 61, ``make deep-signoff`` on a fresh clone of commit 9eb7af7, rebuilt run 60's final DEF
byte for byte and failed ``electrical`` again, on slew: the controllers' mux selects share one
net from an ``sg13g2_nor2b_1`` beside ``u_occ_sys``, which reached ``u_occ_tx``'s mux 810 um away
with 2.687 ns against 2.507 ns, and repair leaves the net alone because the muxes are kept
cells. Its other 26 checks that had ended passed (``ir`` and ``gatesim`` among them); it was
stopped before DRC ended. Run 62, in the working tree, put an ``sg13g2_buf_8`` beside the gate
to drive the selects. Making ``test_mode`` take a port buffer first changed nothing: the selects
come from that gate, not from the pin.

==============================  =====================  =====================
Routed, extracted               Run 60                 Run 62
==============================  =====================  =====================
Setup, slow corner              +0.755 ns              +0.612 ns
Hold, fast corner               +0.073 ns              +0.073 ns
``clk_sys`` func slow           2.928 / 0.508 ns       2.963 / 0.545 ns
``clk_tx`` func slow            2.231 / 0.062 ns       2.244 / 0.059 ns
``clk_cfg`` mean, slow          +0.013 ns              +0.023 ns
==============================  =====================  =====================

These are the final stage's figures with every scene loaded; the project's clock check, one
session a mode and corner, gives run 62 ``clk_sys`` 2.935 / 0.542 ns. One added buffer moved
the tree by 0.03 ns, so the insertion margin is about 0.05 ns, and we record it as thin.

Sign-off's ``electrical``, ``slack`` and ``clocks`` checks passed on run 62, and so did its
project checks but for three. Two were faults of the checks: the scan flush held every chain to
400 flops, and the clock-controller run looked for the buffers at release 1.5's hierarchy.
Both now take the release's figures. The power breakdown needs a sign-off's power outputs. The
views of run 62 then showed ``clk_sys``'s minimum period at 11.457 ns in the slow model: the
model cannot hold the buffer reads' multicycle path and timed them in one cycle. The buffers'
read arcs now stay out of the model, which gives 9.388 ns.

Run 63, ``make deep-signoff`` on a fresh clone of commit 6e2b870, ran with the two check
scripts as they were and was kept going only as a second view of the sign-off checks. A stop
meant for another run also ended some of its processes, so ten of its layout and timing checks
ended in error; the others passed, DRC among them (80 minutes on run 62's GDS), with 24.239 mW in
the workload. Run 64 was stopped in its flow when the timing model's fault was found. Run 65 is
the sign-off of record.

The worst paths before and after, in func at the slow corner (``make deep-report``):

=========================  ===============================================================
Run 53, first tree         +0.434 ns, ``u_switch.u_slice[8].input_state[2]`` to its buffer's
                           ``A_DIN[10]``; +1.222 ns, slice 6's ``turn`` to ``A_WEN``
Run 60, routed             +0.755 ns, ``u_crossbar.g_output[5].owner[4]`` to
                           ``u_crossbar.take[1]`` (the take back to input 2 across the
                           band); +1.102 ns, ``u_regs.access_address[10]`` to
                           ``u_regs.response_data[9]``
=========================  ===============================================================

In run 62 the same take path is the worst at +0.612 ns, the register read at +0.898 ns, the
buffer reads keep +8.543 to +9.571 ns over their two cycles and the crossbar cycle +3.254 to +5.030 ns.
The take path is the least of the crossbar's: the specification's estimate was about 3.3 ns, and
the layout gives it 0.6 to 0.8 ns, since the gates of the select spread along the band.

Exceptions
----------

``make deep-exceptions`` matched the constraints' exceptions against the paths they name on the
final layout: 128 ``A_DOUT`` pins named, 112 with a load (bits 15 and 14 are unread), each
reaching exactly one read register's data pin through its repair buffer, all 112 endpoints timed
over two cycles in func and none timed in capture. On a copy of the constraints without the
multicycle path it failed at all 112 endpoints, as it must (``make deep-exceptions-fault``).
Sign-off's ``exceptions`` check passed and recorded 23 exceptions and 3 multicycle commands.

Sign-off
--------

Run 65 is ``make deep-signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 9609889, eight
threads, from 19:45 to 21:29 with other runs beside it. It rebuilt run 62's final DEF byte for
byte, wrote the views and ran the sign-off with ``signoff/berbera_rsw_deep.toml`` to **SIGNOFF
PASS**: 30 checks passed, and ``frozen``, ``levels``, ``faults`` and ``record`` were not
applicable (``excerpts/signoff_run65.txt``). DRC took 81 minutes of the run. Its figures went to
``signoff.csv``:

=====================================  ==============================================
Setup slack, slow corner               +0.915 ns (func, capture), +2.652 ns (shift),
                                       ``u_regs.access_address[10]`` to
                                       ``u_regs.response_data[9]``
Hold slack                             +0.073 ns (fast corner, every mode)
Power in the workload                  24.239 mW (goal at most 26.0 mW)
Static drop                            0.075% on VDD, 0.087% on VSS (3% allowed)
Die, core, cells                       5,014,149 um2, 4,915,616 um2, 662,557 um2 of
                                       cells (57.0% with the macros)
Synthesized cells                      23,694 (46,500 allowed by the size check)
Wire length                            3.469 m
Timed endpoints, excepted endpoints    57,078, 28,736 under 23 exceptions
Coverage, lines and branches           99.80%, 99.75%
Mutants caught, all and control        29 of 30, 19 of 20
Output load in the workload            100%
=====================================  ==============================================

Then its thirteen project checks all passed: clock figures, layout check, the floorplan against
``flow/deep_floorplan.json``, scan flush at 420 flops, both clock controllers (two pulses per
capture window, none in shift), four-state outputs, the reset test on the final netlist, core
latency, power by unit against release 1.4's, spare cells, revision cells reading 0x10, the
buffer-read exceptions and the new cases on the final netlist.

Against release 1.4
-------------------

===============================================  =====================  =====================
Figure                                           Release 1.4, run 49    Release 1.6, run 65
===============================================  =====================  =====================
Die                                              2,006,946 um2          5,014,149 um2
Starting utilization, routed utilization         65.10%, 69.6%          54.98%, 57.0%
Synthesized cells (sign-off's count)             23,073                 23,694
Wire length                                      2.697 m                3.469 m
``clk_sys`` insertion, skew (func, slow)         2.364, 0.349 ns        2.935, 0.542 ns
``clk_tx`` insertion, skew (func, slow)          2.028, 0.031 ns        2.207, 0.055 ns
``clk_cfg`` mean against ``clk_sys`` (slow)      +0.008 ns              +0.029 ns
Setup, hold at sign-off                          +0.594, +0.075 ns      +0.915, +0.073 ns
Power in the workload                            22.28 mW               24.24 mW
Static drop VDD, VSS                             0.107%, 0.057%         0.075% (VDD), 0.087% (VSS)
Scan chains                                      16, 147 to 393 flops   16, 147 to 403 flops
Spare cells                                      480 in 30 groups       480 in 30 groups
===============================================  =====================  =====================

By category against release 1.4 (``make deep-power-breakdown``, from run 65's sign-off; its
categories are kept in ``excerpts/release_1_6_power_categories.csv``):

==================================  ==============  ==============  =========
Category                            Release 1.4     Release 1.6     Change
==================================  ==============  ==============  =========
Flops                               11.766 mW       11.595 mW       -0.171
Clock buffers                       7.670 mW        8.672 mW        +1.001
Bank clock gates                    0.787 mW        1.004 mW        +0.217
Combinational logic                 1.387 mW        1.552 mW        +0.165
SRAMs                               0.612 mW        1.281 mW        +0.669
Fill, decap, antenna and tie cells  0.026 mW        0.116 mW        +0.090
Sum                                 22.28 mW        24.239 mW       +1.96
==================================  ==============  ==============  =========

The plan's estimate of 0.7 mW for the buffers' larger accesses holds (+0.67 mW), and the longer
trees cost about 1.2 mW: 1,983 clock buffers against 1,288 and 591 gates with their copies
against 458, since the leaves and gate parts are shorter in the sparse channels. The slices'
flops take 0.21 mW less, as every read register now loads only with a read.

Clock figures of run 65 in every mode and corner (``make clock-figures`` in the sign-off target,
one session a mode and corner):

=======  ======  =====================  =====================  =================  ===========
Mode     Corner  ``clk_sys``            ``clk_tx``             ``clk_cfg`` mean   D/S offset
=======  ======  =====================  =====================  =================  ===========
func     slow    2.935 / 0.542 ns       2.207 / 0.055 ns       +0.029 ns          3 ps
func     fast    1.241 / 0.213 ns       0.981 / 0.024 ns       +0.025 ns          3 ps
shift    slow    2.817 / 0.542 ns       2.080 / 0.055 ns       ``scan_clk``       3 ps
shift    fast    1.194 / 0.213 ns       0.930 / 0.024 ns       ``scan_clk``       3 ps
capture  slow    2.935 / 0.542 ns       2.207 / 0.055 ns       ``scan_clk``       3 ps
capture  fast    1.241 / 0.213 ns       0.981 / 0.024 ns       ``scan_clk``       3 ps
=======  ======  =====================  =====================  =================  ===========

Insertion and skew are over every sink, gated flops and SRAM clock pins included, against caps
of 3.0 / 0.6 ns (``clk_sys``) and 2.7 / 0.5 ns (``clk_tx``). The port registers' mean arrivals
are in the integration notes, section Release 1.6.

.. image:: deep_units.png

Run 65's final layout by unit, routing hidden (``make deep-pictures`` on run 62's final DEF, which
run 65 rebuilt byte for byte). The transmitters
(yellow) fill the port columns of the south band with the crossbar outputs (red) at its top
edge. The slices (cyan) stand at the foot of their channels, the route unit and scheduler
(magenta) and the registers (green) gather in the middle channels, and the AXI slave stands in
its region at the west beside its pins.

.. image:: deep_clock_trees.png

The clock trees of the same layout, with the gated branches (magenta) below each bank's gate and
the hand-built trunks from the clock pins at mid-height.

Function
--------

Sign-off's function checks ran the testbench on the derivative's RTL at depth 4096 with
``GRADE_TWO_CYCLE_READ`` (12 runs, the two-cycle read check seeing reads in each) and on the
final netlist (gatesim). Coverage is 99.80% of lines and 99.75% of branches, and the mutant run
caught 29 of 30 and 19 of 20 controls. The survivors are mutants 3 and 108, which are release
1.3's mutants 3 and 107 (``lp_mutants.rst``): both are argued equivalent there, and the argument
holds here, since a later header's 12-bit tag differs from a waiting one's while at most 4,096
words are stored.

``make deep-tests`` passed on the RTL: the model's 84 cases, the core test with the derivative's
worst latencies at exactly 10 and 11 cycles, SEC-DED, elaboration, the reset test with release
1.1's cases, release 1.1's credit test from the copy, the port-control and drop count tests, the
revision test reading 0x10, and the seven new cases (``tests/deep``): a 4,089-character packet
taken whole behind an output without credit and delivered intact, a 4,098-character packet with
2 to 9 characters left on the link until the output is released, single and double upsets at
addresses with bits 10 and 11 set and at 4095, the pointers' wrap at 4096, a character beyond
4096 words counted in ``PORT_DROPPED``, the granted credit at most 56 at every fill, and the
latency at both write-slot phases on an even and an odd port. Each new case fails on release
1.5's RTL on its own check, and the wrap and credit cases on faulty copies too. The new cases
and the reset test also passed on the final netlist in the sign-off target
(``deep_netlist_cases``, ``deep_reset_ports``).

``make deep-differential`` ran the derivative's RTL against release 1.5's own copy for seeds 1
to 3 of 200,000 cycles (82,806, 99,718 and 93,522 characters, at most 762 words in any buffer)
and compared each output's characters in order and every register read, with no difference. It
fails on a copy that inverts one bit of the character at buffer address 2000. It compares
neither arbitration order nor losses, since it keeps one source to each output.

``make deep-assertion-faults`` builds two faulty copies: on one that reads in the write slot the
buffer model's assertion fires, and on one whose read register loads at the first edge after a
read the slice's assertion fires. The released RTL fires neither.

Hand-off views
--------------

``make deep-views`` wrote the GDS, LEF, Liberty at both corners (each in a session of its own),
netlist and power-aware netlist, SPEF at both corners, SDC of each mode and scan order under
``build/deep/views``, and read each back. The LEF, Liberty, SDC and scan order are committed in
``views/berbera_rsw_deep`` with ``[[rebuilt]]`` entries. Against release 1.4's committed views
(``excerpts/deep_views_compare.txt``):

- LEF: the outline (2,735.04 x 1,833.30 um), every pin place, the supply straps and the antenna
  figures differ (799 of 5,370 lines).
- Liberty: the same 632 arcs at each corner, 598 moved by more than 0.5 ps at the slow corner.
  The AXI arcs moved most, ``s_axi_awvalid``'s setup by +2.40 ns to 5.79 ns of its 9 ns input
  budget, and ``clk_sys``'s minimum period is 9.388 ns at the slow corner.
- SDC: every mode equal line for line but for the library names, the buffers' pin names under
  their generate block, the registers that the port budgets take as the mean clock arrival, and
  the buffer reads' exceptions of func and capture.

Not run or not checked
----------------------

- ``make deep-equivalence`` proved run 62's final netlist, which run 65 rebuilt byte for byte,
  equivalent to the release's RTL after a reset of all three reset inputs, with ``scan_en`` low
  and the layout's gate copies allowed (4.4 minutes), in the working tree after run 65; it is not
  part of the sign-off target.
- The margins are thin: ``clk_sys`` insertion 2.935 ns against 3.0, and the runs differ by up to
  0.15 ns from placement alone, so a change of the RTL or the settings needs its clock figures
  checked before anything else.
- The registers could not stand at the west beside the AXI pins without making their gated banks
  the latest clock sinks; only the AXI slave does.
- Global route leaves 696 gcell edges over the adjusted capacity (free tracks on each), seven
  times release 1.4's, at the middle channel's mouth; detailed routing still ends clean.
- The differential run keeps one source to each output, so arbitration and losses are not
  compared against release 1.5.
- The credit case always filled the buffer to exactly 4096, so the 4089 end of the range was
  reached by the whole-packet case, not by a slower far end.
- Metal density and metal fill, as for every release.
