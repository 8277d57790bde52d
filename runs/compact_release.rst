Release 1.4: the compact derivative
===================================

Release 1.4 is release 1.3's block (release 1.1's function with its 320 gated register banks, at
100 MHz) in an outline of 65% starting utilization for a chip with less room, with spare cells
and revision cells for metal-only ECOs. It builds from the copy of the tree with the ECO's
patches, with the package ``rtl/rsw_grade_compact.sv``, the design description
``design_compact.json``, the settings ``flow/grade_compact.tcl`` and the targets in
``flow/compact.mk``, in ``build/compact``.

Floorplan budget
----------------

We computed the budget with ``scripts/floorplan_budget.py`` on
release 1.3's synthesized netlist (run 37) and the planned spare cells, since the derivative's
netlist came later. Flops count at their scan twins' area, as in the floorplan stage.
``make compact-budget`` on the derivative's own netlist (23,073 cells, 544,251 um2) later gave
the same core and die, its largest column at 30,709 um2 (43.6% at 330 um) and the slices at 106%
of the turned buffers' channels and 54% of the side tables' channels.

================================  ===================
Standard cells, scan twins        544,197 um2 (23,075 cells)
Spare cells (30 groups)           5,770 um2, 1.06%
Macros                            716,006 um2
Core at 65%, 3:2                  1,709.28 x 1,137.78 um, 1,944,785 um2 (65.1% taken)
Die, 10.08 and 11.34 um margins   1,729.44 x 1,160.46 um, 2,006,946 um2
Locked die range                  1,975,000 to 2,035,000 um2
================================  ===================

Port columns are 213.7 um wide. Each holds its port's transmitter, its slice's input register and
its crossbar output (arbiter and 8:1 select). Registers carry their RTL names, and each unnamed
gate joins the unit that owns most of its neighbours on nets of up to eight pins, over six
rounds (176 cells, 1,223 um2, stay unassigned).

======  ===========  =======================================
Column  Area (um2)   Band height (um) at 45 / 47 / 50 / 55%
======  ===========  =======================================
1       30,059       313 / 299 / 281 / 256
2       30,398       316 / 303 / 285 / 259
3       30,709       319 / 306 / 287 / 261
4       30,230       314 / 301 / 283 / 257
5       30,105       313 / 300 / 282 / 256
6       30,382       316 / 303 / 284 / 259
7       30,259       315 / 301 / 283 / 257
8       31,090       323 / 310 / 291 / 265
======  ===========  =======================================

