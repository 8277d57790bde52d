# 125 MHZ GRADE WITH RESET FIX 1
source flow/grade_125.tcl

# ROUTED ECO
# Slice 8's first read register came out with its clock 0.26 ns before its slice's mean, so its
# buffer, which the skew cap holds at 1.752 ns, led it by only 0.17 ns, and the buffer at its
# input left the read 0.030 ns short (run 67). Without the 112 buffers between the receive
# buffers and their read registers that read keeps +0.073 ns (run 68).
set routed_direct_reads 1
