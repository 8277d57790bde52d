Transmit FIFO depth and size
============================

The plan sets ``TX_FIFO_DEPTH`` to 8, 16 or 32, whichever brings the synthesized netlist
nearest about 31,000 instances. We synthesized the whole RTL at each depth with the project's
synthesis script (slow corner, registers kept, ``make synth TX_FIFO_DEPTH=N``). Instances are
the netlist's cells, the ten SRAMs included. Standard-cell area leaves out the 716,006 um2 of
the SRAMs and is counted before the scan flop swap.

First synthesis (RTL of commit 141a372)
---------------------------------------

=====  =========  =====  ==========================  ====================
Depth  Instances  Flops  Standard-cell area (um2)    Distance from 31,000
=====  =========  =====  ==========================  ====================
8      25,821     5,450  451,892                     5,179
16     28,542     6,090  501,572                     2,458
32     34,251     7,306  598,607                     3,251
=====  =========  =====  ==========================  ====================

Depth 16 came nearest, so it is the design's depth. Each step of 8 entries moves about 350
instances and 6,100 um2 of cells per transmitter, against the plan's estimate of about 1,500
instances per 8 entries for all eight.

Repeated on the RTL of commit 5893ea7
-------------------------------------

The later fixes added a few flops to the slices and the AXI crossing, and the transmitters lost
their prefetch and time-code copies (144 flops). The same sweep then gave:

=====  =========  =====  ==========================  ====================
Depth  Instances  Flops  Standard-cell area (um2)    Distance from 31,000
=====  =========  =====  ==========================  ====================
8      25,185     5,319  441,367                     5,815
16     28,066     5,959  492,293                     2,934
32     33,942     7,175  592,637                     2,942
=====  =========  =====  ==========================  ====================

Depths 16 and 32 now lie equally far from the planned size (8 instances apart), so the choice
of the first synthesis stands. Depth 32 would add 1,216 flops and exceed the 16 scan chains of
at most 400 flops that the plan allows (see ``scan_chain_domains.rst``). No depth reaches
31,000, and the design is neither padded nor cut to reach it.
