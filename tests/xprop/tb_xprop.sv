`timescale 1ns/10ps
module tb;

  `include "dut.svh"

  localparam real SYS_PERIOD      = `SYS_PERIOD;
  localparam real SYS_HALF_PERIOD = SYS_PERIOD / 2;
  localparam real TX_HALF_PERIOD  = SYS_PERIOD / 2;
  localparam real TX_OFFSET       = 0.31 * SYS_PERIOD;
  localparam int  SETTLE_CYCLES   = 3;     // clk_cfg cycles for the reset synchronizers and output registers

  // CLOCKS
  initial begin
    clk_sys = 1'b0;
    forever #(SYS_HALF_PERIOD) clk_sys = ~clk_sys;
  end

  initial begin
    clk_cfg = 1'b0;
    forever begin
      @(posedge clk_sys);
      clk_cfg = ~clk_cfg;
    end
  end

  initial begin
    clk_tx = 1'b0;
    #(TX_OFFSET);
    forever #(TX_HALF_PERIOD) clk_tx = ~clk_tx;
  end

  // OUTPUT GROUPS
  wire [7:0] link_start = {link8_start, link7_start, link6_start, link5_start,
                           link4_start, link3_start, link2_start, link1_start};
  wire [7:0] link_autostart = {link8_autostart, link7_autostart, link6_autostart, link5_autostart,
                               link4_autostart, link3_autostart, link2_autostart, link1_autostart};
  wire [7:0] link_disable = {link8_disable, link7_disable, link6_disable, link5_disable,
                             link4_disable, link3_disable, link2_disable, link1_disable};
  wire [7:0] link_credit_error = {link8_credit_error, link7_credit_error, link6_credit_error, link5_credit_error,
                                  link4_credit_error, link3_credit_error, link2_credit_error, link1_credit_error};
  wire [7:0] ds_d = {ds8_d, ds7_d, ds6_d, ds5_d, ds4_d, ds3_d, ds2_d, ds1_d};
  wire [7:0] ds_s = {ds8_s, ds7_s, ds6_s, ds5_s, ds4_s, ds3_s, ds2_s, ds1_s};

  // CHECKS
  int failures;
  int samples;
  bit checking;
  bit accesses_done;

  task automatic expect_known(string name, logic [31:0] value, int width, string clock);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        failures++;
        if (failures <= 20) begin
          $display("MISMATCH %s[%0d] is %b at %0.1f ns (%s)", name, i, value[i], $realtime, clock);
        end
      end
    end
  endtask

  // s_axi_rdata is checked only while s_axi_rvalid is high. scan_out is left out in this mode,
  // because the last flop of a chain may be an SRAM read-data register that has read a word
  // never written.
  task automatic check_outputs(string clock);
    samples++;
    expect_known("link_start", link_start, 8, clock);
    expect_known("link_autostart", link_autostart, 8, clock);
    expect_known("link_disable", link_disable, 8, clock);
    expect_known("link_credit_error", link_credit_error, 8, clock);
    expect_known("ds_d", ds_d, 8, clock);
    expect_known("ds_s", ds_s, 8, clock);
    expect_known("tc_out_tick", tc_out_tick, 1, clock);
    expect_known("tc_out_time", tc_out_time, 8, clock);
    expect_known("s_axi_awready", s_axi_awready, 1, clock);
    expect_known("s_axi_wready", s_axi_wready, 1, clock);
    expect_known("s_axi_bvalid", s_axi_bvalid, 1, clock);
    expect_known("s_axi_bresp", s_axi_bresp, 2, clock);
    expect_known("s_axi_arready", s_axi_arready, 1, clock);
    expect_known("s_axi_rvalid", s_axi_rvalid, 1, clock);
    expect_known("s_axi_rresp", s_axi_rresp, 2, clock);
    if (s_axi_rvalid === 1'b1) begin
      expect_known("s_axi_rdata", s_axi_rdata, 32, clock);
    end
  endtask

  always @(negedge clk_sys) if (checking) check_outputs("clk_sys");
  always @(negedge clk_tx) if (checking) check_outputs("clk_tx");

  // Toggles on the data-strobe pairs show that the transmitters were running.
  int ds_toggles;

  always @(ds_d or ds_s) if (checking) ds_toggles++;

  // AXI4-LITE
  logic [31:0] read_data;

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(negedge clk_cfg);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    fork
      begin
        do @(posedge clk_cfg); while (s_axi_awready !== 1'b1);
        @(negedge clk_cfg);
        s_axi_awvalid = 1'b0;
      end
      begin
        do @(posedge clk_cfg); while (s_axi_wready !== 1'b1);
        @(negedge clk_cfg);
        s_axi_wvalid = 1'b0;
      end
    join
    while (s_axi_bvalid !== 1'b1) @(posedge clk_cfg);
    @(negedge clk_cfg);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    @(negedge clk_cfg);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do @(posedge clk_cfg); while (s_axi_arready !== 1'b1);
    @(negedge clk_cfg);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) @(posedge clk_cfg);
    data = s_axi_rdata;
    @(negedge clk_cfg);
    s_axi_rready = 1'b0;
  endtask

  // A stuck or unknown handshake ends the run.
  initial begin
    #20000;
    if (!accesses_done) begin
      $display("MISMATCH accesses had not finished after 20 us");
      $display("XPROP FAIL: %0d mismatches", failures + 1);
      $error("unknown outputs after reset");
      $finish;
    end
  end

  // RECEIVER TRAFFIC
  task automatic send_character(logic [8:0] character);
    @(negedge clk_sys);
    rx1_char = character;
    rx1_valid = 1'b1;
    @(negedge clk_sys);
    rx1_valid = 1'b0;
    repeat (8) @(negedge clk_sys);
  endtask

  // SEQUENCE
  initial begin
    drive_idle_inputs();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk = 1'b0;
    rx1_state = 3'd5;
    rx2_state = 3'd5;
    rx3_state = 3'd5;
    rx4_state = 3'd5;
    rx5_state = 3'd4;
    rx6_state = 3'd4;
    rx7_state = 3'd2;
    rx8_state = 3'd0;
    rst_sys_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_cfg_n = 1'b0;

    // Each reset is released on its own, away from the others' clock edges. The times are in
    // clk_sys periods, so every grade sees the same phases.
    #(10.2 * SYS_PERIOD) rst_tx_n = 1'b1;
    #(2.13 * SYS_PERIOD) rst_sys_n = 1'b1;
    #(1.71 * SYS_PERIOD) rst_cfg_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_cfg);
    checking = 1'b1;

    axi_read(12'h000, read_data);
    $display("ID reads %h", read_data);
    axi_write(12'h100, 32'h0000_0103);
    axi_write(12'h110, 32'h0000_0102);
    axi_read(12'h104, read_data);
    axi_read(12'h014, read_data);
    axi_write(12'h7fc, 32'h0000_0204);
    axi_read(12'h7fc, read_data);

    // FCTs from the far end of ports 1 and 2, then a packet from port 1 to port 2
    @(negedge clk_sys);
    rx1_fct = 1'b1;
    rx2_fct = 1'b1;
    @(negedge clk_sys);
    rx1_fct = 1'b0;
    rx2_fct = 1'b0;
    send_character(9'h002);
    send_character(9'h0a5);
    send_character(9'h03c);
    send_character(9'h100);

    // A time-code
    @(negedge clk_sys);
    tc_in_tick = 1'b1;
    tc_in_time = 8'h01;
    @(negedge clk_sys);
    tc_in_tick = 1'b0;
    axi_read(12'h00c, read_data);
    accesses_done = 1'b1;

    repeat (400) @(posedge clk_sys);
    if (failures == 0) begin
      $display("XPROP PASS: every control output known at all %0d samples from %0d clk_cfg cycles after reset, %0d D/S toggles",
               samples, SETTLE_CYCLES, ds_toggles);
    end else begin
      $display("XPROP FAIL: %0d mismatches", failures);
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule
