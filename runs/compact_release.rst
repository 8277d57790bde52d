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

We computed the budget before the first layout run with ``scripts/floorplan_budget.py`` on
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
hold the slices at about half density. Both were taken to placement and global route.

The crossbar's 64 character paths, from each of the eight slices to each of the eight outputs,
run east-west along the south band below every SRAM, as in release 1.0. Each port's 20 receiver, link and data-strobe
pins lie within its column, 160 on the south edge, 9.00 um apart over 80% of the column.
