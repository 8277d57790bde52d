`timescale 1ns/1ps
module tb;

  import berbera_rsw_tb_pkg::*;

  `include "dut.svh"

  localparam real SYS_PERIOD      = `SYS_PERIOD;
  localparam real SYS_HALF_PERIOD = SYS_PERIOD / 2;
  localparam real TX_HALF_PERIOD  = 0.503 * SYS_PERIOD;
  localparam real TX_OFFSET       = 0.31 * SYS_PERIOD;
  localparam int  START_DIVIDER   = `GRADE_START_DIVIDER;
  localparam int  LINK_CYCLES     = int'(30_000.0 / SYS_PERIOD);

  // BUFFER AND CREDIT
  localparam int BUFFER_WORDS = 4096;
  localparam int FCT_BOUND    = BUFFER_WORDS - 8;   // words held plus credit granted, for a request
  localparam int CREDIT_LIMIT = 56;
  localparam int WHOLE_PACKET = BUFFER_WORDS - 7;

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

  task automatic wait_edge(int sample_edge);
    while (sys_edge < sample_edge) begin
      @(posedge clk_sys);
      #1;
    end
  endtask

  task automatic wait_cycles(int count);
    wait_edge(sys_edge + count);
  endtask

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

  // FAILURES
  int mismatches;

  function automatic void miss(string text);
    mismatches++;
    if (mismatches <= 30)
      $display("MISMATCH %s (%0.3f ns)", text, $realtime);
  endfunction

  // REGISTERS
  function automatic logic [11:0] port_status(int p);
    return 12'h104 + 12'(16 * (p - 1));
  endfunction

  function automatic logic [11:0] port_errors(int p);
    return 12'h108 + 12'(16 * (p - 1));
  endfunction

  function automatic logic [11:0] port_dropped(int p);
    return 12'h10c + 12'(16 * (p - 1));
  endfunction

  // AXI MASTER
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
      miss($sformatf("read of %03h not answered within 100 clk_cfg cycles", address));
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int cycles = 0;
    @(negedge clk_cfg);
    #2;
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
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1 && cycles < 100) begin
      @(posedge clk_cfg);
      cycles++;
    end
    if (cycles >= 100)
      miss($sformatf("write of %03h not answered within 100 clk_cfg cycles", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== expected)
      miss($sformatf("%s: register %03h reads %h under mask %h, expected %h", what, address, data & mask, mask,
                     expected));
  endtask

  task automatic write_route(int address, int group);
    logic [9:0] word = {1'b0, 1'b0, 8'(group)};
    word[9] = ^word[8:0];
    axi_write(12'h400 + 12'(4 * address), {22'd0, word});
  endtask

  // FAR ENDS
  int         link_state [1:8];
  int         state_timer [1:8];
  DsDecoder   decoder [1:8];
  bit         saw_null [1:8];
  bit         saw_fct [1:8];
  int         credit [1:8];             // N-chars the far end may still send
  int         fcts_decoded [1:8];       // since the link came up
  int         fcts_sent [1:8];          // to the switch's transmitter since the link came up
  int         nchars_received [1:8];
  int         received [1:8][$];        // N-chars decoded on each output, for the whole case
  bit         hold_output [1:8];
  int         to_send [1:8][$];
  bit         beyond_credit [1:8];      // a faulty far end that ignores its credit
  int         gap [1:8];                // clk_sys cycles from one character to the next
  int         budget [1:8];             // characters still allowed, -1 for any number
  int         sent [1:8];
  int         last_sent_edge [1:8];
  logic [8:0] character_plan [1:8][int];
  bit         fct_plan [1:8][int];
  int         credit_errors [1:8];

  function automatic void link_down(int p);
    link_state[p] = ERROR_RESET;
    state_timer[p] = 0;
    decoder[p].disarm();
    credit[p] = 0;
    fcts_decoded[p] = 0;
    fcts_sent[p] = 0;
    nchars_received[p] = 0;
  endfunction

  function automatic void link_step(int p);
    if (link_disable[p - 1] !== 1'b0) begin
      if (link_state[p] != ERROR_RESET || decoder[p].armed)
        link_down(p);
      state_timer[p] = 0;
      return;
    end
    state_timer[p]++;
    case (link_state[p])
      ERROR_RESET, ERROR_WAIT:
        if (state_timer[p] >= 16) begin
          link_state[p]++;
          state_timer[p] = 0;
        end
      READY:
        if (link_autostart[p - 1] === 1'b1 || link_start[p - 1] === 1'b1) begin
          link_state[p] = STARTED;
          state_timer[p] = 0;
          saw_null[p] = 0;
          saw_fct[p] = 0;
          decoder[p].arm(START_DIVIDER);
        end
      STARTED:
        if (saw_null[p]) begin
          link_state[p] = CONNECTING;
          state_timer[p] = 0;
        end
        else if (state_timer[p] == LINK_CYCLES)
          miss($sformatf("port %0d sent no NULL within %0d clk_sys cycles of Started", p, LINK_CYCLES));
      CONNECTING:
        if (saw_fct[p]) begin
          link_state[p] = RUN;
          state_timer[p] = 0;
          decoder[p].set_period(1, 40);
        end
        else if (state_timer[p] == LINK_CYCLES)
          miss($sformatf("port %0d sent no FCT within %0d clk_sys cycles of Connecting", p, LINK_CYCLES));
      default: ;
    endcase
  endfunction

  function automatic void set_port_inputs(int p, logic [8:0] character, logic valid, logic fct);
    logic [2:0] state = 3'(link_state[p]);
    case (p)
      1: begin rx1_char = character; rx1_valid = valid; rx1_fct = fct; rx1_state = state; end
      2: begin rx2_char = character; rx2_valid = valid; rx2_fct = fct; rx2_state = state; end
      3: begin rx3_char = character; rx3_valid = valid; rx3_fct = fct; rx3_state = state; end
      4: begin rx4_char = character; rx4_valid = valid; rx4_fct = fct; rx4_state = state; end
      5: begin rx5_char = character; rx5_valid = valid; rx5_fct = fct; rx5_state = state; end
      6: begin rx6_char = character; rx6_valid = valid; rx6_fct = fct; rx6_state = state; end
      7: begin rx7_char = character; rx7_valid = valid; rx7_fct = fct; rx7_state = state; end
      default: begin rx8_char = character; rx8_valid = valid; rx8_fct = fct; rx8_state = state; end
    endcase
  endfunction

  function automatic void drive_port(int p, int sample_edge);
    logic [8:0] character = 9'h000;
    logic       valid = 1'b0;
    logic       fct = 1'b0;

    if (character_plan[p].exists(sample_edge)) begin
      character = character_plan[p][sample_edge];
      valid = 1'b1;
    end
    else if (link_state[p] == RUN && to_send[p].size() > 0 && budget[p] != 0
             && sample_edge - last_sent_edge[p] >= gap[p] && (beyond_credit[p] || credit[p] > 0)) begin
      character = 9'(to_send[p].pop_front());
      valid = 1'b1;
      sent[p]++;
      last_sent_edge[p] = sample_edge;
      if (budget[p] > 0)
        budget[p]--;
    end
    if (valid && link_state[p] >= CONNECTING && credit[p] > 0)
      credit[p]--;

    if (fct_plan[p].exists(sample_edge))
      fct = 1'b1;
    else if (!hold_output[p] && link_state[p] >= CONNECTING
             && 8 * fcts_sent[p] - nchars_received[p] <= CREDIT_LIMIT - 8) begin
      fct = 1'b1;
      fcts_sent[p]++;
    end
    set_port_inputs(p, character, valid, fct);
  endfunction

  always @(posedge clk_sys) begin
    #2;
    for (int p = 1; p <= 8; p++) begin
      link_step(p);
      drive_port(p, sys_edge + 1);
    end
  end

  // D/S MONITOR
  // The far end's credit is the granted credit as it sees it, so it too must stay within 56.
  always @(negedge clk_tx)
    for (int p = 1; p <= 8; p++)
      if (decoder[p] != null && decoder[p].armed && decoder[p].sample(ds_d[p - 1], ds_s[p - 1]))
        case (decoder[p].kind)
          CHAR_NULL: saw_null[p] = 1;
          CHAR_FCT: begin
            saw_fct[p] = 1;
            fcts_decoded[p]++;
            credit[p] += 8;
            if (credit[p] > CREDIT_LIMIT)
              miss($sformatf("port %0d granted its far end %0d credits", p, credit[p]));
          end
          CHAR_DATA, CHAR_EOP, CHAR_EEP: begin
            nchars_received[p]++;
            received[p].push_back(decoder[p].value);
          end
          default: ;
        endcase

  always @(posedge clk_sys)
    if (rst_sys_n === 1'b1)
      for (int p = 1; p <= 8; p++)
        if (link_credit_error[p - 1] === 1'b1)
          credit_errors[p]++;

  // PACKETS
  function automatic int data_character(int seed, int k);
    return (k * 37 + (k >> 8) * 101 + seed * 13 + 5) % 256;
  endfunction

  function automatic void make_packet(ref int packet[$], input int header, int length, int seed);
    packet = {};
    packet.push_back(header);
    for (int k = 0; k < length; k++)
      packet.push_back(data_character(seed, k));
    packet.push_back(EOP);
  endfunction

  function automatic void append(ref int stream[$], input int items[$]);
    foreach (items[k])
      stream.push_back(items[k]);
  endfunction

  // path address stripped
  function automatic void forwarded(ref int stream[$], input int packet[$]);
    for (int k = (packet[0] < 32) ? 1 : 0; k < packet.size(); k++)
      stream.push_back(packet[k]);
  endfunction

  task automatic wait_received(int p, int count, int limit, string what);
    int start = sys_edge;
    while (received[p].size() < count && sys_edge - start < limit)
      wait_cycles(10);
    if (received[p].size() < count)
      miss($sformatf("%s: output %0d sent %0d of %0d N-chars within %0d cycles", what, p, received[p].size(), count,
                     limit));
  endtask

  task automatic wait_sent(int p, int count, int limit, string what);
    int start = sys_edge;
    while (sent[p] < count && sys_edge - start < limit)
      wait_cycles(1);
    if (sent[p] < count)
      miss($sformatf("%s: port %0d sent %0d of %0d characters within %0d cycles", what, p, sent[p], count, limit));
  endtask

  task automatic wait_stalled(int p, int quiet, int limit, string what);
    int start = sys_edge;
    while (to_send[p].size() > 0 && sys_edge - ((last_sent_edge[p] > start) ? last_sent_edge[p] : start) < quiet
           && sys_edge - start < limit)
      wait_cycles(10);
    if (sys_edge - start >= limit)
      miss($sformatf("%s: port %0d still sending after %0d cycles", what, p, limit));
  endtask

  function automatic void expect_stream(int p, int expected[$], string what);
    int seen[$] = received[p];
    if (seen.size() != expected.size())
      miss($sformatf("%s: output %0d sent %0d N-chars, expected %0d", what, p, seen.size(), expected.size()));
    foreach (expected[k])
      if (k < seen.size() && seen[k] != expected[k]) begin
        miss($sformatf("%s: N-char %0d on output %0d is %s, expected %s", what, k, p, char_name(seen[k]),
                       char_name(expected[k])));
        return;
      end
  endfunction

  // CASES

  // 4089 characters behind an output without credit
  task automatic case_whole_4089(output string summary);
    int source = 1;
    int target = 2;
    int packet[$];

    write_route(32 + target, 1 << (target - 1));
    make_packet(packet, 32 + target, WHOLE_PACKET - 2, 1);
    to_send[source] = packet;
    // taken whole
    wait_stalled(source, 2000, 40_000, "whole packet");
    wait_cycles(200);
    if (to_send[source].size() != 0)
      miss($sformatf("%0d of %0d characters left on the link of port %0d", to_send[source].size(), packet.size(),
                     source));
    if (received[target].size() != 0)
      miss($sformatf("output %0d sent %0d N-chars without credit", target, received[target].size()));
    expect_register(port_status(target), 32'h0000_3f00, 32'h0, "transmit credit of the held output");
    expect_register(port_dropped(source), 32'hffff, 32'h0, "whole packet taken");

    // sent intact
    hold_output[target] = 0;
    wait_received(target, packet.size(), 12 * packet.size() + 2000, "whole packet");
    expect_stream(target, packet, "whole packet");
    expect_register(port_errors(source), 32'hffff_ffff, 32'h0, "whole packet");
    summary = $sformatf("%0d characters taken by port %0d while output %0d had no credit, then sent intact",
                        packet.size(), source, target);
  endtask

  // 4098 characters behind an output without credit
  task automatic case_over_4098(output string summary);
    int source = 3;
    int target = 4;
    int packet[$];
    int left;

    write_route(32 + target, 1 << (target - 1));
    make_packet(packet, 32 + target, BUFFER_WORDS, 3);
    to_send[source] = packet;
    // 2 to 9 left on the link
    wait_stalled(source, 3000, 40_000, "long packet");
    left = to_send[source].size();
    if (left < 2 || left > 9)
      miss($sformatf("%0d of %0d characters wait on the link of port %0d, expected 2 to 9", left, packet.size(),
                     source));
    if (credit[source] != 0)
      miss($sformatf("port %0d stopped with %0d credits left", source, credit[source]));
    if (8 * fcts_decoded[source] != sent[source])
      miss($sformatf("port %0d granted %0d credits for %0d characters", source, 8 * fcts_decoded[source],
                     sent[source]));
    if (received[target].size() != 0)
      miss($sformatf("output %0d sent %0d N-chars without credit", target, received[target].size()));
    expect_register(port_dropped(source), 32'hffff, 32'h0, "long packet held");

    // all sent after the release
    hold_output[target] = 0;
    wait_received(target, packet.size(), 12 * packet.size() + 2000, "long packet");
    if (to_send[source].size() != 0)
      miss($sformatf("%0d characters still on the link of port %0d after the output was released",
                     to_send[source].size(), source));
    expect_stream(target, packet, "long packet");
    expect_register(port_errors(source), 32'hffff_ffff, 32'h0, "long packet");
    expect_register(port_dropped(source), 32'hffff, 32'h0, "long packet");
    summary = $sformatf("%0d of %0d characters waited on the link of port %0d until output %0d was released",
                        left, packet.size(), source, target);
  endtask

  // UPSETS
  // Every character takes the next buffer address after the reset, so the n-th is stored at n
  // modulo 4096.
  localparam logic [15:0] FLIP_DATA   = 16'h0008;
  localparam logic [15:0] FLIP_CHECK  = 16'h0400;
  localparam logic [15:0] FLIP_PARITY = 16'h2000;
  localparam logic [15:0] FLIP_DOUBLE = 16'h0030;
  localparam int          UPSET_PACKET = 100;

  task automatic case_upsets(output string summary);
    int          single_source = 5;
    int          double_source = 7;
    int          single_addresses[$] = '{'hc00, 'hd55, 'hfff};
    logic [15:0] single_flips[$] = '{FLIP_DATA, FLIP_CHECK, FLIP_PARITY};
    int          double_addresses[$] = '{'hc8a, 'hfff};
    int          single_stream[$];
    int          double_stream[$];
    int          packet[$];
    int          cut;

    foreach (single_addresses[k])
      rsw_buffer_upset_pkg::plant(single_source, single_addresses[k], single_flips[k]);
    foreach (double_addresses[k])
      rsw_buffer_upset_pkg::plant(double_source, double_addresses[k], FLIP_DOUBLE);

    // a double upset ends its packet with an EEP and drops the rest
    for (int p = 5; p <= 7; p += 2) begin
      write_route(32 + p + 1, 1 << p);
      for (int n = 0; n < 42; n++) begin
        make_packet(packet, 32 + p + 1, UPSET_PACKET - 2, n);
        append(to_send[p], packet);
        if (p == single_source) begin
          append(single_stream, packet);
          continue;
        end
        cut = -1;
        foreach (double_addresses[k])
          if (double_addresses[k] / UPSET_PACKET == n)
            cut = double_addresses[k] % UPSET_PACKET;
        if (cut < 0)
          append(double_stream, packet);
        else begin
          for (int k = 0; k < cut; k++)
            double_stream.push_back(packet[k]);
          double_stream.push_back(EEP);
        end
      end
    end
    wait_received(single_source + 1, single_stream.size(), 12 * single_stream.size() + 4000, "single upsets");
    wait_received(double_source + 1, double_stream.size(), 12 * double_stream.size() + 4000, "double upsets");
    wait_cycles(200);
    expect_stream(single_source + 1, single_stream, "single upsets");
    expect_stream(double_source + 1, double_stream, "double upsets");
    expect_register(port_errors(single_source), 32'hffff_ffff, 32'h0000_0300,
                    "PORT_ERRORS with three single upsets corrected");
    expect_register(port_errors(double_source), 32'hffff_ffff, 32'h0002_0000,
                    "PORT_ERRORS with two double upsets, neither a discard");
    if (rsw_buffer_upset_pkg::outstanding() != 0 || rsw_buffer_upset_pkg::applied != rsw_buffer_upset_pkg::planted)
      miss($sformatf("%0d of %0d planted upsets reached a buffer word", rsw_buffer_upset_pkg::applied,
                     rsw_buffer_upset_pkg::planted));
    summary = $sformatf({"single upsets at c00, d55 and fff corrected and counted on port %0d, ",
                         "double upsets at c8a and fff counted as uncorrectable on port %0d"}, single_source, double_source);
  endtask

  // WRAP
  // Output 7 is held until 3500 characters wait in buffer 2, so that its write pointer wraps with
  // the buffer nearly full. Output 3 is never held.
  task automatic case_wrap(output string summary);
    int sources[2] = '{2, 4};
    int targets[2] = '{7, 3};
    int totals[2] = '{5200, 4600};
    int streams[2][$];
    int packet[$];
    int length;
    int count;
    int held_at_wrap;

    for (int f = 0; f < 2; f++) begin
      write_route(32 + targets[f], 1 << (targets[f] - 1));
      for (int n = 0; to_send[sources[f]].size() < totals[f]; n++) begin
        length = 1 + (n * 271 + f * 97) % 600;
        make_packet(packet, (n % 2 == 0) ? 32 + targets[f] : targets[f], length, n);
        append(to_send[sources[f]], packet);
        forwarded(streams[f], packet);
        count++;
      end
    end
    hold_output[targets[0]] = 1;
    wait_sent(sources[0], 3500, 20_000, "wrap, output held");
    hold_output[targets[0]] = 0;
    wait_sent(sources[0], BUFFER_WORDS + 1, 20_000, "wrap");
    held_at_wrap = sent[sources[0]] - received[targets[0]].size();

    for (int f = 0; f < 2; f++) begin
      wait_received(targets[f], streams[f].size(), 12 * streams[f].size() + 4000, "wrap");
      wait_cycles(200);
      expect_stream(targets[f], streams[f], $sformatf("wrap, port %0d to %0d", sources[f], targets[f]));
      expect_register(port_errors(sources[f]), 32'hffff_ffff, 32'h0, "wrap");
      expect_register(port_dropped(sources[f]), 32'hffff, 32'h0, "wrap");
    end
    summary = $sformatf({"%0d and %0d characters in %0d packets through buffers %0d and %0d, ",
                         "about %0d words held when the 4097th went into buffer %0d"},
                        totals[0], totals[1], count, sources[0], sources[1], held_at_wrap, sources[0]);
  endtask

  // FULL BUFFER
  // A far end beyond its credit fills the buffer with a header and 4095 data characters.
  task automatic case_drop_4096(output string summary);
    int source = 8;
    int target = 5;
    int packet[$];
    int expected[$];

    write_route(32 + target, 1 << (target - 1));
    make_packet(packet, 32 + target, BUFFER_WORDS - 1, 8);
    void'(packet.pop_back());
    beyond_credit[source] = 1;
    gap[source] = 2;
    to_send[source] = packet;
    wait_stalled(source, 100, 20_000, "full buffer");
    wait_cycles(100);
    expect_register(port_dropped(source), 32'hffff, 32'h0, "4096 words held");
    expect_register(port_status(source), 32'h003f_0000, 32'h0, "granted credit with 4096 words held");

    // two more, lost and counted
    to_send[source] = '{9'h0aa, 9'h0ab};
    wait_stalled(source, 100, 1000, "beyond the full buffer");
    wait_cycles(50);
    expect_register(port_dropped(source), 32'hffff, 32'd2, "2 characters beyond 4096 words held");

    hold_output[target] = 0;
    wait_received(target, packet.size(), 12 * packet.size() + 2000, "full buffer");
    to_send[source] = '{EOP};
    expected = packet;
    expected.push_back(EOP);
    wait_received(target, expected.size(), 2000, "full buffer");
    expect_stream(target, expected, "full buffer");
    expect_register(port_dropped(source), 32'hffff, 32'd2, "after the buffer drained");
    expect_register(port_errors(source), 32'hffff_ffff, 32'h0, "full buffer");
    summary = $sformatf("port %0d held 4096 words with no loss and counted the 2 characters beyond them", source);
  endtask

  // CREDIT AT EVERY FILL
  // The far end sends one character at a time, and the granted credit is read back after each.
  task automatic case_credit(output string summary);
    int          source = 6;
    int          target = 3;
    int          packet[$];
    int          held;
    int          granted;
    int          most = 0;
    int          levels = 0;
    int          start;
    logic [31:0] data;

    write_route(32 + target, 1 << (target - 1));
    make_packet(packet, 32 + target, BUFFER_WORDS + 4, 6);
    budget[source] = 0;
    to_send[source] = packet;
    for (held = 0; ; held++) begin
      wait_cycles(6);
      axi_read(port_status(source), data);
      granted = int'(data[21:16]);
      levels++;
      most = (granted > most) ? granted : most;
      if (granted > CREDIT_LIMIT || granted > BUFFER_WORDS - held)
        miss($sformatf("%0d words held and %0d credits granted", held, granted));
      else if (granted < CREDIT_LIMIT - 7 && held + granted <= FCT_BOUND)
        miss($sformatf("%0d words held and only %0d credits granted", held, granted));
      start = sys_edge;
      while (credit[source] == 0 && sys_edge - start < 1000)
        wait_cycles(1);
      if (credit[source] == 0)
        break;
      budget[source] = 1;
      while (sent[source] == held && sys_edge - start < 1000)
        wait_cycles(1);
      if (sent[source] == held) begin
        miss($sformatf("port %0d sent no character with %0d credits", source, credit[source]));
        break;
      end
    end
    if (held < WHOLE_PACKET || held > BUFFER_WORDS)
      miss($sformatf("the far end could send %0d characters, expected %0d to %0d", held, WHOLE_PACKET, BUFFER_WORDS));
    if (granted != 0 || 8 * fcts_decoded[source] != held)
      miss($sformatf("%0d FCTs for %0d characters, %0d credits left", fcts_decoded[source], held, granted));
    expect_register(port_dropped(source), 32'hffff, 32'h0, "credit");

    budget[source] = -1;
    hold_output[target] = 0;
    wait_received(target, packet.size(), 12 * packet.size() + 2000, "credit");
    expect_stream(target, packet, "credit");
    summary = $sformatf("%0d fill levels read, at most %0d credits granted, %0d characters taken before the credit stopped",
                        levels, most, held);
  endtask

  // LATENCY
  // The header is in cycle 0 and sampled at edge E. With 49 credits on the output, an FCT in
  // cycle n raises a credit error exactly when the header is written into the FIFO after cycle
  // n, so FCTs in cycles L-1 and L pin the latency to L. The queue of port p has its write slot
  // in the cycle after edge k when the phase bit, 0 in the cycle after edge 2, is 1 on an odd
  // port and 0 on an even one.
  function automatic bit write_slot(int p, int k);
    return (k % 2 == 1) == (p % 2 == 1);
  endfunction

  task automatic set_credit(int source, int target, int wanted, ref int stream[$]);
    logic [31:0] data;
    int          have;
    int          filler[$];
    for (int tries = 0; tries < 12; tries++) begin
      wait_cycles(40);
      axi_read(port_status(target), data);
      have = int'(data[13:8]);
      if (have == wanted)
        return;
      if (have < wanted) begin
        fct_plan[target][sys_edge + 4] = 1;
        continue;
      end
      make_packet(filler, target, (have - wanted > 1) ? have - wanted - 1 : 1, have);
      forwarded(stream, filler);
      append(to_send[source], filler);
      while (to_send[source].size() > 0)
        wait_cycles(4);
    end
    miss($sformatf("output %0d holds %0d credits, %0d wanted", target, have, wanted));
  endtask

  task automatic probe(int source, int target, bit phase, bit behind, int fct_cycle, int latency,
                       ref int stream[$], ref int ahead[$]);
    int  first = sys_edge + 60;
    int  errors;
    bit  overflow = fct_cycle < latency;
    string what;

    if (write_slot(source, first) != phase)
      first++;
    what = $sformatf("port %0d to %0d, %s edge, %s, FCT in cycle %0d", source, target,
                     phase ? "written at the next" : "queued a cycle before the", behind ? "behind an end marker"
                     : "idle slice", fct_cycle);
    if (behind) begin
      character_plan[source][first - 48] = 9'd8;
      character_plan[source][first - 44] = 9'h011;
      character_plan[source][first - 40] = 9'h022;
      character_plan[source][first - 1] = EOP;
      ahead = '{'h11, 'h22, EOP};
    end
    character_plan[source][first] = 9'(32 + target);
    character_plan[source][first + 4] = EOP;
    fct_plan[target][first + fct_cycle] = 1;
    stream.push_back(32 + target);
    stream.push_back(EOP);
    errors = credit_errors[target];
    wait_edge(first + 60);
    if (overflow && credit_errors[target] != errors + 1)
      miss($sformatf("%s: no credit error, so the header was written by cycle %0d, expected cycle %0d", what,
                     fct_cycle, latency));
    if (!overflow && credit_errors[target] != errors)
      miss($sformatf("%s: credit error, so the header was written after cycle %0d, expected cycle %0d", what,
                     fct_cycle, latency));
  endtask

  int expected_credit_errors [1:8];

  task automatic case_latency(output string summary);
    int sources[2] = '{2, 3};
    int targets[2] = '{6, 7};
    int streams[2][$];
    int ahead_stream[$];
    int ahead[$];
    int latency;
    int worst[2] = '{0, 0};
    int probes;
    string seen;

    for (int f = 0; f < 2; f++)
      write_route(32 + targets[f], 1 << (targets[f] - 1));
    for (int f = 0; f < 2; f++)
      for (int behind = 0; behind < 2; behind++)
        for (int phase = 0; phase < 2; phase++) begin
          // writes at edge 2 give 9 and 11, writes at edge 3 give 10 and 10
          latency = behind ? (phase ? 11 : 10) : (phase ? 9 : 10);
          worst[behind] = (latency > worst[behind]) ? latency : worst[behind];
          for (int n = latency - 1; n <= latency; n++) begin
            set_credit(sources[f], targets[f], CREDIT_LIMIT - 7, streams[f]);
            probe(sources[f], targets[f], phase, behind, n, latency, streams[f], ahead);
            append(ahead_stream, ahead);
            ahead = {};
            probes++;
          end
          seen = $sformatf("%s%s%0d", seen, seen == "" ? "" : " ", latency);
        end
    wait_cycles(400);
    for (int f = 0; f < 2; f++) begin
      expected_credit_errors[targets[f]] = probes / 4;
      expect_stream(targets[f], streams[f], $sformatf("latency probes to output %0d", targets[f]));
      expect_register(port_errors(targets[f]), 32'hff00_0000, 32'(probes / 4) << 24, "credit errors of the probes");
    end
    expect_stream(8, ahead_stream, "packets ahead of the probes");
    summary = $sformatf({"%0d probes pinned the latencies %s, ",
                         "at most %0d cycles on an idle slice and %0d behind an end marker"}, probes, seen, worst[0], worst[1]);
  endtask

  // SEQUENCE
  function automatic bit links_up();
    for (int p = 1; p <= 8; p++)
      if (link_state[p] != RUN)
        return 0;
    return 1;
  endfunction

  initial begin
    #5ms;
    $display("DEEP FAIL: the run did not finish within 5 ms");
    $error("deep-buffer test failed");
    $finish;
  end

  initial begin
    string case_name;
    string summary;

    drive_idle_inputs();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk = 1'b0;
    scan_in = '0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    for (int p = 1; p <= 8; p++) begin
      decoder[p] = new(p);
      link_state[p] = ERROR_RESET;
      gap[p] = 4;
      budget[p] = -1;
      last_sent_edge[p] = -100;
    end
    rst_sys_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_cfg_n = 1'b0;
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("DEEP FAIL: no +case= given");
      $error("deep-buffer test failed");
      $finish;
    end

    // The outputs that a case fills behind get no FCT from the start.
    case (case_name)
      "whole_4089": hold_output[2] = 1;
      "over_4098":  hold_output[4] = 1;
      "drop_4096":  hold_output[5] = 1;
      "credit":     hold_output[3] = 1;
      "latency": begin
        hold_output[6] = 1;
        hold_output[7] = 1;
      end
      default: ;
    endcase

    #(10.2 * SYS_PERIOD) rst_tx_n = 1'b1;
    #(2.13 * SYS_PERIOD);
    rst_sys_n = 1'b1;
    sys_edge = 0;
    #(1.71 * SYS_PERIOD) rst_cfg_n = 1'b1;
    while (sys_edge < 20 || !links_up()) begin
      wait_cycles(1);
      if (sys_edge > 3 * LINK_CYCLES) begin
        miss("links not all in Run");
        break;
      end
    end

    case (case_name)
      "whole_4089": case_whole_4089(summary);
      "over_4098":  case_over_4098(summary);
      "upsets":     case_upsets(summary);
      "wrap":       case_wrap(summary);
      "drop_4096":  case_drop_4096(summary);
      "credit":     case_credit(summary);
      "latency":    case_latency(summary);
      default: begin
        $display("DEEP FAIL: unknown case %s", case_name);
        $error("deep-buffer test failed");
        $finish;
      end
    endcase

    for (int p = 1; p <= 8; p++)
      if (credit_errors[p] != expected_credit_errors[p])
        miss($sformatf("link%0d_credit_error pulsed %0d times, expected %0d", p, credit_errors[p],
                       expected_credit_errors[p]));
    if (berbera_rsw_tb_pkg::error_count != 0)
      miss($sformatf("%0d errors on the D/S outputs", berbera_rsw_tb_pkg::error_count));
`ifdef GRADE_TWO_CYCLE_READ
    if (rsw_buffer_upset_pkg::reads_checked == 0)
      miss("the buffer model saw no read, so its two-cycle read check did not run");
`endif

    if (mismatches == 0)
      $display("DEEP PASS: case %s, %s", case_name, summary);
    else begin
      $display("DEEP FAIL: case %s, %0d mismatches", case_name, mismatches);
      $error("deep-buffer test failed");
    end
    $finish;
  end

endmodule
