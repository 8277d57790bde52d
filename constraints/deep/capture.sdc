source constraints/capture.sdc

# BUFFER READS
# test_mode holds each buffer's A_MEN low, so no capture pulse reads the array and A_DOUT keeps
# its value through shift and capture. The paths from the buffers to their read registers are
# not timed.
set buffer_outputs [get_pins {*.g_buffer_4096.u_buffer.u_macro/A_DOUT[*]}]
set_false_path -through $buffer_outputs
