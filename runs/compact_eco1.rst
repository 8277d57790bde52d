Release 1.5: metal-only ECO 1 on the compact derivative
=======================================================

Release 1.5 is release 1.4 with one change of function: every character that comes in Run and
finds no room (no write slot while four are queued, or 1024 words held) is counted in
``PORT_DROPPED(p)``, and ``ID`` reads 0x5253_5702. It is made in metal on release 1.4's final
routed database, from its spare and revision cells, so that the chip keeps release 1.4's base
layers. The RTL change is two patches in ``eco/compact/`` (``drop.patch``, the slice's drop
term; ``revision.patch``, the revision byte 0x02 in the derivative's package), applied by
``make compact-eco-tree`` to a copy of the tree in ``build/compact_eco1/src``. Release 1.4's RTL,
scripts and final database are untouched. The targets are in ``eco/compact/eco.mk`` and
``eco/compact/tests.mk``, the configuration is ``signoff/berbera_rsw_compact_eco1.toml`` and the
design description ``design_compact_eco1.json``.

Patch
-----

``eco/compact/spare_patch.py`` compares release 1.4's final netlist with the synthesis of the
patched copy, register by register, on random values of every register, port and SRAM output
(256 words of 64 bits, seed 1). The revision pairs whose driving polarity differs between the
two netlists are first moved in the release netlist, as the layout moves their read wires (bits
0 and 1). After that 8 of 20,475 registers and outputs differ: the D input of each slice's
``drop_event`` register. For each, the search takes every net of the slice's logic (the
combinational fan-in of all its registers, 1,310 to 1,560 nets) and looks for the new D function
among them:

- no net carries it, so a patch needs at least one cell;
- no two-input spare gate (NAND2, NOR2, AND2, OR2, XOR2) over two of the slice's nets gives it,
  nor an inverter over one;
- a two-input mux of the spare group does, in 7 to 14 ways per port: the new term is the old
  term where the slice has room and ``input_valid`` where it has none, since the old term is
  ``input_valid`` with a narrower condition. Wherever the two inputs differ (a character in Run
  with no closing EEP owed), the select must equal "no room" (or "room", with the inputs
  swapped, as for port 2), and a net of the slice's room logic does.

One cell per port is therefore the fewest that the release's own nets allow; the plan's estimate
was three (an inverter, an AND and an OR). Every solution is checked again on four further
seeds, and two that held on seed 1 failed on seed 2 and were dropped (ports 4 and 7). The first
patch of every port, with the revision moves, makes the release netlist equal to the patched
synthesis at every register on those seeds. Sign-off's ``equiv`` and ``rtl`` checks and
``make compact-eco-equivalence`` then compare the routed netlist itself (below). The search was
seen to fail on a netlist with nothing to patch (the patched synthesis against itself, and
release 1.4's final netlist against its own synthesis: "no register differs").

The ECO stage (``eco/compact/eco.tcl``) takes, for each port, the solution that its own slice's
spare group can build and that keeps the old D net in use (so no gate of the old term is left
without a load), and among those the least new wire. Every port found its mux in its own group.

====  ==========================  ==========================================================  ===================
Port  Spare used                  Inputs (A0, A1, S)                                          Place (um)
====  ==========================  ==========================================================  ===================
1     spare_slice1_0_mux2_1_0     old term ``_16679_``, ``input_valid``, ``net3266``          75.84, 599.13
2     spare_slice2_0_mux2_1_0     ``input_valid``, old term ``net3022``, ``_00741_``          87.84, 807.03
3     spare_slice3_0_mux2_1_0     old term ``_16684_``, ``input_valid``, ``_01123_``          384.96, 727.65
4     spare_slice4_0_mux2_1_0     old term ``_16687_``, ``input_valid``, ``net7912``          396.96, 829.71
5     spare_slice5_0_mux2_1_0     old term ``_16690_``, ``input_valid``, ``net7263``          877.92, 701.19
6     spare_slice6_0_mux2_1_0     old term ``_16693_``, ``input_valid``, ``_01362_``          1005.12, 897.75
7     spare_slice7_0_mux2_1_0     old term ``_16696_``, ``input_valid``, ``_01891_``          1369.44, 504.63
8     spare_slice8_0_mux2_1_0     old term ``_16699_``, ``input_valid``, ``net3288``          1404.00, 674.73
====  ==========================  ==========================================================  ===================

Each mux's output drives a new net ``eco_drop_<p>`` into the D pin of
``u_switch.u_slice[p].drop_event``. The spares of each group stand where release 1.4 put them,
at the middle of the slice's cells, between the buffers; the ``drop_event`` registers stand near
the register unit's counters, so the new output nets of ports 2 and 4 run 1.5 and 1.1 mm
(``eco_patch.rpt`` of the stage). The revision moves: bit 0's read net ``_05594_`` from its
tie-high ``u_tie`` to its tie-low ``u_other``, bit 1's ``_05748_`` from its tie-low ``u_tie`` to
its tie-high ``u_other``; the nets that ``u_other`` drove alone go to ``u_tie``, so no pin is left
without a net. 8 of the 480 spares are used, all mux2, no flop.

Layout
------

The stage opens release 1.4's final database, lifts ``dont_touch`` on each cell and net that it
rewires (the spare, its tie nets, the revision cells and their read nets; the router refuses to
disconnect a pin of a kept cell, ODB-0370), rewires, and sets it again, then checks that the set
of kept cells and nets equals the start's. It takes up the wires of the nets whose pins changed
and routes them again by incremental global routing and detailed routing. Release 1.4's final
stage then extracts at sign-off's RC corners and writes the DEF and netlist, and the GDS merge
follows. In run 50:

- 52 nets rerouted: the 8 old terms, the 8 ``input_valid`` nets, 8 selects, the 8 new outputs,
  16 tie nets of the used groups, the 2 revision read nets and the 2 nets swapped onto ``u_tie``
  (each named in ``excerpts/compact_eco1_patch.txt``, with the patch of each port);
- 9 other nets had wires changed by the router, none a clock net (named in the same excerpt);
- no cell added, removed, moved or resized; no router or antenna violation;
- sign-off's ``frozen`` found no change in ports, clock tree, placement, base layers, pins, pin
  order and outline, nor in the wires and vias of TopVia1, TopMetal1, TopVia2 and TopMetal2
  (its figure ``nets_rerouted`` is 59). Listed with Metal1 the check failed: 32 new Via1 cuts
  have Metal1 enclosures in the DEF.

.. image:: compact_eco1.png

Release 1.5's final layout (``make compact-eco-picture``, run 50's DEF): the eight used spares
ringed in yellow with their nets, and the two revision cells that now drive bits 0 and 1 in
cyan with their read nets.

