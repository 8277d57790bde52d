# RELEASE 1.1.1
# Release 1.1 with reset fix 1, laid out by release 1.0's flow. It keeps release 1.0's core, and
# so its outline, pins and macro places, whatever the fixed netlist's area.
set release_core {1932.96 1288.98}

# Release 1.1's mean clock arrival at the port registers, against which the chip's timing was
# closed: the first layout of release 1.1.1 with release 1.0's flow came out 0.17 to 0.21 ns
# earlier on clk_sys at the slow corner (run 74, make FIX1=1 fix1-port-arrivals), so its clk_sys
# tree is delayed at the controller's output by 0.20 ns.
set sys_root_delay 0.20
