Whole sign-off of run 8 at commit 6db2e54
=========================================

Run 8's sign-off (``excerpts/signoff_run8.txt``) ended ``SIGNOFF OPEN`` on two checks, both
about the configuration rather than the layout::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_regs.busy (clk_sys) to
        u_axi.u_busy_sync.stage1 (clk_cfg)
    fail constant_output: 4 constant outputs not listed under [[allow]] ...: s_axi_bresp[0], ...
    fail unread_input: 4 unread inputs not listed under [[allow]] ...: s_axi_araddr[0], ...

The busy level is held by the register file while it serves an access and is read on
``clk_cfg`` through a two-flop synchronizer, so it is listed as a synchronized crossing. The
AXI responses are OKAY for every access and the byte-address bits are ignored, as the interface
specification states, so both are allowed with that reason. The pending list was then emptied,
and the whole run was made again on the same routed database with the testbench of commit
314e39d (``excerpts/signoff_final.txt``)::

    PASS  structure    7 of 7 items passed
    PASS  crossings    15 of 15 items passed
    PASS  slack        57 of 57 items passed
    PASS  drc          3 of 3 items passed, 1228 s
            note: density was not checked
    SIGNOFF PASS berbera_rsw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================  ===========  ===========
Figure                            Run 8        Final
================================  ===========  ===========
Verdict                           OPEN         PASS
Checks passed                     27           29
Setup slack, ns                   1.852        1.852
Hold slack, ns                    0.110        0.110
Power, mW                         35.08        35.08
================================  ===========  ===========

The figures equal those recorded in ``signoff.csv`` by run 8, since the layout did not change.
Not checked by this run: the kit's metal density rules (the configuration does not ask for
them, and the layout has no metal fill), and anything inside the three SRAM macros, which the
decks take as black boxes.
