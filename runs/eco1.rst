Functional ECO 1: receive credit bounded after a transmit reset (release 1.1)
============================================================================

Release 1.0 let a front-end that kept a link in Run after ``link{p}_disable`` rose in a
``clk_tx`` reset be granted more than 56 credits after reconnection (design review, W2). The FCT
count crossing of each transmitter is cleared once per hold, and requests that the slice made
after that clear were sent once the port was released, on top of the credit granted anew. From
release 1.1 a request made while ``clk_sys`` sees the transmit reset is not counted. The
interface specification gives the requests around a reset edge by edge for both releases
(section Receive credit across a transmit reset).

The change is one term on the crossing's increment in ``rsw_tx`` (``eco/rtl.patch``) and adds no
register, so the scan chains, their order file and the clock trees stay as released. Release
1.0's ``rtl/``, ``tb/``, ``tests/``, ``constraints/`` and ``flow/`` are unchanged. ``make
eco-tree`` applies the patches to a copy under ``build/eco1/src``, and the ECO starts from
release 1.0's final routed database. Run 13 was the ECO configuration's first whole sign-off, in
the working tree with ``--record``. Run 14 is the record: ``make eco-signoff`` on a fresh clone of
commit a786e31, which rebuilt release 1.0's layout, applied the ECO and ran the sign-off and
the project's checks. The figures below are run 14's.

Patch
-----

``eco/find_patch.py`` simulates release 1.0's routed netlist and the patched RTL's synthesis on
shared random vectors, with registers, inputs and SRAM outputs matched by name and ``scan_en`` and
``test_mode`` low. Of 19,101 points (register D pins, outputs and SRAM inputs), 64 differ: the
``source_count`` and ``source_gray`` D pins of the eight ``u_fct_count`` crossings. For each port
it found one release net whose replacement repairs its eight points, the slice's
``fct_request``, and took the replacing net's cone from the patched synthesis, cut at the
existing nets. Every point then matched on two fresh seeds::

    changed points: 64 of 19101
    substitutions: 8
      u_switch.u_slice[4].fct_request -> eco1_net_1 on 3 loads, repairs 8 points, 1 cells
    cells added: 8 sg13g2_and2_1
    pins reconnected: 24
    dead cells: 0

Each ``and2`` takes ``fct_request`` and the Q of the port's ``u_tx_reset_flag_sync.stage2``,
which holds the complement of the synchronized flag. The estimate is therefore 8 logic cells,
and the configuration's goal allows twice that.

Layout
------

