Berbera-RSW integration notes
=============================

Berbera-RSW is delivered as one flat hard block, ``berbera_rsw``, with a die of
1953.12 x 1311.66 um around a core of 1932.96 x 1288.98 um (run 8, floorplan), ten SRAM macros
inside, 325 signal pins on its south and west edges, and its supply pins on TopMetal1. The sizes
are derived in the Berbera-RSW specification, section Core size. Its long side faces south,
toward the port front-end. The block routes its signals on Metal2 to Metal5, uses Metal1, Metal5
and TopMetal1 for its power grid, and leaves TopMetal2 to the chip. Coordinates below are in um
from the south-west corner of the die.

Pins
----

Pin positions are those of run 8, set at the floorplan and unchanged through sign-off. The south
edge carries the eight port interfaces on Metal2, one column of 241.62 um per port (the core width
over eight), ports 1 to 8 from west to east. Each port's 20 pins are spread evenly over the middle
80% of its column, about 10.2 um apart (port 1 from x = 34.08 to 227.52), in this order from west
to east:

.. list-table::
   :header-rows: 1
   :widths: 10 50 10

   * - Order
     - Pins
     - Count
   * - 1
     - ``rx{p}_char[0]`` to ``rx{p}_char[8]``
     - 9
   * - 2
     - ``rx{p}_fct``
     - 1
   * - 3
     - ``rx{p}_state[0]`` to ``rx{p}_state[2]``
     - 3
   * - 4
     - ``rx{p}_valid``
     - 1
   * - 5
     - ``link{p}_autostart``, ``link{p}_credit_error``, ``link{p}_disable``, ``link{p}_start``
     - 4
   * - 6
     - ``ds{p}_d``, ``ds{p}_s``
     - 2

The west edge carries the rest, 165 pins on Metal3, evenly spread within each part and in this
order from north to south:

.. list-table::
   :header-rows: 1
   :widths: 20 60 10

   * - y
     - Pins
     - Count
   * - 1246.14 to 760.62
     - the AXI4-Lite pins in alphabetical order of name (``s_axi_araddr`` first, ``s_axi_wvalid``
       last), then ``tc_in_tick``, ``tc_in_time``, ``tc_out_tick``, ``tc_out_time``, each bus
       from bit 0
     - 124
   * - 708.12 to 603.54
     - ``clk_cfg``, ``clk_sys``, ``clk_tx``, ``scan_clk``
     - 4
   * - 551.04 to 65.52
     - ``rst_cfg_n``, ``rst_sys_n``, ``rst_tx_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to
       ``scan_in[15]``, ``scan_out[0]`` to ``scan_out[15]``
     - 37

No pins are placed on the north and east edges.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 16 12 36

   * - Clock
     - Period
     - Setup unc.
     - Insertion cap
     - Skew cap
     - What the chip delivers
   * - ``clk_sys``
     - 10 ns
     - 0.3 ns
     - 3.0 ns
     - 0.6 ns
     - 100 MHz from its pad
   * - ``clk_tx``
     - 10 ns
     - 0.3 ns
     - 2.7 ns
     - 0.5 ns
     - 100 MHz from a separate oscillator pad, asynchronous to ``clk_sys``
   * - ``clk_cfg``
     - 20 ns
     - 0.6 ns
     - 
     - 
     - ``clk_sys`` divided by two, its rising edges aligned with those of ``clk_sys`` at our pins
   * - ``scan_clk``
     - 40 ns
     - 0.3 ns
     - 
     - 
     - 25 MHz from a test pad, shift only, held low in capture

These are the clocks of releases 1.0 and 1.1. The 125 MHz grade's are given in section 125 MHz
grade. Hold uncertainty is 50 ps on every clock. The insertion caps hold in every mode with the
clock controllers included, and match the front-end's own trees, so the port budgets below count
from the mean clock arrival at our registers. ``clk_cfg`` is a divided clock, so the AXI port is
timed to ``clk_cfg`` itself as it arrives at our pin. Our constraints take ``clk_cfg`` and
``clk_sys`` as edge-aligned at the pins, and any offset that the chip's tree leaves between them
adds to the uncertainty of the paths between the two domains.

Each clock pin feeds a trunk to its root inside the block. ``clk_sys`` and ``clk_tx`` are rooted
at the mux of their clock controller (``u_occ_sys`` at the die centre, ``u_occ_tx`` at the centre
of the south band), which passes the pin's clock in func, ``scan_clk`` in shift and its own two
pulses in capture. ``clk_cfg`` is rooted at ``u_cfg_clock_mux``, which passes ``scan_clk`` in
both test modes. The trees are described in the Berbera-RSW specification, section Clock trees.
The table gives the latest arrival at the registers from the pin, controller included, and the
skew, in ns, measured on the routed layout of run 12 by ``make clock-figures``. Every tree meets
its caps in every mode at both corners.

.. list-table::
   :header-rows: 1
   :widths: 12 10 24 24 30

   * - Mode
     - Corner
     - ``clk_sys`` (cap 3.0 / 0.6)
     - ``clk_tx`` (cap 2.7 / 0.5)
     - ``clk_cfg``, and its mean against ``clk_sys``
   * - func
     - slow
     - 2.025 / 0.106
     - 2.386 / 0.247
     - 2.085 / 0.011, +0.092
   * - func
     - fast
     - 0.917 / 0.047
     - 1.065 / 0.102
     - 0.909 / 0.009, +0.013
   * - shift
     - slow
     - 1.970 / 0.106
     - 2.217 / 0.247
     - 2.411 / 0.011
   * - shift
     - fast
     - 0.895 / 0.047
     - 0.975 / 0.103
     - 1.060 / 0.009
   * - capture
     - slow
     - 2.025 / 0.106
     - 2.386 / 0.247
     - 2.411 / 0.011
   * - capture
     - fast
     - 0.917 / 0.047
     - 1.065 / 0.102
     - 1.060 / 0.009

