125 MHz grade, trial through the first clock tree (runs 16 to 22)
==================================================================

The grade is release 1.1's RTL with the 125 MHz grade package, laid out by the release's flow
scripts with the grade's settings (flow/grade_125.tcl) in build/grade125. ``make grade-cts``
builds it to the clock tree and ``make grade-report`` writes the report quoted here
(``excerpts/grade125_run22_cts.txt``). All figures are at the slow corner with placement
parasitics unless another stage is named. Runs 16 to 20 sized the core from the grade's own
netlist, 0.48 um wider than release 1.0's, and runs 21 and 22 keep release 1.0's.

.. image:: grade125_placement.png

The placement of run 22 at the clock tree, by unit (``make grade-pictures`` at commit c95dc52;
the target now draws the final layout, ``grade125_closure.rst``). Each transmitter
(yellow) fills its port's column of the south band below 260 um, and the crossbar (red) sits in
the rows above, under the lower SRAMs.

.. image:: grade125_clocks.png

The clock trees of run 22 as routed, with each buffer SRAM's clock pin ringed.

Run 16: the release's settings at 8 ns
--------------------------------------

The first tree met every path with 1.1 ns or more but the buffer reads, of which 32 read
registers failed, down to -0.099 ns in func and capture:

.. code-block:: text

   u_switch.u_slice[3].u_buffer.u_macro/A_CLK   1.752   clock network delay
   .../A_DOUT[7]                        7.531   9.283
   rebuffer1410/X (sg13g2_buf_1)        0.108   9.391
   u_switch.u_slice[3].read_data[7]/CLK         9.606   after uncertainty and pessimism removal
   library setup time                  -0.314   9.292
   slack                                       -0.099

The buffers' clocks arrived 0.06 ns before their read registers', as the tree builder left them.
The register read path, which the plan expected at about -0.2 ns, had +0.62 ns, and no other path
came within 0.6 ns, so no RTL change was asked for. ``clk_tx`` reached 2.699 ns against its
cap of 2.7 ns, with the transmitters of ports 3 and 6 again between the strips.

Runs 17 and 18: buffer clock lead, transmitter columns
------------------------------------------------------

Run 17 moved each buffer's clock pin up its branch until it led its read registers by 0.5 ns
in latest arrivals. Setup came to +0.009 ns and the ``clk_sys`` skew over every sink to
0.507 ns. A first try at 0.4 ns gave -0.008 ns: the derate on the two branches that differ takes
about 0.13 ns of the lead, which the aim now includes.

Run 18 held each transmitter's registers in its column, 260 um tall, leaving the 70 um below the
band's top edge open. The global router then found 1,115 gcell edges over the adjusted capacity,
all with free tracks. The congestion report put 758 of its 834 entries between 252 and 288 um,
vertical, along the regions' top edge. The placement showed why: the registers were packed
against that edge and the gates between them, which synthesis leaves without names, just above
it, so every transmitter net crossed the edge. ``clk_tx`` fell to 2.395 ns.

Run 19: the gates join their transmitter
----------------------------------------

The place stage now gives a transmitter every gate whose registers and held gates on its nets
(of at most eight pins) all belong to it, in four rounds, 1,252 to 1,385 cells a column. The
transmitters fill their columns, and the crossbar moves into the rows above them. 540 gcell edges
passed the adjusted capacity, all with free tracks, and detailed routing ended with no marker in
20 seconds. The ``clk_sys`` skew over every sink, however, reached 0.636 ns at global route,
over the 0.6 ns cap: the transmitter FIFOs in the band's far corners are the latest ``clk_sys``
sinks, 0.2 ns after most registers, and the buffers' lead comes on top.

Runs 20 and 21: the skew cap bounds the lead
--------------------------------------------

Run 20 set the tree builder's aim to 0.10 ns and kept every buffer's clock at least 0.10 ns
inside the cap against the latest register. Setup came to +0.029 ns at the clock tree and
+0.056 ns at global route, with skews of 0.529 and 0.556 ns.

Run 21 kept release 1.0's core. ``make grade-floorplan-check`` then finds the outline, rows,
325 pins and ten macro places equal to release 1.0's floorplan, where it had found 85
differences. The new placement left the corners later still (latest register 2.198 ns), the cap
held the buffers to leads of 0.22 to 0.24 ns, and the reads failed by up to -0.134 ns.

Five trials at the clock tree then looked at the cap's two sides, and each changed one thing.
With the pins moved before the repairs, the repairs moved registers and their clocks by 0.07 ns
after the cap had been measured. Delaying the read registers gained 0.15 ns on six buffers but
lifted the latest register by 0.06 ns. A pin moved three or four buffers up its branch loaded it
and delayed the registers below by up to 0.12 ns, which took one trial to a skew of 0.673 ns.
Lifting alone in steps of about 0.17 ns, with delay buffers of about 0.17 ns to take a step back,
left leads anywhere from 0.22 to 0.42 ns.

