Releases
========

Berbera-RSW has seven releases, each signed off by a run of record: release 1.0 at 100 MHz
(run 12), release 1.1, its functional ECO (run 14), release 1.2, the 125 MHz grade (run 32),
release 1.3, the 100 MHz block with clock gates (run 37), release 1.4, release 1.3's block in
a smaller outline with spare and revision cells (run 49), release 1.5, release 1.4 with its
first metal-only ECO (run 52), and release 1.6, the deep-buffer derivative (run 65). The
README gives the main figures of releases 1.4 to 1.6, and the section below those of 1.0 to 1.5. This record keeps each release's full figures, its clock figures per mode and corner,
the 125 MHz grade's trial, the open items in full and the make targets of each release.

.. image:: floorplan.png

The routed layout with its standard cells coloured by unit and the routing hidden
(``make unit-picture``, run 12). Characters enter at the port pins on the south edge, pass through
the slices (cyan) and their SRAM buffers in the four strips, are switched by the crossbar (red)
in the middle channel and leave through the transmitters (yellow). Six transmitters lie in the
south band, and those of ports 3 and 6 lie in the channels between the strips. ``layout.png``
is the routed view of the latest release, 1.6.

Main figures of releases 1.0 to 1.5
-----------------------------------

The README's table of release 1.5's time, kept here as it stood. Each column names the run that
measured its figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.0, run 12
     - 1.1, run 14
     - 1.2, run 32
     - 1.3, run 37
     - 1.4, run 49
     - 1.5, run 52
   * - Clock periods, ``clk_sys`` / ``clk_tx`` / ``clk_cfg``
     - 10 / 10 / 20 ns, 8 / 8 / 16 ns in 1.2
     - 10 / 10 / 20 ns
     - 10 / 10 / 20 ns
     - 8 / 8 / 16 ns
     - 10 / 10 / 20 ns
     - 10 / 10 / 20 ns
     - 10 / 10 / 20 ns
   * - Setup slack, slow corner
     - >= 0 ns, >= +0.55 ns in 1.5
     - +1.852 ns (func, capture), +4.819 ns (shift)
     - +1.852 ns (func, capture), +4.819 ns (shift)
     - +0.089 ns (func, capture), +3.483 ns (shift)
     - +1.475 ns (func, capture), +3.766 ns (shift)
     - +0.594 ns (func, capture)
     - +0.594 ns (func, capture)
   * - Hold slack, every mode and corner
     - >= 0 ns, >= +0.07 ns in 1.5
     - +0.110 ns (fast corner)
     - +0.110 ns (fast corner)
     - +0.069 ns (capture, fast corner)
     - +0.112 ns (fast corner)
     - +0.075 ns (fast corner)
     - +0.075 ns (fast corner)
   * - ``clk_sys`` insertion / skew, func, slow
     - 3.0 / 0.6 ns
     - 2.025 / 0.106 ns
     - 2.025 / 0.106 ns
     - 2.239 / 0.545 ns (every sink)
     - 2.081 / 0.199 ns (every sink)
     - 2.364 / 0.349 ns (every sink)
     - 2.364 / 0.348 ns (every sink)
   * - ``clk_tx`` insertion / skew, func, slow
     - 2.7 / 0.5 ns
     - 2.386 / 0.247 ns
     - 2.386 / 0.247 ns
     - 2.175 / 0.039 ns
     - 2.386 / 0.073 ns
     - 2.028 / 0.031 ns
     - 2.028 / 0.031 ns
   * - ``clk_cfg`` mean against ``clk_sys``, slow / fast
     - 0.3 ns
     - +0.092 / +0.013 ns
     - +0.092 / +0.012 ns
     - -0.032 / -0.016 ns
     - +0.032 / +0.027 ns
     - +0.008 / +0.022 ns
     - +0.007 / +0.022 ns
   * - D/S launch offset of one port
     - 100 ps
     - 1 ps at most
     - 1 ps at most
     - under 1 ps
     - 2 ps at most
     - 5 ps at most
     - 5 ps at most
   * - Header to first character in a transmit FIFO
     - 12 cycles
     - 9 (idle slice), 10 (behind an end marker)
     - 9, 10
     - 9, 10
     - 9, 10
     - 9, 10
     - 9, 10
   * - Output load in the sustained workload
     - >= 95%
     - 100%
     - 100%
     - 100%
     - 100%
     - 100%
     - 100%
   * - Power in the workload
     - none, at most 26.0 mW in 1.3 and 22.4 mW in 1.4 and 1.5
     - 35.1 mW
     - 35.15 mW
     - 47.4 mW at 125 MHz
     - **21.94 mW**
     - **22.28 mW**
     - **22.29 mW**
   * - Static IR drop per rail
     - 3%
     - 0.17%
     - 0.17%
     - 0.30% (VDD), 0.07% (VSS)
     - 0.082% (VDD), 0.036% (VSS)
     - 0.107% (VDD), 0.057% (VSS)
     - 0.107% (VDD), 0.057% (VSS)
   * - Die area
     - 2,540,000 to 2,580,000 um2, release 1.0's in 1.2 and 1.3, 1,975,000 to 2,035,000 um2 in 1.4, release 1.4's in 1.5
     - 2,561,829 um2
     - 2,561,829 um2
     - 2,561,829 um2
     - 2,561,829 um2
     - **2,006,946 um2**
     - **2,006,946 um2**, release 1.4's
   * - Utilization
     - 52% at the floorplan, set for 1.0, 64 to 66% in 1.4
     - 51.97% at the floorplan, 54.5% routed
     - not recorded
     - 53.0% after detailed placement, 55.0% routed
     - 54% routed
     - 65.10% at the floorplan, 69.6% routed
     - as 1.4, 69.6% routed
   * - Synthesized cells
     - 31,000 instances planned, at most 46,500 by the size check
     - 28,056
     - not recorded
     - 28,098
     - 23,075
     - 23,073, and 480 spare cells
     - 23,091, and 480 spare cells, 8 of them used
   * - Scan chains
     - 16, <= 400 flops, one domain each
     - 16, at most 393 flops
     - as 1.0
     - 16, 147 to 394 flops
     - 16, 147 to 393 flops
     - 16, 147 to 393 flops (372 until release 1.6's record, in error)
     - as 1.4
   * - Mutants caught
     - 26 of 30, 14 of 20 control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 29 of 30, 17 of 20 [1]
     - 29 of 30, 17 of 20 [1]
     - 29 of 30, 19 of 20 [1]
   * - Coverage, lines / branches
     - 90%
     - 99.8% / 99.7%
     - 99.8% / 99.7%
     - 99.8% / 99.7%
     - 99.8% / 99.7%
     - 99.8% / 99.7%
     - 99.8% / 99.7%
   * - DRC, LVS, antennas, router markers
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - Cells added / removed / moved by the ECO
     - at most 16 / 0 / 0 in 1.1, 0 / 0 / 0 in 1.5
     - -
     - 8 / 0 / 0
     - -
     - -
     - -
     - 0 / 0 / 0
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

The ``clk_sys`` skew of releases 1.0 and 1.1 is taken over the registers (over every sink on
release 1.0's layout it is 0.293 ns at the slow corner). Release 1.2's counts the buffer SRAMs'
clock pins too, which lead on purpose, and over the registers alone it is 0.114 ns.
Release 1.3's counts every sink, gated flops and SRAM clock pins included, at sign-off's RC
corners, and its power goal is 26.0 mW against release 1.1's 35.15 mW. Release 1.4's figures
are taken the same way, its power goal is release 1.3's 21.94 mW plus 2%, and its own die
range is locked. Release 1.5 keeps release 1.4's power goal and die, and its own goals bound
the slacks and the cells added, removed and moved. Runs 37 and 49 counted 17 of 20: two of
the four survivors (mutants 99 and 109) were caught by project tests and two are argued
equivalent (``lp_mutants.rst``, ``compact_release.rst``). The bench of commit 2ea1362
checks the link pins of every port and the timer expiry on every output, and sign-off's function
checks of releases 1.3 and 1.4 then catch 19 of 20, as release 1.5's do; mutants 3 and 107
remain. Sign-off does not judge metal density. Every other figure, the clock figures of each
mode and corner and the source of each figure are in this record.

Status
------

Release 1.6, the deep-buffer derivative, is release 1.5's function with a 4096x16 receive buffer
in each port, read in two cycles, so that a whole packet of up to 4,089 characters is taken from
its link, in a die of 5,014,149 um2 (54.98% at the floorplan). It is not a drop-in replacement:
its outline, pins, LEF and clock figures are its own, and ``ID`` reads 0x5253_5710. It is signed
off by run 65, ``make deep-signoff`` on a fresh clone of commit 9609889, eight threads, which
built the release from its synthesis to GDS and its hand-off views, ran the sign-off with
``signoff/berbera_rsw_deep.toml`` to **SIGNOFF PASS** with 30 checks passed and every goal met
(power 24.24 mW against 26.0, die area, output load), and then its thirteen project checks (all
passed). Its budget, first clock tree, closure and figures are in ``deep_release.rst``.

Release 1.5 is release 1.4 with metal-only ECO 1: every character lost in Run for want of room
is counted in ``PORT_DROPPED(p)``, and ``ID`` reads 0x5253_5702. One spare mux per port and two
moved revision wires make it on release 1.4's final database, with no cell added, removed or
moved; eight masks (Metal2 to Metal5, Via1 to Via4) differ from release 1.4's. It is signed off
by run 52, ``make compact-eco-signoff`` on a fresh clone, which built release 1.4's layout, the
patched synthesis, the ECO, GDS and views, ran the sign-off with
``signoff/berbera_rsw_compact_eco1.toml`` to **SIGNOFF PASS** with ``frozen`` passing and its
goals met, and then passed its twelve project checks. Its patch, masks and figures are in
``compact_eco1.rst``.

Release 1.4, the compact derivative, is release 1.3's block in a die of 2,006,946 um2 for a chip
with less room, with 480 spare cells and eight revision cells for metal-only ECOs. It is not a
drop-in replacement: its outline, pins, LEF and clock arrivals are its own. It is signed off by
run 49, ``make compact-signoff`` on a fresh clone of commit 8f8e4ba, eight threads, which built the
release from its synthesis to GDS and its hand-off views, ran the sign-off with
``signoff/berbera_rsw_compact.toml`` to **SIGNOFF PASS** with its goals met (die area, output
load, power at 22.28 mW against 22.4) and then passed all eleven of its project checks. Its
budget, floorplan trials, closure and figures are in ``compact_release.rst``.

Release 1.3, the low-power release at 100 MHz, is release 1.1's function with 320 register banks
of ``clk_sys`` behind clock gates, a drop-in replacement for release 1.1 in release 1.0's
outline, pins and macro places. It is signed off by run 37, ``make lp-signoff`` on a fresh clone of
commit 880be57, eight threads, which built the release from its synthesis to GDS and its hand-off
views, ran the sign-off with ``signoff/berbera_rsw_lp.toml`` to **SIGNOFF PASS** with its power
goal met (21.94 mW, at most 26.0) and then passed all ten of its project checks
(``lp_release.rst``).

Release 1.2, the 125 MHz grade, is the other current release: release 1.1's function with ``clk_sys``
and ``clk_tx`` at 8 ns, as a drop-in replacement with release 1.0's outline, pins and macro places.
It is signed off by run 32, ``make grade-signoff`` on a fresh clone of commit afa1504, eight
threads, which built the grade from its synthesis to GDS and its hand-off views, ran the sign-off
with ``signoff/berbera_rsw_125.toml`` to **SIGNOFF PASS** (32 checks passed, frozen and levels not
applicable) and then passed all eight of the grade's project checks (``grade125_closure.rst``).
Release 1.2 is marked on that commit.

Releases 1.1 and 1.0 stay as they were released: their synthesized netlists are byte for byte
those of their commits (``make release-netlists``), and after every flow change of the grade's
closure release 1.0's final DEF rebuilt byte for byte run 12's, so runs 23 and 24 (``make signoff``
and ``make eco-signoff`` on a fresh clone, SIGNOFF PASS with 30 and 32 checks) still stand for
them. Release 1.1 is signed off by run 14 and release 1.0 by run 12.

Release 1.3: low power at 100 MHz
---------------------------------

The release is built by the release's flow scripts with ``flow/grade_lp.tcl`` in ``build/lp``,
from the ECO's copy of the RTL with the package ``rtl/rsw_grade_lp.sv``, which turns the gates on
(``lp_release.rst``). Its figures, from run 37, which repeated run 36's:

==============================================  =====================================
Figure                                          Value
==============================================  =====================================
Power in the workload, typical corner           21.94 mW (goal at most 26.0 mW)
Setup slack, slow corner                        +1.475 ns (func, capture), +3.766 (shift)
Hold slack, fast corner                         +0.112 ns
Static drop, VDD and VSS                        0.082% and 0.036%
Synthesized cells                               23,075
Utilization                                     53.96% routed
Scan chains                                     16, 147 to 393 flops, one domain each
Clock gates                                     474 (320 in the RTL, 154 layout copies)
Mutants caught, all and control                 29 of 30, 17 of 20
Coverage, lines and branches                    99.8%, 99.7%
==============================================  =====================================

Clock figures of run 36's layout, the project's own at sign-off's RC corners
(``make clock-figures`` with the release's settings), latest arrival and skew over every sink in
ns, registers alone in parentheses:

========  ======  ========================  ===============  ===============
Mode      Corner  ``clk_sys``               ``clk_tx``       ``clk_cfg``
========  ======  ========================  ===============  ===============
func      slow    2.081 / 0.199 (0.186)     2.386 / 0.073    2.018 / 0.015
func      fast    0.879 / 0.077 (0.073)     1.002 / 0.031    0.870 / 0.008
shift     slow    2.063 / 0.199 (0.186)     2.209 / 0.073    2.364 / 0.015
shift     fast    0.854 / 0.077 (0.073)     0.903 / 0.031    1.005 / 0.008
capture   slow    2.081 / 0.199 (0.186)     2.386 / 0.073    2.364 / 0.015
capture   fast    0.879 / 0.077 (0.073)     1.002 / 0.031    1.005 / 0.008
========  ======  ========================  ===============  ===============

In shift every tree runs on ``scan_clk``, and in capture the ``clk_cfg`` tree does. ``clk_cfg``
arrives +0.032 ns (slow) and +0.027 ns (fast) from ``clk_sys``'s mean in func, and the D and S
flops of one port launch within 2 ps of each other. The port registers' mean arrival against
release 1.1's is in the integration notes, section Release 1.3.

Release 1.2: the 125 MHz grade
------------------------------

The grade is built by the release's flow scripts with ``flow/grade_125.tcl`` in ``build/grade125``,
from a copy of the tree with release 1.1's patches (``build/grade125/src``) and the grade package
``rtl/rsw_grade_125.sv``, which its design description ``design_125.json`` selects. Its link rates
are 125/d Mbit/s (2.02 to 125 Mbit/s, no 100 Mbit/s setting), which departs from the
requirements, and ``TIMER_LIMIT`` keeps its time with a unit of 160 ns (integration notes, section
Release 1.2). Its closure (``grade125_closure.rst``) changed the flow in four places, all
behind the grade's settings:

- the transmitter columns hold the transmitters for global placement only, so the clock tree's
  buffers can stand beside their registers (the registers' ``clk_sys`` spread fell from 0.18 to
  0.11 ns routed);
- each buffer SRAM's clock pin gets a branch buffer of its own high in the ``clk_sys`` tree, aimed
  at a lead of 0.5 ns over its read registers, instead of moving onto the trunk;
- the routed ECO stage repairs setup as well as hold and sizes the branch buffers again on
  extracted wires, keeping 0.05 ns inside the 0.6 ns skew cap;
- every stage times sign-off's RC corners (capacitance times 1.12 at the slow corner, 0.88 at
  the fast one).

Figures of release 1.2, from run 32, the sign-off of record (``excerpts/signoff_run32.txt``).
The source column names the check or stage of run 32 that gave each figure. Run 31 (working tree,
commit 40bdc47, ``--record``) signed off the same layout, run 30, with the same figures, and run 32
rebuilt it byte for byte (final DEF).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Setup slack, every mode, slow corner
     - >= 0 ns
     - +0.089 ns (func and capture, a buffer read), +3.483 ns (shift)
     - sign-off
   * - Buffer reads at 8 ns, single cycle
     - >= 0 ns, aim 0.1 ns
     - +0.089 to +0.172 ns, leads 0.46 to 0.52 ns
     - sign-off; the flow's routed report of run 30 for the leads
   * - Hold slack, every mode and corner
     - >= 0 ns
     - +0.069 ns (capture, fast corner, ``scan_out[15]``)
     - sign-off
   * - ``clk_sys`` insertion / skew over every sink
     - 3.0 / 0.6 ns
     - 2.239 / 0.545 ns (func, slow)
     - clock figures
   * - ``clk_tx`` insertion / skew
     - 2.7 / 0.5 ns
     - 2.175 / 0.039 ns (func, slow)
     - clock figures
   * - ``clk_cfg`` mean arrival against ``clk_sys``
     - 0.3 ns
     - -0.032 ns (slow), -0.016 ns (fast)
     - clock figures
   * - D/S launch offset of one port
     - 100 ps
     - under 1 ps on every port, mode and corner
     - clock figures
   * - Header to first character in a transmit FIFO
     - 12 cycles (96 ns)
     - 9 (idle slice), 10 (behind an end marker)
     - core latency test
   * - Output load in the sustained workload
     - >= 95%
     - 100%
     - sign-off (workload run at 8 ns)
   * - Clock controllers in capture at 8 ns
     - exactly two pulses, none in shift
     - two pulses 8 ns apart, none in shift, none on ``clk_cfg``
     - controller simulation of the final netlist
   * - Outline, rows, pins, macro places
     - release 1.0's
     - equal to release 1.0's final layout
     - project check
   * - Die area
     - release 1.0's (goal)
     - 2,561,829 um2
     - sign-off
   * - Utilization
     -
     - 53.0% after detailed placement, 55.0% routed
     - layout check and sign-off
   * - Static IR drop per rail
     - 3%
     - 0.30% (VDD), 0.07% (VSS)
     - sign-off
   * - Power
     -
     - 47.4 mW in the workload at 125 MHz
     - sign-off
   * - Scan chains
     - 16, <= 400 flops, one domain each
     - 16, 147 to 394 flops, flushed on the final netlist
     - scan flush
   * - Reset ports, credit after a transmit reset
     - as release 1.1
     - pass, with release 1.1's cases, at 8 ns
     - reset test on the final netlist
   * - Mutants caught
     - 26 of 30, 14 of 20 control
     - 30 of 30, 19 of 20
     - sign-off
   * - Coverage
     - 90% lines and branches
     - 99.8% lines, 99.7% branches
     - sign-off
   * - DRC, LVS, antennas, router markers
     - none
     - none (density not judged)
     - sign-off
   * - LEF against release 1.1's
     - equal
     - equal but 1,018 antenna figures on 183 pins
     - ``scripts/compare_views.py`` as ``make grade-views-compare`` runs it, on run 30's views

Clock figures per mode, insertion including the controller / skew over every sink in ns (run 32,
routed, at sign-off's RC corners, the project check ``clock_figures``). In shift every tree is
driven by ``scan_clk``, and in capture the ``clk_cfg`` tree is. The last column gives the
``clk_cfg`` tree and, in the functional mode, its mean arrival against ``clk_sys``.

=======  ======  ==========================  =========================  =====================
Mode     Corner  ``clk_sys``, cap 3.0 / 0.6  ``clk_tx``, cap 2.7 / 0.5  ``clk_cfg``
=======  ======  ==========================  =========================  =====================
func     slow    2.239 / 0.545               2.175 / 0.039              2.162 / 0.010, -0.032
func     fast    0.959 / 0.271               0.898 / 0.019              0.922 / 0.009, -0.016
shift    slow    2.497 / 0.545               2.290 / 0.039              2.817 / 0.010
shift    fast    1.032 / 0.271               0.928 / 0.019              1.184 / 0.009
capture  slow    2.239 / 0.545               2.175 / 0.039              2.817 / 0.010
capture  fast    0.959 / 0.271               0.898 / 0.019              1.184 / 0.009
=======  ======  ==========================  =========================  =====================

The ``clk_sys`` skew counts the buffer SRAMs' clock pins, which lead on purpose; over the registers
alone it is 0.114 ns at the slow corner and 0.054 ns at the fast one.

Closed in this release: the grade's routed closure with the single-cycle buffer read (design
review, G1 and G2), its whole sign-off from a clean checkout with its project checks, its
hand-off views, committed in ``views/berbera_rsw_125/`` and compared with release 1.1's, and its
records. Open: see Open items and weaknesses below.

125 MHz grade trial (history)
-----------------------------

This section is the trial's status as it stood at commit c95dc52, before release 1.2, whose
figures and open items above replace it.

The 125 MHz grade was in trial and not released. It is release 1.1's function with ``clk_sys`` and
``clk_tx`` at 8 ns and ``clk_cfg`` at 16 ns, as a drop-in replacement with release 1.0's outline,
pins and macro places, and link rates of 125/d Mbit/s (2.02 to 125, no 100 Mbit/s setting; see
the integration notes). Its figures come from the grade package ``rtl/rsw_grade_125.sv``, which
its design description ``design_125.json`` selects on a patched copy of the tree
(``build/grade125/src``). Its layout runs the release's flow scripts with ``flow/grade_125.tcl``
in ``build/grade125``, and ``signoff/berbera_rsw_125.toml`` includes the grade's locked limits.

The trial went through the first clock tree (``grade125_trial.rst``, runs 16 to 22):

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Source
   * - Function checks (lock, design, bench, coverage, mutants, faults)
     - all pass: 12 bench runs, 99.8% lines, 99.7% branches, mutants 30 of 30 and 19 of 20,
       start-period fault caught
     - sign-off, ``make grade-function``
   * - Outline, rows, pins, macro places
     - equal to release 1.0's floorplan
     - ``make grade-floorplan-check``
   * - Release 1.0 and 1.1 synthesis
     - byte for byte those of commits 8a7fb9a and a786e31
     - ``make release-netlists``
   * - Grade RTL with the 100 MHz package
     - equal to release 1.1's routed netlist
     - ``make grade-equivalence-100``
   * - Worst setup at the clock tree, slow corner
     - +0.003 ns func and capture (a buffer read), +2.028 ns shift
     - run 22, ``make grade-report``
   * - Buffer clocks' lead over their read registers
     - 0.33 to 0.45 ns
     - run 22
   * - ``clk_sys`` insertion / skew over every sink
     - 2.082 / 0.550 ns (cap 3.0 / 0.6)
     - run 22
   * - ``clk_tx`` insertion / skew
     - 2.499 / 0.187 ns (cap 2.7 / 0.5)
     - run 22
   * - Worst hold, fast corner
     - +0.031 ns (receiver inputs)
     - run 22
   * - Transmitters
     - each in its port's column of the south band
     - run 22, placement
   * - Detailed routing (beyond the trial)
     - no marker, setup -0.008 ns, hold -0.025 ns
     - run 22

The buffer reads kept their single-cycle timing with early buffer clocks (design review, G1
and G2). Open for the grade at that commit: its routed closure, whole sign-off and release, the
margins at the clock tree (3 ps on the worst read, 50 ps under the skew cap), its hand-off views,
power and static drop, its project checks, and gate-level simulation at 125 MHz, all closed by
release 1.2.

Release 1.1
-----------

The ECO is a patch set in ``eco/`` that ``make eco-tree`` applies to a copy under ``build/eco1``, so
release 1.0's RTL, testbench, tests, constraints and flow scripts stay as released. An FCT
request made while ``clk_sys`` sees a ``clk_tx`` reset is no longer counted (interface
specification, section Receive credit across a transmit reset). The layout change is 8 ``and2``
cells placed in decap space beside their fan-in, 24 nets routed again, no start cell moved and
the clock trees untouched (``eco1.png`` marks the cells on run 14's layout).

For integration, the ports, pins, outline and LEF are release 1.0's. The SDC of each mode is
release 1.0's but for the register that the port budgets take as the mean clock arrival, which
moved to a neighbour whose arrival is within 0.1 ps. Liberty arcs moved by up to 13 ps
at the slow corner (``link1_credit_error``), from the extracted coupling of rerouted wires. ``make
eco-views`` writes the hand-off set of release 1.1 under ``build/eco1/views`` and compares it with
release 1.0's (``eco1.rst``, section Views).

The source column names the check or stage of run 14 that gave the figure.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Setup slack, every mode, slow corner
     - >= 0 ns
     - +1.852 ns (func and capture), +4.819 ns (shift)
     - sign-off
   * - Hold slack, every mode and corner
     - >= 0 ns
     - +0.110 ns (fast corner)
     - sign-off
   * - ``clk_sys`` insertion / skew, controller included
     - 3.0 / 0.6 ns
     - 2.025 / 0.106 ns (func, slow)
     - clock figures
   * - ``clk_tx`` insertion / skew, controller included
     - 2.7 / 0.5 ns
     - 2.386 / 0.247 ns (func, slow)
     - clock figures
   * - ``clk_cfg`` mean arrival against ``clk_sys``
     - 0.3 ns
     - +0.092 ns (slow), +0.012 ns (fast)
     - clock figures
   * - D/S launch offset of one port
     - 100 ps
     - 1 ps at most
     - clock figures
   * - Credit held by the far end after reconnection
     - 56
     - 56 at most, with Run kept 16, 128 and 1024 cycles
     - reset test, final netlist
   * - FCT requests across a ``clk_tx`` reset
     - as the interface specification's table
     - 575 cases at 3 phases
     - credit test (RTL)
   * - Header to first character in a transmit FIFO
     - 12 cycles
     - 9 (idle slice), 10 (behind an end marker)
     - core latency test
   * - Output load in the sustained workload
     - >= 95%
     - 100%
     - sign-off (workload run)
   * - Static IR drop per rail
     - 3%
     - 0.17%
     - sign-off
   * - Outline (die area)
     - 2,540,000 to 2,580,000 um2
     - 2,561,829 um2, as release 1.0
     - sign-off
   * - ECO cells added / removed / moved
     - 16 / 0 / 0 (goals)
     - 8 / 0 / 0
     - sign-off (frozen)
   * - Scan chains
     - 16, <= 400 flops, one domain each
     - as release 1.0, traced as routed
     - layout check, scan flush
   * - Clock controllers in capture
     - exactly two pulses, none in shift
     - two pulses, none in shift
     - controller simulation
   * - Mutants caught
     - 26 of 30, 14 of 20 control
     - 30 of 30, 19 of 20
     - sign-off
   * - Coverage
     - 90% lines and branches
     - 99.8% lines, 99.7% branches
     - sign-off
   * - DRC, LVS, antennas, router markers
     - none
     - none (density not judged)
     - sign-off
   * - Power
     -
     - 35.15 mW in the workload (release 1.0: 35.15)
     - sign-off

The clock figures of release 1.1 equal release 1.0's in every mode and corner to the
picosecond, but the two ``clk_cfg`` figures noted in ``eco1.rst``.

Release 1.0
-----------

Release 1.0 is commit 8a7fb9a, signed off by run 12, the sign-off of record: ``make signoff`` on a
fresh clone, eight threads, which rebuilt every stage to GDS and ended **SIGNOFF PASS** (30
checks passed) with all seven of the project's own checks passing (``signoff_record.rst``).
``make views`` builds its hand-off set from that run's routed layout: GDS, LEF, the timing and
power-aware netlists, max and min RC SPEF, functional Liberty models at the slow and fast
corners, one SDC per mode and the scan chain order file (integration notes, section Hand-off
views).

Closed in this release: the whole sign-off from a clean checkout with the project's own checks
on the final layout and netlist, the outline goal, decap in the fill stage, the full-strength
reset test, tests for every surviving mutant, the unit picture, the tester's reset rules and
the hand-off views. Since the release, commit 61acad9 gives the edges at which a ``clk_tx`` reset
refuses FCTs in the interface specification, and the reset test judges them from the second
``clk_sys`` edge (design review, W1). It changes no RTL, constraint or flow file.

Release 1.0's figures, from run 12. The source column names the check or stage of run 12 that
gave the figure. The RTL is frozen from commit f0710f4.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Setup slack, every mode, slow corner
     - >= 0 ns
     - +1.852 ns (func and capture), +4.819 ns (shift)
     - sign-off
   * - Hold slack, every mode and corner
     - >= 0 ns
     - +0.110 ns (fast corner)
     - sign-off
   * - ``clk_sys`` insertion / skew, controller included
     - 3.0 / 0.6 ns
     - 2.025 / 0.106 ns (func, slow)
     - clock figures
   * - ``clk_tx`` insertion / skew, controller included
     - 2.7 / 0.5 ns
     - 2.386 / 0.247 ns (func, slow)
     - clock figures
   * - ``clk_cfg`` mean arrival against ``clk_sys``
     - 0.3 ns
     - +0.092 ns (slow), +0.013 ns (fast)
     - clock figures
   * - D/S launch offset of one port
     - 100 ps
     - 1 ps at most
     - clock figures
   * - Header to first character in a transmit FIFO
     - 12 cycles
     - 9 (idle slice), 10 (behind an end marker)
     - core latency test
   * - Output rate
     - 1 character / 2 cycles
     - 1 character / 2 cycles
     - core latency test
   * - Output load in the sustained workload
     - >= 95%
     - 100%
     - sign-off (workload run)
   * - Static IR drop per rail
     - 3%
     - 0.17%
     - sign-off
   * - Outline (die area)
     - 2,540,000 to 2,580,000 um2
     - 2,561,829 um2 (1953.12 x 1311.66 um)
     - sign-off
   * - Starting utilization
     - 52%
     - 51.97% at the floorplan, 54.5% routed
     - floorplan stage; sign-off
   * - Scan chains
     - 16, <= 400 flops, one domain each
     - 16 (1 clk_cfg, 13 clk_sys, 2 clk_tx), at most 393, traced as routed
     - layout check, scan flush
   * - Clock controllers in capture
     - exactly two pulses, none in shift
     - two pulses, none in shift, no ``clk_cfg`` edge
     - controller simulation
   * - Ports in reset
     - none accepts a transfer
     - held from 0.5 ns after each pin falls
     - reset test, final netlist
   * - Mutants caught
     - 26 of 30, 14 of 20 control
     - 30 of 30, 19 of 20 (the survivor changes no output)
     - sign-off
   * - Coverage
     - 90% lines and branches
     - 99.8% lines, 99.7% branches
     - sign-off
   * - DRC, LVS, antennas, router markers
     - none
     - none (density not judged, see below)
     - sign-off
   * - Decap
     -
     - 2,700 pF in 79,478 cells
     - fill stage
   * - Power
     -
     - 35.1 mW in the workload
     - sign-off

Clock figures per mode, insertion including the controller / skew in ns (run 12, routed,
``make clock-figures``). In shift every tree is driven by ``scan_clk``, and in capture the
``clk_cfg`` tree is. The last column gives the ``clk_cfg`` tree and, in the functional mode, its
mean arrival against ``clk_sys``. The D/S launch offset is at most 1 ps on every port in every
mode.

=======  ======  ==========================  =========================  =====================
Mode     Corner  ``clk_sys``, cap 3.0 / 0.6  ``clk_tx``, cap 2.7 / 0.5  ``clk_cfg``
=======  ======  ==========================  =========================  =====================
func     slow    2.025 / 0.106               2.386 / 0.247              2.085 / 0.011, +0.092
func     fast    0.917 / 0.047               1.065 / 0.102              0.909 / 0.009, +0.013
shift    slow    1.970 / 0.106               2.217 / 0.247              2.411 / 0.011
shift    fast    0.895 / 0.047               0.975 / 0.103              1.060 / 0.009
capture  slow    2.025 / 0.106               2.386 / 0.247              2.411 / 0.011
capture  fast    0.917 / 0.047               1.065 / 0.102              1.060 / 0.009
=======  ======  ==========================  =========================  =====================

Open items and weaknesses
-------------------------

Release 1.3's are given in full in ``lp_release.rst``, section Not run or not checked: the gated
netlist not proved equal to release 1.1's function by the equivalence tool, the lighter tree
undone, the 0.05 ns left to the port registers' arrival limit, four surviving mutants (two
argued equivalent), unknown gated clocks counted apart in the four-state clock-controller run,
the differential run's ``scan_en`` held low, and glitch power. The rest apply to every release
unless named.

- Metal density: the kit's density rules fail on Metal2 to Metal5 and TopMetal1, which hold
  about half of their minimum, because the block has no metal fill (``density.rst``).
  Sign-off does not judge density, and fill is left to chip integration.
- Release 1.1 closes W2, but a front-end that keeps a link in Connecting or Run through a whole
  ``clk_tx`` reset, or brings it back before the reset is seen to end, leaves the granted credit
  above the far end's by 8 for each request dropped, until the link next falls below Connecting.
  With 56 granted, no FCT is sent and the link restarts on the far end's timeout (design review,
  E1). The interface specification requires the front-end to drop the link while
  ``link{p}_disable`` is high.
- The credit test runs on the RTL only, with the clocks phase-locked. A synchronizer that settles
  late, which moves the specification's edges by one, is not simulated.
- The ECO's patch search rests on random simulation. Sign-off's equivalence checks and a
  separate equivalence run proved the patched netlist equal to the patched RTL.
- In releases 1.0 and 1.1 the transmitters are not held in their own columns of the south
  band: fences caused overflow under the SRAM halos (``transmitter_columns.rst``), so the
  placer spreads them (ports 3 and 6 lie between the strips) and the ``clk_tx`` spine taps
  whatever flops lie in each column. ``clk_tx`` insertion has the least margin (2.386 ns against
  2.7 ns). Release 1.2 holds each transmitter, its gates included, in its column for global
  placement, which routes with no marker and gives 2.175 ns (``grade125_closure.rst``).
- The project's clock figures now count the SRAM clock pins among the sinks of each tree. On
  release 1.0's layout (rebuilt byte for byte) the ``clk_sys`` skew over every sink is 0.293 ns at
  the slow corner, against 0.106 ns over the registers alone that the tables above give, with
  the SRAMs' clocks 0.27 to 0.29 ns before the latest register's. Every limit is still met.
- Release 1.2's margins are those aimed for and no more: the worst buffer read keeps 0.089 ns
  at sign-off (aim 0.1 ns) and the ``clk_sys`` spread over every sink 0.055 ns under its cap. The
  two share the cap, so one cannot grow without the other. Its hold margin is 0.069 ns (a scan
  output in capture).
- Release 1.2's flow times its own stages at sign-off's RC corners, but releases 1.0 and 1.1
  keep nominal wires in the flow and in their project clock figures, which is why their figures
  are not comparable to the grade's to the picosecond.
- The grade's routed ECO can insert a delay buffer in front of an SRAM clock pin, timed on an
  unextracted net until the final stage; run 30 inserted one (slice 2).
- The grade's bench is the locked one, and two of its weaknesses stay: at 125 MHz a few start
  bits just before a link drop are judged in time only, and the G3 boundary of the transaction
  timer is measured on even input ports only.
- The grade's LEF differs from release 1.1's in its pins' antenna figures, so the chip's antenna
  check must be run again with it (integration notes, section Release 1.2).
- The scan chains have little room to grow: 92 more ``clk_sys`` flops would need a seventeenth
  chain.
- The tester's capture window must last at least 100 ns, with ``scan_clk`` low at both edges of
  ``scan_en``, and the reset pins high through shift and capture (integration notes, section
  Test protocol).
- The testbench runs the 1024x16 buffer SRAMs on an own model with the kit's ports and read
  timing, which can store a word with planted upsets. The routing and slot tables use the kit's
  model. The test-mode run checks capture from the reset state only, with no shifting.
- The hand-off SPEF comes from the layout tool's extraction, which gives about 3% more
  capacitance than sign-off's, and the LEF and power-aware netlist have not been read by a chip
  flow (``views.rst``).
- The static drop rose from 0.07% to 0.17% with the decap cells in place, in two small spots,
  one beside a branch buffer of the ``clk_sys`` tree (``signoff_record.rst``). The cause was
  not traced.

Building and testing
--------------------

The test command is ``make ci``, which ``.ci/run`` calls. It runs the sign-off command's function
checks (lock, design, bench, coverage, mutants), the model's pytest cases, the core-level
latency and SEC-DED tests, the depth elaboration check and the reset test, the flow through
detailed placement with equivalence, the early sign-off and the floorplan check, then scan
stitching and the netlist simulations (clock controllers, scan flush, four-state outputs). It
then runs release 1.1's function checks and tests, the released-netlist comparison, and the
125 MHz grade's function checks (faults included), tests and floorplan comparison.

``make all`` builds release 1.0's layout to GDS (``build/flow/final.gds``), the pictures and the
hand-off views. ``make signoff`` rebuilds what has changed, runs the whole sign-off and then the
project's own checks (``scripts/project_checks.sh``: clock figures, layout check, scan flush,
clock controllers, four-state and reset tests on the final netlist, core latency), and fails if
any fails that ``signoff/pending`` does not list. ``make views`` writes and reads back the
hand-off set under ``build/views/``. Each stage saves its database under ``build/flow/`` and runs
again only when the hash of its inputs changes.

