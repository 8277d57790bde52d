`timescale 1ns/1ps
module tb;

  `include "dut.svh"

  localparam real SYS_HALF_PERIOD = `SYS_PERIOD / 2.0;
  localparam logic [11:0] ID_ADDRESS          = 12'h000;
  localparam logic [11:0] TIMER_LIMIT_ADDRESS = 12'h008;
  localparam logic [31:0] EXPECTED_ID         = {24'h52_5357, 8'(`EXPECTED_REVISION)};

  int mismatches;

  // CLOCKS
  initial begin
    clk_sys = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #(SYS_HALF_PERIOD);
      clk_sys = 1'b1;
      clk_cfg = ~clk_cfg;
      #(SYS_HALF_PERIOD);
      clk_sys = 1'b0;
    end
  end

  initial begin
    clk_tx = 1'b0;
    #(0.31 * `SYS_PERIOD);
    forever #(0.503 * `SYS_PERIOD) clk_tx = ~clk_tx;
  end

  // AXI MASTER
  // Requests are raised on a falling edge of clk_cfg, and every response is taken on a rising one.
  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int cycles = 0;
    @(negedge clk_cfg);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (s_axi_arready !== 1'b1 && cycles < 100);
    #1 s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && cycles < 100) begin
      @(posedge clk_cfg);
      cycles++;
    end
    data = s_axi_rdata;
    if (cycles >= 100) begin
      $display("MISMATCH read of %03h not answered within 100 clk_cfg cycles", address);
      mismatches++;
    end
    else if (s_axi_rresp !== 2'b00) begin
      $display("MISMATCH read of %03h answered with rresp %b", address, s_axi_rresp);
      mismatches++;
    end
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int cycles = 0;
    bit address_taken = 0;
    bit data_taken = 0;
    @(negedge clk_cfg);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!(address_taken && data_taken) && cycles < 100) begin
      @(posedge clk_cfg);
      cycles++;
      if (s_axi_awready === 1'b1)
        address_taken = 1;
      if (s_axi_wready === 1'b1)
        data_taken = 1;
      #1;
      s_axi_awvalid = !address_taken;
      s_axi_wvalid = !data_taken;
    end
    while (s_axi_bvalid !== 1'b1 && cycles < 100) begin
      @(posedge clk_cfg);
      cycles++;
    end
    if (cycles >= 100) begin
      $display("MISMATCH write of %03h not answered within 100 clk_cfg cycles", address);
      mismatches++;
    end
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      $display("MISMATCH %s reads %h, expected %h (%0.3f ns)", what, data, expected, $realtime);
      mismatches++;
    end
  endtask

  initial begin
    #200us;
    $display("REVISION FAIL: the run did not finish within 200 us");
    $error("revision test failed");
    $finish;
  end

  // SEQUENCE
  // ID is read after the reset, again after another register's value has passed the read
  // multiplexer, and once more after a reset of clk_cfg's domain alone.
  initial begin
    drive_idle_inputs();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    rst_sys_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_cfg_n = 1'b0;

    #(10.2 * `SYS_PERIOD) rst_tx_n = 1'b1;
    #(2.13 * `SYS_PERIOD) rst_sys_n = 1'b1;
    #(1.71 * `SYS_PERIOD) rst_cfg_n = 1'b1;
    expect_read(ID_ADDRESS, EXPECTED_ID, "ID after reset");

    axi_write(TIMER_LIMIT_ADDRESS, 32'h0040_00a5);
    expect_read(TIMER_LIMIT_ADDRESS, 32'h0040_00a5, "TIMER_LIMIT");
    expect_read(ID_ADDRESS, EXPECTED_ID, "ID after TIMER_LIMIT");

    @(negedge clk_cfg) rst_cfg_n = 1'b0;
    repeat (8) @(posedge clk_cfg);
    #(0.37 * `SYS_PERIOD) rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
    expect_read(ID_ADDRESS, EXPECTED_ID, "ID after rst_cfg_n");

    if (mismatches == 0)
      $display("REVISION PASS: ID reads %h", EXPECTED_ID);
    else begin
      $display("REVISION FAIL: %0d mismatches", mismatches);
      $error("revision test failed");
    end
    $finish;
  end

endmodule
