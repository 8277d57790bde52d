Sign-off of record (run 12)
===========================

Run 12 is ``make signoff`` on a fresh clone of commit 8a7fb9a, with an empty ``build/`` and the
thread count pinned to eight. It rebuilt every stage from synthesis to GDS, the routed hold ECO
and the decap fill included, ran the sign-off command and then the project's own checks on the
final layout and netlist. The flow took about 4 minutes, the sign-off command 30 (DRC alone 1805 s)
and the project's checks 3, 36 min 50 s in all. ``make views unit-picture layout-picture`` then
built the hand-off set and the pictures from the same database in 3 minutes.

Verdict
-------

The sign-off command's last lines and the project's check summary
(``excerpts/signoff_run12.txt`` holds every check's line and notes)::

    PASS  drc          3 of 3 items passed, 1805 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS berbera_rsw: 30 passed; not applicable: frozen, rebuilt, levels, faults
    clock_figures      PASS
    layout_check       PASS
    scan_flush         PASS
    clock_controllers  PASS
    four_state         PASS
    reset_ports        PASS
    core_latency       PASS
    PROJECT CHECKS PASS

The pending list holds only the project's row on the locked planned size, which no check reads.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Key
     - Result in run 12
   * - ``clock_figures``
     - every limit met in func, shift and capture at both corners. ``clk_sys`` 2.025 / 0.106 ns,
       ``clk_tx`` 2.386 / 0.247 ns, ``clk_cfg`` +0.092 ns against ``clk_sys`` (func, slow), D/S
       offset at most 1 ps
   * - ``layout_check``
     - floorplan, macros, halos, pins and scan passed on the placed and on the final layout. The
       16 chains traced as routed hold 147, 13 x 393, 345 and 344 flops and equal the chain file,
       and every signal wire lies on Metal2 to Metal5
   * - ``scan_flush``
     - 16 chains of 147 to 393 flops flushed in 497 shifts on the final netlist, every flop in its
       listed place
   * - ``clock_controllers``
     - two pulses one period apart in each of 8 capture windows on both controllers, none on the
       ``clk_cfg`` mux and none from the functional clocks in shift, on the final netlist
   * - ``four_state``
     - every control output known at all 1222 samples from 3 ``clk_cfg`` cycles after reset, on
       the final netlist
   * - ``reset_ports``
     - 1011, 1008 and 1005 edge samples held in the ``clk_cfg``, ``clk_sys`` and ``clk_tx``
       resets on the final netlist
   * - ``core_latency``
     - 9 cycles from an idle slice, 10 behind an end marker or for a path header, one character
       every 2 cycles

The runner fails on a bad input too: with a row for ``core_latency`` added to
``signoff/pending`` it reported ``FAIL (stale row in signoff/pending)``, and with an unknown key
``FAIL``, each with exit status 1. The layout check was seen failing on a chain file with two
flops swapped and on a signal layer range narrowed to Metal2 to Metal4.

Against runs 8 to 11
--------------------

Run 8 was built by the flow of commit 4a5d09a and signed off as run 9 at commit 6db2e54.
Run 10 is ``make signoff`` on a fresh clone of commit 8accbeb, whose flow inputs equal run 8's.
Run 11 is the decap layout built in the working folder at commit 47ebdc4 and signed off with
``--record``.

==================================  ===========  ===========  ===========  ===========
Figure (sign-off)                   Runs 8 / 9   Run 10       Run 11       Run 12
==================================  ===========  ===========  ===========  ===========
Verdict                             PASS (9)     PASS         PASS         PASS
Checks passed                       29           29           29           30
Synthesized cells                   28,056       28,056       28,056       28,056
Placed cells, fill aside            34,687       34,687       34,687       34,687
Decap cells                         0            0            79,478       79,478
Setup slack, ns                     1.852        1.852        1.852        1.852
Hold slack, ns                      0.110        0.110        0.110        0.110
Wire length, um                     2,077,702    2,077,702    2,077,702    2,077,702
Vias                                not kept     270,803      270,803      270,803
Router and DRC markers              0 and 0      0 and 0      0 and 0      0 and 0
Power, mW                           35.08        35.08        35.15        35.15
Static IR drop                      0.07%        0.07%        0.17%        0.17%
Mutants caught, all / control       28 / 16      28 / 16      30 / 19      30 / 19
Coverage, lines / branches          99.8 / 99.2  99.8 / 99.2  99.8 / 99.7  99.8 / 99.7
==================================  ===========  ===========  ===========  ===========

Run 10 repeated run 8 exactly: every figure in ``signoff.csv`` came out equal, and so did the
layout's cells, wires and vias. Run 12 repeated run 11 in every figure of the report but the
simulation time. The flow is therefore repeatable from a commit. Its stages are keyed by the
content of their inputs, every tool runs on eight threads, and the placer and router have no
free seed.

Run 12 differs from run 8 only by the decap cells, which the fill stage adds after the routed
hold ECO, so cells, slack, wires and markers are unchanged. Power rose by their leakage
(0.0094 to 0.0696 mW of leakage). Run 12 passed one check more than the others: run 10 could not
compare the lock from its folder, and runs 9 and 11 judged no record. The mutant and coverage figures follow the testbench of commit 65bee77.

The static drop rose from 0.07% (0.86 mV) to 0.17% (2.07 mV). The mean drop over the cells
changed little (0.170 to 0.178 mV), and the cells that now read more than 1 mV (63 of them) lie
in one row at y = 453 um near x = 390 um, beside the first branch buffer of the ``clk_sys``
tree, and at (1364, 409) um. The analysis meshes the cells' Metal1 supply shapes, of which the
decap cells add many (656,532 resistors against 272,829), and we did not trace why the drop
there went up. It stays far inside the limit of 3%.

Not checked by this run: the kit's metal density rules (``density.rst``), the insides of the
three SRAM macros, and anything outside the sign-off command and the seven project checks.
