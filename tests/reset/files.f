-f tests/netlist/models.f
-f $SIM_BUILD/design.f
-f $SIM_BUILD/defines.f
+incdir+tests/netlist
tb/berbera_rsw_tb_pkg.sv
tests/reset/tb_reset.sv
