-f tests/netlist/models.f
-f $SIM_BUILD/design.f
-f $SIM_BUILD/defines.f
+incdir+tests/netlist
+incdir+$SIM_BUILD
tests/occ/tb_occ.sv
