# LOW-POWER RELEASE
# clk_sys and clk_tx at 10 ns, as release 1.0, with register banks behind clock gates.

# FLOORPLAN
# Release 1.0's core, 1932.96 x 1288.98 um inside the 10 um margins, for its outline of
# 1953.12 x 1311.66 um
set release_core {1932.96 1288.98}

# RC CORNERS
# Sign-off times the slow corner with the extraction rules' capacitance times 1.12 and the fast
# one with it times 0.88, so every stage times them so.
set rc_scale {slow 1.12 fast 0.88}

# CLOCK TREES
# Each gate drives leaf buffers of its own bank, of the size that the tree builder gives most
# of its leaves.
set gated_leaf_buffer sg13g2_buf_4
set gate_feeder_buffer sg13g2_buf_8
set free_feeder_buffer sg13g2_buf_4
set stand_in_flop sg13g2_dfrbpq_1
set gated_bank_span 120.0              ;# um, half the perimeter of a gate's flops

# The tree builder's buffers above the gates come down in size while the clock caps keep 0.2 ns
# and the port registers' mean arrival moves by 0.1 ns at most, inside the 0.15 ns that the
# chip's timing allows against release 1.1.
set lighter_tree_margin 0.2
set lighter_tree_shift 0.1
