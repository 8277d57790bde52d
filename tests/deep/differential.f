-f tests/netlist/models.f
-f $SIM_BUILD/design.f
-f $SIM_BUILD/defines.f
+incdir+tests/netlist
tests/deep/tb_differential.sv
