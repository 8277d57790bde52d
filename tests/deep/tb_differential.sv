`timescale 1ns/1ps
module tb;

  `include "dut.svh"

  // CLOCKS
  // No clock edge falls on a whole ns, where the testbench drives and samples.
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

  // WORKLOAD BOUNDS
  // Every buffer stays at most 960 words full, so that words held plus credit granted stay
  // within release 1.5's FCT bound of 1016 and both releases grant the same credit in the same
  // cycles. An epoch starts no packet that would take an input beyond 950 characters.
  localparam int BUFFER_WORDS   = `BUFFER_DEPTH;
  localparam int FILL_LIMIT     = 960;
  localparam int EPOCH_WORDS    = 950;
  localparam int TRAFFIC_CYCLES = 6000;
  localparam int EPOCH_CYCLES   = 10_000;    // nominal, for the number of epochs in a run
  localparam int DRAIN_LIMIT    = 400_000;
  localparam int RUN            = 5;
  localparam int CONNECTING     = 4;

  // RANDOM STREAMS
  // The generator is written out so that both builds draw the same numbers.
  localparam int STREAM_PLAN  = 8;
  localparam int STREAM_AXI   = 9;
  localparam int STREAM_UPSET = 10;
  localparam int STREAMS      = 11;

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

  // RUN SETTINGS AND TRACE
  longint unsigned seed;
  int              cycles;
  int              epochs;
  string           trace_name;
  int              trace;
  int              cycle;              // clk_sys edges from time 0
  int              epoch;
  int              trace_epoch;        // from the drained switch at an epoch's start to the next
  int              epoch_start;
  int              setup_errors;

  function automatic void setup_error(string text);
    setup_errors++;
    if (setup_errors <= 20)
      $display("DIFFERENTIAL SETUP %s (cycle %0d)", text, cycle);
  endfunction

  always @(posedge clk_sys)
    cycle++;

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk_sys);
    #1;
  endtask

  task automatic wait_even_cycle();
    @(posedge clk_sys);
    #1;
    if (cycle % 2 == 1) begin
      @(posedge clk_sys);
      #1;
    end
  endtask

  wire [7:0] link_autostart = {link8_autostart, link7_autostart, link6_autostart, link5_autostart,
                               link4_autostart, link3_autostart, link2_autostart, link1_autostart};
  wire [7:0] link_start = {link8_start, link7_start, link6_start, link5_start,
                           link4_start, link3_start, link2_start, link1_start};
  wire [7:0] link_disable = {link8_disable, link7_disable, link6_disable, link5_disable,
                             link4_disable, link3_disable, link2_disable, link1_disable};

  // STIMULUS SIGNATURE
  // Every input but the far ends' FCTs is folded with its cycle from the epoch's start. Register
  // accesses may wait for table lookups, which differ in time, so they are folded in order alone.
  longint unsigned signature;
  longint unsigned access_signature;

  function automatic void fold(int a, int b, int c);
    signature = mix(signature ^ (longint'(a) << 32) ^ (longint'(b) << 16) ^ longint'(c));
  endfunction

  function automatic void fold_access(int address, int kind, logic [31:0] data);
    access_signature = mix(access_signature ^ (longint'(address) << 40) ^ (longint'(kind) << 32) ^ longint'(data));
  endfunction

  // FAR ENDS
  // Front-ends change state at fixed times and send only while the slice grants credit, which
  // both releases grant alike.
  int         link_state [8];
  int         state_time [8];
  bit         keep_down [8];          // held in ErrorReset for the whole epoch
  int         packet [8][$];
  bit         active [8];
  bit         sending [8];
  int         volume [8];
  int         burst_left [8];
  int         quiet [8];              // cycles since the last character
  int         quiet_needed [8];
  int         target [8];
  int         logical [8][$];
  int         drop_at [8];
  int         withhold_from [8];
  int         withhold_to [8];
  int         fcts_given [8];
  int         written [8];
  int         storm_characters [8];
  int         storm_fcts [8];
  int         discard_addresses [$];
  int         traffic_start;
  bit         traffic_on;
  logic [8:0] rx_char [8];
  logic       rx_valid [8];
  logic       rx_fct [8];

  function automatic void apply_receivers();
    {rx1_char, rx1_valid, rx1_fct, rx1_state} = {rx_char[0], rx_valid[0], rx_fct[0], 3'(link_state[0])};
    {rx2_char, rx2_valid, rx2_fct, rx2_state} = {rx_char[1], rx_valid[1], rx_fct[1], 3'(link_state[1])};
    {rx3_char, rx3_valid, rx3_fct, rx3_state} = {rx_char[2], rx_valid[2], rx_fct[2], 3'(link_state[2])};
    {rx4_char, rx4_valid, rx4_fct, rx4_state} = {rx_char[3], rx_valid[3], rx_fct[3], 3'(link_state[3])};
    {rx5_char, rx5_valid, rx5_fct, rx5_state} = {rx_char[4], rx_valid[4], rx_fct[4], 3'(link_state[4])};
    {rx6_char, rx6_valid, rx6_fct, rx6_state} = {rx_char[5], rx_valid[5], rx_fct[5], 3'(link_state[5])};
    {rx7_char, rx7_valid, rx7_fct, rx7_state} = {rx_char[6], rx_valid[6], rx_fct[6], 3'(link_state[6])};
    {rx8_char, rx8_valid, rx8_fct, rx8_state} = {rx_char[7], rx_valid[7], rx_fct[7], 3'(link_state[7])};
  endfunction

  function automatic void drop_link(int p);
    link_state[p] = 0;
    state_time[p] = 0;
    packet[p].delete();
    burst_left[p] = 0;
  endfunction

  function automatic void link_step(int p);
    int previous_state = link_state[p];
    if (link_disable[p] !== 1'b0 || keep_down[p]) begin
      if (link_state[p] != 0)
        drop_link(p);
    end else begin
      state_time[p]++;
      case (link_state[p])
        0, 1:    if (state_time[p] >= 16) begin link_state[p]++; state_time[p] = 0; end
        2:       if (link_autostart[p] === 1'b1 || link_start[p] === 1'b1) begin link_state[p] = 3; state_time[p] = 0; end
        3:       if (state_time[p] >= 60) begin link_state[p] = 4; state_time[p] = 0; end
        4:       if (state_time[p] >= 40) begin link_state[p] = 5; state_time[p] = 0; end
        default: ;
      endcase
    end
    if (link_state[p] < CONNECTING) begin
      fcts_given[p] = 0;
      written[p] = 0;
    end
    if (link_state[p] != previous_state)
      fold(cycle - epoch_start, 100 + p, link_state[p]);
  endfunction

  // packets, some of them discarded on purpose
  function automatic void next_packet(int p);
    int kind = below(p, 100);
    int length;
    int header;
    bit empty = 0;

    length = chance(p, 50_000) ? 200 + below(p, 200) : chance(p, 250_000) ? 25 + below(p, 176) : 1 + below(p, 24);
    if (kind < 60)
      header = logical[p][below(p, logical[p].size())];
    else if (kind < 85)
      header = target[p] + 1;
    else if (kind < 88)
      header = chance(p, 500_000) ? 0 : 9 + below(p, 23);
    else if (kind < 92 && discard_addresses.size() > 0)
      header = discard_addresses[below(p, discard_addresses.size())];
    else if (kind < 95) begin
      header = target[p] + 1;
      length = 0;
    end else begin
      header = 'h100;
      empty = 1;
    end
    if (volume[p] + length + 2 > EPOCH_WORDS) begin
      sending[p] = 0;
      return;
    end
    packet[p].push_back(header);
    if (!empty) begin
      for (int k = 0; k < length; k++)
        packet[p].push_back(below(p, 256));
      packet[p].push_back(chance(p, 50_000) ? 'h101 : 'h100);
    end
    volume[p] += packet[p].size();
  endfunction

  function automatic bit withheld(int p);
    int now = cycle - traffic_start;
    return traffic_on && now >= withhold_from[p] && now < withhold_to[p];
  endfunction

  function automatic void receiver_step(int p);
    rx_valid[p] = 1'b0;
    rx_fct[p] = 1'b0;
    rx_char[p] = '0;

    if (traffic_on && drop_at[p] == cycle - traffic_start) begin
      drop_link(p);
      fold(cycle - epoch_start, 200 + p, 0);
      links_dropped++;
    end

    if (link_state[p] == RUN && active[p] && dut.granted_credit[p] != 6'd0) begin
      if (packet[p].size() == 0 && sending[p])
        next_packet(p);
      // Single characters come at most every second cycle, and a run of up to eight only into
      // an empty input queue, so that no character is lost and no data character becomes a
      // header.
      if (packet[p].size() > 0 && quiet[p] >= quiet_needed[p]) begin
        bit in_burst = burst_left[p] > 0;
        if (!in_burst && quiet[p] >= 10 && chance(p, 10_000)) begin
          burst_left[p] = 2 + below(p, 7);
          in_burst = 1;
        end
        if (in_burst || chance(p, 150_000)) begin
          rx_char[p] = 9'(packet[p].pop_front());
          rx_valid[p] = 1'b1;
          if (in_burst) begin
            burst_left[p]--;
            quiet_needed[p] = (burst_left[p] > 0) ? 0 : 10;
          end else
            quiet_needed[p] = 1;
        end
      end
    end
    quiet[p] = rx_valid[p] ? 0 : quiet[p] + 1;
    if (storm_characters[p] > 0 && link_state[p] < CONNECTING) begin
      storm_characters[p]--;
      rx_char[p] = 9'(below(p, 512));
      rx_valid[p] = 1'b1;
    end
    if (rx_valid[p])
      fold(cycle - epoch_start, p, rx_char[p]);

    if (storm_fcts[p] > 0 && link_state[p] < CONNECTING) begin
      storm_fcts[p]--;
      rx_fct[p] = 1'b1;
      fold(cycle - epoch_start, 300 + p, 1);
    end else if (!withheld(p) && link_state[p] >= CONNECTING && 8 * fcts_given[p] - written[p] <= 48) begin
      rx_fct[p] = 1'b1;
      fcts_given[p]++;
    end
  endfunction

  // BUFFER UPSETS
  // One or two bits of a chosen word flip in the kit model's array right after the slice has
  // written it. Writes come in the same cycles in both releases, so the same character is hit.
`ifdef BUFFER_BLOCK
  `define BUFFER_MEMORY(INDEX) dut.u_switch.u_slice[INDEX].`BUFFER_BLOCK.u_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
