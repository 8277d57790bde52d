-f tests/deep/models.f
-f $SIM_BUILD/design.f
-f $SIM_BUILD/defines.f
+incdir+tests/netlist
tb/berbera_rsw_tb_pkg.sv
tests/deep/tb_deep.sv
