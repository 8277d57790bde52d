module rsw_switch_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int EOP = 'h100;

  // CLOCK AND RESET
  logic clk = 0;
  logic rst_n = 1;
  int   edge_count;                 // rising edges since the reset was released
  int   errors;
  int   max_latency = 12;
  int   write_gap = 2;

  // WORST CASES
  // Over both write-slot phases a port takes the worst case on one and a cycle less on the
  // other. With the two-cycle buffer read the character path has one more stage. A count of 0
  // is not checked.
`ifdef GRADE_TWO_CYCLE_READ
  int   idle_worst = 10;
  int   end_marker_worst = 11;
`else
  int   idle_worst = 0;
  int   end_marker_worst = 0;
`endif
  int   logical_latency [int][2][$];   // by port, then idle slice or behind an end marker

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
  // Each output has a credit count and a 16-entry FIFO that the link empties at one
  // entry a cycle. The switch sees both one cycle late, as from a register.
  int credit_count [8];
  int fifo_used [8];
  int write_edge [$];
  int write_port [$];
  int write_char [$];

  initial
    for (int p = 0; p < 8; p++)
      credit_count[p] = 56;

  always @(posedge clk) begin
    edge_count++;
    for (int p = 0; p < 8; p++) begin
      if (rst_n && tx_write[p]) begin
        if (credit_count[p] <= 0)
          fail($sformatf("output %0d written without credit", p + 1));
        if (fifo_used[p] >= 16)
          fail($sformatf("output %0d written while its FIFO is full", p + 1));
        credit_count[p]--;
        fifo_used[p]++;
        write_edge.push_back(edge_count);
        write_port.push_back(p + 1);
        write_char.push_back(tx_char[p]);
      end
      if (fifo_used[p] > 0)
        fifo_used[p]--;
    end
  end

  always @(negedge clk) begin
    for (int p = 0; p < 8; p++) begin
      tx_credit[p] = 6'((credit_count[p] > 56) ? 56 : credit_count[p]);
      tx_fifo_free[p] = 6'(16 - fifo_used[p]);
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

  function automatic void send(int port, int at, int character);
    planned_t entry;
    entry.port = port;
    entry.at = at;
    entry.character = character;
    schedule.push_back(entry);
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

  // first FIFO write on an output at or after an edge, 0 if none within the window
  function automatic int first_write(int port, int from_edge, int window);
    foreach (write_edge[k])
      if (write_port[k] == port && write_edge[k] >= from_edge && write_edge[k] < from_edge + window)
        return write_edge[k];
    return 0;
  endfunction

  function automatic void check_written(int port, int from_edge, int expected[$], string what);
    int seen[$];
    foreach (write_edge[k])
      if (write_port[k] == port && write_edge[k] >= from_edge)
        seen.push_back(write_char[k]);
    if (seen.size() < expected.size()) begin
      fail($sformatf("%s: %0d characters written on output %0d, expected %0d", what, seen.size(), port,
                     expected.size()));
      return;
    end
    foreach (expected[k])
      if (seen[k] != expected[k])
        fail($sformatf("%s: character %0d on output %0d is %03h, expected %03h", what, k, port, seen[k],
                       expected[k]));
  endfunction

  // The header is sampled at edge "start", which counts as edge 1. The latency is the
  // edge after which tx_write shows the first character, one before the FIFO samples it.
  task automatic measure(int port, int target, int header, int parity, bit behind_end_marker, bit path);
    int start;
    int first_char;
    int written;
    int latency;
    int expected[$];
    string what;

    repeat (60)
      @(negedge clk);
    start = edge_count + 60;
    if (start % 2 != parity)
      start++;
    // the packet ahead has left the slice but for its end marker
    if (behind_end_marker) begin
      send(port, start - 48, 'd44);
      send(port, start - 44, 'h11);
      send(port, start - 40, 'h22);
      send(port, start - 1, EOP);
    end
    send(port, start, header);
    if (path) begin
      first_char = start + 1;
      send(port, start + 1, 'ha1);
      expected = '{'ha1, 'ha2, EOP};
    end
    else begin
      first_char = start;
      send(port, start + 4, 'ha1);
      expected = '{header, 'ha1, 'ha2, EOP};
    end
    send(port, start + 8, 'ha2);
    send(port, start + 12, EOP);

    repeat (start + 40 - edge_count)
      @(negedge clk);
    written = first_write(target, start, 40);
    what = $sformatf("port %0d -> %0d, %s header on an %s cycle, %s", port, target,
                     path ? "path" : "logical", (start % 2 == 0) ? "even" : "odd",
                     behind_end_marker ? "behind an end marker" : "idle slice");
    if (written == 0) begin
      fail($sformatf("%s: nothing written", what));
      return;
    end
    latency = written - first_char;
    $display("latency %2d cycles  %s", latency, what);
    if (!path)
      logical_latency[port][behind_end_marker].push_back(latency);
    if (latency > max_latency)
      fail($sformatf("%s: latency %0d cycles, at most %0d allowed", what, latency, max_latency));
    check_written(target, start, expected, what);
  endtask

  function automatic void check_worst(int port, bit behind_end_marker, int worst);
    int seen[$] = logical_latency[port][behind_end_marker];
    int most[$] = seen.max();
    int least[$] = seen.min();
    string what = behind_end_marker ? "behind an end marker" : "on an idle slice";
    if (worst == 0)
      return;
    if (seen.size() != 2 || most[0] != worst || least[0] != worst - 1)
      fail($sformatf("port %0d, logical header %s: %0d and %0d cycles on the two phases, expected %0d and %0d",
                     port, what, seen[0], seen[1], worst - 1, worst));
    else
      $display("worst case %2d cycles  port %0d, logical header %s", worst, port, what);
  endfunction

  task automatic measure_rate();
    int start;
    int previous;
    int count = 0;
    int expected[$];

    // the whole packet waits in the buffer while output 7 has no credit
    credit_count[6] = 0;
    repeat (20)
      @(negedge clk);
    start = edge_count + 4;
    send(4, start, 43);
    expected.push_back(43);
    for (int k = 1; k <= 38; k++) begin
      send(4, start + 4 * k, k);
      expected.push_back(k);
    end
    send(4, start + 4 * 39, EOP);
    expected.push_back(EOP);
    repeat (4 * 39 + 40)
      @(negedge clk);
    if (first_write(7, start, 1000) != 0)
      fail("output 7 written without credit");

    credit_count[6] = 56;
    start = edge_count;
    repeat (200)
      @(negedge clk);
    foreach (write_edge[k]) begin
      if (write_port[k] != 7 || write_edge[k] < start)
        continue;
      if (count > 0 && write_edge[k] - previous != write_gap)
        fail($sformatf("output 7: writes %0d cycles apart after character %0d", write_edge[k] - previous, count));
      previous = write_edge[k];
      count++;
    end
    $display("output rate: %0d characters written on output 7, checked for one every %0d cycles", count, write_gap);
    check_written(7, start, expected, "output rate");
  endtask

  initial begin
    void'($value$plusargs("max_latency=%d", max_latency));
    void'($value$plusargs("write_gap=%d", write_gap));
    void'($value$plusargs("idle_worst=%d", idle_worst));
    void'($value$plusargs("end_marker_worst=%d", end_marker_worst));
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
    write_route(41, 'h20);
    write_route(43, 'h40);
    write_route(44, 'h80);

    for (int parity = 0; parity < 2; parity++) begin
      measure(2, 5, 40, parity, 0, 0);
      measure(3, 6, 41, parity, 0, 0);
      measure(2, 5, 40, parity, 1, 0);
      measure(3, 6, 41, parity, 1, 0);
      measure(2, 5, 5, parity, 0, 1);
      measure(3, 6, 6, parity, 0, 1);
    end
    for (int port = 2; port <= 3; port++) begin
      check_worst(port, 0, idle_worst);
      check_worst(port, 1, end_marker_worst);
    end
    measure_rate();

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