Masks
-----

``make compact-eco-masks`` (``scripts/compare_gds_layers.py``) compares the two GDS files layer by
layer; inside the boxes of what differs it flattens and merges both and compares them by XOR, so
a via enclosure that lies inside a pin of the same layer leaves that mask unchanged
(``excerpts/compact_eco1_masks.txt``). A first version that flattened the whole die gave the same
eight layers in 19 minutes; this one takes under two.

=================================  ===========================================================
Masks renewed (8)                  Metal2, Via1, Metal3, Via2, Metal4, Via3, Metal5, Via4
Masks kept                         every base layer, Metal1, TopVia1, TopMetal1 (TopVia2 and
                                   TopMetal2 are not drawn in the block)
=================================  ===========================================================

Before and after
----------------

Release 1.4's figures are run 49's, release 1.5's run 51's (sign-off and project checks); run
50's checks on the same layout gave the same figures.

=====================================  ====================  ====================
Figure                                 Release 1.4 (run 49)  Release 1.5 (run 51)
=====================================  ====================  ====================
Setup slack, slow corner               +0.594 ns             +0.594 ns
Hold slack, fast corner                +0.075 ns             +0.075 ns
Setup through the changed nets         +2.426 ns             +1.865 ns
Hold through the changed nets          +0.205 ns             +0.267 ns
Workload power                         22.283 mW             22.295 mW
Static drop, VDD                       0.107%                0.107%
``clk_sys`` insertion / skew, func     2.364 / 0.349 ns      2.364 / 0.348 ns
``clk_tx`` insertion / skew, func      2.028 / 0.031 ns      2.028 / 0.031 ns
``clk_cfg`` mean against ``clk_sys``   +0.008 / +0.022 ns    +0.007 / +0.022 ns
D/S launch offset                      5 ps at most          5 ps at most
Wire length                            2,697,100 um          2,706,100 um (+0.33%)
Die                                    2,006,946 um2         2,006,946 um2
=====================================  ====================  ====================

The changed-net slacks are the ECO stage's own, on the paths through the 52 nets before and
after, in flow timing at sign-off's RC corners.

Checks of the ECO
-----------------

Release 1.4's project checks run on the ECO's layout and netlist with the ECO's list of used
spares (``reports/eco_spares.txt`` of the stage) and the revision of the release's design
description (0x02, from its bench define ``EXPECTED_ID``), by ``make compact-eco-project-checks``:

