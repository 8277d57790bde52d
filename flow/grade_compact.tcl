# COMPACT DERIVATIVE
# Release 1.3's function and clocks at 100 MHz in a smaller outline, with spare cells and
# revision cells for metal-only ECOs.

# FLOORPLAN
# Starting utilization counts the spare cells with the netlist's cells and macros. The stack of
# release 1.0 no longer fits the height, so both tables stand turned at the east side and the
# south band keeps its 330 um at about 44% in its fullest column.
set core_utilization 0.65
set macro_layout side_tables
set south_band 330.0
set table_channel 40.0                 ;# slot table's pins, between the tables
set table_offset 75.0                  ;# TopMetal1 straps of VDD over the slot table's array supply and of VSS
set buffer_row_gap 20.0                ;# turned buffers only, pins to the side

# PLACEMENT
# Each port's transmitter, crossbar output and slice input register are held in its column of
# the south band, where the crossbar's character paths run east-west. No buffer goes between a
# synchronizer's stages.
set keep_synchronizers 1
set column_members {
    {^g_port\[(\d)\]\.u_tx\.}                     0
    {^u_switch\.u_crossbar\.g_output\[(\d)\]\.}   0
    {^u_switch\.u_slice\[(\d)\]\.input_}          -1
}
set transmitter_column_height 320.0
set transmitter_column_inset 5.0
set transmitter_logic_depth 4
set transmitter_net_pins 8

# ROUTED ECO
# Slew and capacitance are repaired again on the extracted wires, with 10% in hand: a net into
# a receive buffer's data input came out 0.015 ns over the SRAM's limit (run 42).
set routed_slew_margin 10

# SPARE CELLS
# Groups of unused cells for metal-only ECOs, about 1% of the standard-cell area, shared among
# the units in proportion to their cells. Inputs are tied, outputs open, and the flops stay off
# the clock trees and scan chains. Each group's four tie cells hold its 25 inputs within the
# library's fanout limit of 8.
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
set revision_value 0x01

# RC CORNERS
# Sign-off times the slow corner with the extraction rules' capacitance times 1.12 and the fast
# one with it times 0.88, so every stage times them so.
set rc_scale {slow 1.12 fast 0.88}

# SCAN
# Each scan_in buffer stays beside its pin.
set hold_scan_in_buffers 1

# CLOCK TREES
# Release 1.3's gated tree: each gate drives leaf buffers of its own bank.
set gated_leaf_buffer sg13g2_buf_4
set gate_feeder_buffer sg13g2_buf_8
set free_feeder_buffer sg13g2_buf_4
set stand_in_flop sg13g2_dfrbpq_1
# Banks spread further in the narrower channels and columns than in release 1.3's floorplan, so
# at its 120 um a bank took twice the gate copies (322), and the tree above them cost 1.1 mW
# (runs 43 and 47). Each gate keeps its own leaf buffers over a wider part.
set gated_bank_span 300.0              ;# um, half the perimeter of a gate's flops