Release 1.3's columns are smaller than the 37,000 um2 that release 1.0's plan assumed, because
the gates replaced the banks' hold multiplexers. A south band of 330 um holds the fullest column
at 44.1%. The other units take 159,444 um2 (route unit 47,202, scheduler 39,184, registers 59,177,
AXI slave 12,098, crossbar's shared logic 1,784) and the eight slices 138,820 um2 outside their
input registers.

Release 1.0's stack, a 330 um band, two buffer rows with the 50 um pin channel and the north
tables, needs 1,201.7 um against 1,137.78 um. Two ways pay for the height:

- **Turned buffers, tables north.** Two rows of turned buffers take 513.6 um with their halos
  and a 20 um gap, and leave a 155.4 um band of logic under the tables (265,622 um2 for 159,444
  um2 of logic). But four turned buffers of 336.46 um leave five strip channels of only 72.7 um,
  130,034 um2 clear of halos beside the buffers, for 138,820 um2 of slice logic (107%). The slices
  would spill into the bands, away from their buffers' pins, and the grid must reach east-west
  Metal4 bars.
- **Tables at the east side, buffers upright.** The turned slot table stands 784.5 um from the
  north edge and leaves the band at most 343.3 um (42.4% in the fullest column). The tables and
  their 40 um pin channel take 308.1 um of width with a 75 um offset from the east edge, which puts
  a VDD TopMetal1 strap over the slot table's array supply and a VSS strap over its body. The
  strips keep release 1.0's buffers, pins south, with five channels of 90.8 um, 255,870 um2 clear
  of halos for the slices (54%), and 64.9 um of rows above the strips (90,878 um2) with the tables'
  side for the route unit, scheduler, registers and AXI slave.

The budget leaves both open for the routed logic but favours the side tables, whose channels
hold the slices at about half density. Both were taken to placement and global route. The
figures above were committed while those two runs went, before any of their results was read.

Choice at global route
----------------------

Runs 38 and 39 took release 1.3's synthesized netlist, with the spare cells, through the
derivative's flow to global route on eight threads, run 38 with the tables at the side
(``flow/grade_compact.tcl``) and run 39 with turned buffers (``flow/grade_compact_turned.tcl``).
The grid stage of run 39 reached every turned buffer's bars from the TopMetal1 straps.

==============================  ==================================  ==================================
At global route                 Run 38, side tables                 Run 39, turned buffers
==============================  ==================================  ==================================
Setup, slow corner (ns)         +0.943                              -0.914 (TNS -1.543)
Hold, fast corner (ns)          +0.070                              -0.008
Setup, placement estimates      +1.097                              +1.281
Congestion                      1,606 edges over, free tracks left  9% of the die over, 173 edges short
Worst demand                    within capacity                     158% near (1238, 346) um
``clk_sys`` insertion, skew     2.303, 0.239 ns                     2.477, 0.301 ns
==============================  ==================================  ==================================

With placement estimates both meet timing by more than 1 ns, so run 39's miss at global route
comes from detours round its congestion. That sits at the mouths of the 72.6 um strip channels
over the south band, where each slice's logic, pressed out of its channel, meets the crossbar's
paths. Run 38's worst paths are the buffer reads (+1.097 ns, slice 5) and the time-code outputs,
as in release 1.3. We chose the side tables. Run 39's turned buffers stay in the settings file
of the trial and are not built further.

The crossbar's 64 character paths, from each of the eight slices to each of the eight outputs,
run east-west along the south band below every SRAM, as in release 1.0. Each port's 20 receiver, link and data-strobe
pins lie within its column, 160 on the south edge, 9.00 um apart over 80% of the column.

Columns of the south band
-------------------------

Run 40 took the derivative's own netlist (23,083 cells, ``make compact-synth``) through the side
tables to GDS. Global route met setup by only 0.016 ns with global-route parasitics, and the
layout picture showed why: the transmitters filled the band's columns, and the crossbar outputs
had gathered east of the strips beside the route unit, so that slice 2's head reached
``u_crossbar.take[7]`` across the die through weak gates (a ``nand4_1`` with a 2.48 ns slew).
The routed layout still met timing by 0.671 ns, but its view check stopped: the spare tie nets
bore their cells' names, which the parasitics reader took for those cells' pins. The spare stage
now names each tie net after its cell with ``_out``.

Run 41 held each port's crossbar output and slice input register in its column with its
transmitter, as the plan places them, and kept each synchronizer's first-stage net as synthesis
left it (placement had put a buffer between the stages of ``u_axi.u_busy_sync``, which scan
stitching refuses).

=============================  ==================  ==================
At global route                Run 40              Run 41, columns
=============================  ==================  ==================
Setup, slow corner (ns)        +0.016              +0.619
Hold, fast corner (ns)         -0.033              +0.008
Gcell edges over adjusted      423                 98
``clk_sys`` insertion, skew    2.458, 0.256 ns     2.369, 0.219 ns
=============================  ==================  ==================

The columns stay.

The floorplan check compares each floorplan run with the committed figures
``flow/compact_floorplan.json`` (outline, rows, every pin and macro place, starting utilization
65.10%) and judges the starting utilization against 64 to 66%. It failed, as it must, on a copy
of the figures with the routing table's orientation changed, and with the window set to 66 to
67%.

Spare cells and revision cells
------------------------------

The spare stage (``flow/spares.tcl``) runs after global placement. It finds each unit's cells
from the register names and the small nets around them, shares the 30 groups among the 21 units
in proportion to their cells (at least one each), and places each group in two rows at the cell
nearest the middle of its share of the unit. A group holds one scan flop with reset
(``sg13g2_sdfrbpq_1``), two each of NAND2, NOR2 and inverters, one each of MUX2, AND2, OR2, XOR2
and ``sg13g2_buf_2``, and two tie cells of each polarity, 192.3 um2, the sizes that synthesis
mostly uses. Every input is tied, at most eight to a tie cell. A spare flop is held in reset
with clock, scan enable and data low. The combinational spares, tie cells and tie nets are kept
from repair. The flops are not, since the tree builder stops on a kept flop, and the detailed
placement stage fixes every spare once it is legal, because the repair after the clock tree
places every cell again and had moved 473 of 480 spares by more than 20 um.

=========================  =====  ======  ==========
Unit                       Cells  Groups  Area (um2)
=========================  =====  ======  ==========
registers                  2,697  4       769
crossbar                   2,060  3       577
route unit                 2,103  3       577
scheduler                  1,611  2       385
transmitter of port 3      905    2       385
other transmitters         ~890   1 each  192 each
slices                     ~760   1 each  192 each
AXI slave                  464    1       192
=========================  =====  ======  ==========

Cells are counted by the stage on the release's netlist. The transmitters' shares are within 2%
of each other, so which one takes the second group can change with the netlist. The layout
keeps the plan as a property, and ``make compact-spares`` (``scripts/check_spares.tcl``) checks
every final layout against it: each kind and unit present, every spare placed and fixed, inputs
on its own group's tie cells, outputs open, no flop clock on a clock net and no spare on a scan
chain. It prints every group by kind, unit and place. The clock figures, the layout check and
the scan flush take the spares out by their prefix and check them the same way.

The revision cells stand beside the register read logic: the stage fixes each pair next to the
gate that its ``u_tie`` drives, with ``u_other`` abutting it on the east, and keeps both. The
check finds all 16 with the right masters for revision 0x01, each ``u_tie`` driving logic that
reaches ``u_regs.response_data[K]``, and each ``u_other`` open and within one site.

The spare check was seen to fail on a copy of a final layout with five faults put in by script
(13 faults reported, exit 2), among them::

  FAIL spare spare_regs_0_nand2_1_0/Y drives u_axi.s_axi_rdata[0]$_DFFE_PN0P_/D
  FAIL spare spare_tx0_0_sdfrbpq_1_0/CLK is on clock net clknet_leaf_3_u_occ_sys_u_clock_mux_clk_out
  FAIL spare spare_axi_0_xor2_1_0/B is floating
  FAIL revision bit 3: u_other lies 5.04 um across and 0.00 um up from u_tie
  FAIL revision bit 5: u_tie drives no read logic

On the same copy the layout check failed on the three spare faults and the clock figures with
``MISS spare spare_tx0_0_sdfrbpq_1_0 is clocked by the clk_sys tree``. The scan flush's chain
reader, given run 48's chain file with a spare flop appended to chain 0, stopped with
``FAULT spare flop spare_tx0_0_sdfrbpq_1_0 is on a chain``.

``make compact-revision-test`` (``tests/revision``) checks the revision cells on a netlist and
then moves the read wires of chosen bits from ``u_tie`` to ``u_other`` in copies of it, as a
metal-only ECO would, and reads ``ID`` in a small gate-level testbench. On the synthesized
netlist every case passed: no bit moved (52535701), each bit alone (for bit 1, 52535703) and all
eight (525357fe). It failed, as it must, on a netlist with bit 1 already moved
(``bit 1: u_tie's net _17388_ has no reader``), on release 1.3's netlist (``bit 0 has no u_tie
cell``) and with revision 0x03 asked of the release's netlist. It runs in CI on the synthesized
netlist and in the sign-off target on the final one.

Power
-----

Run 42, the first sign-off of the derivative, measured 23.057 mW against the goal of 22.4 mW.
``scripts/power_banks.py`` put it beside release 1.3's categories (run 36's sign-off,
``excerpts/release_1_3_power_categories.csv``): flops were equal, but the clock buffers took
0.51 mW more and the bank gates 0.27 mW more. The banks spread further in the narrower channels
and the columns, so at release 1.3's span of 120 um they took 322 gate copies against 154, and
each copy is one more sink for the tree above. Combinational logic took 0.38 mW more, mostly in
the slices' SRAM address drivers, which repair made up to ``sg13g2_inv_16`` on the longer nets
along the channels.

Runs 43 to 47 routed each change and ran sign-off's power check alone:

===  ===========================================================  ======  ========  ===========
Run  Change                                                       Copies  Power mW  clk_sys skew
===  ===========================================================  ======  ========  ===========
43   scan_in buffers held at their pins (below), span 120 um      322     23.419    0.196 ns
44   span 200 um                                                  175     22.709
45   span 120 um, crossbar outputs not held in the columns        212     22.649
46   span 200 um and the lighter tree (31 buffers 16 to 8)        175     22.465    0.336 ns
47   span 300 um, lighter tree undone on its skew cap             138     22.082    0.315 ns
===  ===========================================================  ======  ========  ===========

Skew is the flow's own at the routed stage. Run 45 shows that the columns cost power through
the copies, not through their wires, so the columns stay and the span went to 300 um. The
lighter tree of release 1.3 was tried without its port-arrival rule, which does not apply to a
new base. At 300 um its first step took the skew to 0.588 ns, over the 0.4 ns it allows, and was
undone, so the derivative does not set it.

Closure
-------

Run 42's sign-off also failed on two antennas and one slew. The buffers that the scan stitching
puts beside the ``scan_in`` pins had been moved up to 680 um towards their chains by the repair
after the clock tree, which left a long Metal5 wire from the pin to the buffer's input
(``scan_in[11]`` at a ratio of 556 against 200). The stitching now fixes them beside their pins.
The data input ``A_DIN[9]`` of slice 7's buffer came out 0.015 ns over its slew limit, so the
routed ECO repairs slew and capacitance again on the extracted wires with 10% in hand. The
sign-off's drop check read the power sources of release 1.0's outline, so each outline now has
its own list of sources (``signoff/berbera_rsw.power.toml`` and
``signoff/berbera_rsw_compact.power.toml``, written by ``scripts/power_sources.py``).

Sign-off
--------

Run 48 rebuilt the release's layout from the floorplan stage in the working tree, on the files
of commit 5ee5922 and the synthesis that their RTL had given since commit 636c11c, and ran
``make compact-signoff SIGNOFF_ARGS=--record`` on eight threads. Sign-off ended **SIGNOFF PASS** for ``berbera_rsw_compact`` with 30 checks
passed (frozen, levels and faults not applicable, record written), and all eleven project checks
passed (``excerpts/signoff_run48.txt``)::

  PASS  antenna      1 of 1 items passed, 92 s
  PASS  electrical   28 of 28 items passed, 264 s
  PASS  slack        57 of 57 items passed, 265 s
  PASS  ir           2 of 2 items passed, 690 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... die_area_um2=2.0069e+06 ... power_mw=22.283 period_ns=10 setup_slack_ns=0.59368 hold_slack_ns=0.075207
  SIGNOFF PASS berbera_rsw_compact: 30 passed; not applicable: frozen, levels, faults, record

Run 49 is the sign-off of release 1.4: the same target without ``--record`` on a fresh clone of
commit 8f8e4ba, eight threads, 34 minutes from synthesis to the last project check. It rebuilt
run 48's final DEF byte for byte (sha256 8d29580c...) and a GDS equal to run 48's cell for cell,
ended **SIGNOFF PASS** with 31 checks passed (record among them; frozen, levels and faults not
applicable) and the same figures, and passed all eleven project checks
(``excerpts/signoff_run49.txt``). In the same clone
``make release-layouts`` then rebuilt the final DEFs of releases 1.0 to 1.3, with this tree's
changes to the shared flow scripts, byte for byte as runs 12, 14, 30 and 36 left them, so
``make signoff``, ``make eco-signoff``, ``make grade-signoff`` and ``make lp-signoff`` still stand
on those runs.

Against release 1.3
-------------------

.. image:: compact_units.png

The final layout of run 48 by unit, routing hidden, with a cross on each group of spare cells
at its flop (``make compact-pictures``). The transmitters (yellow) fill the south band's
columns under their pins with the crossbar outputs (red) at the band's top edge, the slices
(cyan) stand in the channels beside their buffers, and the route unit and scheduler (magenta)
with the registers and AXI slave (green) gather beside the turned tables at the east side.

.. image:: compact_clock_trees.png

The clock trees of run 48, with the gated branches (magenta) below each bank's gate.

===============================================  =====================  =====================
Figure                                           Release 1.3, run 37    Release 1.4, run 48
===============================================  =====================  =====================
Die                                              2,561,829 um2          2,006,946 um2
Starting utilization, routed utilization         50.6%, 54.0%           65.10%, 69.6%
Synthesized cells (sign-off's count)             23,075                 23,073
Wire length                                      1.964 m                2.697 m
Clock buffers (power breakdown)                  1,343                  1,288
Bank gates with copies                           474                    458
``clk_sys`` insertion, skew (func, slow)         2.081, 0.199 ns        2.364, 0.349 ns
``clk_tx`` insertion, skew (func, slow)          2.386, 0.073 ns        2.028, 0.031 ns
``clk_cfg`` mean against ``clk_sys`` (slow)      +0.032 ns              +0.008 ns
Setup, hold at sign-off                          +1.475, +0.112 ns      +0.594, +0.075 ns
Power in the workload                            21.94 mW               22.28 mW
Static drop VDD, VSS                             0.082%, 0.036%         0.107%, 0.057%
Spare cells                                      none                   480 in 30 groups
===============================================  =====================  =====================

The clock figures are the project's own over every sink at sign-off's RC corners. The smaller
die did not shorten the wires: the routed length rose by 37%. The crossbar's 8:1 selects now
sit in the columns, so each slice's head reaches across the band, the slices' logic stretches
along the 90 um channels, and the AXI slave and registers settled beside the tables at the east
side, away from their pins on the west edge. The combinational logic took 0.39 mW more than in
release 1.3, while the clock tree, with fewer gate copies than run 42, cost what release 1.3's
did. The goal holds with 0.12 mW to spare.

Clock figures of run 48 in every mode and corner (``make clock-figures`` in the sign-off target):

=======  ======  =====================  =====================  =================  ===========
Mode     Corner  ``clk_sys``            ``clk_tx``             ``clk_cfg`` mean   D/S offset
=======  ======  =====================  =====================  =================  ===========
func     slow    2.364 / 0.349 ns       2.028 / 0.031 ns       +0.008 ns          5 ps
func     fast    0.969 / 0.111 ns       0.849 / 0.014 ns       +0.022 ns          2 ps
shift    slow    2.227 / 0.349 ns       1.867 / 0.031 ns       ``scan_clk``       5 ps
shift    fast    0.906 / 0.111 ns       0.775 / 0.014 ns       ``scan_clk``       2 ps
capture  slow    2.364 / 0.349 ns       2.028 / 0.031 ns       ``scan_clk``       5 ps
capture  fast    0.969 / 0.111 ns       0.849 / 0.014 ns       ``scan_clk``       2 ps
=======  ======  =====================  =====================  =================  ===========

Insertion and skew are over every sink, against caps of 3.0 / 0.6 ns (``clk_sys``) and 2.7 /
0.5 ns (``clk_tx``). The port registers' mean arrivals are in the integration notes, section
Release 1.4.

Function and equivalence
------------------------

The locked testbench passed unchanged on the release's RTL (sign-off's bench) and final netlist
(gatesim) in run 48, and reads ``ID`` as 0x5253_5701. Sign-off's function checks gave coverage of
99.80% of lines and 99.74% of branches and caught 29 of 30 mutants and 17 of 20 controls. The
four survivors are release 1.3's (``lp_mutants.rst``): mutants 3 and 107 are argued equivalent,
109 fails checks 5 and 6 of the ECC core test, and 99, port 6's ``link_start`` stuck at 0, showed
that the locked bench checks ``link{p}_start`` on port 7 alone. The new port-control test
(``tests/port_control``, in ``make compact-tests``) writes four patterns to each port's
``PORT_CONTROL`` and checks every port's pins and read-back, and fails on mutant 99 with four
mismatches. Sign-off still counts mutant 99 as a survivor, because the test is no sign-off bench.

``make compact-tests`` (core latency and SEC-DED, elaboration, the reset test with release 1.1's
cases, the credit cases and the port-control test) passed on the RTL, and the reset test passed
on the final netlist in the sign-off target. ``make compact-differential`` compared the RTL with
release 1.1's function at every output and register bank in every ``clk_sys`` cycle for seeds 1
to 3 of 200,000 cycles each, with no difference. A copy whose revision bit 1 reads the other
cell parted at cycle 10,298.

The equivalence tool proved the synthesized netlist equal to release 1.3's function
(``make compact-equivalence-13``, 2,200 compare points) and equal to release 1.1's function with
the library's gates read as enables after a reset (``make compact-equivalence-11``). The second
proof takes a clear that ends on a clock edge as holding its registers through that edge, which
the next section explains. Without that it fails at ``link1_autostart``, as for release 1.3. A
netlist copy with bit 1's read wire moved to ``u_other`` failed the first proof at
``s_axi_rdata[1]``. ``make compact-equivalence`` proved run 48's final netlist equal to the
release's own RTL after a reset of all three reset inputs, with ``scan_en`` low and the layout's
gate copies allowed. The spare cells, which load only tie nets, were left out of the comparison
with the other cells that load no logic.

Release 1.3's open proof
------------------------

We reran release 1.3's comparison with release 1.1's function on its synthesized and final
netlists in a scratch folder, after a reset and from any power-up, and read the waves of each
difference (``tools/excerpts/lp_equivalence_trace.txt``).

- Every difference falls on the ``clk_sys`` edge on which the reset synchronizer ends the
  internal reset. Each gated bank's enable holds ``!rst_n``, so its latch is still open on that
  edge. Release 1.1's registers see a low enable there and keep their reset values whichever
  way the edge and the end of the clear are ordered, but a gated register takes its data if the
  edge counts after the clear has ended.
- The equivalence tool leaves that order open by default and took the late clear.
  ``link_autostart`` then took ``access_data[1]`` in place of its reset value, and the changed
  autostart and divider bits later reached the D/S outputs, which were the differences listed
  after a reset. A reset of 16 ticks moved the difference to the release edge again.
- With the clear taken as holding through the edge, both netlists were equivalent to release
  1.1's function after a reset and from any power-up, with ``test_mode`` held low or free, and
  the 320 latches still unpaired, so the pairing was not the cause. A scratch copy of the gated
  RTL without ``!rst_n`` in the enables was equivalent with the order left open.
- The part has that order. Sign-off's removal checks in the func mode cover all 3,251 flops
  behind the bank gates of release 1.3, the least slack 0.648 ns at the fast corner. Replaying
  the witnesses' inputs on both RTL variants with the reset pins released 0, 2, 5 and 7 ns after
  an edge gave identical outputs and banks for 40 cycles, and only a gate output made 0.2 ns late
  in a scratch copy reproduced the witness.

We find no functional difference, so release 1.3 keeps no defect from this, and the derivative
keeps the same RTL. Release 1.3 and 1.4 rely on the removal timing of their gated banks where
release 1.1 did not. Not run: the tool's timed mode, which refused the clock controllers' muxes,
``scan_en`` free, and a gate-level replay with delays.

Hand-off views
--------------

``make compact-views`` wrote the GDS, LEF, Liberty at both corners, netlist and power-aware
netlist, SPEF at both corners, SDC of each mode and scan order under ``build/compact/views``, and
read each back. The LEF, Liberty, SDC and scan order are committed in
``views/berbera_rsw_compact`` with ``[[rebuilt]]`` entries, which run 48 passed. Against release
1.3's views (``make compact-views-compare``, ``excerpts/compact_views_compare.txt``):

- LEF: the outline (1,729.44 x 1,160.46 um), every pin place, the supply straps and 2,101
  antenna figures on 292 pins differ.
- Liberty: the same 632 arcs at each corner, 606 moved by more than 0.5 ps at the slow corner.
  The AXI4-Lite arcs moved most, by up to 1.3 ns at the slow corner, since the AXI slave now
  lies at the east side: ``s_axi_rdata[18]`` comes 1.19 ns later (4.32 ns) and the
  ``clk_cfg`` minimum period rose to 9.26 ns of its 20 ns.
- SDC: every mode equal line for line, but for the registers that the port budgets take as the
  mean clock arrival.

Not run or not checked
----------------------

- A fresh synthesis of a revision change, and the final netlist's equivalence in the sign-off
  target (``make compact-equivalence`` ran once, on run 48's netlist).
- Sign-off's ``frozen`` check does not apply to a new base; it will judge the first metal-only
  ECO against this layout.
- The port-control test is no bench of sign-off, so mutant 99 counts there as a survivor.
- The turned-buffer floorplan was taken to global route only.
- The AXI slave and registers were not held near their west-edge pins, which costs the AXI
  arcs above; the block still meets every budget.
