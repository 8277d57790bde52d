// CLOCKS, RESETS AND TEST
logic clk_sys, clk_tx, clk_cfg, scan_clk;
logic rst_sys_n, rst_tx_n, rst_cfg_n;
logic test_mode, scan_en;
logic [15:0] scan_in;
wire  [15:0] scan_out;

// RECEIVERS
logic [8:0] rx1_char, rx2_char, rx3_char, rx4_char, rx5_char, rx6_char, rx7_char, rx8_char;
logic rx1_valid, rx2_valid, rx3_valid, rx4_valid, rx5_valid, rx6_valid, rx7_valid, rx8_valid;
logic rx1_fct, rx2_fct, rx3_fct, rx4_fct, rx5_fct, rx6_fct, rx7_fct, rx8_fct;
logic [2:0] rx1_state, rx2_state, rx3_state, rx4_state, rx5_state, rx6_state, rx7_state, rx8_state;

// LINK CONTROL AND DATA-STROBE
wire link1_start, link2_start, link3_start, link4_start, link5_start, link6_start, link7_start, link8_start;
wire link1_autostart, link2_autostart, link3_autostart, link4_autostart, link5_autostart, link6_autostart, link7_autostart, link8_autostart;
wire link1_disable, link2_disable, link3_disable, link4_disable, link5_disable, link6_disable, link7_disable, link8_disable;
wire link1_credit_error, link2_credit_error, link3_credit_error, link4_credit_error, link5_credit_error, link6_credit_error, link7_credit_error, link8_credit_error;
wire ds1_d, ds2_d, ds3_d, ds4_d, ds5_d, ds6_d, ds7_d, ds8_d;
wire ds1_s, ds2_s, ds3_s, ds4_s, ds5_s, ds6_s, ds7_s, ds8_s;

// TIME-CODES
logic       tc_in_tick;
logic [7:0] tc_in_time;
wire        tc_out_tick;
wire  [7:0] tc_out_time;

// AXI4-LITE
logic [11:0] s_axi_awaddr, s_axi_araddr;
logic        s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready;
logic [31:0] s_axi_wdata;
logic [3:0]  s_axi_wstrb;
wire         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
wire  [1:0]  s_axi_bresp, s_axi_rresp;
wire  [31:0] s_axi_rdata;

berbera_rsw dut (.*);

// QUIET INPUTS
task automatic drive_idle_inputs();
  rx1_char = '0;
  rx1_valid = 1'b0;
  rx1_fct = 1'b0;
  rx1_state = 3'd0;
  rx2_char = '0;
  rx2_valid = 1'b0;
  rx2_fct = 1'b0;
  rx2_state = 3'd0;
  rx3_char = '0;
  rx3_valid = 1'b0;
  rx3_fct = 1'b0;
  rx3_state = 3'd0;
  rx4_char = '0;
  rx4_valid = 1'b0;
  rx4_fct = 1'b0;
  rx4_state = 3'd0;
  rx5_char = '0;
  rx5_valid = 1'b0;
  rx5_fct = 1'b0;
  rx5_state = 3'd0;
  rx6_char = '0;
  rx6_valid = 1'b0;
  rx6_fct = 1'b0;
  rx6_state = 3'd0;
  rx7_char = '0;
  rx7_valid = 1'b0;
  rx7_fct = 1'b0;
  rx7_state = 3'd0;
  rx8_char = '0;
  rx8_valid = 1'b0;
  rx8_fct = 1'b0;
  rx8_state = 3'd0;
  tc_in_tick = 1'b0;
  tc_in_time = '0;
  s_axi_awaddr = '0;
  s_axi_awvalid = 1'b0;
  s_axi_wdata = '0;
  s_axi_wstrb = '0;
  s_axi_wvalid = 1'b0;
  s_axi_bready = 1'b0;
  s_axi_araddr = '0;
  s_axi_arvalid = 1'b0;
  s_axi_rready = 1'b0;
  scan_in = '0;
endtask
