# DEEP-BUFFER DERIVATIVE
# Release 1.5's function at 100 MHz with 4096-place receive buffers read in two cycles, in its
# own outline, with release 1.4's spare cells and revision cells.
set sdc_dir constraints/deep

# KIT
set buffer_master RM_IHPSG13_1P_4096x16_c3_bm_bist
set sram_masters [list $buffer_master RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist]
set lefs [list $tech_lef $platform/lef/sg13g2_stdcell.lef]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach sram $sram_masters {
    lappend lefs [kit_view lef $sram.lef]
    lappend slow_libs [kit_view lib ${sram}_slow_1p08V_125C.lib]
    lappend fast_libs [kit_view lib ${sram}_fast_1p32V_m55C.lib]
}

# RC CORNERS
# Sign-off's capacitance scaling at each corner, as in release 1.4
set rc_scale {slow 1.12 fast 0.88}

# FLOORPLAN
# Starting utilization counts the spare cells with the netlist's cells and macros. Four strips of
# two upright buffers stand evenly spread, and the tables against the north edge. The south
# band's fullest column needs about 194 um at 47%.
set core_utilization 0.55
set macro_layout strips
set south_band 200.0

# PLACEMENT
# Each port's transmitter, crossbar output and slice input register are held in its column of
# the south band, as in release 1.4. The AXI slave stands west of the first strip, from the
# middle of the core up, beside its pins. The registers stay free: held there with it, their
# gated banks lay 1.3 mm from the clock root and were the latest sinks by 0.3 ns (run 54). The
# clock pins' nets are held through placement, whose repair had put a buf_1 on scan_clk, and
# each SRAM output's only load goes below its pin, since repair leaves those nets alone and one
# left 450 um of wire on a buffer's output (run 59).
set keep_synchronizers 1
set column_members {
    {^g_port\[(\d)\]\.u_tx\.}                     0
    {^u_switch\.u_crossbar\.g_output\[(\d)\]\.}   0
    {^u_switch\.u_slice\[(\d)\]\.input_}          -1
}
set transmitter_column_height 195.0
set transmitter_column_inset 5.0
set transmitter_logic_depth 4
set transmitter_net_pins 8
set keep_clock_pad_nets 1
set west_units {axi}
set west_region {195.0 800.0 1810.0}   ;# width, from and to, um above the core's south edge
set sram_output_reach 60.0

# SPARE CELLS
# Release 1.4's groups, about 1% of the standard-cell area
set spare_prefix spare_
set spare_group {
    sg13g2_sdfrbpq_1 1
    sg13g2_nand2_1   2
    sg13g2_nor2_1    2
    sg13g2_inv_1     2
    sg13g2_mux2_1    1
    sg13g2_and2_1    1
    sg13g2_or2_1     1
    sg13g2_xor2_1    1
    sg13g2_buf_2     1
    sg13g2_tiehi     2
    sg13g2_tielo     2
}
set spare_group_count 30

# The ID register's low byte, read from the revision cells
set revision_value 0x10

# SCAN
# The wider pointers, addresses and counts of the slices and the route unit's tags add about 118
# flops to release 1.4's 5,109 on clk_sys, so a chain may hold 420.
set scan_chain_limit 420
set hold_scan_in_buffers 1

# CLOCK TREES
# Release 1.3's gated tree, with what the first tree (run 53, clk_sys 3.237 / 0.822 ns, clk_tx
# 2.794 ns) showed. Leaves grouped eight flops over up to 600 um of the sparse channels, and a
# buffer's clock pin was grouped by the macro's centre, 300 um from the pin, so leaves and gate
# parts now span at most 100 and 150 um, each buffer's pin has a leaf of its own and the tree's
# lowest buffers stay within 100 um of what they drive. The clk_tx mux drove the spine's first
# 1.4 mm of wire itself (0.77 ns), so the spine starts at a buffer beside it. The tree builder's
# trunks from the pins ended in small cells, so the pins' nets are chains of buf_16 at most
# 700 um apart, and the builder's slew aim is eased to 1.0 / 0.6 of the library's.
set gated_leaf_buffer sg13g2_buf_4
set gate_feeder_buffer sg13g2_buf_8
set free_feeder_buffer sg13g2_buf_4
set stand_in_flop sg13g2_dfrbpq_1
set gated_bank_span 150.0
set leaf_span 100.0
set clock_cluster_diameter 100.0
set clock_load_ratio 1.0
set pad_trunk_spacing 700.0
set pad_trunk_buffer sg13g2_buf_16
set pad_trunk_ports {clk_sys clk_tx scan_clk}
# The controllers' mux selects share one net from a NOR2B_1 beside u_occ_sys, which reached
# u_occ_tx's mux 810 um away with 2.69 ns of slew against 2.51 (run 61), and repair leaves it
# alone since the muxes are kept cells. A buffer beside the gate drives it.
set select_buffer sg13g2_buf_8
set sram_own_leaves 1
set spine_root_buffer sg13g2_buf_16

# HAND-OFF VIEWS
# The buffers' read arcs stay out of the timing model, whose constraints cannot hold their
# multicycle path: as single-cycle paths they gave clk_sys a minimum period of 11.46 ns.
set model_disabled_arcs {*.g_buffer_4096.u_buffer.u_macro A_CLK A_DOUT[*]}

# ROUTED ECO
# Slew and capacitance are repaired again on the extracted wires, with 10% in hand.
set routed_slew_margin 10
