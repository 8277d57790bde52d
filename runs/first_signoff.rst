First whole sign-off (run 5)
============================

``signoff run signoff/berbera_rsw.toml --out build/signoff/full`` on the routed database of
run 5 took 24 minutes and ended ``SIGNOFF FAIL``, with 23 checks passed. The layout checks
passed: placement, grid, antenna, routing (no router marker), macros, IR drop (0.07%, fed at
the TopMetal2 crossings), DRC (main and extra rules, no marker, density not checked) and LVS.
Equivalence with the synthesized netlist and with the RTL passed with ``scan_en`` low.
``excerpts/signoff_run5.txt`` has the verdict lines.

Timing
------

Setup and hold were met in every mode at every corner but for one group of paths in the shift
and capture modes::

    fail output_setup/shift/slow_1p08V_125C: -0.9217 ns (at least 0), rst_sys_n to s_axi_arready;
    3 of 110 endpoints miss, by 2.718 ns in all

``rst_sys_n`` reaches ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` through the
bypass mux of ``u_sys_cfg_reset_sync`` and the AND of the ready terms in ``rsw_axi_slave``, a
path of 0.92 ns at the slow corner. The reset pins keep a bound of 10 ns and the AXI outputs a
budget of 10 ns to ``scan_clk`` in the test modes, so no time is left for it. This comes from
the RTL (``excerpts/signoff_run5_shift_setup.txt``). The functional mode had 1.77 ns of setup
slack at the slow corner, and hold had at least 18 ps at the fast corner.

====================================  ==========
Sign-off figure, run 5                Value
====================================  ==========
Setup slack, func slow, ns            1.772
Setup slack, shift and capture, ns    -0.922
Hold slack, worst (shift fast), ns    0.018
clk_sys mean arrival, func slow, ns   1.751
clk_cfg mean arrival, func slow, ns   1.794
clk_tx mean arrival, func slow, ns    2.173
Port skew, ns                         0.456
Power, mW                             35.5
IR drop                               0.07%
Router markers, DRC markers           0, 0
====================================  ==========

Other failures
--------------

* ``electrical``: 110 ports met logic with no buffer. The clock tree stage now buffers every
  port first (run 6, ``clock_trees.rst``).
* ``crossings``: in capture the last flop of each chain, on ``clk_sys`` or ``clk_tx``, drives
  a ``scan_out`` port timed to ``scan_clk``. The configuration now lists these as scheme
  ``other`` in capture, since ``scan_out`` is strobed only while shifting. A new crossing,
  ``u_regs.busy`` into ``u_axi.u_busy_sync.stage1``, came with the RTL and has no entry.
* ``structure``: ``s_axi_bresp`` and ``s_axi_rresp`` are constant and the two low address bits
  of ``s_axi_awaddr`` and ``s_axi_araddr`` are unread, as the interface specifies.
* ``coverage`` and ``mutants``: the testbench caught 17 of 30 mutants and covered 85.8% of
  branches.
* ``record``: ``runs/signoff.csv`` did not exist yet.

The whole sign-off was run again on run 6 with ``--record``.
