Overlapping grid vias at detailed route (run 4)
===============================================

The first detailed route ended with five markers, all cut shorts on the supply grid, in
TopVia1 of VDD between (701.99, 1224.51) and (705.77, 1224.62) um. The router said that the
layout would not close (``tools/excerpts/route_detail_run4.txt``).

Every signal marker had gone by the fifth round. The five cut shorts are the five cuts of one
TopVia1 array at (703.88, 1224.41) um, under the short TopMetal1 strap between the routing
table and the slot table. A second TopVia1 array of VDD sits 0.315 um above it. One joins a
Metal5 strap of the logic mesh and the other a Metal5 strap of the slot table's macro grid,
and pdngen dropped both on the same strap end. The router cannot move supply wires, so the
markers would stay to sign-off.

A search of the whole grid found this one pair and no other overlapping cuts on VDD or VSS.
The power grid stage now removes the later via array of any pair whose cuts overlap, and
prints the count (one). The detailed route of run 5 then ended with no marker, and sign-off's
routing check passed.

=============================  ======  ======
Figure                         Run 4   Run 5
=============================  ======  ======
Router markers at the end      5       0
Antenna violations (checker)   0       0
=============================  ======  ======
