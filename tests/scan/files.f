-f tests/netlist/models.f
-f $SIM_BUILD/design.f
+incdir+tests/netlist
+incdir+$SIM_BUILD
tests/scan/tb_scan.sv