In shift every tree is driven by ``scan_clk``, and in capture the ``clk_cfg`` tree is. The block
relies on the rising edges of ``clk_cfg`` and ``clk_sys`` being aligned at its pins. An offset
there adds to the 0.092 ns between the two trees inside the block and is taken from the slack of
the paths between the two domains. The D and S outputs of one port
launch within 1 ps of each other in every mode (limit 100 ps).

Resets
------

``rst_sys_n``, ``rst_tx_n`` and ``rst_cfg_n`` are active low and may be asserted at any time,
asynchronously. Each is released inside the block through a two-flop synchronizer on its own clock,
and ``rst_sys_n`` also through one on ``clk_cfg`` for the AXI ready signals, so the chip needs no
release timing, and the clocks must run for the release to take effect. In ``test_mode`` the
synchronizers are bypassed and the pins drive the resets directly, so the tester holds them high
through shift and capture. The AXI ready signals ignore ``rst_sys_n`` in ``test_mode``, since the
slave shifts with the chains there. What each reset does alone is given in the Berbera-RSW
specification, section Clocks and resets. ``link{p}_disable`` is high while either domain of port p
is in reset and for a few cycles after it, so the front-end's links come down with our reset.

Power
-----

The block has one supply, VDD with VSS, at 1.2 V nominal. Its grid as built has:

* Metal1 rails, 0.44 um wide, along every standard-cell row, joined to TopMetal1 by via stacks
* Metal5 horizontal straps over the logic, 1.8 um wide every 37.8 um (ten rows), joined to
  TopMetal1 only
* Metal5 horizontal straps across each SRAM and its halo, 1.0 um wide every 8 um, joined to the
  SRAM's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and to TopMetal1
* TopMetal1 vertical straps, 5 um wide, which are the block's supply pins. Over the whole core
  height VDD has 20 straps from x = 35.08 to 1935.08 um and VSS has 19 from x = 85.08 to
  1885.08 um, each 100 um apart. One short strap of each rail stands between the two tables
  (VDD at x = 699.32 um, VSS at x = 706.16 um) from about y = 1217 um to the top of the core
  (run 8, routed).

The SRAM straps are closer than the logic straps because ``VDDARRAY!`` covers only the upper
19 um of the slot table. In run 4 the grid held two TopVia1 arrays of VDD on top of each other,
where a logic strap and a slot-table strap end under the short TopMetal1 strap between the two
tables, and the router reported their cuts as shorts. The power grid stage now removes the later
array of any such pair, and from run 5 on the detailed route ends with no marker.

We assume that the chip runs TopMetal2 straps for each rail from east to west across the block,
100 um apart, VDD at y = 25 um and VSS at y = 75 um and every 100 um north of them, and connects
them to our TopMetal1 straps at every crossing with a strap of the same rail. Those crossings,
261 for VDD and 248 for VSS, are the sources for the static IR-drop analysis (run 12, sign-off).
The block is flat and forms one level, and sign-off holds its drop from the crossings to the
cell pins to the whole limit of 3% of the supply per rail (36 mV at 1.2 V). The block's drop and
the chip's drop up to the crossings add. In run 12 the block takes 0.17% (2.07 mV) on VDD, so
the chip's grid may use the other 2.83% of a 3% budget, and we ask it to leave the block at
least 0.5% (6 mV).

The drop was first estimated as below, and the table now holds the power, current and worst drop
that sign-off measured in run 12. The power takes its activity from the workload simulation without
cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Figure
   * - power in the workload (run 12, sign-off)
     - 35.1 mW
   * - current per rail, VDD in and VSS out, at 35.1 mW and 1.2 V
     - 29 mA
   * - mean current density over the logic area (29 mA over 1.66 mm2), doubled for hot spots
     - 35 nA/um2
   * - drop along a Metal1 rail (0.44 um wide, 0.135 ohm/sq, one 3.78 um row each) between
       TopMetal1 straps 100 um apart, J x 3.78 x 0.135 x 100^2 / (8 x 0.44)
     - 0.05 mV
   * - drop in a via stack from Metal1 to TopMetal1 with single cuts (4 x 20 + 4 ohm) feeding
       100 um of rail (13 uA)
     - 1.1 mV
   * - drop along a TopMetal1 strap (5 um wide, 0.021 ohm/sq) between TopMetal2 crossings
       100 um apart, carrying a 100 um wide strip (0.35 mA)
     - 0.02 mV
   * - estimated worst drop per rail
     - under 2 mV
   * - measured worst drop on VDD (run 12, sign-off)
     - 0.17%, 2.07 mV
   * - measured worst rise on VSS (run 12, sign-off)
     - 0.06%, 0.76 mV

The drop lies far inside the budget, so the grid is set by the connection of the SRAM supply
pins and by current density in the straps and via stacks rather than by static drop. Decap
cells fill every gap of four sites or more in the rows, 79,478 cells holding 2,700 pF at the
typical corner (run 12, ``runs/decap.rst``).

Drivers and loads
-----------------

Every input is taken as driven by ``sg13g2_buf_4`` and every output as driving 20 fF. The chip's
drivers and loads at our pins must be no weaker and no heavier, or the budgets below must be
revised.

Port budgets
------------

Budgets count from the mean clock arrival at our registers, and our registers on port paths lie
within 0.5 ns of that arrival (port skew 0.394 ns in run 12, sign-off). Minimum delays are 0 ns,
so no hold credit is taken from the chip.

