Hold into the slot table after routing (runs 7 and 8)
=====================================================

With the RTL of run 7 the reset path to the AXI ready outputs was gone, and sign-off's setup
slack was positive in every mode (1.85 ns at the slow corner). Hold failed at one endpoint, in
every mode at the fast corner::

    fail hold/func/fast_1p32V_m40C: -0.01929 ns (at least 0),
    u_switch.u_scheduler.slot_pin_address[2]$_DFF_PN0_/Q to u_switch.u_scheduler.u_slots.u_macro/A_ADDR[2]

The slot table asks for 0.325 ns of address hold at the fast corner, and its pin register sits
beside it with one buffer between (``excerpts/signoff_run7_hold.txt``). The clock tree stage
repairs hold with a 0.1 ns margin, but on placement estimates. On the routed wires the flow's
own extraction read 24 ps of hold slack at the fast corner and sign-off read -19 ps, so the
margin had been spent.

Fix
---

A new stage, ``flow/eco.tcl``, runs on the routed database before fill. It extracts the routed
wires, repairs hold with the same 0.1 ns margin in every mode and corner, takes up the wires of
the nets whose pins changed or moved and routes them again incrementally. In run 8 it found 89
endpoints under the margin and added 514 hold buffers. The router ended with no marker and no
antenna violation.

==========================================  ==========  ==========
Figure, fast corner, flow's own extraction  Run 7       Run 8
==========================================  ==========  ==========
Worst hold slack, ns                        0.024       0.110
Worst setup slack, slow corner, ns          1.868       1.868
Router markers after the stage              0           0
==========================================  ==========  ==========

The sign-off figures of run 8 are in ``README.rst``.
