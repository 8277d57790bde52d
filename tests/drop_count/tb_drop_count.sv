`timescale 1ns/1ps
module tb;

  `include "dut.svh"

  localparam real SYS_PERIOD      = `SYS_PERIOD;
  localparam real SYS_HALF_PERIOD = SYS_PERIOD / 2;
  localparam real TX_HALF_PERIOD  = 0.503 * SYS_PERIOD;
  localparam real TX_OFFSET       = 0.31 * SYS_PERIOD;

  localparam logic [8:0] EOP          = 9'h100;
  localparam int         ERROR_RESET  = 0;
  localparam int         RUN          = 5;
`ifdef BUFFER_DEPTH
  localparam int         BUFFER_WORDS = `BUFFER_DEPTH;
`else
  localparam int         BUFFER_WORDS = 1024;
`endif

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

  // clk_sys edges since rst_sys_n rose. Edge 2 ends the reset of the clk_sys logic.
  int sys_edge;

  always @(posedge clk_sys)
    sys_edge++;

  // REGISTERS
  function automatic logic [11:0] port_errors(int p);
    return 12'h108 + 12'(16 * (p - 1));
  endfunction

  function automatic logic [11:0] port_dropped(int p);
    return 12'h10c + 12'(16 * (p - 1));
  endfunction

  // FAILURES
  // A count that differs is told apart from a case that went wrong before its count was read.
  int count_misses;
  int setup_misses;

  function automatic void miss_count(string text);
    count_misses++;
    $display("MISMATCH count: %s (%0.3f ns)", text, $realtime);
  endfunction

  function automatic void miss_setup(string text);
    setup_misses++;
    $display("MISMATCH setup: %s (%0.3f ns)", text, $realtime);
  endfunction

  // RECEIVER INPUTS
  // Plans are keyed by the clk_sys edge that samples the input. The pins change 2 ns after the
  // edge before, never at an edge.
  logic [8:0] character_plan [1:8][int];
  bit         fct_plan [1:8][int];
  logic [2:0] link_state [1:8];

  function automatic void drive_port(int p, logic [8:0] character, logic valid, logic fct);
    case (p)
      1: begin rx1_char = character; rx1_valid = valid; rx1_fct = fct; rx1_state = link_state[1]; end
      2: begin rx2_char = character; rx2_valid = valid; rx2_fct = fct; rx2_state = link_state[2]; end
      3: begin rx3_char = character; rx3_valid = valid; rx3_fct = fct; rx3_state = link_state[3]; end
      4: begin rx4_char = character; rx4_valid = valid; rx4_fct = fct; rx4_state = link_state[4]; end
      5: begin rx5_char = character; rx5_valid = valid; rx5_fct = fct; rx5_state = link_state[5]; end
      6: begin rx6_char = character; rx6_valid = valid; rx6_fct = fct; rx6_state = link_state[6]; end
      7: begin rx7_char = character; rx7_valid = valid; rx7_fct = fct; rx7_state = link_state[7]; end
      default: begin rx8_char = character; rx8_valid = valid; rx8_fct = fct; rx8_state = link_state[8]; end
    endcase
  endfunction

  always @(posedge clk_sys) begin
    #2;
    for (int p = 1; p <= 8; p++) begin
      if (character_plan[p].exists(sys_edge + 1))
        drive_port(p, character_plan[p][sys_edge + 1], 1'b1, fct_plan[p].exists(sys_edge + 1));
      else
        drive_port(p, 9'h000, 1'b0, fct_plan[p].exists(sys_edge + 1));
    end
  end

  // A link state reaches the pins with the next planned inputs.
  function automatic void set_link(int p, int state);
    link_state[p] = 3'(state);
  endfunction

  function automatic void plan_character(int p, int sample_edge, logic [8:0] character);
    if (sample_edge <= sys_edge + 1)
      miss_setup($sformatf("character for port %0d planned at edge %0d, now %0d", p, sample_edge, sys_edge));
    character_plan[p][sample_edge] = character;
  endfunction

  function automatic void plan_fct(int p, int sample_edge);
    if (sample_edge <= sys_edge + 1)
      miss_setup($sformatf("FCT for port %0d planned at edge %0d, now %0d", p, sample_edge, sys_edge));
    fct_plan[p][sample_edge] = 1'b1;
  endfunction

  task automatic wait_edge(int sample_edge);
    while (sys_edge < sample_edge) begin
      @(posedge clk_sys);
      #1;
    end
  endtask

  // The queue of port p has its write slot in the cycle after edge k when the phase bit, 0 in
  // the cycle after edge 2, is 1 on an odd port and 0 on an even one.
  function automatic bit write_slot(int p, int k);
    return (k % 2 == 1) == (p % 2 == 1);
  endfunction

  // AXI MASTER
  // Requests go up 2 ns after a falling edge of clk_cfg, and every response is taken on a rising
  // one. The slave is idle here, so both handshakes fall on the next rising edge.
  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int cycles = 0;
    @(negedge clk_cfg);
    #2;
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
    if (cycles >= 100)
      miss_setup($sformatf("read of %03h not answered within 100 clk_cfg cycles", address));
    else if (s_axi_rresp !== 2'b00)
      miss_setup($sformatf("read of %03h answered with rresp %b", address, s_axi_rresp));
  endtask

  // The returned edge is the clk_sys edge that took both handshakes.
  task automatic axi_write(logic [11:0] address, logic [31:0] data, output int handshake_edge);
    int cycles = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while ((s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) && cycles < 100);
    #1;
    handshake_edge = sys_edge;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1 && cycles < 100) begin
      @(posedge clk_cfg);
      cycles++;
    end
    if (cycles >= 100)
      miss_setup($sformatf("write of %03h not answered within 100 clk_cfg cycles", address));
    else if (s_axi_bresp !== 2'b00)
      miss_setup($sformatf("write of %03h answered with bresp %b", address, s_axi_bresp));
  endtask

  // Returns the edge of clk_sys that will take the handshakes, the next rising edge of clk_cfg.
  task automatic await_axi_start(output int handshake_edge);
    @(negedge clk_cfg);
    #2;
    handshake_edge = sys_edge + 1;
  endtask

  task automatic expect_dropped(int p, int expected, string what);
    logic [31:0] data;
    axi_read(port_dropped(p), data);
    if (data !== 32'(expected))
      miss_count($sformatf("%s: PORT_DROPPED(%0d) reads %0d, expected %0d", what, p, data, expected));
    else
      $display("%0.3f ns: %s: PORT_DROPPED(%0d) reads %0d", $realtime, what, p, data);
  endtask

  // Every port that the case leaves alone must read 0.
  task automatic expect_others_zero(logic [8:1] used);
    logic [31:0] data;
    for (int p = 1; p <= 8; p++) begin
      if (used[p])
        continue;
      axi_read(port_dropped(p), data);
      if (data !== 32'd0)
        miss_count($sformatf("PORT_DROPPED(%0d) of an idle port reads %0d", p, data));
    end
  endtask

  // CASES

  // A run of 16 characters on consecutive cycles into an empty queue loses the 9th or 10th and
  // every second one after it, 4 on either write phase. Ports 1 and 2 take opposite phases. The
  // path address names port 3, which is not in Run, so the packets are discarded.
  task automatic case_burst(output string summary);
    int first = sys_edge + 20;
    for (int p = 1; p <= 2; p++) begin
      set_link(p, RUN);
      plan_character(p, first, 9'd3);
      for (int i = 1; i < 15; i++)
        plan_character(p, first + i, 9'(8'h10 + i));
      plan_character(p, first + 15, EOP);
    end
    wait_edge(first + 40);
    expect_dropped(1, 4, $sformatf("16 characters from edge %0d, write slot %0d", first, write_slot(1, first)));
    expect_dropped(2, 4, $sformatf("16 characters from edge %0d, write slot %0d", first, write_slot(2, first)));
    expect_others_zero(8'b0000_0011);
    summary = "ports 1 and 2 lost 4 of 16 characters each on opposite write phases";
  endtask

  // The buffer of port p fills behind a packet that waits for credit on an output in Run that
  // never had an FCT. Characters come every second cycle, so the queue never holds more than
  // one, and the path address leaves the slice before the pick.
  task automatic fill_buffer(int p, int output_port, int extra, output int next_edge);
    int first = sys_edge + 20;
    set_link(p, RUN);
    set_link(output_port, RUN);
    plan_character(p, first, 9'(output_port));
    for (int i = 1; i <= BUFFER_WORDS + extra; i++)
      plan_character(p, first + 2 * i, 9'(i % 256));
    next_edge = first + 2 * (BUFFER_WORDS + extra) + 2;
  endtask

  // A far end beyond its credit. After the path address, BUFFER_WORDS characters fill the buffer
  // and 3 more are lost in Run. Two more come with the link in ErrorReset, each dropped once
  // although it also finds no room.
  task automatic case_full_buffer(output string summary);
    int p = 5;
    int next_edge;
    fill_buffer(p, 6, 3, next_edge);
    wait_edge(next_edge + 20);
    expect_dropped(p, 3, $sformatf("%0d characters after the path address in Run", BUFFER_WORDS + 3));
    set_link(p, ERROR_RESET);
    plan_character(p, sys_edge + 10, 9'h055);
    plan_character(p, sys_edge + 12, 9'h056);
    wait_edge(sys_edge + 40);
    expect_dropped(p, 5, "2 more characters in ErrorReset with the buffer full");
    expect_others_zero(8'(1 << (p - 1)));
    summary = $sformatf("port 5 counted 3 characters beyond %0d words in Run and 2 in ErrorReset", BUFFER_WORDS);
  endtask

  // A count loaded at edge j+2 for an FCT sampled at edge j survives a clear carried out at
  // edge C when j+2 >= C. FCTs below Connecting are counted in every release, so one in each
  // cycle around a clearing write gives C from the count left. Then, with the buffer full,
  // characters sampled at C-3 and C-2 are lost, the first counted at C-1 and cleared, the
  // second counted by the clear itself.
  task automatic case_clear(output string summary);
    int          p = 7;
    int          first;
    int          last;
    int          handshake;
    int          taken;
    int          clear_edge;
    int          clear_delay;
    int          next_edge;
    logic [31:0] data;

    set_link(p, ERROR_RESET);
    first = sys_edge + 10;
    last = first + 40;
    for (int j = first; j <= last; j++)
      plan_fct(p, j);
    wait_edge(first + 4);
    await_axi_start(handshake);
    axi_write(port_dropped(p), 32'h0, taken);
    if (taken != handshake)
      miss_setup($sformatf("clearing write taken at edge %0d, expected %0d", taken, handshake));
    wait_edge(last + 10);
    axi_read(port_dropped(p), data);
    clear_edge = last + 3 - int'(data);
    clear_delay = clear_edge - handshake;
    if (data == 0 || data >= 32'(last - first + 1))
      miss_setup($sformatf("%0d of %0d FCTs left after the clear, which fell outside them", data,
                           last - first + 1));
    $display("%0.3f ns: clear carried out at clk_sys edge %0d, %0d after the write's handshake", $realtime,
             clear_edge, clear_delay);

    fill_buffer(p, 8, 2, next_edge);
    wait_edge(next_edge + 20);
    await_axi_start(handshake);
    clear_edge = handshake + clear_delay;
    plan_character(p, clear_edge - 3, 9'h0aa);
    plan_character(p, clear_edge - 2, 9'h0ab);
    axi_write(port_dropped(p), 32'h0, taken);
    if (taken != handshake)
      miss_setup($sformatf("clearing write taken at edge %0d, expected %0d", taken, handshake));
    wait_edge(clear_edge + 20);
    expect_dropped(p, 1, $sformatf("losses counted at edges %0d and %0d, clear at %0d", clear_edge - 1,
                                   clear_edge, clear_edge));
    expect_others_zero(8'(1 << (p - 1)));
    summary = $sformatf("port 7 kept the loss counted at the clear's edge, %0d edges after the handshake",
                        clear_delay);
  endtask

  // The front-end of port p holds Run through a clk_tx reset, so its FCTs are dropped while its
  // characters are taken. A run of 10 characters loses exactly one, the 9th without a write slot
  // at its first character and the 10th with one, and an FCT comes in that cycle. The packet's
  // discard count tells which character was lost: a lost end marker merges the packet with the
  // end marker sent later (one discard), a lost last character leaves that end marker as an
  // empty packet (two).
  task automatic case_fct_drop(output string summary);
    int          p = 4;
    int          first;
    int          lost;
    int          discards;
    logic [31:0] data;

    set_link(p, RUN);
    wait_edge(sys_edge + 20);
    @(negedge clk_sys);
    #(0.22 * SYS_PERIOD);
    rst_tx_n = 1'b0;
    first = sys_edge + 20;
    lost = write_slot(p, first) ? 9 : 8;
    plan_character(p, first, 9'd3);
    for (int i = 1; i < 8; i++)
      plan_character(p, first + i, 9'(8'h20 + i));
    plan_character(p, first + 8, EOP);
    plan_character(p, first + 9, 9'h030);
    plan_fct(p, first + lost);
    plan_character(p, first + 30, EOP);
    wait_edge(first + 50);
    @(negedge clk_sys);
    #(0.13 * SYS_PERIOD);
    rst_tx_n = 1'b1;
    wait_edge(sys_edge + 20);

    axi_read(port_errors(p), data);
    discards = int'(data[7:0]);
    if (discards != (lost == 9 ? 2 : 1))
      miss_setup($sformatf("PORT_ERRORS(%0d) counts %0d discards, so the character lost was not character %0d",
                           p, discards, lost + 1));
    expect_dropped(p, 2, $sformatf("character %0d and an FCT sampled at edge %0d in the clk_tx reset", lost + 1,
                                   first + lost));
    expect_others_zero(8'(1 << (p - 1)));
    summary = $sformatf("port 4 counted 2 for character %0d and an FCT in one cycle of a clk_tx reset", lost + 1);
  endtask

  // SEQUENCE
  initial begin
    #200us;
    $display("DROP COUNT FAIL: the run did not finish within 200 us");
    $error("drop count test failed");
    $finish;
  end

  initial begin
    string case_name;
    string summary;
    drive_idle_inputs();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    for (int p = 1; p <= 8; p++)
      link_state[p] = 3'(ERROR_RESET);
    rst_sys_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_cfg_n = 1'b0;
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("DROP COUNT FAIL: no +case= given");
      $error("drop count test failed");
      $finish;
    end

    #(10.2 * SYS_PERIOD) rst_tx_n = 1'b1;
    #(2.13 * SYS_PERIOD);
    rst_sys_n = 1'b1;
    sys_edge = 0;
    #(1.71 * SYS_PERIOD) rst_cfg_n = 1'b1;
    wait_edge(20);

    case (case_name)
      "burst":       case_burst(summary);
      "full_buffer": case_full_buffer(summary);
      "clear":       case_clear(summary);
      "fct_drop":    case_fct_drop(summary);
      default: begin
        $display("DROP COUNT FAIL: unknown case %s", case_name);
        $error("drop count test failed");
        $finish;
      end
    endcase

    if (count_misses == 0 && setup_misses == 0)
      $display("DROP COUNT PASS: case %s, %s", case_name, summary);
    else if (setup_misses == 0)
      $display("DROP COUNT FAIL: case %s on the count alone, %0d count mismatches", case_name, count_misses);
    else
      $display("DROP COUNT FAIL: case %s, %0d setup and %0d count mismatches", case_name, setup_misses,
               count_misses);
    if (count_misses + setup_misses > 0)
      $error("drop count test failed");
    $finish;
  end

endmodule
