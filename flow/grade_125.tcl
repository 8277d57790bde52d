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
# buffers' clocks therefore lead their read registers' by 0.5 ns in latest arrivals, and keep
# 0.06 ns inside the 0.6 ns skew cap of clk_sys.
set buffer_master RM_IHPSG13_1P_1024x16_c2_bm_bist
set buffer_clock_lead 0.50
set buffer_skew_margin 0.06
set read_delay_step 0.16               ;# one delay buffer on a read register leaf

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