Release 1.1 is built by the targets of ``eco/eco.mk``. ``make eco-signoff`` rebuilds release
1.0's layout where needed, synthesizes the patched copy (``make eco-tree``, ``build/eco1/src``),
finds the patch against release 1.0's routed netlist (``eco/find_patch.py``), runs the ECO stage
on release 1.0's final database (``eco/eco1.tcl``) and release 1.0's final stage and GDS merge on
its result, then runs the sign-off with ``signoff/berbera_rsw_eco1.toml`` and the project's own
checks in the patched copy on the ECO's layout and netlist. ``make eco-views`` writes and
compares release 1.1's hand-off set and times the SDC views' reference registers, ``make
eco-picture`` draws the new cells, ``make eco-release-tests`` shows that release 1.0's RTL and
final netlist fail the new reset cases, and ``make eco-tests`` runs the patched copy's tests,
which ``make ci`` also runs with the ECO configuration's function checks.

Release 1.2, the 125 MHz grade, is built by the targets of ``flow/grade_125.mk`` in
``build/grade125``. ``make grade-signoff`` builds it to GDS with the grade's settings on its
patched copy (``make grade-tree``), writes its hand-off views, runs the sign-off with
``signoff/berbera_rsw_125.toml`` on the final layout and then the grade's project checks
(``make grade-project-checks``: clock figures, layout check, outline, rows, pins and macros
against release 1.0's final layout, scan flush, clock controllers and four-state outputs at
8 ns, the reset test with release 1.1's cases, core latency), and fails if any fails. The other
targets of the grade are these:

- ``make grade-gds`` (and the other ``grade-`` stages) runs the flow alone;
- ``make grade-report REPORT_STAGE=cts`` or ``final`` writes a stage's timing report;
- ``make grade-views`` writes the hand-off set under ``build/grade125/views``;
- ``make grade-views-compare`` compares it with release 1.1's;
- ``make grade-views-commit`` copies the kept views into ``views/berbera_rsw_125/``;
- ``make grade-pictures`` draws the final layout and its clock trees;
- ``make grade-floorplan-check`` compares its floorplan with release 1.0's;
- ``make grade-function`` runs the sign-off command's function checks;
- ``make grade-tests`` runs the core, ECC, elaboration and reset tests on its RTL;
- ``make grade-equivalence-100`` proves its RTL with the 100 MHz package equal to release 1.1's
  routed netlist.

Release 1.3 is built by the targets of ``flow/lp.mk`` in ``build/lp``. ``make lp-signoff`` builds
it to GDS with its settings on its copy (``make lp-tree``), writes its hand-off views, builds
release 1.1's final layout, runs the sign-off with ``signoff/berbera_rsw_lp.toml`` and then its
ten project checks (``make lp-project-checks``: clock figures through the gates, the port
registers' mean arrival against release 1.1's, layout check, outline, rows, pins and macros
against release 1.0's final layout, scan flush, clock controllers and four-state outputs through
the gates, the reset test with release 1.1's cases, core latency, and the power by category, unit
and bank against release 1.1's), and fails if any fails. The other targets of the release are
these:

- ``make lp-gds`` (and the other ``lp-`` stages) runs the flow alone;
- ``make lp-report REPORT_STAGE=cts`` or ``final`` writes a stage's timing report;
- ``make lp-views``, ``make lp-views-compare`` and ``make lp-views-commit`` write, compare and keep
  the hand-off views as for the grade;
- ``make lp-pictures`` draws the final layout and its clock trees with the gates marked;
- ``make lp-floorplan-check`` compares its floorplan with release 1.0's;
- ``make lp-function`` runs the sign-off command's function checks;
- ``make lp-tests`` runs the core, ECC, elaboration and reset tests on its RTL and release 1.1's
  credit test in its copy;
- ``make lp-differential`` compares its RTL with release 1.1's function under one random
  stimulus (``DIFF_SEED``, ``DIFF_CYCLES``);
- ``make lp-port-arrivals`` and ``make lp-power-breakdown`` run two of its project checks alone;
- ``make lp-equivalence`` proves its final netlist equal to its RTL, and
  ``make lp-equivalence-100`` tries it against release 1.1's function, which the equivalence
  tool did not prove (``lp_release.rst``).

Release 1.5 is built by the targets of ``eco/compact/eco.mk`` and ``eco/compact/tests.mk`` in
``build/compact_eco1``. ``make compact-eco-signoff`` builds release 1.4's final layout, the
patched copy (``make compact-eco-tree``) and its synthesis, the patch (``make compact-eco-patch``),
the ECO on release 1.4's final database (``make compact-eco-layout``), the final stage, GDS and
views, runs the sign-off and then release 1.4's project checks on the ECO with its list of used
spares, revision 0x02 and the drop count test (``make compact-eco-project-checks``). The other
targets are ``compact-eco-function``, ``compact-eco-tests``, ``compact-eco-differential``,
``compact-eco-count-test`` (``COUNT_NETLIST`` for a netlist), ``compact-eco-release-count-test``
(release 1.4's RTL, which must fail each case), ``compact-eco-reset-test``,
``compact-eco-equivalence``, ``compact-eco-views-compare``, ``compact-eco-views-commit``,
``compact-eco-masks``, ``compact-eco-picture`` and ``compact-eco-check-faults`` (faulty copies of
release 1.4's layout for the spare and revision check). ``make ci`` runs its function checks, its
tests, the release count test and the differential run.

Release 1.6 is built by the targets of ``flow/deep.mk`` and ``tests/deep/tests.mk`` in
``build/deep``. ``make deep-signoff`` builds its copy (``make deep-tree``, release 1.5's patches
and ``rtl/deep.patch``), its synthesis, layout, GDS and views, runs the sign-off with
``signoff/berbera_rsw_deep.toml`` and then thirteen project checks (``make deep-project-checks``:
clock figures, layout check, its own floorplan figures, scan flush at 420 flops, clock
controllers, four-state outputs, the reset test on the final netlist, core latency at 10 and 11,
power by unit against release 1.4's, spare cells, revision cells at 0x10, the buffer-read
exceptions and the new cases on the final netlist). The other targets are ``deep-budget``,
``deep-report REPORT_STAGE=...``, ``deep-floorplan-check`` and ``deep-floorplan-figures``,
``deep-function``, ``deep-tests``, ``deep-cases``, ``deep-netlist-tests NETLIST=...``,
``deep-differential``, ``deep-assertion-faults``, ``deep-case-faults``,
``deep-differential-fault``, ``deep-exceptions`` and ``deep-exceptions-fault``, ``deep-early``,
``deep-views``, ``deep-views-compare``, ``deep-views-commit``, ``deep-pictures`` and
``deep-equivalence``. ``make ci`` runs its function checks, early sign-off, floorplan check,
tests, assertion faults and differential run.

``make release-netlists`` rebuilds the synthesis of releases 1.0 to 1.5 from their commits and
compares them byte for byte with the tree's. Of these targets, ``make ci`` runs
``release-netlists``, ``grade-function``, ``grade-tests``, ``grade-floorplan-check``,
``lp-function``, ``lp-tests`` and ``lp-differential``.
