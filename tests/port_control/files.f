-f tests/netlist/models.f
-f $SIM_BUILD/design.f
-f $SIM_BUILD/defines.f
+incdir+tests/netlist
tests/port_control/tb_port_control.sv