- the clock figures per mode and corner through the gates with the caps, ``clk_cfg`` within
  0.3 ns and the D/S offsets within 100 ps (``scripts/clock_figures.tcl``; a used spare is
  checked to be off every tree, every other spare to be tied and open);
- the layout check on the routed layout with the chains as routed;
- the floorplan figures: release 1.4's floorplan against its committed figures, and the ECO's
  final layout against release 1.4's final layout (outline, rows, every pin with the supply pins,
  macro places). Against release 1.4's floorplan DEF, which has no supply pins, the second
  comparison fails with two differences;
- scan flush, both clock controllers, four-state runs and the reset test on the final netlist,
  switching latency and output load (core test);
- the spare-cell check with the list: each used spare connected pin by pin as listed, every other
  spare still tied and open, placement and ``dont_touch`` as in release 1.4;
- the revision check by driver: in each pair exactly one cell drives the read logic, its polarity
  is that bit of 0x02, the other cell's output is open, masters as release 1.4 placed them;
- the revision wire-moving test on the final netlist with revision 0x02;
- the drop count test on the final netlist;
- power by unit against release 1.4's categories (``excerpts/release_1_4_power_categories.csv``,
  written by ``scripts/power_banks.py`` from sign-off's power check of release 1.4's final layout,
  run 48's DEF rebuilt byte for byte, which gave run 49's 22.283 mW).

``make compact-eco-check-faults`` (``tests/eco_checks``) builds copies of release 1.4's final
database and checks that each faulty copy fails the spare and revision check for its own fault
and each good one passes: release 1.4's layout with revision 0x02 described fails ("revision bit
0: u_tie (tiehi) drives the read logic, but bit 0 of revision 0x02 is 0"), a copy with bit 1
moved alone fails, a copy with one spare listed as used but left tied fails, a copy with an
unlisted spare wired into a functional net fails, a list line that cannot be read and a missing
list fail, and copies with bits 0 and 1 moved, or one spare wired and listed, pass. Release 1.4's
own check passes unchanged without a list and revision. The wire-moving test judged by driver
passed on release 1.4's netlist (revision 0x01) and on netlists with bits 0 and 1 moved
(revision 0x02), and failed on each with the other revision.

Before the used spares were listed, the final stage's clock figures of the ECO reported
``spare spare_slice8_0_mux2_1_0/X drives u_switch.u_slice[8].drop_event$_DFF_PN0_`` as a miss,
which is the check failing on a spare wired in without the list.

Function
--------

The count is specified in the specification, section Dropped characters in release 1.5, and in
the interface specification (Receiver interface, ``PORT_DROPPED(p)``, ``ID``); the model takes
release 1.5 with its count and ``ID``. The testbench takes the expected ``ID`` from the bench
define ``EXPECTED_ID`` of each release's design description and, since this release, checks
``link{p}_start``, ``link{p}_autostart`` and ``link{p}_disable`` on every port and the timer
expiry on every output. With it sign-off's mutant run catches mutants 99 and 109 on releases
1.3, 1.4 and 1.5 (19 of 20 controls; mutants 3 and 107 remain, argued equivalent in
``lp_mutants.rst``), and releases 1.0 to 1.4 pass their function checks with coverage unchanged.

``tests/drop_count`` reads ``PORT_DROPPED(p)`` after four cases, each in a simulation of its own:

=============  =====  ==============  ==============
Case           Port   Release 1.5     Release 1.4
=============  =====  ==============  ==============
burst          1, 2   4 and 4         0 and 0
full_buffer    5      3, then 5       0, then 2
clear          7      1               0
fct_drop       4      2               1
=============  =====  ==============  ==============

burst sends 16 characters on consecutive cycles on two ports of opposite write phases.
full_buffer fills the buffer with 1,024 characters behind an output that never had credit, then
sends three more in Run and two in ErrorReset. clear places two losses so that they are counted
one edge before and at the edge of a clearing write, found by the test itself from FCT drops
that both releases count, so reading 1 pins the clear's order. fct_drop holds ``rx4_state`` at
Run while ``rst_tx_n`` is low, loses exactly one character of a run of ten and sends an FCT in
that cycle; ``PORT_ERRORS`` confirms which character was lost. Each case failed alone on its count
on release 1.4's RTL (``make compact-eco-release-count-test``, in CI), and all failed on release
1.4's final netlist and on the copy with release 1.4's drop term, which is the sign-off's fault.
The test passed on release 1.5's RTL, synthesized netlist and final netlist.

