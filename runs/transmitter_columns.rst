Transmitter columns at global route (runs 2 and 3)
==================================================

The placement left the transmitters far from their columns. Port 8's transmitter flops sat
between 104 and 535 um from the west edge, under port 1 and 2's pins, and port 2's between
506 and 1096 um up the die. The plan puts each transmitter in its own column of the south
band, and the ``clk_tx`` spine taps one column each, so we tried to hold them there.

Run 2
-----

Placement got eight inclusive regions, one column of the south band each, with the named
cells of ``g_port[p].u_tx`` in them. The global router then found 9% of the die asking for
more than detailed routing can fill, up to 13 times the capacity near (619.2, 345.6) um, with
31,679 tracks over 115% and 5,363 gcell edges short of free tracks.

The congestion report put every hot gcell in the row at 338 to 346 um, along the top of the
south band and under the halo of the lower SRAMs (capacity 22, usage 38 to 40). The regions
packed the band to its top edge, and the FIFO writes, the transmit credits and the clock
leaves of both trees all crossed that edge sideways at once. We did not route it.

Run 3
-----

The regions were taken out and the controllers' gates and muxes kept fixed at their roots.
The global router then reported only two gcell edges over the adjusted capacity, by two
tracks, all with free tracks left. The router's own lines are in ``tools/excerpts/``.

===============================  ==========  ==========
Figure (global route)            Run 2       Run 3
===============================  ==========  ==========
Die share over capacity          9%          none
Worst setup slack, ns            -1.027      -1.022
func_slow setup slack, ns        1.456       1.868
Worst hold slack, ns             -0.023      0.019
===============================  ==========  ==========

The transmitters now lie where the placer puts them. The spine still taps each column, and a
tap serves whichever ``clk_tx`` flops lie in its column. The columns of ports 1 and 8 hold none,
and from run 6 on their taps are removed. Holding the transmitters under their pins will need room along the band's top
edge first, for example a band taller than 330 um or a routing channel below the SRAM
halos. That was not tried.
