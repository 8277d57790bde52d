Hand-off views of the layout at commit 8accbeb
==============================================

``make views`` writes the block's hand-off set under ``$(VIEWS_DIR)`` from the final routed
database and reads every view back, each in a session of its own. We ran it on the layout that
a clean clone of commit 8accbeb built with ``make signoff``, whose whole sign-off ended
``SIGNOFF PASS`` (29 checks passed), with ``FLOW_DIR`` set to that clone's ``build/flow`` and
four threads. The whole target took 2 minutes 25 seconds.

============================  ==============================================================
File                          What it holds
============================  ==============================================================
``berbera_rsw.gds``           the merged GDS that sign-off checks
``berbera_rsw.lef``           the abstract: outline, pins, obstructions
``berbera_rsw.v``             the final netlist for timing and simulation, fill cells left out
``berbera_rsw.pg.v``          the same with ``VDD`` and ``VSS`` ports and every supply pin
``berbera_rsw_slow.spef``     parasitics at max RC, for the slow corner
``berbera_rsw_fast.spef``     parasitics at min RC, for the fast corner
``berbera_rsw_slow.lib``      timing model of the functional mode at the slow corner
``berbera_rsw_fast.lib``      the same at the fast corner
``berbera_rsw_MODE.sdc``      constraints of func, shift and capture for the flat netlist
============================  ==============================================================

Parasitics
----------

The whole sign-off of the clean clone left its extraction script in
``build/signoff/full/parasitics/``. It sets the kit's cut resistances, extracts once with model 0
of the kit's rules file (the same file as the platform's) with coupling kept, and writes the
slow and fast files as copies of the result whose capacitance unit is 1.12 and 0.88 pF. The
resistance is not scaled. The cut resistances are those of the technology LEF (``Cont`` 22,
``Via1`` to ``Via4`` 20, ``TopVia1`` 4 and ``TopVia2`` 2.2 ohm), of which the platform's RC
script in the layout stages leaves a tenth from ``Via1`` up. ``flow/views_spef.tcl`` does the
same with the same commands in a layout stage.

The layout stages extract with another engine than sign-off, so the two sets differ. We
compared ours with sign-off's typical file by hand, on the 34,578 nets that both hold:

==============================  =============
Figure                          Ours / theirs
==============================  =============
Total capacitance               1.030
Median capacitance of a net     1.069
Total resistance                0.996
==============================  =============

The table below shows what that does to the worst slacks. The hand-off constraints on the
hand-off netlist give sign-off's figures exactly with sign-off's parasitics, so the differences
come from the extraction alone.

=========================  ========  ===============  ===================
Worst slack, ns            Sign-off  Hand-off set     Hand-off set with
                                                      sign-off's SPEF
=========================  ========  ===============  ===================
Setup, func, slow          1.852     1.856            1.852
Setup, func, fast          3.964     3.952            3.964
Setup, shift, slow         4.819     4.755            4.819
Setup, shift, fast         7.921     7.901            7.921
Setup, capture, slow       1.852     1.856            1.852
Setup, capture, fast       3.964     3.952            3.964
Hold, every mode, slow     0.327     0.328            0.327
Hold, every mode, fast     0.110     0.110            0.110
=========================  ========  ===============  ===================

Read-back
---------

===================  ===========  ==================================================================
View                 Read by      Result
===================  ===========  ==================================================================
GDS                  KLayout      one top cell ``berbera_rsw`` of 1953.120 x 1311.660 um, the
                                  abstract's outline, no cell without layout, each of the 327 pin
                                  labels on a pin of its name
LEF                  OpenROAD     a block with 325 signal pins, one shape each on Metal2 or Metal3
                                  at the edge, ``VDD`` (21 straps) and ``VSS`` (20 straps) on
                                  TopMetal1 as power and ground pins. The pins equal the netlist's
                                  ports bit by bit, and a wrapper of those ports links the block
                                  with all 325 joined
Liberty              OpenROAD     both corners load, with setup, hold and clock-to-output arcs and
                                  clock tree paths on ``clk_sys``, ``clk_tx`` and ``clk_cfg``
Netlist              OpenROAD     34,697 instances, 325 ports and 34,598 nets link with no warning
Power-aware netlist  OpenROAD     links against the cells' LEF, with 34,707 pins on ``VDD`` (the
                                  SRAMs' ``VDDARRAY!`` included) and 34,697 on ``VSS``
SPEF                 OpenROAD     34,582 nets, none unmatched, at both corners. The 16 nets of the
                                  netlist that it lacks are ``A_DOUT[14]`` and ``A_DOUT[15]`` of
                                  the eight buffer SRAMs, which drive nothing
SDC                  OpenROAD     each mode reads with no warning at both corners, and names only
                                  ports and leaf pins (211 pins in func and capture, 209 in shift)
===================  ===========  ==================================================================

The obstructions cover all of Metal1, Metal4 and Metal5, 99.995% of Metal2 and Metal3 and
83.650% of TopMetal1. What they leave free is each pin with a clearance of its layer's minimum
spacing. TopMetal2 carries nothing.

