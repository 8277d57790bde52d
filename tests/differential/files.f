-f tests/netlist/models.f
-f $SIM_BUILD/design.f
+incdir+tests/netlist
+define+FUNCTIONAL
tests/differential/tb_differential.sv
