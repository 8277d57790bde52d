Clock trees and port buffers (runs 5 to 7)
==========================================

``u_occ_sys`` is fixed at the die centre and ``u_occ_tx`` at the centre of the south band
before placement. The ``clk_tx`` spine has two branches, four at the port pairs and one tap per
column. ``clk_cfg`` is delayed at its root until its mean arrival meets ``clk_sys``'s at the
slow corner (ten ``sg13g2_buf_2``).

Run 5
-----

The routed figures of ``make clock-figures`` met every limit, but ``clk_tx`` skew stood 14 ps
under its cap at the slow corner::

    func     slow  clk_tx   clk_tx       690      2.418  0.486 2.7/0.5

Every tap's subtree was even within 50 ps. The spread lay between the taps, because the
transmitter flops are spread unevenly over the columns (19 to 242 a tap, and none under
ports 1 and 8). A deep subtree arrived at 2.377 ns and a shallow one at 1.897 ns.

Sign-off's electrical check also failed on 110 ports that met logic with no buffer between
(``ds2_d``, ``ds2_s``, ``ds6_d`` and more).

Fix
---

The clock tree stage now removes the taps that serve no flop, delays each early tap at its
root with buffers until it is within 50 ps of the latest tap, and puts a buffer on every port
that switches before the tree is built.

======================================  ===========  ===========
Figure, routed, func at slow corner     Run 5        Run 6
======================================  ===========  ===========
clk_sys insertion / skew, ns            1.871/0.138  1.822/0.130
clk_tx insertion / skew, ns             2.418/0.486  2.466/0.147
clk_cfg mean from clk_sys, ns           +0.083       +0.120
Worst D/S launch offset, ps             0            3
======================================  ===========  ===========

Run 5's figures come from ``make clock-figures`` and run 6's from the final stage's report,
both on extracted parasitics. The clock tree stage's own estimates read ``clk_tx`` about
0.35 ns later than the routed layout, so insertion there is judged after routing.

Run 7
-----

The sign-off of run 6 passed every port but one::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_sys_n

``buffer_ports`` leaves an input that already drives a buffer, and ``rst_sys_n`` drove one
beside the bypass mux of ``u_sys_cfg_reset_sync``. The clock tree stage now puts one buffer in
front of every input that drives anything but buffers, and marks the port nets so that timing
repair does not hang logic on them again. In run 7 ``rst_sys_n`` drives two buffers and
nothing else.