The database already makes ``VDD`` and ``VSS`` pins of the block, from the power grid stage's
TopMetal1 straps, so the views script only checks that they are.

Timing model against flat timing
--------------------------------

The models are written in the functional mode from the functional hand-off constraints, less
their driving cells, port delays and the exceptions given with ``-to``. We compared arcs of the
model with the same paths timed flat on the hand-off netlist and SPEF of the same corner. Both
sides are read with zero port delays and no uncertainty, and the model sits in a wrapper that
the ports drive directly. ``$(VIEWS_DIR)/check/arcs_CORNER.txt`` holds all 24 figures of each
corner and names the commit and database, and a selection follows (ns).

===================================  ======  ======  ======  ======
Arc, as the model defines it         Slow,   Slow,   Fast,   Fast,
                                     flat    model   flat    model
===================================  ======  ======  ======  ======
``rx1_char[0]`` setup to clk_sys     -0.795  -0.795  -0.383  -0.383
``rx1_char[0]`` hold to clk_sys      1.137   1.123   0.516   0.513
``s_axi_wdata[0]`` setup to clk_cfg  2.634   2.634   1.042   1.042
``link1_start`` latest output        3.410   3.399   1.358   1.355
``ds1_d`` latest output              3.375   3.374   1.371   1.371
``s_axi_rdata[0]`` latest output     2.712   2.711   1.146   1.146
``s_axi_awready`` earliest output    2.614   2.614   1.099   1.100
``clk_sys`` latest register          1.808   1.795   0.784   0.781
===================================  ======  ======  ======  ======

With the constraints' 5% derates on both sides, the model follows the flat timing within 14 ps
on every arc we compared. Its setup and hold arcs already hold the block's derates, while its
clock-to-output arcs are written without them and reach the flat figure only when the chip
applies the same derates. Timed without derates, the model's setup and hold times are 44 to 347
ps more than the flat ones, the largest on the AXI inputs. The clock latency row is compared
without derates.

In the functional mode the model has no arc on ``scan_clk``, which the mode does not use, on
``scan_en`` and ``test_mode``, which its case analysis holds, on the byte-address inputs
``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]``, which nothing reads, and on the constant
``s_axi_bresp`` and ``s_axi_rresp``.

Checks seen to fail
-------------------

Each check was run once on a bad input, mostly a spoiled copy of a view, and each failed with
its own message:

* abstract stage: the floorplan's database in place of the final one (no supply pins)
* LEF: the writer's own abstract, whose obstructions cover the pins; a pin deleted; a pin
  direction changed in the netlist; ``VDD`` deleted or made a signal; a supply strap on Metal5;
  a signal pin inside the outline or with two shapes; a pin without shape; the TopMetal1
  obstruction deleted; the macro renamed
* Liberty: the model without its commit in the comment; all ``clk_tx`` arcs moved to
  ``clk_sys``; ``clk_cfg`` not a clock
* netlists: an unknown cell; the plain netlist as the power-aware one; one ``VDD`` pin on ``VSS``
* SPEF: the unscaled file; a net renamed; the net of ``rx1_char[0]`` deleted
* SDC: the file as written, which names the slow library, read at the fast corner; the
  project's ``constraints/func.sdc``, which sources a file; a pin that is not in the netlist; a
  ``get_cells``
* GDS: an abstract of another height; a pin moved off its label; an extra pin; an SRAM's GDS
  as the block; an empty cell added
* arcs: a probe on ``scan_en``, which has no path; a model without a minimum clock tree path;
  a latency probe on ``scan_clk``, which the functional mode does not define
* ``flow/views.mk`` included before ``FLOW_DIR`` is set

Not checked
-----------

* No chip router has read the abstract, and no chip LVS has used the power-aware netlist. That
  netlist keeps cells with devices and no signal pin (decap), and this layout has none.
* The parasitics are not sign-off's own, as shown above.
* The test modes have no timing model. They are timed flat with the netlist, the SPEF and
  their own SDC.

Run 12
------

``make views`` ran again on the routed layout of run 12 (commit 8a7fb9a, with decap), in the
same clone after ``make signoff``, and every read-back passed. The power-aware netlist now
holds 114,175 instances, the decap cells among them, and the timing netlist 34,697. The model's
arcs against flat timing at the slow corner, derated as the constraints say, in ns
(``build/views/check/arcs_slow.txt``):

==================  =======  ==========  =======  =======
Port                Clock    Arc         Flat     Model
==================  =======  ==========  =======  =======
``rx1_char[0]``     clk_sys  setup       -0.794   -0.794
``rx1_char[0]``     clk_sys  hold        1.136    1.122
``s_axi_wdata[0]``  clk_cfg  setup       2.633    2.633
``link1_start``     clk_sys  late        3.417    3.406
``ds1_d``           clk_tx   late        3.378    3.378
``tc_out_tick``     clk_sys  late        2.738    2.725
``s_axi_rdata[0]``  clk_cfg  late        2.714    2.713
==================  =======  ==========  =======  =======

The largest difference is 14 ps, as on the layout of commit 8accbeb.