``make compact-eco-tests`` passed on the RTL: model (71 cases), core latency, SEC-DED,
elaboration, the reset test with ``ID`` 0x5253_5702, the credit test (575 cases), the
port-control test and the drop count test. ``make compact-eco-differential`` compared the RTL
with release 1.1's function (the 100 MHz package, given the ECO's revision, and the same slices)
at every output and register bank in every ``clk_sys`` cycle, seeds 1 to 3 of 200,000 cycles,
with no difference; seed 1 counted 4,815 dropped characters on release 1.5 against 945 on
release 1.4 with the same stimulus. ``make compact-eco-equivalence`` proved the final netlist of
run 50 equivalent to the patched RTL after a reset (mode reset, the layout's gate copies allowed).

Sign-off
--------

Run 50 ran sign-off's logic, layout, timing and deck checks on the ECO's layout in the working
tree: 23 checks passed, ``frozen`` among them. Run 51 is ``make compact-eco-signoff
SIGNOFF_ARGS=--record`` in the working tree at commit 2ea1362: **SIGNOFF PASS** for
``berbera_rsw_compact_eco1`` with 32 checks passed (levels and record not applicable; the record's
14 figures were written to ``signoff.csv``), every goal met (cells added, removed and moved 0,
setup +0.594 ns against +0.55, hold +0.075 ns against +0.07, 22.295 mW against 22.4, release 1.4's
die) and the twelve project checks passing (``excerpts/signoff_run51.txt``). In the working tree
``make release-layouts`` then rebuilt the final DEFs of releases 1.0 to 1.5 byte for byte,
releases 1.0 to 1.4 as runs 12, 14, 30, 36 and 48 left them.

Run 52, the sign-off of release 1.5, is ``make compact-eco-signoff`` on a fresh clone of commit
3551ecb, eight threads. It built release 1.4's layout from its synthesis (final DEF equal to run
48's), the patched synthesis, the patch, the ECO, GDS and views, and ended **SIGNOFF PASS** with
33 checks passed (``record`` against run 51's figures among them; ``levels`` not applicable),
``frozen`` passing, every goal met and run 51's figures, and the twelve project checks passing
(``excerpts/signoff_run52.txt``). Its final DEF is run 50's byte for byte, and
``scripts/compare_gds_layers.py`` found no layer of its GDS that differs from run 50's (the files
differ only in the dates of their library and cell headers). In the same clone
``make release-layouts`` then rebuilt the final DEFs of releases 1.0 to 1.5 byte for byte,
releases 1.0 to 1.4 as runs 12, 14, 30, 36 and 48 left them and release 1.5's as run 50 left it,
so ``make signoff``,
``make eco-signoff``, ``make grade-signoff``, ``make lp-signoff`` and ``make compact-signoff``
still stand.

The views (``make compact-eco-views``, committed in ``views/berbera_rsw_compact_eco1``) differ from
release 1.4's only in timing (``excerpts/compact_eco1_views_compare.txt``): the LEF with its 2,282
antenna figures and the SDC of each mode are equal but for the reference pins that the SDC names,
and the Liberty keeps its 632 arcs, of which 177 at the slow corner and 65 at the fast one moved
by more than 0.5 ps, by up to 27.9 ps (``scan_out[12]``, ``scan_out[8]`` and ``tc_out_time[6]``,
whose nets are among those the router rerouted or disturbed).

Open and weaknesses
-------------------

- The new output nets of ports 2 and 4 run 1.5 and 1.1 mm, because release 1.4 placed each spare
  group at the middle of its slice's cells, between the buffers, and the ``drop_event`` registers
  stand near the register unit's counters. Timing through the changed nets keeps +1.865 ns, and
  power rose 0.012 mW.
- The router changed the wires of 9 nets beyond the 52 it was asked to route, none a clock net,
  which moved some Liberty arcs by up to 28 ps; the chip's timing must use release 1.5's views.
- Eight masks are renewed, Metal2 to Metal5 with their vias. Holding the upper layers would need
  the changed nets kept to the lower ones; the new nets of ports 2 and 4 are long enough that this
  was not tried.
- The patch search rests on random simulation of the two netlists; the routed netlist's
  equivalence to the patched RTL is sign-off's ``equiv`` and ``rtl`` checks and
  ``make compact-eco-equivalence``.
- The drop count test finds the edge of a clearing write in the simulation, not from a documented
  figure of the register crossing.
- The checks that spares are tied and open (clock figures, layout check) take the used spares by
  the ECO's list; a spare wired in without the list fails them, as seen in the final stage's
  clock figures before the list was passed.
