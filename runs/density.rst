Metal density of the block
==========================

Sign-off does not judge density. We ran the kit's density rules once on the merged GDS of the
decap layout (the flow of commit 47ebdc4, the same layout as the sign-off run with
``--record``), with ``run_drc.py --density_only`` on two threads, in 7.5 minutes. The rules
failed on Metal2 to Metal5 and on TopMetal1 and TopMetal2, globally (``M2.j`` to ``M5.j``,
``TM1.c``, ``TM2.c``) and in local windows (``M2Fil.h`` to ``M5Fil.h``)::

    Activ      Density % = 36.83%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 24.77%  [Min = 15.00%]
    Metal1     Density % = 38.76%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 14.62%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 16.41%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 17.70%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 15.38%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  9.85%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The front-end layers and Metal1 meet their bounds, helped by the decap cells' diffusion and
plates. The routing layers hold about half of their minimum, since the block has no metal fill,
and TopMetal2 belongs to the chip. Metal fill is left to chip integration, which fills the whole
die once the block is placed, and the integration notes say so. The block's timing was signed
off without fill, so the chip's fill adds capacitance that sign-off has not seen.