.. list-table::
   :header-rows: 1
   :widths: 22 28 12 12 26

   * - Interface
     - Ports
     - Clock
     - External delay
     - Modes
   * - Receiver inputs
     - ``rx{p}_char``, ``rx{p}_valid``, ``rx{p}_fct``, ``rx{p}_state``
     - ``clk_sys``
     - 4.5 ns in
     - func, capture
   * - Link control outputs
     - ``link{p}_*``
     - ``clk_sys``
     - 4.5 ns out
     - func, capture
   * - Data-strobe outputs
     - ``ds{p}_d``, ``ds{p}_s``, D and S of one port launched within 100 ps
     - ``clk_tx``
     - 4.0 ns out
     - func, capture
   * - Time-code
     - ``tc_in_*`` in, ``tc_out_*`` out
     - ``clk_sys``
     - 5.0 ns
     - func, capture
   * - AXI4-Lite
     - ``s_axi_*``
     - ``clk_cfg``
     - 9.0 ns
     - func
   * - AXI4-Lite in test
     - ``s_axi_*``
     - ``scan_clk``
     - 10.0 ns
     - shift, capture
   * - Test
     - ``scan_in``, ``scan_en``, ``test_mode`` in, ``scan_out`` out
     - ``scan_clk``
     - 10.0 ns
     - shift, capture

With the setup uncertainty, this leaves our side 5.2 ns from a receiver pin to its register and
from a link-control register to its pin, 5.7 ns for the data-strobe outputs, 4.7 ns for
time-codes and 10.4 ns for AXI in func. In test the AXI and test ports have a quarter of the
``scan_clk`` period on each side.

Test protocol
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk_sys``, ``clk_tx`` and ``clk_cfg`` run, ``scan_clk`` is unused
   * - shift
     - 1
     - 1
     - ``scan_clk`` shifts every chain at up to 25 MHz, ``clk_sys`` and ``clk_tx`` keep running
   * - capture
     - 1
     - 0
     - each clock controller passes exactly two ``clk_sys`` (``clk_tx``) pulses, ``scan_clk`` is
       held low

``test_mode`` is static for a whole test. A pattern is loaded with ``scan_en`` high, then
``scan_en`` falls and the capture window begins. Each controller synchronizes the fall of
``scan_en`` into its own free-running clock with two flops, issues exactly two pulses at the
functional rate and stays closed until ``scan_en`` rises again, which starts the unload. No pulse
is issued while shifting. The AXI slave runs on ``scan_clk`` in both test modes, so it shifts
with its chain and holds its state through the capture window. Paths between clock domains are
not captured.

The tester must keep to two rules, because the controllers' mux select follows ``scan_en``
directly:

* The capture window (``scan_en`` low) lasts at least 100 ns, ten functional cycles. In
  simulation a shorter window cut the second pulse.
* ``scan_clk`` is low at both edges of ``scan_en``, and the tester holds it low through the
  capture window.

There are 16 chains of at most 400 flops, entered at ``scan_in[k]`` and left at ``scan_out[k]``. No
chain mixes clock domains, and no chain ends on a synchronizer's first stage. The flops of each
domain and the chains that serve them are given in the Berbera-RSW specification, section Modes and
clock controllers. In run 12 chain 0 holds 147 ``clk_cfg`` flops, chains 1 to 13 hold 393
``clk_sys`` flops each and chains 14 and 15 hold 345 and 344 ``clk_tx`` flops. The longest
chain holds 393 flops, so a load takes 15.7 us at 25 MHz. The order file of the hand-off set
(``berbera_rsw_scan_chains.txt``) lists each chain's flops from ``scan_in[k]`` on, and the
layout check traces the routed chains against it.

In ``test_mode`` the three reset pins drive the flops' asynchronous resets directly, with no
synchronizer. The tester must handle them as follows:

* ``rst_sys_n``, ``rst_tx_n`` and ``rst_cfg_n`` are high before ``test_mode`` rises and stay high
  through every shift and capture of the test. A reset pin that falls while shifting clears the
  chains of its domain, and one that falls in a capture window clears its flops between the two
  pulses, which no pattern expects.
* No reset pulse is needed to start a test. The chains load every flop but the clock
  controllers and the first stages of the reset synchronizers. Each controller settles to its
  closed state by itself after ``scan_en`` has been high for three cycles of its functional
  clock, and the synchronizer stages are bypassed in ``test_mode``.
* If the tester does pulse a reset pin in ``test_mode``, it does so with ``scan_en`` high and
  ``scan_clk`` low, before the next load. The controllers then stay closed whenever the pin
  rises, because their state does not change while ``scan_en`` is high.

The constraints of the shift and capture modes match these rules. They time the reset pins as
asynchronous inputs, bounded to 10 ns from the pin to every flop with no removal check, as in the
functional mode. Since the pins do not move during shift or capture, that bound never limits a
test, and no removal check is needed because no reset edge falls near a capture pulse.

During shift a four-state simulation can see X on ``scan_out`` of a chain that ends on an SRAM
read-data register. The unknown comes from the SRAM model and is harmless in silicon.

Hand-off views
--------------

``make views`` writes the hand-off set under ``build/views/`` from the final routed layout, and
reads every view back once, each in a session of its own. A failed read fails the target.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - What it holds
   * - ``berbera_rsw.gds``
     - the merged layout with the SRAMs' own layouts, as sign-off checks it
   * - ``berbera_rsw.lef``
     - the abstract: the outline, every signal pin with its layer and shape, ``VDD`` and ``VSS``
       as pins on the TopMetal1 straps, and obstructions on Metal1 to Metal5 and on TopMetal1
       outside the straps, each pin keeping its layer's minimum spacing. The chip routes over the
       block on TopMetal2 only.
   * - ``berbera_rsw.v``
     - the final netlist for timing and simulation, without fill and decap cells
   * - ``berbera_rsw.pg.v``
     - the same with ``VDD`` and ``VSS`` ports and every supply pin, decap cells included, for the
       chip's LVS
   * - ``berbera_rsw_slow.spef``, ``berbera_rsw_fast.spef``
     - parasitics at max RC for the slow corner and min RC for the fast one
   * - ``berbera_rsw_slow.lib``, ``berbera_rsw_fast.lib``
     - timing models of the functional mode (``test_mode`` and ``scan_en`` low), with setup,
       hold and clock-to-output arcs against ``clk_sys``, ``clk_tx`` and ``clk_cfg`` and the
       clock pins' latencies
   * - ``berbera_rsw_func.sdc``, ``berbera_rsw_shift.sdc``, ``berbera_rsw_capture.sdc``
     - each mode's constraints for the block's netlist. They name only ports and leaf pins and
       need none of the project's scripts.
   * - ``berbera_rsw_scan_chains.txt``
     - the tester's order file: chain, position from ``scan_in``, domain and flop of every scan
       flop

The timing models describe the functional mode only. Their setup and hold arcs include the
block's 5% derates, and their clock-to-output arcs and clock latencies do not, so the chip
applies its own derates to those. The test modes have no model: shift and capture are timed flat,
with ``berbera_rsw.v`` read under the chip's netlist (or alone), the corner's SPEF and the mode's
SDC, one session per corner. The parasitics come from the layout tool's extraction, which on this
layout gives about 3% more capacitance than sign-off's. The worst slacks timed from the views
are within 64 ps of sign-off's, and the model's port arcs within 14 ps of flat routed timing
(``runs/views.rst``).

Release 1.1
-----------

Release 1.1 is release 1.0 with functional ECO 1, which bounds the credit that the far end holds
after a ``clk_tx`` reset (interface specification, section Receive credit across a transmit
reset). The pins, the outline, the power grid, the clock trees, the scan chains and their order
file are release 1.0's, and so are every figure of this document but those below.
``make eco-views`` writes release 1.1's hand-off set under ``build/eco1/views/`` and compares it
with release 1.0's:

* ``berbera_rsw.lef`` is the same file line for line.
* Each mode's SDC is the same but for the ``-reference_pin`` of the port budgets, which names the
  register nearest the layout's mean clock arrival. The ECO moved that choice to a neighbouring
  register whose arrival is within 0.1 ps of the old one, in both layouts.
* The Liberty models keep every arc. 138 arcs at the slow corner and 32 at the fast one moved by
  more than 0.5 ps, by up to 13 ps (``link1_credit_error`` from ``clk_sys``), because wires
  routed again beside long output nets changed their coupling.
* The netlists gain 8 ``sg13g2_and2_1`` cells (``eco1_cell_1`` to ``eco1_cell_8``), and in the
  layout 12 decap and fill cells give way to 14.

Setup, hold and the clock figures are within a picosecond of release 1.0's, and the static drop
is the same (``runs/eco1.rst``).

Release 1.2, the 125 MHz grade
------------------------------

Release 1.2 is the 125 MHz grade of the block: release 1.1's function with ``clk_sys`` and
``clk_tx`` at 125 MHz, which takes release 1.1's place in the chip. Its figures come from its own
grade package, which its design description selects (Berbera-RSW specification, section Speed
grades). ``make grade-views`` writes its hand-off set under ``build/grade125/views/``, as
section Hand-off views describes for release 1.0, and the LEF, the Liberty models, the SDC of
each mode and the scan order file are also kept in ``views/berbera_rsw_125/``.

The grade departs from the requirements, which ask for link rates of 2 to 100 Mbit/s (design
review, G4). Its rates in Run are 125/d Mbit/s for a divider d of 1 to 62, so they run from
2.02 to 125 Mbit/s. Divider 1 gives 125 Mbit/s and divider 2 gives 62.5 Mbit/s, so 100 Mbit/s is
not among them, and a system that needs exactly 100 Mbit/s uses the 100 MHz grade. Before Run a
link starts at 10.42 Mbit/s (12 ``clk_tx`` cycles a bit), within the standard's 10 +/- 1 Mbit/s
(SpaceWire standard overview, Data Signalling Rate).

Moving from release 1.1 to the grade, the chip changes the following:

* the clock sources, with ``clk_sys`` and ``clk_tx`` at 125 MHz and ``clk_cfg`` at 62.5 MHz,
  still ``clk_sys`` divided by two with its rising edges aligned to those of ``clk_sys`` at our
  pins (``scan_clk`` stays at 25 MHz)
* the timing models and constraints, which are the grade's (``berbera_rsw_slow.lib``,
  ``berbera_rsw_fast.lib`` and one SDC per mode in ``views/berbera_rsw_125/``)
* the dividers that software writes into ``PORT_CONTROL``, because the same divider gives another
  rate (the table of rates below). The ``ID`` register reads the same in both grades, so the
  driver must be told the grade.
* the chip's antenna check of the nets to our pins, which must read the grade's LEF, because
  its antenna figures describe our own routing behind each pin.

The rest stays as it is:

* ``TIMER_LIMIT`` keeps its time, because its unit is 160 ns in both grades (20 ``clk_sys``
  cycles instead of 16). A driver's setting of 688, for example, still allows 110.08 us.
* Time-codes must still come at least 13 us apart, which is 1,625 ``clk_sys`` cycles at 125 MHz.
* The pins, their places, the outline, the macro places and the supply straps are release
  1.1's. The LEF is release 1.1's line for line but for the pins' antenna figures: 1,018 figures
  on 183 pins differ, because the grade is routed anew.
* Every figure that the chip fixes keeps its value in ns or ps: the setup and hold uncertainties,
  the insertion and skew caps, the D and S launch offset of 100 ps, the drivers and loads, the
  external delays of section Port budgets and the static drop of 3% per rail.
* The tester's capture window of at least 100 ns still applies, and holds 12.5 functional cycles
  at 125 MHz.

With the same external delays, the block's own share of each port path is smaller at 8 ns:

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Item
     - External delay
     - 100 MHz (releases 1.0, 1.1)
     - 125 MHz grade
   * - ``clk_sys`` and ``clk_tx`` period
     -
     - 10 ns
     - 8 ns
   * - ``clk_cfg`` period
     -
     - 20 ns
     - 16 ns
   * - ``scan_clk`` period
     -
     - 40 ns
     - 40 ns
   * - receiver pin to register
     - 4.5 ns
     - 5.2 ns
     - 3.2 ns
   * - link-control register to pin
     - 4.5 ns
     - 5.2 ns
     - 3.2 ns
   * - data-strobe outputs
     - 4.0 ns
     - 5.7 ns
     - 3.7 ns
   * - time-codes
     - 5.0 ns
     - 4.7 ns
     - 2.7 ns
   * - AXI4-Lite in func
     - 9.0 ns
     - 10.4 ns
     - 6.4 ns