Run 22: lead after the repairs
------------------------------

The buffers' pins now move after the repairs. A step may overshoot its target by half the
margin, the read registers' clocks are delayed where the cap stops a pin short, and a last pass
delays the earliest buffer while the spread to the latest register passes 0.57 ns, because a pin
moved up a branch loads it and delays the registers below. The builder aims at 0.05 ns and the
margin is 0.06 ns.

.. code-block:: text

   worst setup at the slow corner, by capturing clock (slack ns, start -> end)
   func     clk_cfg     1.544  s_axi_wvalid -> u_axi.write_data[6]$_DFFE_PN0P_/D
   func     clk_sys     0.003  u_switch.u_slice[1].u_buffer.u_macro/A_DOUT[13] -> ...read_data[13]
   func     clk_tx      1.151  g_port[5].u_tx.u_fifo.storage[14][5] -> ...u_encoder.previous_parity
   shift    scan_clk    2.028  rst_sys_n -> u_switch.u_slice[8].read_pointer[5]/RESET_B
   capture  clk_sys     0.003  (as func)

   buffer reads (slack in func and capture, lead over the read registers)
   u_switch.u_slice[1].u_buffer.u_macro    0.003    0.003   lead 0.327
   u_switch.u_slice[3].u_buffer.u_macro    0.051    0.051   lead 0.451
   u_switch.u_slice[5].u_buffer.u_macro    0.013    0.013   lead 0.356

============================================  =======  =======  =======  =======  =======  =======  =======
Figure                                        Run 16   Run 17   Run 18   Run 19   Run 20   Run 21   Run 22
============================================  =======  =======  =======  =======  =======  =======  =======
Worst setup, func and capture, clock tree     -0.099   +0.009   -0.017   -0.027   +0.029   -0.134   +0.003
Worst setup, shift, clock tree                +3.311   +3.341   +2.040   +2.979   +3.804   +1.593   +2.028
Worst hold, fast corner, clock tree           +0.100   +0.100   +0.100   +0.101   +0.100   +0.100   +0.064
``clk_sys`` insertion, clock tree             2.032    2.061    2.241    2.150    2.088    2.203    2.082
``clk_sys`` skew over every sink              0.061    0.507    0.539    0.609    0.529    0.506    0.550
``clk_sys`` skew over registers alone         0.061    0.088    0.182    0.264    0.184    0.215    0.192
``clk_tx`` insertion, clock tree              2.699    2.699    2.395    2.324    2.357    2.347    2.499
Gcell edges over adjusted capacity            n/a      n/a      1,115    540      486      n/a      516
============================================  =======  =======  =======  =======  =======  =======  =======

The rows come from the clock-tree stage's own summary and clock figures. Run 16's skew counts
registers alone, since the SRAM clock pins joined the figures from run 17 on. The report of run
22, timed in a session of its own after the stage, gives the same setup and +0.031 ns of hold at
the fast corner, on receiver and time-code inputs whose budgets count from the mean arrival.
Runs 19 and 22 went on to detailed routing: no marker, and in run 22 setup -0.008 ns and hold
-0.025 ns with extracted parasitics, the misses that the release's routed ECO stage repairs.

Decision on the buffer reads (design review, G1 and G2)
-------------------------------------------------------

The grade keeps the single-cycle read with early buffer clocks. At the clock tree of run 22
every buffer read meets 8 ns with 3 to 51 ps to spare in func and capture, the ``clk_sys`` skew
over every sink is 0.550 ns against the cap of 0.6 ns, and every other path has 0.16 ns or more.
The lead is bounded by the cap, not by the aim, and the cap is spent mostly on the registers'
own spread of about 0.19 ns, whose latest sinks are the transmitter FIFOs in the band's far
corners. Closure therefore works on that spread first. The two-cycle read is not taken, so the
latency test keeps its stage counts of 7 and 10. The bench holds the fallback's assertion, no
buffer access with ``A_REN`` high in the cycle after a read, in the buffer SRAM's model behind
the define ``GRADE_TWO_CYCLE_READ``, which no design description sets.

What was not done
-----------------

* Nothing of the grade is signed off. Sign-off ran its function checks only (lock, design,
  bench, coverage, mutants and faults), and no routed grade layout went to sign-off.
* The figures rest on placement parasitics, and on the SRAMs' Liberty views at the slow corner.
  The margins at the clock tree (3 ps on the worst read, 50 ps in the skew cap) are smaller than
  the variation between runs 20 to 22 seen at global route.
* The hand-off views, the LEF abstract among them, were not written for the grade. Its LEF
  rests on the outline, pins and obstructions, of which the first two are shown equal.
* Static IR drop, power and the project's own checks were not run on the grade.
