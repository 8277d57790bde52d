lassign $argv out_dir depth sdc threads
set sources [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count $threads

# LIBRARIES
# The layout's own views, standard cells first because the first library sets the units.
set env(FLOW_DIR) $out_dir
source flow/settings.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef [lindex $lefs 1]

# CELLS KEPT FOR LAYOUT
# Scan flops come from the flop swap after the floorplan, delay cells from hold repair, and clock
# gates, latches and three-state drivers only where the RTL places them. sg13g2_dfrbp_2 is barred
# as in the kit's own flow.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*
              sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2}

# DESIGN
read_rtl -top berbera_rsw -parameter TX_FIFO_DEPTH=$depth $sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_sys_n rst_tx_n rst_cfg_n}

read_sdc -read_dir /opt/signoff $sdc

# The controllers' gates and muxes stay as placed so the clock tree keeps its roots
set_dont_touch [get_cells {u_occ_sys.* u_occ_tx.* u_cfg_clock_mux.*}]

synthesize -effort medium -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_netlist -flat -noattr $out_dir/berbera_rsw.v