Link rates by divider in Run:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Divider
     - 100 MHz (releases 1.0, 1.1)
     - 125 MHz (release 1.2)
   * - 1
     - 100 Mbit/s
     - 125 Mbit/s
   * - 2
     - 50 Mbit/s
     - 62.5 Mbit/s
   * - d
     - 100/d Mbit/s
     - 125/d Mbit/s
   * - top divider, and any value above it
     - 50 (2 Mbit/s)
     - 62 (2.02 Mbit/s)

The grade's own figures, from its sign-off (``runs/grade125_closure.rst``, runs 31 and 32):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2
   * - ``clk_sys`` insertion / skew over every sink, slow corner
     - 2.025 / 0.293 ns
     - 2.239 / 0.545 ns
   * - ``clk_tx`` insertion / skew, slow corner
     - 2.386 / 0.247 ns
     - 2.175 / 0.039 ns
   * - ``clk_cfg`` mean against ``clk_sys``, slow and fast
     - +0.092, +0.012 ns
     - -0.032, -0.016 ns
   * - Power in the workload
     - 35.15 mW at 100 MHz
     - 47.4 mW at 125 MHz
   * - Static drop, VDD and VSS
     - 0.17%
     - 0.30% and 0.07%

The SRAMs' clocks arrive early in the grade on purpose: each buffer SRAM's clock leads its read
registers' by 0.46 to 0.52 ns, and the SRAM clock pins arrive at 1.69 to 2.17 ns against the
registers' 2.13 to 2.24 ns at the slow corner (Berbera-RSW specification, section Floorplan and
clocks of the 125 MHz grade). The clock figures are the project's own, on the routed layout at
sign-off's RC corners for the grade and on nominal wires for release 1.1.

The grade's Liberty models keep every arc of release 1.1's, 632 at each corner. Most moved, and
the largest changes are on the AXI4-Lite inputs, whose setup constraints at the slow corner grew
by up to 1.01 ns (``s_axi_wdata[8]``, 2.49 to 3.50 ns, inside the 6.4 ns that the functional
budget leaves), and on the scan outputs. The ``clk_sys`` pin's capacitance fell from 0.129 to
0.028 pF, and the limits of three outputs rose. The SDC of each mode differs from release 1.1's
in the clock periods, the bounds of the crossings and scan ports, which are a share of the
period, and the register that the port budgets take as the mean clock arrival
(``runs/excerpts/grade125_views_compare.txt``).

Release 1.3, low power at 100 MHz
----------------------------------

Release 1.3 is release 1.1's function at 100 MHz with 320 register banks of ``clk_sys`` behind
clock gates, a drop-in replacement for release 1.1 that takes about 38% less power in the
workload. Its gates are selected by its own package (Berbera-RSW specification, section Clock
gating in release 1.3). ``make lp-views`` writes its hand-off set under ``build/lp/views/``, and
the LEF, the Liberty models, the SDC of each mode and the scan order file are also kept in
``views/berbera_rsw_lp/``.

Moving from release 1.1 to release 1.3, the chip changes the following:

* the timing models, which are the release's (``berbera_rsw_slow.lib`` and
  ``berbera_rsw_fast.lib`` in ``views/berbera_rsw_lp/``). They keep every arc of release 1.1's,
  632 at each corner, and most moved, the scan inputs and outputs most, because the chains are
  stitched anew. At the slow corner the largest change of a functional input is a setup
  constraint of ``s_axi_awaddr[5]``, 0.74 ns lower, and of an output ``link4_start``, 0.68 ns
  earlier. The ``clk_sys`` pin's capacitance fell from 0.129 to 0.028 pF.
* the SDC of each mode only in the registers that the port budgets take as the mean clock
  arrival, which are named, not moved (``runs/excerpts/lp_views_compare.txt``).
* the scan order file, since the chains hold the same flops in another order. A test
  generator must model the gates (``sg13g2_slgcp_1``, test enable on ``scan_en``): every flop
  shifts, and in capture a gated bank takes a capture pulse only while its functional enable is
  high.
* the chip's antenna check of the nets to our pins, which must read the release's LEF: it is
  release 1.1's line for line but for 601 antenna figures on 115 pins.

The pins, their places, the outline, the macro places, the supply straps, the clocks and every
figure that the chip fixes stay as they are. The chip's timing was closed against release 1.1,
so the mean clock arrival at the port registers (the first registers behind the data inputs and
the last ones before the data outputs) stays close to release 1.1's, measured by
``make lp-port-arrivals`` on both final layouts at sign-off's RC corners (run 35):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Tree, func
     - Release 1.1, slow / fast
     - Release 1.3, slow / fast
     - Limit, slow / fast
   * - ``clk_sys`` (162 registers)
     - 2.056 / 0.853 ns
     - 1.956 / 0.833 ns
     - 0.15 / 0.1 ns
   * - ``clk_tx`` (16 registers)
     - 2.333 / 0.976 ns
     - 2.352 / 0.990 ns
     - 0.15 / 0.1 ns
   * - ``clk_cfg`` (96 registers)
     - 2.092 / 0.900 ns
     - 2.012 / 0.866 ns
     - 0.15 / 0.1 ns

Shift and capture stay within the same limits. Its other figures, against release 1.1's:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.3
   * - Power in the workload, typical corner
     - 35.15 mW
     - 21.94 mW
   * - ``clk_sys`` insertion / skew over every sink, slow corner
     - 2.105 / 0.304 ns
     - 2.081 / 0.199 ns
   * - ``clk_tx`` insertion / skew, slow corner
     - 2.475 / 0.256 ns
     - 2.386 / 0.073 ns
   * - ``clk_cfg`` mean against ``clk_sys``, slow and fast
     - +0.028, +0.044 ns
     - +0.032, +0.027 ns
   * - Static drop, worst rail
     - 0.17%
     - 0.08%

