`timescale 1ns/1ps
module tb;

  `include "dut.svh"

  // CLOCKS
  // clk_tx is 0.3% faster than clk_sys and starts 3.333 ns late, so its edges sweep every phase
  // of clk_sys. Its edges fall on no multiple of 1 ns, where the testbench drives, samples and
  // resets, so neither run depends on the order of two events in one time step.
  localparam realtime SYS_HALF_PERIOD = 5.0;
  localparam realtime TX_HALF_PERIOD  = 4.985;
  localparam realtime TX_OFFSET       = 3.333;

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
    #(TX_OFFSET);
    forever begin
      clk_tx = 1'b1;
      #(TX_HALF_PERIOD);
      clk_tx = 1'b0;
      #(TX_HALF_PERIOD);
    end
  end

  // RANDOM STREAMS
  // Each source of stimulus draws from its own stream, so a change in one leaves the others
  // alone. The generator is written out because the two builds must draw the same numbers
  // whatever the simulator does with its own seeds.
  localparam int STREAM_TIME_CODE = 8;
  localparam int STREAM_WRITE     = 9;
  localparam int STREAM_READ      = 10;
  localparam int STREAM_RESET     = 11;
  localparam int STREAM_UPSET     = 12;
  localparam int STREAM_STORM     = 13;
  localparam int STREAMS          = 14;

  longint unsigned random_state [STREAMS];

  function automatic longint unsigned mix(longint unsigned value);
    value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
    return value ^ (value >> 31);
  endfunction

  function automatic int unsigned draw(int stream);
    random_state[stream] = random_state[stream] * 64'd6364136223846793005 + 64'd1442695040888963407;
    return 32'(mix(random_state[stream]) >> 32);
  endfunction

  function automatic int below(int stream, int limit);
    return int'(draw(stream) % 32'(limit));
  endfunction

  function automatic bit chance(int stream, int per_million);
    return below(stream, 1_000_000) < per_million;
  endfunction

  // RUN SETTINGS
  longint unsigned seed;
  int              cycles;
  bit              mid_resets;
  bit              upsets;
  string           trace_name;
  int              trace;
  int              cycle;

  // RECEIVERS
  logic [8:0] rx_char  [8];
  logic       rx_valid [8];
  logic       rx_fct   [8];
  logic [2:0] rx_state [8];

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

  function automatic void apply_receivers();
    {rx1_char, rx1_valid, rx1_fct, rx1_state} = {rx_char[0], rx_valid[0], rx_fct[0], rx_state[0]};
    {rx2_char, rx2_valid, rx2_fct, rx2_state} = {rx_char[1], rx_valid[1], rx_fct[1], rx_state[1]};
    {rx3_char, rx3_valid, rx3_fct, rx3_state} = {rx_char[2], rx_valid[2], rx_fct[2], rx_state[2]};
    {rx4_char, rx4_valid, rx4_fct, rx4_state} = {rx_char[3], rx_valid[3], rx_fct[3], rx_state[3]};
    {rx5_char, rx5_valid, rx5_fct, rx5_state} = {rx_char[4], rx_valid[4], rx_fct[4], rx_state[4]};
    {rx6_char, rx6_valid, rx6_fct, rx6_state} = {rx_char[5], rx_valid[5], rx_fct[5], rx_state[5]};
    {rx7_char, rx7_valid, rx7_fct, rx7_state} = {rx_char[6], rx_valid[6], rx_fct[6], rx_state[6]};
    {rx8_char, rx8_valid, rx8_fct, rx8_state} = {rx_char[7], rx_valid[7], rx_fct[7], rx_state[7]};
  endfunction

  // Link state of each front-end, its time left there, and the packet under way
  int state_time  [8];
  int packet_left [8];
  int burst_left  [8];
  bit tables_ready;
  int packets_started;
  int characters_sent;

  // STORMS
  // Now and then, for a few thousand cycles, time-codes come a few cycles apart and mostly out
  // of turn, and FCTs and characters outside Run come often, so that the 8-bit counters reach
  // their saturation and the gates' saturation terms are exercised.
  bit storm;
  int storm_left;
  int next_storm;
  int storms;

  function automatic void storm_step();
    if (storm_left > 0) begin
      storm_left--;
      storm = storm_left > 0;
    end else if (tables_ready && cycle >= next_storm) begin
      storm      = 1'b1;
      storm_left = 2000 + below(STREAM_STORM, 4000);
      next_storm = cycle + 20_000 + below(STREAM_STORM, 40_000);
      storms++;
    end
  endfunction

  function automatic void start_state(int p, int state);
    rx_state[p] = 3'(state);
    case (state)
      0:       state_time[p] = 5 + below(p, 60);
      1:       state_time[p] = 10 + below(p, 120);
      2:       state_time[p] = 1 + below(p, 30);
      3:       state_time[p] = 5 + below(p, 80);
      4:       state_time[p] = 10 + below(p, 300);
      default: state_time[p] = 2000 + below(p, 40_000);
    endcase
  endfunction

  function automatic logic [8:0] next_character(int p);
    int header_kind;
    if (packet_left[p] == 0) begin
      packet_left[p] = 1 + (chance(p, 200_000) ? below(p, 200) : below(p, 24));
      packets_started++;
      header_kind = below(p, 100);
      if (header_kind < 60)
        return 9'(32 + below(p, 224));
      if (header_kind < 90)
        return 9'(1 + below(p, 8));
      return 9'(below(p, 32));
    end
    packet_left[p]--;
    if (packet_left[p] == 0)
      return chance(p, 100_000) ? 9'h101 : 9'h100;
    return 9'(below(p, 256));
  endfunction

  // A front-end follows its link state machine at random, drops the link while link{p}_disable
  // is high, and sends characters and FCTs at about the rates that the interface allows.
  function automatic void receiver_step(int p);
    rx_valid[p] = 1'b0;
    rx_fct[p]   = 1'b0;
    rx_char[p]  = 9'(below(p, 512));

    if (link_disable[p] && rx_state[p] != 3'd0 && chance(p, 300_000)) begin
      start_state(p, 0);
    end else if (rx_state[p] == 3'd5 && chance(p, 40)) begin
      start_state(p, 0);
    end else if (state_time[p] > 0) begin
      state_time[p]--;
    end else if (rx_state[p] == 3'd5) begin
      start_state(p, 5);
    end else if (rx_state[p] >= 3'd3 && chance(p, 100_000)) begin
      start_state(p, 0);
    end else if (!(rx_state[p] == 3'd0 && link_disable[p])) begin
      start_state(p, rx_state[p] + 1);
    end

    if (!tables_ready)
      return;

    if (rx_state[p] == 3'd5) begin
      if (burst_left[p] == 0 && chance(p, 1_000))
        burst_left[p] = 2 + below(p, 7);
      if (burst_left[p] > 0 || chance(p, 60_000)) begin
        if (burst_left[p] > 0)
          burst_left[p]--;
        rx_valid[p] = 1'b1;
        rx_char[p]  = next_character(p);
        characters_sent++;
      end
    end else if (chance(p, storm ? 30_000 : 2_000)) begin
      rx_valid[p] = 1'b1;
    end

    if (storm)
      rx_fct[p] = chance(p, 100_000);
    else
      rx_fct[p] = (rx_state[p] >= 3'd4) ? chance(p, 6_000) : chance(p, 500);
  endfunction

  // TIME-CODES
  // Most come at least 1,300 cycles apart with the next time, some sooner or out of turn.
  int time_gap;
  int time_last;
  int time_codes;

  function automatic void time_code_step();
    tc_in_tick = 1'b0;
    tc_in_time = 8'(below(STREAM_TIME_CODE, 256));
    if (!tables_ready)
      return;
    if (time_gap > 0) begin
      time_gap--;
      return;
    end
    tc_in_tick = 1'b1;
    if (chance(STREAM_TIME_CODE, storm ? 150_000 : 850_000))
      tc_in_time = {2'(below(STREAM_TIME_CODE, 4)), 6'(time_last + 1)};
    time_last  = tc_in_time[5:0];
    time_codes++;
    if (storm)
      time_gap = 1 + below(STREAM_TIME_CODE, 8);
    else if (chance(STREAM_TIME_CODE, 100_000))
      time_gap = below(STREAM_TIME_CODE, 1300);
    else
      time_gap = 1300 + below(STREAM_TIME_CODE, 2700);
  endfunction

  // AXI4-LITE MASTER
  // Both channels run on their own, each holding one transaction. The handshakes are taken from
  // the signals 1 ns before the clk_cfg edge and the next values are driven 5 ns after it.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } write_t;

  write_t write_queue [$];
  write_t write_now;
  bit     write_busy, address_sent, data_sent;
  int     write_gap, address_wait, data_wait, response_wait;
  int     writes_done, table_writes;
  bit     aw_fire, w_fire, b_fire, ar_fire, r_fire;

  bit          read_busy, read_address_sent;
  logic [11:0] read_address;
  int          read_gap, read_wait, read_data_wait;
  int     reads_done;

  function automatic logic [15:0] route_word(int stream);
    logic [7:0] group;
    logic [9:0] word;
    group = chance(stream, 300_000) ? 8'(below(stream, 256)) : 8'(1 << below(stream, 8));
    if (chance(stream, 20_000))
      group = 8'd0;
    word = {1'b0, 1'(below(stream, 2)), group};
    word[9] = ^word[8:0];
    if (chance(stream, 50_000))
      word[9] = ~word[9];
    return {6'(below(stream, 64)), word};
  endfunction

  function automatic logic [31:0] slot_half(int stream);
    logic [31:0] half = '1;
    int holes = chance(stream, 300_000) ? below(stream, 32) : below(stream, 3);
    for (int k = 0; k < holes; k++)
      half[below(stream, 32)] = 1'b0;
    return half;
  endfunction

  function automatic void queue_write(logic [11:0] address, logic [31:0] data);
    write_t item;
    item.address = address | 12'(below(STREAM_WRITE, 4));
    item.data    = data;
    item.strobe  = chance(STREAM_WRITE, 50_000) ? 4'd0 : 4'(1 + below(STREAM_WRITE, 15));
    write_queue.push_back(item);
  endfunction

  function automatic void queue_tables();
    write_t item;
    item.strobe = 4'hf;
    for (int a = 0; a < 256; a++) begin
      item.address = 12'h400 + 12'(4 * a);
      item.data    = {16'd0, route_word(STREAM_WRITE)};
      write_queue.push_back(item);
    end
    for (int s = 0; s < 64; s++) begin
      item.address = 12'h800 + 12'(8 * s);
      item.data    = slot_half(STREAM_WRITE);
      write_queue.push_back(item);
      item.address = 12'h804 + 12'(8 * s);
      item.data    = slot_half(STREAM_WRITE);
      write_queue.push_back(item);
    end
    table_writes = write_queue.size();
  endfunction

  // Fast links mostly, so that the outputs keep up with the inputs
  function automatic logic [5:0] random_divider();
    int kind = below(STREAM_WRITE, 100);
    if (kind < 60)
      return 6'(below(STREAM_WRITE, 4));
    if (kind < 85)
      return 6'(4 + below(STREAM_WRITE, 9));
    return 6'(below(STREAM_WRITE, 64));
  endfunction

  function automatic void queue_random_write();
    int kind = below(STREAM_WRITE, 100);
    int p    = below(STREAM_WRITE, 8);
    int slot = below(STREAM_WRITE, 64);
    logic [31:0] junk = draw(STREAM_WRITE);
    if (kind < 22)
      queue_write(12'h100 + 12'(16 * p),
                  (junk & ~32'h3f07) | {18'd0, random_divider(), 5'd0,
                                        chance(STREAM_WRITE, 100_000), 2'(below(STREAM_WRITE, 4))});
    else if (kind < 30)
      queue_write(12'h008, chance(STREAM_WRITE, 200_000) ? junk
                         : chance(STREAM_WRITE, 300_000) ? 32'd0 : 32'(1 + below(STREAM_WRITE, 12)));
    else if (kind < 36)
      queue_write(12'h004, chance(STREAM_WRITE, 700_000) ? (junk | 32'd1) : (junk & ~32'd1));
    else if (kind < 41)
      queue_write(12'h010, junk);
    else if (kind < 49)
      queue_write(12'h108 + 12'(16 * p), junk);
    else if (kind < 57)
      queue_write(12'h10c + 12'(16 * p), junk);
    else if (kind < 72)
      queue_write(12'h400 + 12'(4 * below(STREAM_WRITE, 256)), {junk[31:16], route_word(STREAM_WRITE)});
    else if (kind < 88) begin
      queue_write(12'h800 + 12'(8 * slot), slot_half(STREAM_WRITE));
      if (chance(STREAM_WRITE, 900_000))
        queue_write(12'h804 + 12'(8 * slot), slot_half(STREAM_WRITE));
    end else if (kind < 92)
      queue_write(12'h804 + 12'(8 * slot), slot_half(STREAM_WRITE));
    else
      queue_write(12'(below(STREAM_WRITE, 4096)), junk);
  endfunction

  function automatic logic [11:0] random_read_address();
    int kind = below(STREAM_READ, 100);
    int p    = below(STREAM_READ, 8);
    logic [11:0] address;
    if (kind < 20)
      address = 12'(4 * below(STREAM_READ, 5));
    else if (kind < 60)
      address = 12'h100 + 12'(16 * p) + 12'(4 * below(STREAM_READ, 4));
    else if (kind < 75)
      address = 12'h400 + 12'(4 * below(STREAM_READ, 256));
    else if (kind < 90)
      address = 12'h800 + 12'(4 * below(STREAM_READ, 128));
    else
      address = 12'(below(STREAM_READ, 4096));
    return address | 12'(below(STREAM_READ, 4));
  endfunction

  function automatic void axi_reset();
    if (write_busy)
      write_queue.push_front(write_now);
    write_busy    = 1'b0;
    read_busy     = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endfunction

  function automatic void write_step();
    if (aw_fire) begin
      s_axi_awvalid = 1'b0;
      address_sent  = 1'b1;
    end
    if (w_fire) begin
      s_axi_wvalid = 1'b0;
      data_sent    = 1'b1;
    end
    if (b_fire) begin
      s_axi_bready = 1'b0;
      write_busy   = 1'b0;
      writes_done++;
      write_gap = (!tables_ready || chance(STREAM_WRITE, 200_000)) ? 0 : below(STREAM_WRITE, 60);
      if (writes_done == table_writes)
        tables_ready = 1'b1;
    end

    if (!write_busy && write_gap > 0) begin
      write_gap--;
    end else if (!write_busy) begin
      if (write_queue.size() == 0 && tables_ready)
        queue_random_write();
      if (write_queue.size() > 0) begin
        write_now     = write_queue.pop_front();
        write_busy    = 1'b1;
        address_sent  = 1'b0;
        data_sent     = 1'b0;
        address_wait  = chance(STREAM_WRITE, 500_000) ? 0 : below(STREAM_WRITE, 6);
        data_wait     = chance(STREAM_WRITE, 500_000) ? 0 : below(STREAM_WRITE, 6);
        response_wait = chance(STREAM_WRITE, 500_000) ? 0 : below(STREAM_WRITE, 6);
      end
    end

    if (!s_axi_awvalid) s_axi_awaddr = 12'(draw(STREAM_WRITE));
    if (!s_axi_wvalid) begin
      s_axi_wdata = draw(STREAM_WRITE);
      s_axi_wstrb = 4'(draw(STREAM_WRITE));
    end
    if (!write_busy)
      return;

    if (!address_sent && !s_axi_awvalid) begin
      if (address_wait > 0) begin
        address_wait--;
      end else begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = write_now.address;
      end
    end
    if (!data_sent && !s_axi_wvalid) begin
      if (data_wait > 0) begin
        data_wait--;
      end else begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata  = write_now.data;
        s_axi_wstrb  = write_now.strobe;
      end
    end
    if (!s_axi_bready) begin
      if (response_wait > 0)
        response_wait--;
      else
        s_axi_bready = 1'b1;
    end
  endfunction

  function automatic void read_step();
    if (ar_fire) begin
      s_axi_arvalid     = 1'b0;
      read_address_sent = 1'b1;
    end
    if (r_fire) begin
      s_axi_rready = 1'b0;
      read_busy    = 1'b0;
      reads_done++;
      read_gap = chance(STREAM_READ, 200_000) ? 0 : below(STREAM_READ, 40);
    end

    if (!read_busy && read_gap > 0) begin
      read_gap--;
    end else if (!read_busy && tables_ready) begin
      read_busy         = 1'b1;
      read_address_sent = 1'b0;
      read_address      = random_read_address();
      read_wait         = chance(STREAM_READ, 500_000) ? 0 : below(STREAM_READ, 6);
      read_data_wait    = chance(STREAM_READ, 500_000) ? 0 : below(STREAM_READ, 6);
    end

    if (!s_axi_arvalid)
      s_axi_araddr = 12'(draw(STREAM_READ));
    if (!read_busy)
      return;

    if (!read_address_sent && !s_axi_arvalid) begin
      if (read_wait > 0) begin
        read_wait--;
      end else begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = read_address;
      end
    end
    if (!s_axi_rready) begin
      if (read_data_wait > 0)
        read_data_wait--;
      else
        s_axi_rready = 1'b1;
    end
  endfunction

  // RESETS
  // All three pins start low. After the tables are written a random group of pins goes low now
  // and then, each for its own number of cycles.
  int reset_left [3];
  int next_reset;
  int resets_applied;

  function automatic void reset_step();
    if (tables_ready && mid_resets && cycle >= next_reset) begin
      int group = below(STREAM_RESET, 100);
      bit [2:0] pins = group < 25 ? 3'b001 : group < 50 ? 3'b010 : group < 75 ? 3'b100
                     : group < 90 ? 3'b111 : 3'(1 + below(STREAM_RESET, 7));
      for (int k = 0; k < 3; k++)
        if (pins[k])
          reset_left[k] = 2 + below(STREAM_RESET, 60);
      next_reset = cycle + 5000 + below(STREAM_RESET, 40_000);
      resets_applied++;
    end
    for (int k = 0; k < 3; k++)
      if (reset_left[k] > 0)
        reset_left[k]--;
    rst_sys_n = reset_left[0] == 0;
    rst_tx_n  = reset_left[1] == 0;
    rst_cfg_n = reset_left[2] == 0;
  endfunction

  // SCAN ENABLE
  // With +scan_pulses=1, scan_en goes high for one to three cycles now and then, test_mode low.
  // Every gate is then open, so the gated banks load whatever their inputs hold and the runs are
  // expected to part. The default run keeps scan_en low.
  bit scan_pulses;
  int scan_left;
  int next_scan;
  int scan_pulses_applied;

  function automatic void scan_step();
    if (scan_pulses && tables_ready && cycle >= next_scan) begin
      scan_left = 1 + below(STREAM_RESET, 3);
      next_scan = cycle + 2000 + below(STREAM_RESET, 20_000);
      scan_pulses_applied++;
    end
    scan_en = scan_left > 0;
    if (scan_left > 0)
      scan_left--;
  endfunction

  // BUFFER UPSETS
  // Now and then one or two bits flip in the next word that a slice will read from its buffer,
  // so that the corrected and uncorrectable counters move as well.
  int next_upset;
  int upsets_applied;

  `define FLIP_BUFFER_WORD(INDEX) \
    if (dut.u_switch.u_slice[INDEX].read_pointer != dut.u_switch.u_slice[INDEX].write_pointer) begin \
      dut.u_switch.u_slice[INDEX].u_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[dut.u_switch.u_slice[INDEX].read_pointer] ^= flips; \
      upsets_applied++; \
    end

  task automatic upset_step();
    logic [15:0] flips;
    if (!upsets || !tables_ready || cycle < next_upset)
      return;
    next_upset = cycle + 100 + below(STREAM_UPSET, 500);
    flips = 16'(1) << below(STREAM_UPSET, 16);
    if (chance(STREAM_UPSET, 300_000))
      flips |= 16'(1) << below(STREAM_UPSET, 16);
    case (below(STREAM_UPSET, 8))
      0: `FLIP_BUFFER_WORD(1)
      1: `FLIP_BUFFER_WORD(2)
      2: `FLIP_BUFFER_WORD(3)
      3: `FLIP_BUFFER_WORD(4)
      4: `FLIP_BUFFER_WORD(5)
      5: `FLIP_BUFFER_WORD(6)
      6: `FLIP_BUFFER_WORD(7)
      default: `FLIP_BUFFER_WORD(8)
    endcase
  endtask

  // TRACE
  // The data-strobe pairs change on clk_tx, so each pair is also folded into a signature at
  // every falling clk_tx edge, which the line of each clk_sys cycle carries.
  logic [31:0] ds_signature [8];

  // Events counted for the summary
  int switched_characters, discards, corrected_words, uncorrectable_words, credit_errors;
  int dropped_characters, dropped_fcts, expiries, forwarded_time_codes;
  bit [5:0] saturated;

  function automatic void count_events();
    switched_characters  += $countones(dut.tx_write);
    discards             += $countones(dut.discard_event);
    corrected_words      += $countones(dut.ecc_corrected_event);
    uncorrectable_words  += $countones(dut.ecc_uncorrectable_event);
    credit_errors        += $countones(dut.credit_error);
    dropped_characters   += $countones(dut.drop_event);
    dropped_fcts         += $countones(dut.fct_drop);
    expiries             += $countones(dut.u_switch.expired);
    forwarded_time_codes += tc_out_tick;
    saturated[0] |= dut.u_regs.tc_error_count == 8'hff;
    for (int p = 0; p < 8; p++) begin
      saturated[1] |= dut.u_regs.discard_count[p] == 8'hff;
      saturated[2] |= dut.u_regs.ecc_corrected_count[p] == 8'hff;
      saturated[3] |= dut.u_regs.ecc_uncorrectable_count[p] == 8'hff;
      saturated[4] |= dut.u_regs.credit_error_count[p] == 8'hff;
      saturated[5] |= dut.u_regs.dropped_count[p] == 16'hffff;
    end
  endfunction

  function automatic string saturated_text();
    string names [6] = '{"TC_ERRORS", "discards", "corrected", "uncorrectable", "credit errors", "PORT_DROPPED"};
    string text = "";
    for (int k = 0; k < 6; k++)
      if (saturated[k])
        text = {text, text == "" ? "" : ", ", names[k]};
    return text == "" ? "none" : text;
  endfunction

  always @(negedge clk_tx)
    for (int p = 0; p < 8; p++)
      ds_signature[p] = ds_signature[p] * 32'd33 + 32'd1
                        + ($isunknown({ds_d[p], ds_s[p]}) ? 32'd4 : {30'd0, ds_d[p], ds_s[p]});

  function automatic string signature_text();
    string text = "";
    for (int p = 0; p < 8; p++)
      text = {text, $sformatf(" %h", ds_signature[p])};
    return text;
  endfunction

  localparam string TRACE_HEADER = {
    "cycle link_start link_autostart link_disable link_credit_error ds_d ds_s",
    " ds1_stream ds2_stream ds3_stream ds4_stream ds5_stream ds6_stream ds7_stream ds8_stream",
    " tc_out_tick tc_out_time s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp",
    " s_axi_arready s_axi_rvalid s_axi_rresp s_axi_rdata scan_out",
    " slot_enable timer_limit disable_request rate_divider slot_staging time_status tc_error_count",
    " discard_count ecc_corrected_count ecc_uncorrectable_count credit_error_count dropped_count",
    " link_state tx_credit granted_credit"};

  function automatic void trace_cycle();
    $fdisplay(trace, "%0d %h %h %h %h %h %h%s %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
              cycle, link_start, link_autostart, link_disable, link_credit_error, ds_d, ds_s, signature_text(),
              tc_out_tick, tc_out_time, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
              s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata, scan_out,
              dut.slot_enable, dut.timer_limit, dut.disable_request, dut.rate_divider, dut.u_regs.slot_staging,
              dut.time_status, dut.u_regs.tc_error_count, dut.u_regs.discard_count, dut.u_regs.ecc_corrected_count,
              dut.u_regs.ecc_uncorrectable_count, dut.u_regs.credit_error_count, dut.u_regs.dropped_count,
              dut.link_state, dut.tx_credit, dut.granted_credit);
  endfunction

  // RUN
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 200_000;
    if (!$value$plusargs("resets=%d", mid_resets))
      mid_resets = 1'b1;
    if (!$value$plusargs("upsets=%d", upsets))
      upsets = 1'b1;
    if (!$value$plusargs("scan_pulses=%d", scan_pulses))
      scan_pulses = 1'b0;
    if (!$value$plusargs("trace=%s", trace_name))
      $fatal(1, "DIFFERENTIAL FAIL: no +trace=FILE given");
    trace = $fopen(trace_name, "w");
    if (trace == 0)
      $fatal(1, "DIFFERENTIAL FAIL: cannot write %s", trace_name);

    for (int k = 0; k < STREAMS; k++)
      random_state[k] = mix(seed * 64'd131 + 64'(k));

    drive_idle_inputs();
    for (int p = 0; p < 8; p++) begin
      rx_char[p]  = '0;
      rx_valid[p] = 1'b0;
      rx_fct[p]   = 1'b0;
    end
    scan_clk  = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    for (int p = 0; p < 8; p++) begin
      start_state(p, 0);
      ds_signature[p] = '0;
    end
    for (int k = 0; k < 3; k++)
      reset_left[k] = 20 + below(STREAM_RESET, 20);
    rst_sys_n = 1'b0;
    rst_tx_n  = 1'b0;
    rst_cfg_n = 1'b0;
    queue_tables();
    next_reset = 0;
    next_upset = 0;
    next_storm = 10_000;
    next_scan  = 0;
    time_gap   = 200;
    time_last  = 63;

    $fdisplay(trace, "%s", TRACE_HEADER);
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_sys);

      #1;
      trace_cycle();
      count_events();

      #1;
      reset_step();
      scan_step();
      upset_step();

      #3;
      storm_step();
      for (int p = 0; p < 8; p++)
        receiver_step(p);
      apply_receivers();
      time_code_step();
      if (clk_cfg) begin
        if (!rst_cfg_n) begin
          axi_reset();
        end else begin
          write_step();
          read_step();
        end
      end

      #4;
      if (!clk_cfg) begin
        aw_fire = s_axi_awvalid && s_axi_awready;
        w_fire  = s_axi_wvalid && s_axi_wready;
        b_fire  = s_axi_bvalid && s_axi_bready;
        ar_fire = s_axi_arvalid && s_axi_arready;
        r_fire  = s_axi_rvalid && s_axi_rready;
      end
    end

    $fclose(trace);
    if (!tables_ready)
      $fatal(1, "DIFFERENTIAL FAIL: the run ended before the tables were written, so no traffic was sent");
    $display("DIFFERENTIAL DONE: %0d cycles, seed %0d", cycles, seed);
    $display("stimulus: %0d AXI writes (%0d to the tables at the start), %0d AXI reads, %0d packets, %0d characters, %0d time-codes, %0d resets, %0d buffer upsets, %0d storms, %0d scan_en pulses",
             writes_done, table_writes, reads_done, packets_started, characters_sent, time_codes, resets_applied, upsets_applied,
             storms, scan_pulses_applied);
    $display("events: %0d characters switched, %0d discards, %0d corrected and %0d uncorrectable words, %0d credit errors, %0d characters and %0d FCTs dropped, %0d timer expiries, %0d time-codes forwarded",
             switched_characters, discards, corrected_words, uncorrectable_words, credit_errors, dropped_characters,
             dropped_fcts, expiries, forwarded_time_codes);
    $display("counters seen saturated: %s", saturated_text());
    $finish;
  end

endmodule
