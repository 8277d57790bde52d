Decap in the fill stage
=======================

Up to run 9 the fill stage placed only fill cells, after a note in the flow's settings that the
kit's decap cells break Metal1 spacing (rule M1.b, 0.18 um). Nothing in the runs had shown that
error, so we tried it on the routed layout of a clean clone of commit 8accbeb, which repeats run 8.

Cause
-----

The router works on Metal2 to Metal5. Its only Metal1 is the landing of each Via1 on a cell pin:
the final layout holds 123,822 such landings and no other Metal1 shape on a signal net (counted
by walking every signal wire in the database). A decap cell's Metal1 is its two supply plates,
drawn from its own rails. Placed after routing, a decap cell therefore meets only the Metal1 of
its neighbours, as any cell does, and the cells are drawn to abut.

Trials
------

We placed decap cells after the routed hold ECO in two ways, streamed each layout to GDS with the
SRAMs' own layouts, and ran the kit's Metal1 rule table (``run_drc.py --table=metal1``) on it.

=========================================  ===========  ==========  ==========  ==============
Fill                                       decap_8      decap_4     fill cells  Metal1 markers
=========================================  ===========  ==========  ==========  ==============
decap and fill cells in one list           1,588        6,238       76,974      0
decap first, ``fill_1`` for the rest       72,556       6,922       23,162      0
=========================================  ===========  ==========  ==========  ==============

With both in one list the filler prefers the wider ``fill_8`` to ``decap_8``, so the fill stage
now gives only ``sg13g2_decap_8``, ``sg13g2_decap_4`` and ``sg13g2_fill_1``, and every gap of
four sites or more takes decap. The hold ECO runs before fill, so its buffers still find room.

Capacitance
-----------

An ngspice AC analysis of each cell's netlist from the kit, at 1.2 V with the typical
low-voltage MOS models, gives 35.5 fF for ``sg13g2_decap_8`` and 17.9 fF for
``sg13g2_decap_4``. The fill stage writes the count and total to ``reports/fill_decap.rpt``:
2,700 pF on the layout of commit 0ec2427. The workload draws about 0.29 nC per 10 ns cycle
(35 mW at 1.2 V), and the decap gives up about one cycle's charge for a droop of 10%
(0.32 nC at 0.12 V). Their leakage is
about 60 uW at the typical corner.

Sign-off
--------

The layout built by commit 0ec2427's flow, with the decap in place, passed sign-off's decks
(``signoff run ... --only drc,lvs -j 4``)::

    PASS  lvs          12 of 12 items passed, 871 s
    PASS  drc          3 of 3 items passed, 1481 s
            note: density was not checked

LVS took 871 s against 570 s without decap, and DRC 1481 s on four threads against 1264 s on
eight. Metal density is still not checked, and the layout has no metal fill.