``eco/eco1.tcl`` places each ``and2`` in the nearest run of decap and fill cells to its fan-in,
on the row's grid and clear of clock wires, and refills what is left. It moves no start cell,
reroutes only the nets whose pins changed, and times the paths through them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Run 14
   * - Cells added
     - 8 ``sg13g2_and2_1`` (sign-off's ``cells_added`` 8, goal at most 16)
   * - Cells removed, resized, moved
     - 0, 0, 0 (sign-off's frozen figures)
   * - Fill taken out, put back
     - 12 (7 ``decap_8``, 1 ``decap_4``, 4 ``fill_1``), 14 (1 ``decap_4``, 13 ``fill_1``); decap
       2,700 to 2,699 pF
   * - Nets routed again
     - 24 (the eight ``fct_request`` nets, the eight flag nets and the eight new nets), and 4
       neighbours that the router changed, none a clock net (sign-off's ``nets_rerouted`` 28)
   * - Router and antenna violations
     - 0 and 0
   * - Wire length, vias
     - 2,078,561 um (+859), 270,867 (+64)
   * - Repair
     - none needed, every path through the changed nets met with margin

.. image:: eco1.png

The routed layout of run 14 with the standard cells grey, the SRAMs green and only the ECO's
nets drawn (``make eco-picture``). A ring marks each new cell.

The new cells, from the ECO stage's report (``eco1_cells.rpt``), in um:

============  ===========  ========  ========  ============================================
Cell          Port         x         y         Fed by
============  ===========  ========  ========  ============================================
eco1_cell_1   4            690.240   207.900   ``u_switch.u_slice[4].fct_request``, port 4's flag
eco1_cell_2   6            1400.160  797.580   ``u_switch.u_slice[6].fct_request``, port 6's flag
eco1_cell_3   8            1488.960  453.600   ``u_switch.u_slice[8].fct_request``, port 8's flag
eco1_cell_4   1            447.360   298.620   ``u_switch.u_slice[1].fct_request``, port 1's flag
eco1_cell_5   3            560.160   464.940   ``u_switch.u_slice[3].fct_request``, port 3's flag
eco1_cell_6   5            1178.880  257.040   ``u_switch.u_slice[5].fct_request``, port 5's flag
eco1_cell_7   7            1371.360  264.600   ``u_switch.u_slice[7].fct_request``, port 7's flag
eco1_cell_8   2            409.440   370.440   ``u_switch.u_slice[2].fct_request``, port 2's flag
============  ===========  ========  ========  ============================================

Slack on the paths through the changed nets, before (the release's pins on those nets) and
after, from the ECO stage's extraction, in ns:

============  ==========  ==========  =========  =========
Scene         Setup was   Setup       Hold was   Hold
============  ==========  ==========  =========  =========
func slow     6.564       6.440       0.509      0.519
func fast     8.420       8.371       0.179      0.183
shift slow    36.564      36.440      0.509      0.519
shift fast    38.420      38.371      0.179      0.183
capture slow  6.564       6.440       0.509      0.519
capture fast  8.420       8.371       0.179      0.183
============  ==========  ==========  =========  =========

Sign-off
--------

Worst slack per mode from sign-off's timing, release 1.0 (run 12) and the ECO (run 14), in ns:

========  ======  =============  ==============  ===========  ============
Mode      Corner  Setup, 1.0     Setup, ECO      Hold, 1.0    Hold, ECO
========  ======  =============  ==============  ===========  ============
func      slow    1.852          1.852           0.327        0.327
func      fast    3.964          3.964           0.110        0.110
shift     slow    4.819          4.819           0.327        0.327
shift     fast    7.921          7.921           0.110        0.110
capture   slow    1.852          1.852           0.327        0.327
capture   fast    3.964          3.964           0.110        0.110
========  ======  =============  ==============  ===========  ============

The clock figures of every mode and corner equal release 1.0's to the picosecond, but the
``clk_cfg`` mean against ``clk_sys`` at the fast corner (+0.012 ns for +0.013) and the
``clk_cfg`` skew in shift (0.012 ns for 0.011). The mean ``clk_sys`` arrival moved by 0.2 ps, the
extracted coupling of clock wires beside the rerouted nets. DRC and LVS found nothing, the
static drop stayed at 0.17% on both rails, and power rose from 35.149 to 35.150 mW.

Run 14's last lines (``excerpts/signoff_run14.txt`` holds every check's line and notes)::

    PASS  frozen       5 of 5 items passed, 241 s
    PASS  drc          3 of 3 items passed, 1986 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  faults       1 of 1 items passed, 7 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS berbera_rsw_eco1: 32 passed; not applicable: rebuilt, levels
    clock_figures      PASS
    layout_check_routed PASS
    scan_flush         PASS
    clock_controllers  PASS
    four_state         PASS
    reset_ports        PASS
    core_latency       PASS
    PROJECT CHECKS PASS

Run 14 repeated run 13's figures exactly, but for the simulation time. Run 15, ``make signoff``
of release 1.0 on a fresh clone of the same commit, ended SIGNOFF PASS with 30 checks passed and
the seven project checks passing, with run 12's figures. First attempts at both were cloned
into a folder with no copy of the locked files beside it, so that sign-off's lock check had
nothing to compare (N/A). The ECO's was stopped in DRC, and release 1.0's ended SIGNOFF PASS with 29 checks passed.
Both were made again in a folder beside those files.

Tests
-----

The new reset cases (``eco/tests.patch``) and the credit test (``eco/tests_credit.patch``) pass on
the patched RTL, and the reset cases on the ECO's final netlist. On release 1.0 they fail, as
they must (``make eco-release-tests``, and tests/credit in ``build/eco1/base``)::

    RESET FAIL: case reset_w2_run_128, port 3 at most 63 credits after reconnection, 9 mismatches
    RESET FAIL: case reset_w2_run_1024, port 3 at most 112 credits after reconnection, 15 mismatches
    CHECK row made from edge 4 up to the end edge: 422 cases, 422 mismatches
    CHECK W2 link drop in the reset, 7 FCTs after the return: 45 cases, 21 mismatches
    CREDIT FAIL: 455 mismatches in 575 cases

The reset lines are the same on release 1.0's RTL and its final netlist, and tests/credit runs on
the RTL. The configuration's fault puts release 1.0's term back into the patched copy, and the
reset cases then fail.

Views
-----

``make eco-views`` in run 14's clone wrote release 1.1's hand-off set and compared it with
release 1.0's from the same clone (``eco/compare_views.py``)::

    berbera_rsw.lef                 4919 lines, equal
    berbera_rsw_func.sdc            1185 lines, equal, reference registers masked
    berbera_rsw_shift.sdc           1220 lines, equal, reference registers masked
    berbera_rsw_capture.sdc         1262 lines, equal, reference registers masked
    berbera_rsw_slow.lib             632 arcs, 632 in the ECO's, 138 moved by more than 0.5 ps
          13.1 ps  link1_credit_error from clk_sys (rising_edge, cell_rise)
           7.3 ps  link1_autostart from clk_sys (rising_edge, cell_fall)
    berbera_rsw_fast.lib             632 arcs, 632 in the ECO's, 32 moved by more than 0.5 ps
           4.0 ps  link1_credit_error from clk_sys (rising_edge, cell_rise)
    VIEWS MATCH: LEF and SDC equal, Liberty arcs within 20 ps

The SDC lines differ only in the ``-reference_pin`` of the port budgets, which the constraints
set to the register nearest the layout's mean clock arrival. The ECO moved the mean ``clk_sys``
arrival by 0.2 ps, and the choice went to a neighbour: ``u_acknowledge_sync.stage2`` for
``held_value[5]`` in ``g_port[2].u_tx.u_divider_crossing`` (func and capture), and
``g_output[0].char_out[4]`` for ``g_output[1].char_out[8]`` of the crossbar (shift).
``make eco-reference-arrivals`` times both registers in both layouts, one mode and corner a
session. They lie 0.06 ps apart in func and capture and 0.05 to 0.06 ps apart in shift, and each
moved by at most 0.1 ps between the layouts, so the budgets are the same.

The largest arc change, ``link1_credit_error``, comes from its output net, which runs beside
rerouted wires. In the layout tool's extraction its capacitance fell from 221 to 216 fF, and the
buffer driving it got 11 ps faster. The model's port arcs agree with flat routed timing of the ECO within 14 ps at the slow
corner and 3 ps at the fast one, as release 1.0's do.

What failed or went unchecked
-----------------------------

- A first configuration listed the 12 removed filler cells under ``frozen.except``. Sign-off's
  frozen check leaves fill and decap cells out of placement, and failed the list as names that
  match no change, so the configuration has no except.
- In a trial placement without clearance, the router put a 1 um jog on a ``clk_sys`` leaf net
  where it crossed a new cell. The stage now keeps new cells one site from clock wires and stops
  if any clock wire changes.
- The patch search rests on random simulation. The patched release netlist was proved equal to
  the patched RTL by the equivalence tool in a scratch run, and sign-off's ``equiv`` and ``rtl``
  passed on the ECO's final netlist.
- The new ``and2`` of port 3 (``eco1_cell_5``) sits at the centre of its two drivers, which lie
  far apart, and about 310 um from its loads. Its paths have more than 6 ns of setup slack.
- Late settling of a synchronizer, which moves the specification's edges by one, is not
  simulated. tests/credit runs on the RTL only, with the clocks phase-locked.
- The model has no clocks, so its transmit reset starts at the crossing's clear. In release
  1.0's mode it gives 64 credits for the 128-cycle case, where the RTL gives 63, and 112 for the
  1024-cycle case, as the RTL does.
- The 16-cycle control case passes on release 1.0 only because no request fell in those 16
  cycles at that phase of the granted credit. It shows no bound for short delays in release 1.0.
- While port 6 is still in Run after the reset, the reset bench checks only that the granted
  credit exceeds the far end's by a multiple of 8, not by how many requests were dropped.
  tests/credit counts them exactly at the transmitter.
