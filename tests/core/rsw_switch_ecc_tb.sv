module rsw_switch_ecc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int EOP = 'h100;
  localparam int EEP = 'h101;

  // CLOCK AND RESET
  logic clk = 0;
  logic rst_n = 1;
  int   edge_count;                 // rising edges since the reset was released
  int   errors;
  int   clean_check;                // check run without its upset or timer, to see it fail

`ifdef BUFFER_DEPTH
  localparam int BUFFER_WORDS = `BUFFER_DEPTH;
`else
  localparam int BUFFER_WORDS = 1024;
`endif

  always #5 clk = ~clk;

  // DUT
  logic             scan_en = 0;
  logic             test_mode = 0;
  logic [7:0][8:0]  rx_char = '0;
  logic [7:0]       rx_valid = '0;
  logic [7:0][2:0]  rx_state = {8{3'd5}};
  logic [7:0][2:0]  link_state;
  logic [7:0]       fct_request;
  logic [7:0][5:0]  granted_credit;
  logic [7:0]       tx_write;
  logic [7:0][8:0]  tx_char;
  logic [7:0][5:0]  tx_credit = '0;
  logic [7:0][5:0]  tx_fifo_free = '0;
  logic [7:0]       tx_link_hold = '0;
  logic             tc_in_tick = 0;
  logic [7:0]       tc_in_time = '0;
  logic             tc_out_tick;
  logic [7:0]       tc_out_time;
  logic [7:0]       tc_send;
  logic [7:0]       tc_value;
  logic             slot_enable = 0;
  logic [23:0]      timer_limit = '0;
  logic             route_table_request = 0;
  logic             route_table_write = 0;
  logic [7:0]       route_table_address = '0;
  logic [15:0]      route_table_write_data = '0;
  logic             route_table_done;
  logic [15:0]      route_table_read_data;
  logic             slot_table_request = 0;
  logic             slot_table_write = 0;
  logic [5:0]       slot_table_address = '0;
  logic [63:0]      slot_table_write_data = '0;
  logic             slot_table_done;
  logic [63:0]      slot_table_read_data;
  logic [8:0]       time_status;
  logic             tc_error;
  logic [7:0]       discard_event;
  logic [7:0]       ecc_corrected_event;
  logic [7:0]       ecc_uncorrectable_event;
  logic [7:0]       drop_event;

  rsw_switch dut (.*);

  // TRANSMITTER MODEL
  // The link empties one FIFO entry a cycle and the far end returns its credit at once. A held
  // output shows no credit, so its packet stays in the receive buffer.
  int credit_count [8];
  int fifo_used [8];
  bit held [8];
  int write_port [$];
  int write_char [$];
  int write_mark;                   // first write of the current check

  initial
    for (int p = 0; p < 8; p++)
      credit_count[p] = 56;

  always @(posedge clk) begin
    edge_count++;
    for (int p = 0; p < 8; p++) begin
      if (rst_n && tx_write[p]) begin
        if (held[p] || credit_count[p] <= 0)
          fail($sformatf("output %0d written without credit", p + 1));
        if (fifo_used[p] >= 16)
          fail($sformatf("output %0d written while its FIFO is full", p + 1));
        credit_count[p]--;
        fifo_used[p]++;
        write_port.push_back(p + 1);
        write_char.push_back(tx_char[p]);
      end
      if (fifo_used[p] > 0) begin
        fifo_used[p]--;
        if (credit_count[p] < 56)
          credit_count[p]++;
      end
    end
  end

  always @(negedge clk) begin
    for (int p = 0; p < 8; p++) begin
      tx_credit[p] = held[p] ? 6'd0 : 6'(credit_count[p]);
      tx_fifo_free[p] = 6'(16 - fifo_used[p]);
    end
  end

  // EVENT COUNTS
  int corrected_count [8];
  int uncorrectable_count [8];
  int discard_count [8];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 8; p++) begin
        corrected_count[p] += int'(ecc_corrected_event[p]);
        uncorrectable_count[p] += int'(ecc_uncorrectable_event[p]);
        discard_count[p] += int'(discard_event[p]);
      end
    end
  end

  // RECEIVER DRIVER
  // A planned character is driven so that the switch samples it at edge "at".
  typedef struct {
    int port;
    int at;
    int character;
  } planned_t;

  planned_t schedule [$];
  int next_at [8];
  int stored [8];                   // characters stored per input since reset

  always @(negedge clk) begin
    rx_valid = '0;
    foreach (schedule[k]) begin
      if (schedule[k].at == edge_count + 1) begin
        rx_char[schedule[k].port - 1] = 9'(schedule[k].character);
        rx_valid[schedule[k].port - 1] = 1'b1;
      end
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s", message);
  endfunction

  // Characters go one every four cycles, and the buffer address of the first one is returned.
  // The slice writes its buffer in arrival order from address 0 after reset.
  function automatic int send_packet(int port, int characters[$]);
    int at = (next_at[port - 1] > edge_count + 4) ? next_at[port - 1] : edge_count + 4;
    int address = stored[port - 1] % BUFFER_WORDS;
    foreach (characters[k]) begin
      planned_t entry;
      entry.port = port;
      entry.at = at;
      entry.character = characters[k];
      schedule.push_back(entry);
      at += 4;
    end
    next_at[port - 1] = at;
    stored[port - 1] += characters.size();
    return address;
  endfunction

  task automatic wait_stored(int port);
    while (edge_count < next_at[port - 1] + 40)
      @(negedge clk);
  endtask

  function automatic int data_character(int seed, int k);
    return (seed * 29 + k * 37 + 11) % 256;
  endfunction

  function automatic void packet(ref int characters[$], input int header, int length, int seed);
    characters = {};
    characters.push_back(header);
    for (int k = 0; k < length; k++)
      characters.push_back(data_character(seed, k));
    characters.push_back(EOP);
  endfunction

  task automatic write_route(int address, int group);
    int word = group | ((^group[7:0]) << 9);
    @(negedge clk);
    route_table_request = 1;
    route_table_write = 1;
    route_table_address = 8'(address);
    route_table_write_data = 16'(word);
    do
      @(posedge clk);
    while (route_table_done !== 1'b1);
    @(negedge clk);
    route_table_request = 0;
    route_table_write = 0;
  endtask

  // BUFFER WORDS
  function automatic logic [15:0] encode(int character);
    logic [8:0]  d = 9'(character);
    logic [15:0] word = '0;
    word[8:0] = d;
    word[9]   = d[0] ^ d[1] ^ d[3] ^ d[4] ^ d[6] ^ d[8];
    word[10]  = d[0] ^ d[2] ^ d[3] ^ d[5] ^ d[6];
    word[11]  = d[1] ^ d[2] ^ d[3] ^ d[7] ^ d[8];
    word[12]  = d[4] ^ d[5] ^ d[6] ^ d[7] ^ d[8];
    word[13]  = ^word[12:0];
    return word;
  endfunction

  // The memory array sits in the kit's behavioural model, one level below the macro. A buffer
  // of another depth than 1024 stands in a generate block of the slice (BUFFER_BLOCK).
`ifdef BUFFER_BLOCK
  `define BUFFER(p) dut.u_slice[p].`BUFFER_BLOCK.u_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
`else
  `define BUFFER(p) dut.u_slice[p].u_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
`endif

  function automatic logic [15:0] read_word(int port, int address);
    case (port)
      1: return `BUFFER(1)[address];
      2: return `BUFFER(2)[address];
      3: return `BUFFER(3)[address];
      4: return `BUFFER(4)[address];
      5: return `BUFFER(5)[address];
      6: return `BUFFER(6)[address];
      7: return `BUFFER(7)[address];
      default: return `BUFFER(8)[address];
    endcase
  endfunction

  task automatic write_word(int port, int address, logic [15:0] word);
    case (port)
      1: `BUFFER(1)[address] = word;
      2: `BUFFER(2)[address] = word;
      3: `BUFFER(3)[address] = word;
      4: `BUFFER(4)[address] = word;
      5: `BUFFER(5)[address] = word;
      6: `BUFFER(6)[address] = word;
      7: `BUFFER(7)[address] = word;
      default: `BUFFER(8)[address] = word;
    endcase
  endtask

  // The stored word is compared with the encoding first, which also confirms the address. The
  // slice reads up to three words ahead of a waiting head, so every flipped word lies at least
  // ten words behind it to be still unread.
  task automatic corrupt(int port, int address, int character, logic [15:0] flips, int check);
    logic [15:0] word;
    @(negedge clk);
    word = read_word(port, address);
    if (word !== encode(character)) begin
      fail($sformatf("input %0d word %0d holds %04h, expected %04h for character %03h", port, address, word,
                     encode(character), character));
      return;
    end
    if (check == clean_check)
      flips = '0;
    write_word(port, address, word ^ flips);
  endtask

  // RESULTS
  int expected [8][$];
  int corrected_expected [8];
  int uncorrectable_expected [8];
  int discard_expected [8];

  function automatic string listing(int characters[$]);
    string text = "";
    foreach (characters[k])
      text = {text, $sformatf(" %03h", characters[k])};
    return (characters.size() == 0) ? " none" : text;
  endfunction

  task automatic start_check();
    write_mark = write_port.size();
    for (int p = 0; p < 8; p++) begin
      expected[p] = {};
      corrected_expected[p] = 0;
      uncorrectable_expected[p] = 0;
      discard_expected[p] = 0;
      corrected_count[p] = 0;
      uncorrectable_count[p] = 0;
      discard_count[p] = 0;
    end
  endtask

  task automatic finish_check(string name);
    int errors_at_start = errors;

    for (int p = 0; p < 8; p++) begin
      int seen[$];
      for (int k = write_mark; k < write_port.size(); k++)
        if (write_port[k] == p + 1)
          seen.push_back(write_char[k]);
      if (seen != expected[p])
        fail($sformatf("%s: output %0d wrote%s, expected%s", name, p + 1, listing(seen), listing(expected[p])));
      if (corrected_count[p] != corrected_expected[p])
        fail($sformatf("%s: input %0d ecc_corrected_event pulsed %0d times, expected %0d", name, p + 1,
                       corrected_count[p], corrected_expected[p]));
      if (uncorrectable_count[p] != uncorrectable_expected[p])
        fail($sformatf("%s: input %0d ecc_uncorrectable_event pulsed %0d times, expected %0d", name, p + 1,
                       uncorrectable_count[p], uncorrectable_expected[p]));
      if (discard_count[p] != discard_expected[p])
        fail($sformatf("%s: input %0d discard_event pulsed %0d times, expected %0d", name, p + 1,
                       discard_count[p], discard_expected[p]));
    end

    if (errors == errors_at_start)
      $display("PASS %s", name);
    else
      $display("FAIL %s (%0d mismatches)", name, errors - errors_at_start);
  endtask

  // CHECK 1, SINGLE ERROR IN A DATA WORD
  task automatic check_single_error();
    int long_packet[$];
    int base;

    start_check();
    held[4] = 1;
    repeat (10)
      @(negedge clk);
    packet(long_packet, 40, 20, 1);
    base = send_packet(2, long_packet);
    wait_stored(2);

    corrupt(2, base + 11, long_packet[11], 16'h0020, 1);
    held[4] = 0;
    repeat (300)
      @(negedge clk);

    expected[4] = long_packet;
    corrected_expected[1] = 1;
    finish_check("1 single-bit error in a data word is corrected");
  endtask

  // CHECK 2, DOUBLE ERROR IN AN END MARKER
  // A waits for output 1 with its connection made. B arrives while the route register is free
  // and its result waits there, and C, D and E find the register full.
  task automatic check_end_marker();
    int a[$], b[$], c[$], d[$], e[$];
    int a_base;
    int forwarded[$];

    start_check();
    held[0] = 1;
    repeat (10)
      @(negedge clk);
    packet(a, 50, 30, 2);
    packet(b, 51, 3, 3);
    packet(c, 52, 3, 4);
    packet(d, 53, 3, 5);
    packet(e, 51, 3, 6);
    a_base = send_packet(6, a);
    void'(send_packet(6, b));
    void'(send_packet(6, c));
    void'(send_packet(6, d));
    void'(send_packet(6, e));
    wait_stored(6);

    // the control flag and bit 0 turn the EOP into a data character 001
    corrupt(6, a_base + a.size() - 1, EOP, 16'h0101, 2);
    held[0] = 0;
    repeat (400)
      @(negedge clk);

    for (int k = 0; k < a.size() - 1; k++)
      forwarded.push_back(a[k]);
    forwarded.push_back(EEP);
    expected[0] = forwarded;
    expected[1] = e;
    expected[2] = c;
    expected[3] = d;
    uncorrectable_expected[5] = 1;
    finish_check("2 double error in an end marker ends A with an EEP and loses only B");
  endtask

  // CHECK 3, DOUBLE ERROR IN A HEADER
  // P's result waits in the route register when its header is hit. The flips turn 61 into 62,
  // Q's address, so a header taken as it reads would send P to output 6.
  task automatic check_header();
    int blocker[$], p[$], q[$];
    int p_base;

    start_check();
    held[6] = 1;
    repeat (10)
      @(negedge clk);
    packet(blocker, 60, 10, 7);
    packet(p, 61, 4, 8);
    packet(q, 62, 4, 9);
    void'(send_packet(3, blocker));
    p_base = send_packet(3, p);
    void'(send_packet(3, q));
    wait_stored(3);

    corrupt(3, p_base, 61, 16'h0003, 3);
    held[6] = 0;
    repeat (300)
      @(negedge clk);

    expected[6] = blocker;
    expected[5] = q;
    uncorrectable_expected[2] = 1;
    discard_expected[2] = 1;
    finish_check("3 double error in a header discards its packet");
  endtask

  // CHECK 4, DOUBLE ERROR IN MID-PACKET
  task automatic check_mid_packet();
    int damaged[$], following[$];
    int damaged_base;
    int forwarded[$];

    start_check();
    held[1] = 1;
    repeat (10)
      @(negedge clk);
    packet(damaged, 63, 20, 10);
    packet(following, 64, 3, 11);
    damaged_base = send_packet(4, damaged);
    void'(send_packet(4, following));
    wait_stored(4);

    corrupt(4, damaged_base + 11, damaged[11], 16'h0024, 4);
    held[1] = 0;
    repeat (300)
      @(negedge clk);

    for (int k = 0; k < 11; k++)
      forwarded.push_back(damaged[k]);
    forwarded.push_back(EEP);
    expected[1] = forwarded;
    expected[2] = following;
    uncorrectable_expected[3] = 1;
    finish_check("4 double error in mid-packet ends the packet with an EEP");
  endtask

  // CHECK 5, TRANSACTION TIMER OF A WAITING CONNECTION
  // P is granted output 6 while it has no credit, so its timer expires before anything is written.
  // The cut writes no EEP and the input drops the rest of P, so only Q reaches output 6.
  task automatic check_timer_cut();
    int p[$], q[$];

    start_check();
    held[5] = 1;
    timer_limit = (clean_check == 5) ? 24'd0 : 24'd1;
    repeat (10)
      @(negedge clk);
    packet(p, 62, 6, 12);
    void'(send_packet(3, p));
    wait_stored(3);
    repeat (100)
      @(negedge clk);

    timer_limit = '0;
    held[5] = 0;
    packet(q, 62, 3, 13);
    void'(send_packet(3, q));
    wait_stored(3);
    repeat (100)
      @(negedge clk);

    expected[5] = q;
    finish_check("5 an expired transaction timer cuts a connection that wrote nothing");
  endtask

  // CHECK 6, TIMER OF ANOTHER CONNECTION
  // A holds output 6 from input 5 with no timer, and B's timer on output 7 expires meanwhile.
  // Only B's connection is cut, and input 3 then forwards C.
  task automatic check_timer_owner();
    int a[$], b[$], c[$];

    start_check();
    held[5] = 1;
    held[6] = 1;
    timer_limit = '0;
    repeat (10)
      @(negedge clk);
    packet(a, 62, 5, 14);
    void'(send_packet(5, a));
    wait_stored(5);

    timer_limit = (clean_check == 6) ? 24'd0 : 24'd1;
    packet(b, 60, 5, 15);
    void'(send_packet(3, b));
    wait_stored(3);
    repeat (100)
      @(negedge clk);

    timer_limit = '0;
    held[5] = 0;
    held[6] = 0;
    packet(c, 60, 3, 16);
    void'(send_packet(3, c));
    wait_stored(3);
    repeat (100)
      @(negedge clk);

    expected[5] = a;
    expected[6] = c;
    finish_check("6 an expired timer cuts only the connection of its own input");
  endtask

  initial begin
    void'($value$plusargs("clean=%d", clean_check));
    #1;
    rst_n = 0;
    repeat (4)
      @(negedge clk);
    rst_n = 1;
    edge_count = 0;

    // wait for the receive credit of every input
    repeat (200)
      @(negedge clk);
    for (int p = 0; p < 8; p++)
      if (granted_credit[p] != 56)
        fail($sformatf("input %0d granted %0d credits, expected 56", p + 1, granted_credit[p]));

    write_route(40, 'h10);
    write_route(50, 'h01);
    write_route(51, 'h02);
    write_route(52, 'h04);
    write_route(53, 'h08);
    write_route(60, 'h40);
    write_route(61, 'h80);
    write_route(62, 'h20);
    write_route(63, 'h02);
    write_route(64, 'h04);

    check_single_error();
    check_end_marker();
    check_header();
    check_mid_packet();
    check_timer_cut();
    check_timer_owner();

    if (errors == 0) begin
      $display("CORE PASS");
      $finish;
    end
    else
      $fatal(1, "CORE FAIL (%0d errors)", errors);
  end

  // WATCHDOG
  initial begin
    #1ms;
    $fatal(1, "CORE FAIL (watchdog)");
  end

endmodule
