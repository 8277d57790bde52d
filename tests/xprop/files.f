-f tests/netlist/models.f
-f $SIM_BUILD/design.f
+incdir+tests/netlist
tests/xprop/tb_xprop.sv
