source constraints/func.sdc

# BUFFER READS
# The read register takes a buffer's A_DOUT at the second edge after the read, and the write
# slot between keeps A_REN low, so the macro holds its output. The RTL assertion in rsw_slice
# (the read register loads only two edges after a read, with none between) and the testbench
# model's assertion under GRADE_TWO_CYCLE_READ (no access with A_REN high in the cycle after a
# read) back this multicycle path of two, whose hold stays at the launch edge.
set buffer_outputs [get_pins {*.g_buffer_4096.u_buffer.u_macro/A_DOUT[*]}]
set_multicycle_path 2 -setup -through $buffer_outputs
set_multicycle_path 1 -hold -through $buffer_outputs