Both columns of clock figures are the project's own on the routed layouts at sign-off's RC
corners. The release's power and drop come from its sign-off (``runs/lp_release.rst``).

Release 1.4, the compact derivative
-----------------------------------

Release 1.4 is release 1.3's block, with the same function, clocks, modes, port names and
budgets, in a smaller outline for a chip with less room, and with spare cells and revision cells
for metal-only ECOs. It is not a drop-in replacement for the earlier releases: the chip takes its
new LEF, and its clock trees are matched to the block's new clock figures. ``make compact-views``
writes its hand-off set under ``build/compact/views/``, and the LEF, the Liberty models, the SDC
of each mode and the scan order file are also kept in ``views/berbera_rsw_compact/``. The
figures below are those of its sign-off runs 48 and 49 (``runs/compact_release.rst``).

Outline and pins. The die is 1729.44 x 1160.46 um (2,006,946 um2) around a core of
1709.28 x 1137.78 um, with the ten SRAMs inside and the supply pins on TopMetal1 straps at the
same 100 um pitch and offsets as release 1.0's. The receive buffers stand in two rows of four
above the south band, and the routing and slot tables stand turned against the east edge with
their pins facing west. The pin order of each edge is release 1.0's. On the south edge each port
takes a column of 213.66 um, ports 1 to 8 from west to east, with its 20 pins on Metal2 about
9.0 um apart over the middle 80% of the column (port 1 from x = 31.68 to 202.56). On the west
edge, on Metal3, the AXI4-Lite and time-code pins lie from y = 1102.50 down to 673.26, the
clocks from 626.64 to 533.82, and the resets and test pins from 487.20 to 57.96.

Clock arrivals. The chip balances its trees to the mean clock arrival at the port registers (the
first registers behind the data inputs and the last ones before the data outputs), measured on
the final layout at sign-off's RC corners:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Tree
     - func, slow / fast
     - shift, slow / fast
     - capture, slow / fast
   * - ``clk_sys`` (162 registers)
     - 2.162 / 0.908 ns
     - 2.025 / 0.846 ns
     - 2.162 / 0.908 ns
   * - ``clk_tx`` (16 registers)
     - 2.013 / 0.843 ns
     - 1.852 / 0.768 ns
     - 2.013 / 0.843 ns
   * - ``clk_cfg`` (96 registers, 95 on ``scan_clk``)
     - 2.166 / 0.927 ns
     - 2.457 / 1.041 ns
     - 2.457 / 1.041 ns

``clk_sys`` reaches every sink in 2.364 ns at most with 0.349 ns of skew, and ``clk_tx`` in
2.028 ns with 0.031 ns, at the slow corner in func, against caps of 3.0 and 2.7 ns.

Liberty and SDC. The timing models keep release 1.3's 632 arcs at each corner, and 606 of them
moved by more than 0.5 ps at the slow corner. The AXI4-Lite arcs moved most, by up to 1.3 ns,
because the AXI slave and registers lie beside the tables at the east side: at the slow corner
``s_axi_rdata`` comes up to 4.32 ns after ``clk_cfg``, 1.19 ns later than in release 1.3, within
its budget. The SDC of each mode is release 1.3's line for line, but for the registers that the
port budgets take as the mean clock arrival (``runs/excerpts/compact_views_compare.txt``).

Power. The block takes 22.28 mW in the workload at the typical corner (release 1.3, 21.94 mW),
and its static drop is 0.107% on VDD and 0.057% on VSS with the chip's TopMetal2 straps at
100 um as the sources.

Spare cells. 480 spare cells in 30 groups are spread over the units in proportion to their
cells. A group holds one scan flop with reset (``sg13g2_sdfrbpq_1``), two each of
``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1``, one each of ``sg13g2_mux2_1``,
``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1`` and ``sg13g2_buf_2``, and two tie cells of
each polarity, 5,770 um2 in all. Their names start with ``spare_`` and name the unit, group, cell and copy
(``spare_tx2_1_nand2_1_0`` is the first NAND2 of the second group of port 3's transmitter, the
transmitters being counted from 0). Every input is tied, a flop's reset, clock, scan enable and data
low, and every output is open. The spare flops are on no clock tree and no scan chain, and the
test generator must take them as constant. ``make compact-spares`` lists every group by kind,
unit and place.

Revision cells. ``ID`` reads 0x5253_5701. Its low byte comes from eight tie cells,
``u_regs.g_revision.u_revision.g_bit[K].g_pair.u_tie``, each with a tie cell of the other
polarity (``...g_pair.u_other``) abutting it on the east, beside the register read logic.

Metal-only ECOs. The layout of run 49 (its final database, DEF and GDS, rebuilt from the
committed files by ``make compact-gds``) is the start of the first metal-only ECO, and sign-off's
``frozen`` check judges that ECO against it. A logic change takes the spare cells of the nearest
group: the ECO moves a spare's inputs from its tie cells to the new nets and joins its output,
and a spare flop takes a clock from the nearest leaf of its bank and, if it must scan, a place
in the chain file. A new revision moves the read wire of each changed bit from ``u_tie`` to
``u_other``, by wires alone. Because the locked testbench expects 0x5253_5701, the ECO that
first changes the revision is a functional change: its testbench takes the revision from its
design description, and the testbench lock is renewed for that job.

Release 1.5, metal-only ECO 1
-----------------------------

Release 1.5 is release 1.4 with its first metal-only ECO, for a chip that keeps release 1.4's
base layers and renews only metal and via masks. Its outline, pins, pin order, cells, their
places, clock trees and scan chains are release 1.4's. ``make compact-eco-views`` writes its
hand-off set under ``build/compact_eco1/views/``, and the LEF, the Liberty models, the SDC of each
mode and the scan order file are also kept in ``views/berbera_rsw_compact_eco1/``. The figures
below are those of its sign-off runs 51 and 52 (``runs/compact_eco1.rst``).

