Scan chains by clock domain (runs 1 and 5)
==========================================

The stitching stage counts the scan flops of each domain before it builds a chain. A flop
belongs to the pad clock that reaches its clock pin in the functional mode. Chains hold at most
400 flops and never mix domains, and there are 16 scan ports.

Run 1
-----

The first stitch, on the RTL of that time, printed::

    scan flops by domain: clk_cfg 144, clk_sys 5100, clk_tx 833
    chains of at most 400 without mixing domains: 17 needed, 16 ports
    SCAN FAULT: clk_tx has 33 flops more than 2 chains of 400 hold

Thirteen chains are needed on ``clk_sys``, three on ``clk_tx`` and one on ``clk_cfg``. The
cheapest cut was on ``clk_tx``, where 33 flops had to go for two chains to hold the domain.
The stage stitched 16 chains and left the 33 flops, which it listed, off every chain. We
reported the counts for the RTL rather than mixing domains or lengthening a chain.

Run 5
-----

The transmitter RTL was changed meanwhile, and the same stage then printed::

    scan flops by domain: clk_cfg 147, clk_sys 5109, clk_tx 689
    chains of at most 400 without mixing domains: 16 needed, 16 ports

=======  ==========  ======  ==========================
Chain    Domain      Flops   Ports
=======  ==========  ======  ==========================
0        clk_cfg     147     ``scan_in[0]``, ``scan_out[0]``
1 to 13  clk_sys     393     ``scan_in[1..13]``, ``scan_out[1..13]``
14       clk_tx      346     ``scan_in[14]``, ``scan_out[14]``
15       clk_tx      343     ``scan_in[15]``, ``scan_out[15]``
=======  ==========  ======  ==========================

Each first stage of a synchronizer is stitched straight into its own second stage, so no chain
ends on one. The clock controllers' flops and the first stages of the reset synchronizers stay
unscanned. The enables hang from a tree of eight-way ``sg13g2_buf_4`` branches, five levels
deep, in chain order.

The chain order is written to ``build/flow/scan_chains.txt`` for the scan shift simulation.
The margin is thin: ``clk_tx`` has 111 flops to spare in two chains and ``clk_sys`` 91 in
thirteen, so 92 more ``clk_sys`` flops would need a seventeenth chain.
