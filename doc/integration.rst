Berbera-RSW integration notes
=============================

Berbera-RSW is delivered as one flat hard block, ``berbera_rsw``, with a core of about
1910 x 1275 um as derived from the plan's area estimate and slightly larger as built (Berbera-RSW
specification, section Core size), ten SRAM macros inside, 325 signal pins on its south and west
edges, and its supply pins on TopMetal1. Its long side faces south, toward the port front-end. The
block uses Metal1 to Metal5 for signals, Metal5 and TopMetal1 for its power grid, and leaves
TopMetal2 to the chip.

Pins
----

The south edge carries the eight port interfaces, one column of 238.75 um per port, ports 1 to 8
from west to east. Each port's 20 pins lie within its own column, in this order from west to
east:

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
     - ``rx{p}_valid``, ``rx{p}_fct``
     - 2
   * - 3
     - ``rx{p}_state[0]`` to ``rx{p}_state[2]``
     - 3
   * - 4
     - ``link{p}_start``, ``link{p}_autostart``, ``link{p}_disable``, ``link{p}_credit_error``
     - 4
   * - 5
     - ``ds{p}_d``, ``ds{p}_s``
     - 2

The west edge carries the rest, 165 pins, from north to south:

.. list-table::
   :header-rows: 1
   :widths: 20 60 10

   * - Part of the edge
     - Pins
     - Count
   * - upper half
     - AXI4-Lite write address, write data, write response, read address and read data, then
       ``tc_in_tick``, ``tc_in_time[7:0]``, ``tc_out_tick``, ``tc_out_time[7:0]``
     - 124
   * - middle
     - ``clk_cfg``, ``clk_sys``, ``clk_tx``, ``scan_clk``
     - 4
   * - lower half
     - ``rst_sys_n``, ``rst_tx_n``, ``rst_cfg_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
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

Hold uncertainty is 50 ps on every clock. The insertion caps hold in every mode with the clock
controllers included, and match the front-end's own trees, so the port budgets below count from
the mean clock arrival at our registers. ``clk_cfg`` is a divided clock, so the AXI port is timed
to ``clk_cfg`` itself as it arrives at our pin. Our constraints take ``clk_cfg`` and ``clk_sys``
as edge-aligned at the pins, and any offset that the chip's tree leaves between them adds to the
uncertainty of the paths between the two domains.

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

The block has one supply, VDD with VSS, at 1.2 V nominal. Its grid has:

* Metal1 rails along every standard-cell row
* Metal5 horizontal straps across each SRAM's Metal4 supply pins and over the logic
* TopMetal1 vertical straps over the whole core, which are the block's supply pins

We assume that the chip runs TopMetal2 straps for each rail across the block at a 100 um pitch
and connects them to our TopMetal1 straps at every crossing. Those crossings are the sources for
the static IR-drop analysis. The block is flat and forms one level, so the whole budget of 3% of
the supply per rail (36 mV at 1.2 V) belongs to it, measured from the crossings to the cell pins.
The chip's own drop up to the crossings is outside this budget and must be covered by the chip.

The drop is estimated as follows, to be replaced by the sign-off analysis:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Figure
   * - power (estimate)
     - 25 to 35 mW
   * - current at 35 mW and 1.2 V
     - 29 mA
   * - mean current density over the logic area (29 mA over 1.6 mm2), doubled for hot spots
     - 36 nA/um2
   * - drop along a Metal1 rail (0.44 um wide, 0.135 ohm/sq, one 3.78 um row each) between
       TopMetal1 straps 100 um apart, J x 3.78 x 0.135 x 100^2 / (8 x 0.44)
     - 0.05 mV
   * - drop in a via stack from Metal1 to TopMetal1 with single cuts (4 x 20 + 4 ohm) feeding
       100 um of rail (14 uA)
     - 1.1 mV
   * - drop along a TopMetal1 strap (5 um wide, 0.021 ohm/sq) between TopMetal2 crossings
       100 um apart, carrying a 100 um wide strip (0.36 mA)
     - 0.02 mV
   * - estimated worst drop per rail
     - under 2 mV

The estimate lies far inside the budget, so the grid is set by the connection of the SRAM supply
pins and by current density in the straps and via stacks rather than by static drop.

Drivers and loads
-----------------

Every input is taken as driven by ``sg13g2_buf_4`` and every output as driving 20 fF. The chip's
drivers and loads at our pins must be no weaker and no heavier, or the budgets below must be
revised.

Port budgets
------------

Budgets count from the mean clock arrival at our registers, and our registers on port paths lie
within 0.5 ns of that arrival. Minimum delays are 0 ns, so no hold credit is taken from the
chip.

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
clock controllers. A load of 400 flops takes 16 us at 25 MHz. The resets are held high through
shift and capture.

During shift a four-state simulation can see X on ``scan_out`` of a chain that ends on an SRAM
read-data register. The unknown comes from the SRAM model and is harmless in silicon.