Masks. Metal2, Metal3, Metal4 and Metal5 and the cuts Via1, Via2, Via3 and Via4 differ from
release 1.4's GDS (``make compact-eco-masks``), so the chip renews those eight masks. Every base
layer, Metal1, TopVia1 and TopMetal1 are release 1.4's; the block draws nothing on TopVia2 and
TopMetal2.

Views. The LEF is release 1.4's line for line, antenna figures included, and the SDC of each
mode is too, but for the registers that the port budgets take as the mean clock arrival. The
Liberty models keep their 632 arcs; 177 moved by more than 0.5 ps at the slow corner and 65 at
the fast one, by up to 28 ps on ``scan_out[12]``, ``scan_out[8]`` and ``tc_out_time[6]``, since the
router changed a few nets beside the patch (``runs/excerpts/compact_eco1_views_compare.txt``). The
chip times with release 1.5's Liberty. The clock arrivals at the port registers are release
1.4's (``clk_cfg`` against ``clk_sys`` +0.007 ns at the slow corner, 1 ps from release 1.4's).

Identification. ``ID`` reads 0x5253_5702: its revision byte moves from 0x01 to 0x02, by the read
wires of bits 0 and 1 moved to the other cell of their pairs. Software tells release 1.5 from
release 1.4 by that byte alone.

Dropped characters as software sees them. ``PORT_DROPPED(p)`` bits 15:0 also count, from this
release, each character that comes in Run and finds no room in the slice: one that comes in a
cycle without a write slot while four characters are queued, or one that finds 1024 words held.
Neither happens while the front-end keeps to its rates and to the granted credit, so a count
that rises while the link is in Run means a faulty front-end or a far end beyond its credit,
and the packet that lost the character may have merged with the next or had a cargo character
taken as a header. The count shows two ``clk_sys`` edges after the character is in the input
register, as for a character received outside Run; a character and an FCT dropped in one cycle
add 2 at one edge, and a clearing write keeps the drops of its own edge (Berbera-RSW
specification, section Dropped characters in release 1.5). The loss itself, the credit and the
framing of packets are release 1.4's, and software of release 1.4 runs unchanged but may read
higher counts.

Power. The block takes 22.29 mW in the workload (release 1.4, 22.28 mW), and its static drop is
release 1.4's.

Spare cells. Eight of the 480 spares are used, one ``sg13g2_mux2_1`` of each slice's own group
(``spare_slice<p>_0_mux2_1_0``); the others are tied and open as in release 1.4, and the list of
used spares is the ECO stage's ``reports/eco_spares.txt``. The next metal-only ECO starts from
release 1.5's final database, DEF and GDS (``make compact-eco-gds``).

Release 1.6, the deep-buffer derivative
---------------------------------------

Release 1.6 is release 1.5's function with a receive buffer of 4096 characters in each port,
for a payload-data chip whose instruments send packets of up to 4,000 data characters. Its
clocks, modes, port names, registers and budgets are release 1.5's. It is not a drop-in
replacement: the chip takes its new LEF and clock figures. ``make deep-views`` writes its
hand-off set under ``build/deep/views/``, and the LEF, the Liberty models, the SDC of each mode
and the scan order file are also kept in ``views/berbera_rsw_deep/``. The figures below are
those of its sign-off run 65 (``runs/deep_release.rst``).

Outline and pins. The die is 2735.04 x 1833.30 um (5,014,149 um2) around a core of
2714.88 x 1810.62 um. The eight buffers (416.64 x 618.3 um each) stand upright in four strips
of two above the south band, over port pairs (1, 2), (3, 4), (5, 6) and (7, 8), and the routing
and slot tables stand against the north edge. The supply pins are TopMetal1 straps at release
1.0's 100 um pitch and offsets. The pin order of each edge is release 1.4's. On the south edge
each port takes a column of 339.36 um, ports 1 to 8 from west to east, with its 20 pins on
Metal2 about 14.3 um apart over the middle 80% of the column (port 1 from x = 44.16 to
315.36). On the west edge, on Metal3, the AXI4-Lite and time-code pins lie from y = 1741.74
down to 1063.44, the clocks from 989.94 to 843.36, and the resets and test pins from 769.86
to 91.56.

Clock arrivals. The mean clock arrival at the port registers, on the final layout at sign-off's
RC corners:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Tree
     - func, slow / fast
     - shift, slow / fast
     - capture, slow / fast
   * - ``clk_sys`` (162 registers)
     - 2.648 / 1.120 ns
     - 2.530 / 1.073 ns
     - 2.648 / 1.120 ns
   * - ``clk_tx`` (16 registers)
     - 2.182 / 0.970 ns
     - 2.056 / 0.919 ns
     - 2.182 / 0.970 ns
   * - ``clk_cfg`` (96 registers, 95 on ``scan_clk``)
     - 2.660 / 1.139 ns
     - 2.707 / 1.163 ns
     - 2.707 / 1.163 ns

``clk_sys`` reaches every sink in 2.935 ns at most with 0.542 ns of skew, and
``clk_tx`` in 2.207 ns with 0.055 ns, at the slow corner in func, against caps of 3.0 and
2.7 ns. ``clk_cfg``'s mean lies +0.029 ns (slow) and +0.025 ns (fast) from ``clk_sys``'s, and each
port's D/S flops launch within 3 ps of each other.

Liberty and SDC. The timing models keep release 1.4's 632 arcs at each corner, and 598 of them
moved by more than 0.5 ps at the slow corner. The AXI4-Lite inputs moved most: at the slow
corner ``s_axi_awvalid`` needs 5.79 ns of setup before ``clk_cfg`` (2.40 ns more than in release
1.4) within its 9 ns budget. ``clk_sys``'s minimum period in the models is 9.388 ns at the slow
corner; the buffers' two-cycle reads are left out of the models, which cannot hold their
multicycle path. The SDC of each mode is release 1.4's line for line, but for the library names,
the buffers' pin names, the registers that the port budgets take as the mean clock arrival and,
in func and capture, the buffer reads' exceptions (``runs/excerpts/deep_views_compare.txt``).

