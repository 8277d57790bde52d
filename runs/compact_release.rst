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
release 1.3's synthesized netlist (run 37) and the planned spare cells (``make compact-budget``
gives the same figures from the derivative's own netlist). Flops count at their scan twins'
area, as in the floorplan stage.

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
