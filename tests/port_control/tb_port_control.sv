`timescale 1ns/1ps
module tb;

  `include "dut.svh"

  localparam real SYS_HALF_PERIOD = `SYS_PERIOD / 2.0;
  localparam logic [31:0] RESET_VALUE = 32'h0000_0102;
  localparam logic [31:0] FIELDS      = 32'h0000_3f07;   // divider 13:8, disable, autostart, start

  // Every field of a port goes to 1 and to 0 at least once, and the two dividers have no bit in common.
  localparam logic [31:0] PATTERNS [4] = '{32'h0000_2a05, 32'h0000_1502, 32'hffff_ffff, 32'h0000_0000};

  int mismatches;
  int writes;
  int reads;

  function automatic logic [11:0] port_control(int p);
    return 12'h100 + 12'(16 * (p - 1));
  endfunction

  function automatic void miss(string text);
    $display("MISMATCH %s (%0.3f ns)", text, $realtime);
    mismatches++;
  endfunction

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

  wire [8:1] link_start = {link8_start, link7_start, link6_start, link5_start,
                           link4_start, link3_start, link2_start, link1_start};
  wire [8:1] link_autostart = {link8_autostart, link7_autostart, link6_autostart, link5_autostart,
                               link4_autostart, link3_autostart, link2_autostart, link1_autostart};
  wire [8:1] link_disable = {link8_disable, link7_disable, link6_disable, link5_disable,
                             link4_disable, link3_disable, link2_disable, link1_disable};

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
    reads++;
    if (cycles >= 100)
      miss($sformatf("read of %03h not answered within 100 clk_cfg cycles", address));
    else if (s_axi_rresp !== 2'b00)
      miss($sformatf("read of %03h answered with rresp %b", address, s_axi_rresp));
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
    writes++;
    if (cycles >= 100)
      miss($sformatf("write of %03h not answered within 100 clk_cfg cycles", address));
    else if (s_axi_bresp !== 2'b00)
      miss($sformatf("write of %03h answered with bresp %b", address, s_axi_bresp));
  endtask

  // CHECKS
  // value[p] is what PORT_CONTROL(p) should hold. The pins are sampled on a falling edge of
  // clk_sys, eight cycles after the write was answered.
  task automatic check_ports(logic [31:0] value [8:1], string where);
    logic [31:0] data;
    repeat (8) @(negedge clk_sys);
    for (int p = 1; p <= 8; p++) begin
      if (link_start[p] !== value[p][0] || link_autostart[p] !== value[p][1] || link_disable[p] !== value[p][2])
        miss($sformatf("%s: link%0d_start %b, link%0d_autostart %b, link%0d_disable %b, expected %b %b %b", where,
                       p, link_start[p], p, link_autostart[p], p, link_disable[p],
                       value[p][0], value[p][1], value[p][2]));
      axi_read(port_control(p), data);
      if (data !== (value[p] & FIELDS))
        miss($sformatf("%s: PORT_CONTROL(%0d) reads %h, expected %h", where, p, data, value[p] & FIELDS));
    end
  endtask

  initial begin
    #500us;
    $display("PORT CONTROL FAIL: the run did not finish within 500 us");
    $error("port control test failed");
    $finish;
  end

  // SEQUENCE
  // Each port in turn takes every pattern while the others keep their reset value.
  initial begin
    logic [31:0] value [8:1];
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
    for (int p = 1; p <= 8; p++)
      value[p] = RESET_VALUE;
    check_ports(value, "after reset");

    for (int p = 1; p <= 8; p++) begin
      foreach (PATTERNS[i]) begin
        axi_write(port_control(p), PATTERNS[i]);
        value[p] = PATTERNS[i];
        check_ports(value, $sformatf("PORT_CONTROL(%0d) written %h", p, PATTERNS[i]));
      end
      axi_write(port_control(p), RESET_VALUE);
      value[p] = RESET_VALUE;
    end
    check_ports(value, "every port written back");

    if (mismatches == 0)
      $display("PORT CONTROL PASS: 8 ports, %0d writes, %0d reads", writes, reads);
    else begin
      $display("PORT CONTROL FAIL: %0d mismatches", mismatches);
      $error("port control test failed");
    end
    $finish;
  end

endmodule
