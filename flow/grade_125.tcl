# 125 MHZ GRADE
# clk_sys and clk_tx at 8 ns, clk_cfg at 16 ns; every other figure is the release's.
set sdc_dir constraints/grade_125

# FLOORPLAN
# Release 1.0's core, 1932.96 x 1288.98 um inside the 10 um margins, for its outline of
# 1953.12 x 1311.66 um
set release_core {1932.96 1288.98}

# CLOCK TREES
# A buffer read misses 8 ns by up to 0.32 ns at zero skew (design review, G1), and the derate
# on the two clock branches that differ takes about 0.13 ns more at the slow corner. The
# buffers' clocks therefore aim to lead their read registers' by 0.5 ns in latest arrivals,
# which leaves each read about 0.1 ns at the clock tree, and keep 0.06 ns inside the 0.6 ns
# skew cap of clk_sys.
set buffer_master RM_IHPSG13_1P_1024x16_c2_bm_bist
set buffer_clock_lead 0.50
set buffer_skew_margin 0.06
set branch_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set read_delay_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}   ;# slowest first

# The routed ECO sizes each branch and delay buffer again on the extracted wires, which put the
# SRAM clocks up to 0.12 ns earlier than placement estimates had, and keeps 0.05 ns inside the
# skew cap there.
set routed_skew_margin 0.05
set routed_branch_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set routed_delay_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# The registers' own spread comes out of the same cap, so the tree builder aims tighter than the
# release's 0.25 ns.
set clock_skew_target 0.05

# PLACEMENT
# Each transmitter is held in its port's column of the south band, whose D/S flops must launch
# within 3.7 ns of the mean clk_tx arrival, up to 70 um below the band's top edge.
set transmitter_column_height 260.0
set transmitter_column_inset 5.0
set transmitter_logic_depth 4          ;# rounds of gates joined to the registers
set transmitter_net_pins 8             ;# larger nets, such as resets and enables, join nothing

# ROUTED ECO
# Logic across the die, such as the route unit's picks into the crossbar owners, lost up to
# 0.47 ns from the clock tree to routing.
set routed_setup_margin 0.05

# RC CORNERS
# Sign-off times the slow corner with the extraction rules' capacitance times 1.12 and the fast
# one with it times 0.88. At these the routed logic across the die missed by up to 0.49 ns that
# the nominal wires had shown met, so every stage times them so.
set rc_scale {slow 1.12 fast 0.88}
