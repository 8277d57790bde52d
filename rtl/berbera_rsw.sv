// Top level of the Berbera-RSW routing switch.
module berbera_rsw #(
  parameter int TX_FIFO_DEPTH = 16
) (
  input  logic        clk_sys,
  input  logic        clk_tx,
  input  logic        clk_cfg,
  input  logic        scan_clk,
  input  logic        rst_sys_n,
  input  logic        rst_tx_n,
  input  logic        rst_cfg_n,
  input  logic [8:0]  rx1_char,
  input  logic        rx1_valid,
  input  logic        rx1_fct,
  input  logic [2:0]  rx1_state,
  input  logic [8:0]  rx2_char,
  input  logic        rx2_valid,
  input  logic        rx2_fct,
  input  logic [2:0]  rx2_state,
  input  logic [8:0]  rx3_char,
  input  logic        rx3_valid,
  input  logic        rx3_fct,
  input  logic [2:0]  rx3_state,
  input  logic [8:0]  rx4_char,
  input  logic        rx4_valid,
  input  logic        rx4_fct,
  input  logic [2:0]  rx4_state,
  input  logic [8:0]  rx5_char,
  input  logic        rx5_valid,
  input  logic        rx5_fct,
  input  logic [2:0]  rx5_state,
  input  logic [8:0]  rx6_char,
  input  logic        rx6_valid,
  input  logic        rx6_fct,
  input  logic [2:0]  rx6_state,
  input  logic [8:0]  rx7_char,
  input  logic        rx7_valid,
  input  logic        rx7_fct,
  input  logic [2:0]  rx7_state,
  input  logic [8:0]  rx8_char,
  input  logic        rx8_valid,
  input  logic        rx8_fct,
  input  logic [2:0]  rx8_state,
  output logic        link1_start,
  output logic        link1_autostart,
  output logic        link1_disable,
  output logic        link1_credit_error,
  output logic        link2_start,
  output logic        link2_autostart,
  output logic        link2_disable,
  output logic        link2_credit_error,
  output logic        link3_start,
  output logic        link3_autostart,
  output logic        link3_disable,
  output logic        link3_credit_error,
  output logic        link4_start,
  output logic        link4_autostart,
  output logic        link4_disable,
  output logic        link4_credit_error,
  output logic        link5_start,
  output logic        link5_autostart,
  output logic        link5_disable,
  output logic        link5_credit_error,
  output logic        link6_start,
  output logic        link6_autostart,
  output logic        link6_disable,
  output logic        link6_credit_error,
  output logic        link7_start,
  output logic        link7_autostart,
  output logic        link7_disable,
  output logic        link7_credit_error,
  output logic        link8_start,
  output logic        link8_autostart,
  output logic        link8_disable,
  output logic        link8_credit_error,
  output logic        ds1_d,
  output logic        ds1_s,
  output logic        ds2_d,
  output logic        ds2_s,
  output logic        ds3_d,
  output logic        ds3_s,
  output logic        ds4_d,
  output logic        ds4_s,
  output logic        ds5_d,
  output logic        ds5_s,
  output logic        ds6_d,
  output logic        ds6_s,
  output logic        ds7_d,
  output logic        ds7_s,
  output logic        ds8_d,
  output logic        ds8_s,
  input  logic        tc_in_tick,
  input  logic [7:0]  tc_in_time,
  output logic        tc_out_tick,
  output logic [7:0]  tc_out_time,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic clk_sys_tree;
  logic clk_tx_tree;
  logic clk_cfg_tree;
  logic sys_rst_n;
  logic tx_rst_n;
  logic cfg_rst_n;
  logic sys_cfg_rst_n;                     // rst_sys_n released on clk_cfg
  logic axi_sys_rst_n;

  logic [7:0][8:0] rx_char;
  logic [7:0]      rx_valid;
  logic [7:0]      rx_fct;
  logic [7:0][2:0] rx_state;
  logic [7:0][2:0] link_state;
  logic [7:0]      fct_request;
  logic [7:0][5:0] granted_credit;
  logic [7:0]      tx_write;
  logic [7:0][8:0] tx_char;
  logic [7:0][5:0] tx_credit;
  logic [7:0][5:0] tx_fifo_free;
  logic [7:0]      tx_link_hold;
  logic [7:0]      tc_send;
  logic [7:0]      tc_value;
  logic            slot_enable;
  logic [23:0]     timer_limit;
  logic [8:0]      time_status;
  logic            tc_error;
  logic [7:0]      discard_event;
  logic [7:0]      ecc_corrected_event;
  logic [7:0]      ecc_uncorrectable_event;
  logic [7:0]      drop_event;
  logic [7:0]      fct_drop;
  logic [7:0]      credit_error;
  logic [7:0]      link_start;
  logic [7:0]      link_autostart;
  logic [7:0]      disable_request;
  logic [7:0]      link_disable;
  logic [7:0][5:0] rate_divider;
  logic [7:0]      ds_d;
  logic [7:0]      ds_s;

  logic            route_table_request;
  logic            route_table_write;
  logic [7:0]      route_table_address;
  logic [15:0]     route_table_write_data;
  logic            route_table_done;
  logic [15:0]     route_table_read_data;
  logic            slot_table_request;
  logic            slot_table_write;
  logic [5:0]      slot_table_address;
  logic [63:0]     slot_table_write_data;
  logic            slot_table_done;
  logic [63:0]     slot_table_read_data;

  logic            register_request;
  logic            register_request_write;
  logic            register_request_write_enable;
  logic [11:2]     register_request_address;
  logic [31:0]     register_request_write_data;
  logic            register_acknowledge;
  logic [31:0]     register_response_data;
  logic            sys_alive;
  logic            sys_busy;

  // CLOCK CONTROL
  rsw_occ u_occ_sys (
    .clk_functional (clk_sys),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rst_n          (sys_rst_n),
    .clk_out        (clk_sys_tree)
  );

  rsw_occ u_occ_tx (
    .clk_functional (clk_tx),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rst_n          (tx_rst_n),
    .clk_out        (clk_tx_tree)
  );

  // The configuration clock keeps running in test, so its select is the
  // static test_mode and never scan_en.
  rsw_clock_mux u_cfg_clock_mux (
    .clk0    (clk_cfg),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_cfg_tree)
  );

  // RESET SYNCHRONIZERS
  rsw_reset_sync u_sys_reset_sync (
    .clk       (clk_sys_tree),
    .rst_in_n  (rst_sys_n),
    .test_mode (test_mode),
    .rst_out_n (sys_rst_n)
  );

  rsw_reset_sync u_tx_reset_sync (
    .clk       (clk_tx_tree),
    .rst_in_n  (rst_tx_n),
    .test_mode (test_mode),
    .rst_out_n (tx_rst_n)
  );

  rsw_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg_tree),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  // Holds the AXI ready signals low from the fall of rst_sys_n.
  rsw_reset_sync u_sys_cfg_reset_sync (
    .clk       (clk_cfg_tree),
    .rst_in_n  (rst_sys_n),
    .test_mode (test_mode),
    .rst_out_n (sys_cfg_rst_n)
  );

  // In test mode the tester drives the reset pins and the slave shifts with the chains, so the
  // ready terms ignore rst_sys_n there. This leaves no path from a reset pin to an AXI output.
  assign axi_sys_rst_n = sys_cfg_rst_n | test_mode;

  // RECEIVER INPUTS
  assign rx_char[0]  = rx1_char;
  assign rx_valid[0] = rx1_valid;
  assign rx_fct[0]   = rx1_fct;
  assign rx_state[0] = rx1_state;

  assign rx_char[1]  = rx2_char;
  assign rx_valid[1] = rx2_valid;
  assign rx_fct[1]   = rx2_fct;
  assign rx_state[1] = rx2_state;

  assign rx_char[2]  = rx3_char;
  assign rx_valid[2] = rx3_valid;
  assign rx_fct[2]   = rx3_fct;
  assign rx_state[2] = rx3_state;

  assign rx_char[3]  = rx4_char;
  assign rx_valid[3] = rx4_valid;
  assign rx_fct[3]   = rx4_fct;
  assign rx_state[3] = rx4_state;

  assign rx_char[4]  = rx5_char;
  assign rx_valid[4] = rx5_valid;
  assign rx_fct[4]   = rx5_fct;
  assign rx_state[4] = rx5_state;

  assign rx_char[5]  = rx6_char;
  assign rx_valid[5] = rx6_valid;
  assign rx_fct[5]   = rx6_fct;
  assign rx_state[5] = rx6_state;

  assign rx_char[6]  = rx7_char;
  assign rx_valid[6] = rx7_valid;
  assign rx_fct[6]   = rx7_fct;
  assign rx_state[6] = rx7_state;

  assign rx_char[7]  = rx8_char;
  assign rx_valid[7] = rx8_valid;
  assign rx_fct[7]   = rx8_fct;
  assign rx_state[7] = rx8_state;

  // SWITCH
  rsw_switch u_switch (
    .clk                     (clk_sys_tree),
    .rst_n                   (sys_rst_n),
    .scan_en                 (scan_en),
    .rx_char                 (rx_char),
    .rx_valid                (rx_valid),
    .rx_state                (rx_state),
    .link_state              (link_state),
    .fct_request             (fct_request),
    .granted_credit          (granted_credit),
    .tx_write                (tx_write),
    .tx_char                 (tx_char),
    .tx_credit               (tx_credit),
    .tx_fifo_free            (tx_fifo_free),
    .tx_link_hold            (tx_link_hold),
    .tc_in_tick              (tc_in_tick),
    .tc_in_time              (tc_in_time),
    .tc_out_tick             (tc_out_tick),
    .tc_out_time             (tc_out_time),
    .tc_send                 (tc_send),
    .tc_value                (tc_value),
    .slot_enable             (slot_enable),
    .timer_limit             (timer_limit),
    .route_table_request     (route_table_request),
    .route_table_write       (route_table_write),
    .route_table_address     (route_table_address),
    .route_table_write_data  (route_table_write_data),
    .route_table_done        (route_table_done),
    .route_table_read_data   (route_table_read_data),
    .slot_table_request      (slot_table_request),
    .slot_table_write        (slot_table_write),
    .slot_table_address      (slot_table_address),
    .slot_table_write_data   (slot_table_write_data),
    .slot_table_done         (slot_table_done),
    .slot_table_read_data    (slot_table_read_data),
    .time_status             (time_status),
    .tc_error                (tc_error),
    .discard_event           (discard_event),
    .ecc_corrected_event     (ecc_corrected_event),
    .ecc_uncorrectable_event (ecc_uncorrectable_event),
    .drop_event              (drop_event)
  );

  // TRANSMITTERS
  for (genvar port = 0; port < 8; port++) begin : g_port
    rsw_tx #(
      .TX_FIFO_DEPTH (TX_FIFO_DEPTH)
    ) u_tx (
      .clk_sys         (clk_sys_tree),
      .rst_sys_n       (sys_rst_n),
      .scan_en         (scan_en),
      .link_state      (link_state[port]),
      .fct_received    (rx_fct[port]),
      .fct_request     (fct_request[port]),
      .char_write      (tx_write[port]),
      .char_data       (tx_char[port]),
      .credit          (tx_credit[port]),
      .fifo_free       (tx_fifo_free[port]),
      .link_hold       (tx_link_hold[port]),
      .credit_error    (credit_error[port]),
      .fct_drop        (fct_drop[port]),
      .tc_send         (tc_send[port]),
      .tc_value        (tc_value),
      .rate_divider    (rate_divider[port]),
      .disable_request (disable_request[port]),
      .link_disable    (link_disable[port]),
      .clk_tx          (clk_tx_tree),
      .rst_tx_n        (tx_rst_n),
      .ds_d            (ds_d[port]),
      .ds_s            (ds_s[port])
    );
  end

  // LINK CONTROL AND DATA-STROBE OUTPUTS
  assign link1_start        = link_start[0];
  assign link1_autostart    = link_autostart[0];
  assign link1_disable      = link_disable[0];
  assign link1_credit_error = credit_error[0];
  assign ds1_d              = ds_d[0];
  assign ds1_s              = ds_s[0];

  assign link2_start        = link_start[1];
  assign link2_autostart    = link_autostart[1];
  assign link2_disable      = link_disable[1];
  assign link2_credit_error = credit_error[1];
  assign ds2_d              = ds_d[1];
  assign ds2_s              = ds_s[1];

  assign link3_start        = link_start[2];
  assign link3_autostart    = link_autostart[2];
  assign link3_disable      = link_disable[2];
  assign link3_credit_error = credit_error[2];
  assign ds3_d              = ds_d[2];
  assign ds3_s              = ds_s[2];

  assign link4_start        = link_start[3];
  assign link4_autostart    = link_autostart[3];
  assign link4_disable      = link_disable[3];
  assign link4_credit_error = credit_error[3];
  assign ds4_d              = ds_d[3];
  assign ds4_s              = ds_s[3];

  assign link5_start        = link_start[4];
  assign link5_autostart    = link_autostart[4];
  assign link5_disable      = link_disable[4];
  assign link5_credit_error = credit_error[4];
  assign ds5_d              = ds_d[4];
  assign ds5_s              = ds_s[4];

  assign link6_start        = link_start[5];
  assign link6_autostart    = link_autostart[5];
  assign link6_disable      = link_disable[5];
  assign link6_credit_error = credit_error[5];
  assign ds6_d              = ds_d[5];
  assign ds6_s              = ds_s[5];

  assign link7_start        = link_start[6];
  assign link7_autostart    = link_autostart[6];
  assign link7_disable      = link_disable[6];
  assign link7_credit_error = credit_error[6];
  assign ds7_d              = ds_d[6];
  assign ds7_s              = ds_s[6];

  assign link8_start        = link_start[7];
  assign link8_autostart    = link_autostart[7];
  assign link8_disable      = link_disable[7];
  assign link8_credit_error = credit_error[7];
  assign ds8_d              = ds_d[7];
  assign ds8_s              = ds_s[7];

  // REGISTERS
  rsw_regs u_regs (
    .clk                     (clk_sys_tree),
    .rst_n                   (sys_rst_n),
    .scan_en                 (scan_en),
    .request                 (register_request),
    .request_write           (register_request_write),
    .request_write_enable    (register_request_write_enable),
    .request_address         (register_request_address),
    .request_write_data      (register_request_write_data),
    .acknowledge             (register_acknowledge),
    .response_data           (register_response_data),
    .alive                   (sys_alive),
    .busy                    (sys_busy),
    .slot_enable             (slot_enable),
    .timer_limit             (timer_limit),
    .link_start              (link_start),
    .link_autostart          (link_autostart),
    .disable_request         (disable_request),
    .rate_divider            (rate_divider),
    .link_state              (link_state),
    .tx_credit               (tx_credit),
    .granted_credit          (granted_credit),
    .time_status             (time_status),
    .tc_error                (tc_error),
    .discard_event           (discard_event),
    .ecc_corrected_event     (ecc_corrected_event),
    .ecc_uncorrectable_event (ecc_uncorrectable_event),
    .credit_error_event      (credit_error),
    .drop_event              (drop_event),
    .fct_drop_event          (fct_drop),
    .route_table_request     (route_table_request),
    .route_table_write       (route_table_write),
    .route_table_address     (route_table_address),
    .route_table_write_data  (route_table_write_data),
    .route_table_done        (route_table_done),
    .route_table_read_data   (route_table_read_data),
    .slot_table_request      (slot_table_request),
    .slot_table_write        (slot_table_write),
    .slot_table_address      (slot_table_address),
    .slot_table_write_data   (slot_table_write_data),
    .slot_table_done         (slot_table_done),
    .slot_table_read_data    (slot_table_read_data)
  );

  // AXI4-LITE SLAVE
  rsw_axi_slave u_axi (
    .clk                  (clk_cfg_tree),
    .rst_n                (cfg_rst_n),
    .sys_rst_n            (axi_sys_rst_n),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .request              (register_request),
    .request_write        (register_request_write),
    .request_write_enable (register_request_write_enable),
    .request_address      (register_request_address),
    .request_write_data   (register_request_write_data),
    .acknowledge          (register_acknowledge),
    .response_data        (register_response_data),
    .sys_alive            (sys_alive),
    .sys_busy             (sys_busy)
  );

  // SCAN
  // The chains are stitched in the layout, so the outputs are tied low here.
  assign scan_out = 16'd0;

endmodule