`else
  `define BUFFER_MEMORY(INDEX) dut.u_switch.u_slice[INDEX].u_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
`endif
  `define SLICE(INDEX) dut.u_switch.u_slice[INDEX]

  int          writes [8];
  int          last_pointer [8];
  int          upset_write [8];
  logic [15:0] upset_flips [8];
  int          upsets_applied;

  task automatic flip_word(int p, int address, logic [15:0] flips);
    case (p)
      0: `BUFFER_MEMORY(1)[address] ^= flips;
      1: `BUFFER_MEMORY(2)[address] ^= flips;
      2: `BUFFER_MEMORY(3)[address] ^= flips;
      3: `BUFFER_MEMORY(4)[address] ^= flips;
      4: `BUFFER_MEMORY(5)[address] ^= flips;
      5: `BUFFER_MEMORY(6)[address] ^= flips;
      6: `BUFFER_MEMORY(7)[address] ^= flips;
      default: `BUFFER_MEMORY(8)[address] ^= flips;
    endcase
  endtask

  // SLICE POINTERS
  int slice_stored [8];
  int slice_write_pointer [8];
  int slice_read_pointer [8];
  int slice_push_address [8];
  int slice_head_address [8];

  function automatic void read_slices();
    slice_stored = '{int'(`SLICE(1).stored), int'(`SLICE(2).stored), int'(`SLICE(3).stored), int'(`SLICE(4).stored),
                     int'(`SLICE(5).stored), int'(`SLICE(6).stored), int'(`SLICE(7).stored), int'(`SLICE(8).stored)};
    slice_write_pointer = '{int'(`SLICE(1).write_pointer), int'(`SLICE(2).write_pointer), int'(`SLICE(3).write_pointer),
                            int'(`SLICE(4).write_pointer), int'(`SLICE(5).write_pointer), int'(`SLICE(6).write_pointer),
                            int'(`SLICE(7).write_pointer), int'(`SLICE(8).write_pointer)};
    slice_read_pointer = '{int'(`SLICE(1).read_pointer), int'(`SLICE(2).read_pointer), int'(`SLICE(3).read_pointer),
                           int'(`SLICE(4).read_pointer), int'(`SLICE(5).read_pointer), int'(`SLICE(6).read_pointer),
                           int'(`SLICE(7).read_pointer), int'(`SLICE(8).read_pointer)};
    slice_push_address = '{int'(`SLICE(1).push_address), int'(`SLICE(2).push_address), int'(`SLICE(3).push_address),
                           int'(`SLICE(4).push_address), int'(`SLICE(5).push_address), int'(`SLICE(6).push_address),
                           int'(`SLICE(7).push_address), int'(`SLICE(8).push_address)};
    slice_head_address = '{int'(`SLICE(1).head_address), int'(`SLICE(2).head_address), int'(`SLICE(3).head_address),
                           int'(`SLICE(4).head_address), int'(`SLICE(5).head_address), int'(`SLICE(6).head_address),
                           int'(`SLICE(7).head_address), int'(`SLICE(8).head_address)};
  endfunction

  // OUTPUTS AND BOUNDS
  int most_stored;
  int last_write_cycle;
  int characters_out;

  always @(posedge clk_sys) begin
    #1;
    read_slices();
    for (int p = 0; p < 8; p++) begin
      if (slice_stored[p] > most_stored)
        most_stored = slice_stored[p];
      if (slice_stored[p] > FILL_LIMIT)
        setup_error($sformatf("buffer %0d holds %0d words, beyond the workload's %0d", p + 1, slice_stored[p],
                              FILL_LIMIT));
      if (dut.tx_write[p] === 1'b1) begin
        $fdisplay(trace, "out %0d %0d %h", trace_epoch, p + 1, dut.tx_char[p]);
        written[p]++;
        characters_out++;
        last_write_cycle = cycle;
      end
      if (rst_sys_n !== 1'b1) begin
        last_pointer[p] = 0;
      end else if (slice_write_pointer[p] == (last_pointer[p] + 1) % BUFFER_WORDS) begin
        writes[p]++;
        last_pointer[p] = slice_write_pointer[p];
        if (writes[p] == upset_write[p]) begin
          flip_word(p, (slice_write_pointer[p] + BUFFER_WORDS - 1) % BUFFER_WORDS, upset_flips[p]);
          upsets_applied++;
        end
      end
    end
    if (tc_out_tick === 1'b1)
      $fdisplay(trace, "tc %0d %h", trace_epoch, tc_out_time);

    #1;
    for (int p = 0; p < 8; p++) begin
      link_step(p);
      receiver_step(p);
    end
    apply_receivers();
  end

  // AXI4-LITE MASTER
  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge clk_cfg);
    #2;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 200);
    #1 s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < 200) begin
      @(posedge clk_cfg);
      waited++;
    end
    data = s_axi_rdata;
    if (waited >= 200)
      setup_error($sformatf("read of %03h not answered", address));
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge clk_cfg);
    #2;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while ((s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) && waited < 200);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1 && waited < 200) begin
      @(posedge clk_cfg);
      waited++;
    end
    if (waited >= 200)
      setup_error($sformatf("write of %03h not answered", address));
    fold_access(address, 1, data);
  endtask

  task automatic logged_read(logic [11:0] address);
    logic [31:0] data;
    axi_read(address, data);
    $fdisplay(trace, "read %0d %03h %h", epoch, address, data);
    fold_access(address, 2, 0);
  endtask

  function automatic logic [15:0] route_word(int group, bit priority_high, bit bad_parity);
    logic [9:0] word = {1'b0, priority_high, 8'(group)};
    word[9] = ^word[8:0] ^ bad_parity;
    return {6'(below(STREAM_PLAN, 64)), word};
  endfunction

  // SNAPSHOT
  task automatic snapshot();
    for (int a = 0; a <= 'h10; a += 4)
      logged_read(12'(a));
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < 4; k++)
        logged_read(12'h100 + 12'(16 * p + 4 * k));
    read_slices();
    for (int p = 0; p < 8; p++)
      $fdisplay(trace, "pointer %0d %0d %03h %03h %03h %03h %0d", epoch, p + 1, slice_write_pointer[p] % 1024,
                slice_read_pointer[p] % 1024, slice_push_address[p] % 1024, slice_head_address[p] % 1024,
                slice_stored[p]);
  endtask

  // BOUNDARY
  // Whatever the timing of a packet could meet is done with the switch drained. A slot word
  // permits every pair that the epoch uses, and the timer limit is 0 or above 16 ms.
  int time_value;
  int routed [$];

  // The testbench drives at 2 ns after a clk_sys edge for the far ends and at 3 ns here, so
  // that no two of its processes fold into the signature in one time step.
  task automatic send_time_code(int value);
    @(posedge clk_sys);
    #3;
    tc_in_tick = 1'b1;
    tc_in_time = 8'(value);
    fold(cycle - epoch_start, 500, value);
    time_codes++;
    @(posedge clk_sys);
    #3;
    tc_in_tick = 1'b0;
    wait_cycles(12);
  endtask

  task automatic boundary();
    int          pins;
    int          length;
    int          order [8];
    int          outputs_used;
    int          address;
    logic [63:0] permitted;
    bit          enable_slots;

    // resets
    if (epoch > 0 && chance(STREAM_PLAN, 120_000)) begin
      pins = 1 + below(STREAM_PLAN, 7);
      length = 2 + below(STREAM_PLAN, 60);
      @(posedge clk_sys);
      #3;
      fold(cycle - epoch_start, 600, pins);
      resets_applied++;
      if (pins[0]) rst_sys_n = 1'b0;
      if (pins[1]) rst_tx_n = 1'b0;
      if (pins[2]) rst_cfg_n = 1'b0;
      wait_cycles(length);
      #2;
      rst_sys_n = 1'b1;
      rst_tx_n = 1'b1;
      rst_cfg_n = 1'b1;
      if (pins[0])
        time_value = 0;
      wait_cycles(20);
    end

    // ports held down, storms on ports back up
    for (int p = 0; p < 8; p++) begin
      bit down = chance(STREAM_PLAN, 120_000);
      if (keep_down[p] && !down) begin
        storm_characters[p] = below(STREAM_PLAN, 6);
        storm_fcts[p] = below(STREAM_PLAN, 4);
      end
      keep_down[p] = down;
      ports_held_down += down;
    end

    // last epoch's routes lead nowhere from now on
    foreach (routed[k])
      axi_write(12'h400 + 12'(4 * routed[k]), {16'd0, route_word(0, 1'b0, 1'b0)});
    routed.delete();

    // one output for each input, groups with ports held down
    for (int p = 0; p < 8; p++)
      order[p] = p;
    for (int p = 7; p > 0; p--) begin
      int other = below(STREAM_PLAN, p + 1);
      int keep = order[p];
      order[p] = order[other];
      order[other] = keep;
    end
    permitted = '0;
    outputs_used = 0;
    discard_addresses.delete();
    for (int p = 0; p < 8; p++) begin
      active[p] = 0;
      logical[p].delete();
      drop_at[p] = -1;
      withhold_from[p] = 0;
      withhold_to[p] = 0;
      volume[p] = 0;
      if (keep_down[p] || keep_down[order[p]] || !chance(STREAM_PLAN, 850_000))
        continue;
      active[p] = 1;
      target[p] = order[p];
      outputs_used |= 1 << order[p];
      permitted[8 * p + order[p]] = 1'b1;
    end
    for (int p = 0; p < 8; p++) begin
      int down_group = 0;
      for (int q = 0; q < 8; q++)
        if (keep_down[q] && chance(STREAM_PLAN, 300_000))
          down_group |= 1 << q;
      if (!active[p])
        continue;
      length = 1 + below(STREAM_PLAN, 3);
      for (int k = 0; k < length; k++) begin
        address = 32 + 8 * k + 24 * p + below(STREAM_PLAN, 8);
        axi_write(12'h400 + 12'(4 * address), {16'd0, route_word((1 << target[p]) | down_group,
                                                                 chance(STREAM_PLAN, 300_000), 1'b0)});
        logical[p].push_back(address);
        routed.push_back(address);
      end
      // link drop in mid-epoch
      if (!outputs_used[p] && chance(STREAM_PLAN, 300_000))
        drop_at[p] = 300 + below(STREAM_PLAN, TRAFFIC_CYCLES - 1500);
      if (chance(STREAM_PLAN, 350_000)) begin
        withhold_from[target[p]] = below(STREAM_PLAN, TRAFFIC_CYCLES / 2);
        withhold_to[target[p]] = withhold_from[target[p]] + below(STREAM_PLAN, TRAFFIC_CYCLES / 2);
      end
    end
    for (int k = 0; k < 3; k++) begin
      int down_group = 0;
      bit bad_parity = (k == 0);
      address = 224 + 8 * k + below(STREAM_PLAN, 8);
      for (int q = 0; q < 8; q++)
        if (keep_down[q])
          down_group |= 1 << q;
      axi_write(12'h400 + 12'(4 * address), {16'd0, route_word((k == 1) ? 0 : down_group, 1'b0, bad_parity)});
      discard_addresses.push_back(address);
    end
    for (int p = 0; p < 8; p++)
      if (keep_down[p])
        discard_addresses.push_back(p + 1);

    // slot word of the last time-code, after a few that may be out of turn
    enable_slots = chance(STREAM_PLAN, 500_000);
    length = below(STREAM_PLAN, 4);
    for (int k = 0; k <= length; k++) begin
      bit in_turn = (k == length) || chance(STREAM_PLAN, 600_000);
      int value = in_turn ? (time_value + 1) % 64 : below(STREAM_PLAN, 64);
      logic [63:0] word = permitted | {draw(STREAM_PLAN), draw(STREAM_PLAN)};
      axi_write(12'h800 + 12'(8 * value), word[31:0]);
      axi_write(12'h804 + 12'(8 * value), word[63:32]);
      send_time_code({2'(below(STREAM_PLAN, 4)), 6'(value)});
      time_value = value;
    end
    axi_write(12'h004, {31'(draw(STREAM_PLAN)), enable_slots});
    axi_write(12'h008, chance(STREAM_PLAN, 500_000) ? 32'd0 : 32'd100_000 + 32'(below(STREAM_PLAN, 1_000_000)));

    // dividers, disables, clearing writes
    for (int p = 0; p < 8; p++) begin
      int divider = below(STREAM_PLAN, 4);
      bit disable_link = keep_down[p] && chance(STREAM_PLAN, 500_000);
      axi_write(12'h100 + 12'(16 * p), {18'd0, 6'(divider), 5'd0, disable_link, 2'b10});
      if (chance(STREAM_PLAN, 200_000))
        axi_write(12'h108 + 12'(16 * p), draw(STREAM_PLAN));
      if (chance(STREAM_PLAN, 200_000))
        axi_write(12'h10c + 12'(16 * p), draw(STREAM_PLAN));
    end
    if (chance(STREAM_PLAN, 200_000))
      axi_write(12'h010, draw(STREAM_PLAN));

    // upsets in this epoch
    for (int p = 0; p < 8; p++) begin
      upset_write[p] = -1;
      if (active[p] && chance(STREAM_UPSET, 500_000)) begin
        upset_write[p] = writes[p] + 1 + below(STREAM_UPSET, 500);
        upset_flips[p] = 16'(1) << below(STREAM_UPSET, 16);
        if (chance(STREAM_UPSET, 300_000))
          upset_flips[p] |= 16'(1) << below(STREAM_UPSET, 16);
      end
    end
  endtask

  function automatic bit links_ready();
    for (int p = 0; p < 8; p++)
      if (!keep_down[p] && (link_state[p] != RUN || storm_characters[p] > 0 || storm_fcts[p] > 0))
        return 0;
    return 1;
  endfunction

  // TRAFFIC
  // Accesses during traffic touch no register that a packet changes or uses.
  bit axi_busy;

  task automatic traffic_accesses();
    int address;
    while (traffic_on) begin
      wait_cycles(20 + below(STREAM_AXI, 200));
      if (!traffic_on)
        break;
      case (below(STREAM_AXI, 6))
        0: logged_read(12'(4 * below(STREAM_AXI, 4)));
        1: logged_read(12'h100 + 12'(16 * below(STREAM_AXI, 8)));
        2: logged_read(12'h400 + 12'(4 * below(STREAM_AXI, 256)));
        3: logged_read(12'h800 + 12'(4 * below(STREAM_AXI, 128)));
        4: axi_write(12'h400 + 12'(4 * below(STREAM_AXI, 32)), draw(STREAM_AXI));
        default: begin
          address = below(STREAM_AXI, 8);
          axi_write(12'h100 + 12'(16 * address), {18'd0, 6'(below(STREAM_AXI, 4)), 5'd0,
                                                   1'b0, 2'b10});
        end
      endcase
    end
    axi_busy = 0;
  endtask

  function automatic bit drained();
    if (cycle - last_write_cycle < 200)
      return 0;
    for (int p = 0; p < 8; p++)
      if (packet[p].size() > 0 || slice_stored[p] != 0 || (!keep_down[p] && link_state[p] != RUN))
        return 0;
    return 1;
  endfunction

  // RUN
  int characters_sent;
  int resets_applied;
  int links_dropped;
  int time_codes;
  int ports_held_down;

  initial begin
    int waited;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 200_000;
    if (!$value$plusargs("trace=%s", trace_name))
      $fatal(1, "DIFFERENTIAL FAIL: no +trace=FILE given");
    trace = $fopen(trace_name, "w");
    if (trace == 0)
      $fatal(1, "DIFFERENTIAL FAIL: cannot write %s", trace_name);
    epochs = (cycles + EPOCH_CYCLES - 1) / EPOCH_CYCLES;
    for (int k = 0; k < STREAMS; k++)
      random_state[k] = mix(seed * 64'd131 + 64'(k));

    drive_idle_inputs();
    for (int p = 0; p < 8; p++) begin
      rx_char[p] = '0;
      rx_valid[p] = 1'b0;
      rx_fct[p] = 1'b0;
      upset_write[p] = -1;
      drop_at[p] = -1;
    end
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    rst_sys_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_cfg_n = 1'b0;
    time_value = 0;
    wait_cycles(30);
    rst_sys_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_cfg_n = 1'b1;

    // defined tables
    wait_cycles(10);
    for (int a = 0; a < 256; a++)
      axi_write(12'h400 + 12'(4 * a), {16'd0, route_word(0, 1'b0, 1'b0)});
    for (int a = 0; a < 128; a++)
      axi_write(12'h800 + 12'(4 * a), '1);

    for (epoch = 0; epoch <= epochs; epoch++) begin
      waited = 0;
      while (!drained() && waited < DRAIN_LIMIT) begin
        wait_cycles(1);
        waited++;
      end
      if (waited >= DRAIN_LIMIT) begin
        setup_error($sformatf("the switch did not drain before epoch %0d", epoch));
        for (int p = 0; p < 8; p++)
          $display("DIFFERENTIAL SETUP port %0d: link state %0d%s, %0d characters to send, %0d words held", p + 1,
                   link_state[p], keep_down[p] ? " (held down)" : "", packet[p].size(), slice_stored[p]);
        break;
      end
      wait_even_cycle();
      if (epoch > 0)
        $fdisplay(trace, "stimulus %0d %h %h", epoch - 1, signature, access_signature);
      epoch_start = cycle;
      trace_epoch = epoch;
      signature = 0;
      access_signature = 0;
      $fdisplay(trace, "epoch %0d", epoch);
      snapshot();
      if (epoch == epochs)
        break;
      boundary();
      waited = 0;
      while (!links_ready() && waited < 5000) begin
        wait_cycles(1);
        waited++;
      end
      if (waited >= 5000)
        setup_error($sformatf("links not up for epoch %0d", epoch));
      wait_even_cycle();
      traffic_start = cycle;
      fold(cycle - epoch_start, 700, 0);
      for (int p = 0; p < 8; p++) begin
        sending[p] = active[p];
        burst_left[p] = 0;
        quiet_needed[p] = 10;
      end
      traffic_on = 1;
      axi_busy = 1;
      fork
        traffic_accesses();
      join_none
      wait_cycles(TRAFFIC_CYCLES);
      traffic_on = 0;
      for (int p = 0; p < 8; p++) begin
        sending[p] = 0;
        characters_sent += volume[p];
      end
      while (axi_busy)
        wait_cycles(1);
    end

    $fclose(trace);
    $display("DIFFERENTIAL DONE: %0d epochs, seed %0d, %0d clk_sys cycles", epochs, seed, cycle);
    $display("%s", $sformatf({"workload: %0d characters sent, %0d written into the FIFOs, %0d upsets, %0d resets, ",
                              "%0d links dropped in traffic, %0d time-codes, %0d ports held down for an epoch, ",
                              "at most %0d words in a buffer"},
                             characters_sent, characters_out, upsets_applied, resets_applied, links_dropped,
                             time_codes, ports_held_down, most_stored));
    if (setup_errors > 0)
      $fatal(1, "DIFFERENTIAL FAIL: %0d setup errors", setup_errors);
    $finish;
  end

endmodule