Identification and buffer depth. ``ID`` reads 0x5253_5710, its revision byte 0x10 from the
revision cells, which a later metal-only ECO can move as release 1.5's did. Each slice holds
4096 words, and the slice stops granting credit with fewer than eight places free, so a whole
packet of up to 4,089 characters, header and end marker included, is taken from its link while
its output waits. A packet of 4,098 characters (a header, 4,096 data characters and an end
marker) leaves 2 to 9 characters on the link until the output is released, which then holds up
the source. The payload keeps its packets to 4,000 data characters. ``PORT_DROPPED(p)`` counts a
character that finds 4096 words held, as release 1.5 counts one at 1024. Software sees no other
difference: no register shows a buffer pointer or address.

Latency. A header reaches its transmit FIFO 9 or 10 cycles after it arrives at an idle slice,
by the write slot it meets, and 10 or 11 cycles behind an end marker, against 12 (release 1.5:
9 and 10).

Power. The block takes 24.24 mW in the workload (release 1.5, 22.29 mW), and its static
drop is 0.075% on VDD and 0.087% on VSS with the chip's TopMetal2 straps at 100 um as the
sources.

Spare cells. 480 spare cells in 30 groups, as in release 1.4, none used. The layout of run
65 (its final database, DEF and GDS, rebuilt from the committed files by
``make deep-gds``) is the start of the derivative's first metal-only ECO.

Reset fix 1: releases 1.1.1 to 1.6.1
------------------------------------

Releases 1.1.1, 1.2.1, 1.3.1, 1.5.1 and 1.6.1 take the places of releases 1.1, 1.2, 1.3, 1.5
and 1.6 (Berbera-RSW specification, section Reset fix 1). Each is a new layout of its release's
RTL with the fix, so every mask changes. The pins, their places, the outline, the macro places and
the supply straps are its release's (the floorplan checks: release 1.1.1 against release 1.0's
figures, 1.2.1 and 1.3.1 against release 1.1.1's layout, 1.5.1 and 1.6.1 against their releases'
figures), and ``ID`` reads as in its release. ``make FIX1=1 views``, ``grade-views``,
``lp-views``, ``compact-views`` and ``deep-views`` write the hand-off sets under ``build/fix1``;
the LEF, Liberty, SDC and scan order files of releases 1.2.1 to 1.6.1 are committed under
``views/berbera_rsw_125_fix1``, ``_lp_fix1``, ``_compact_fix1`` and ``_deep_fix1``.

Against its release's committed views (``scripts/compare_views.py``,
``runs/excerpts/fix1_views_compare.txt``), each of releases 1.2.1 to 1.6.1 keeps the LEF line for
line but for the pins' antenna figures (between 674 figures on 126 pins and 1,760 on 248), each
mode's SDC line for line but for the registers that the port budgets take as the mean clock
arrival, and every one of the 632 arcs of the timing models, of which 594 to 632 moved by more
than 0.5 ps at the slow corner. The scan order files are new, since the chains are stitched by
placement. Release 1.1.1's views were not compared with release 1.1's, which are not committed.

Clock arrivals. The mean clock arrival at the port registers in func, at sign-off's RC corners,
slow / fast, in ns. The releases' figures are those of their sections above; release 1.1's were
measured again on release 1.0's layout in run 74 and release 1.2's section gives none. The
fixed releases' come from the clock figures of their final layouts (runs 74 to 76):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Release
     - ``clk_sys`` (162 registers)
     - ``clk_tx`` (16 registers)
     - ``clk_cfg`` (96 registers)
   * - 1.1 / 1.1.1
     - 2.055 / 0.853, 2.061 / 0.875
     - 2.333 / 0.976, 2.226 / 0.941
     - 2.092 / 0.900, 1.994 / 0.856
   * - 1.2.1
     - 2.172 / 0.912
     - 2.325 / 0.978
     - 2.223 / 0.957
   * - 1.3 / 1.3.1
     - 1.956 / 0.833, 2.103 / 0.902
     - 2.352 / 0.990, 2.403 / 1.004
     - 2.012 / 0.866, 2.197 / 0.944
   * - 1.5 / 1.5.1
     - 2.162 / 0.908, 2.081 / 0.865
     - 2.013 / 0.843, 2.032 / 0.848
     - 2.166 / 0.927, 2.082 / 0.904
   * - 1.6 / 1.6.1
     - 2.648 / 1.120, 2.571 / 1.101
     - 2.182 / 0.970, 2.197 / 0.985
     - 2.660 / 1.139, 2.701 / 1.162

Releases 1.1.1 and 1.3.1 keep every mean, in every mode, within 0.15 ns (slow) and 0.1 ns (fast)
of release 1.1's, the project checks ``fix1_port_arrivals`` and ``port_arrivals``; release
1.1.1's ``clk_sys`` tree is delayed by 0.20 ns at its controller's output for this, since its new
tree came out earlier. Releases 1.5.1 and 1.6.1 keep theirs within 0.09 ns of their releases'
at the slow corner and 0.05 ns at the fast one, in func. Against release 1.3 itself, release
1.3.1's ``clk_sys`` and ``clk_cfg`` means are 0.15 and 0.19 ns later at the slow corner.

Not checked by sign-off
-----------------------

* Metal density. The block has no metal fill, and Metal2 to Metal5 and TopMetal1 hold about
  half of their minimum density (``runs/density.rst``). The chip fills the whole die, and the
  fill's capacitance is not in the block's timing.
* The insides of the SRAMs, which DRC and LVS take as black boxes from the kit.
* The kit's antenna deck on the GDS. Sign-off checks antennas on the routed wires in the
  database, where no violation is found.
* Crosstalk. Timing uses coupled parasitics as grounded capacitance, with no noise or
  delta-delay analysis.
* Glitch power. The power figure takes its activity from the workload simulation without cell
  delays.
* The LEF has not been read by a chip router, and the power-aware netlist has not been through
  the chip's LVS.
