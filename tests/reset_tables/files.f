-f tests/netlist/models.f
-f $SIM_BUILD/design.f
-f $SIM_BUILD/defines.f
+incdir+tests/netlist
tests/reset_tables/tb_reset_tables.sv
