Trial placement (run 0)
=======================

The first pass of the flow took the whole RTL of commit 141a372 at ``TX_FIFO_DEPTH`` 16 from
synthesis through detailed placement: floorplan from 52% utilization, scan flop swap, power
grid, global and detailed placement. Timing was read at the slow corner in the functional mode,
with scan flops, 5% derates and the uncertainties in, and with ideal clocks (no tree yet).

=========  ===========  =================================================  ===========
Clock      Setup slack  Worst setup path                                   Hold slack
=========  ===========  =================================================  ===========
clk_sys    +1.762 ns    SRAM ``A_DOUT`` of ``u_slice[6].u_buffer`` into    -0.643 ns
                        its read-data register, one buffer between
clk_tx     +3.443 ns    ``ds_s`` flop of port 8 to its pin, 4.0 ns budget  +0.236 ns
clk_cfg    +7.300 ns    ``u_regs.response_data`` to ``s_axi_rdata``        +0.292 ns
=========  ===========  =================================================  ===========

The worst register-to-register paths in ``clk_sys`` had 12 levels (``u_regs`` read mux,
+1.817 ns) and 20 levels (slice write pointer, +2.86 ns). So the design met the aim of this
pass, a worst slack no worse than 5% of the period before the clock tree, with 1.76 ns to
spare, and no RTL change was made for setup.

The 113 hold misses all lay at SRAM inputs (81 on the receive buffers, 32 on the slot table),
as the plan expected from the macros' hold times of up to 0.87 ns. They were left to the hold
repair after the clock tree, which cleared them (runs 5 to 8). Utilization was 52.05% at the
floorplan and 52.8% after placement, on a core of 1941.12 x 1292.76 um. The early sign-off
run on that placement passed its lock, sdc, constrained and exceptions checks, and the crossings
check passed 13 of 13 items.

Not checked in this run: the fast corner, the test modes and clock propagation.
``place.png`` shows the detailed placement of the final flow (run 8), drawn by
``make place-picture``.
