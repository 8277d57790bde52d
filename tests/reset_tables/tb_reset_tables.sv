`timescale 1ns/1ps

// An address, data or control pin of a table SRAM may change only at a rising edge of the
// macro's clock, and that clock may rise only with clk_sys. Any other change is printed and
// counted as a violation.
module table_pin_monitor #(
  parameter string NAME          = "table",
  parameter int    ADDRESS_WIDTH = 8,
  parameter int    DATA_WIDTH    = 16
) (
  input logic                     reference_clock,
  input logic                     clock,
  input logic                     enable,
  input logic                     write_enable,
  input logic                     read_enable,
  input logic [ADDRESS_WIDTH-1:0] address,
  input logic [DATA_WIDTH-1:0]    write_data
);

  localparam int    PIN_COUNT = 6;
  localparam int    CLOCK_PIN = 5;
  localparam int    PRINTED   = 2000;   // violations printed, all are counted
  localparam string PIN_NAME [PIN_COUNT] = '{"A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_CLK"};

  realtime     last_rise;
  realtime     last_reference_rise;
  bit          clock_seen;
  int          changes;
  int          early_changes;
  int          violations;
  int          pin_violations [PIN_COUNT];
  logic [63:0] last_value [PIN_COUNT] = '{default: 'x};

  always @(posedge reference_clock)
    last_reference_rise = $realtime;

  // A flop output and the clock edge that loads it change in one time step, in either order, so
  // each change is judged 1 ps later against the time of the latest edge. Changes before the
  // first edge are counted but not judged: the pins leave X there as the reset held from time 0
  // and the tie values settle, and the macro has sampled nothing yet. From the first edge on,
  // every change is judged, X to a value included, so a register without reset passes only if
  // its first load comes at an edge.
  task automatic judge(int pin, logic [63:0] value);
    logic [63:0] old_value = last_value[pin];
    realtime     changed = $realtime;
    last_value[pin] = value;
    fork
      begin
        #1ps;
        if (!clock_seen)
          early_changes++;
        else begin
          changes++;
          if (last_rise != changed) begin
            violations++;
            pin_violations[pin]++;
            if (violations <= PRINTED)
              $display("PIN %s %s changed from %0h to %0h at %0.3f ns, off the clock edge (last at %0.3f ns)",
                       NAME, PIN_NAME[pin], old_value, value, changed, last_rise);
          end
        end
      end
    join_none
  endtask

  // A clock edge that clk_sys did not give would let a pin change between clk_sys edges pass.
  always @(posedge clock) begin
    realtime risen = $realtime;
    last_rise = risen;
    clock_seen = 1;
    fork
      begin
        #1ps;
        if (last_reference_rise != risen) begin
          violations++;
          pin_violations[CLOCK_PIN]++;
          if (violations <= PRINTED)
            $display("PIN %s A_CLK rose at %0.3f ns, off the clk_sys edge (last at %0.3f ns)", NAME, risen,
                     last_reference_rise);
        end
      end
    join_none
  end

  always @(enable) judge(0, 64'(enable));
  always @(write_enable) judge(1, 64'(write_enable));
  always @(read_enable) judge(2, 64'(read_enable));
  always @(address) judge(3, 64'(address));
  always @(write_data) judge(4, 64'(write_data));

  function automatic string summary();
    string text = $sformatf("%s %0d", NAME, violations);
    if (violations > 0) begin
      text = {text, " ("};
      for (int pin = 0; pin < PIN_COUNT; pin++)
        text = {text, $sformatf("%s%s %0d", pin > 0 ? ", " : "", PIN_NAME[pin], pin_violations[pin])};
      text = {text, ")"};
    end
    return text;
  endfunction

endmodule


module tb;

  `include "dut.svh"

  localparam real SYS_PERIOD      = `SYS_PERIOD;
  localparam real SYS_HALF_PERIOD = SYS_PERIOD / 2;
  localparam real CFG_PERIOD      = 2 * SYS_PERIOD;
  localparam int  HOLD_CYCLES     = 6;     // clk_sys cycles that rst_sys_n stays low
  localparam real EDGE_GAP        = 0.3;   // ns between a fall and the nearest clk_sys edge
  localparam int  READY_LIMIT     = 16;    // clk_cfg cycles to the ready signals after an access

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
    #(0.31 * SYS_PERIOD);
    forever #(0.503 * SYS_PERIOD) clk_tx = ~clk_tx;
  end

  // TABLE PINS
  table_pin_monitor #(.NAME("routing table"), .ADDRESS_WIDTH(8), .DATA_WIDTH(16)) u_route_pins (
    .reference_clock (clk_sys),
    .clock           (dut.u_switch.u_route.u_table.u_macro.A_CLK),
    .enable          (dut.u_switch.u_route.u_table.u_macro.A_MEN),
    .write_enable    (dut.u_switch.u_route.u_table.u_macro.A_WEN),
    .read_enable     (dut.u_switch.u_route.u_table.u_macro.A_REN),
    .address         (dut.u_switch.u_route.u_table.u_macro.A_ADDR),
    .write_data      (dut.u_switch.u_route.u_table.u_macro.A_DIN)
  );

  table_pin_monitor #(.NAME("slot table"), .ADDRESS_WIDTH(6), .DATA_WIDTH(64)) u_slot_pins (
    .reference_clock (clk_sys),
    .clock           (dut.u_switch.u_scheduler.u_slots.u_macro.A_CLK),
    .enable          (dut.u_switch.u_scheduler.u_slots.u_macro.A_MEN),
    .write_enable    (dut.u_switch.u_scheduler.u_slots.u_macro.A_WEN),
    .read_enable     (dut.u_switch.u_scheduler.u_slots.u_macro.A_REN),
    .address         (dut.u_switch.u_scheduler.u_slots.u_macro.A_ADDR),
    .write_data      (dut.u_switch.u_scheduler.u_slots.u_macro.A_DIN)
  );

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS          = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS     = 12'h004;
  localparam logic [31:0] ID_VALUE            = `EXPECTED_ID;   // from the design description
  localparam logic [31:0] PORT_CONTROL_RESET  = 32'h0000_0102;
  localparam logic [31:0] PORT_CONTROL_VALUE  = 32'h0000_2a05;   // start, disable, divider 42
  localparam int          CONTROL_PORT        = 3;

  function automatic logic [11:0] port_control(int p);
    return 12'h100 + 12'(16 * (p - 1));
  endfunction

  function automatic logic [11:0] route(int a);
    return 12'h400 + 12'(4 * a);
  endfunction

  function automatic logic [11:0] slot_low(int s);
    return 12'h800 + 12'(8 * s);
  endfunction

  function automatic logic [11:0] slot_high(int s);
    return 12'h804 + 12'(8 * s);
  endfunction

  // TABLE WORDS
  // Besides the target, every word whose address keeps a subset of the target's ones or
  // differs from it in one bit is filled, so a write that lands on a mixed address is seen.
  localparam int ROUTE_TARGET = 'h45;
  localparam int READ_WORD    = 'hba;
  localparam int ROUTE_FILLED [16] = '{
    'h45, 'h00, 'h01, 'h04, 'h05, 'h40, 'h41, 'h44,
    'h47, 'h4d, 'h55, 'h65, 'hc5, 'hba, 'hff, 'h3a
  };

  localparam int SLOT_TARGET  = 'h25;
  localparam int STAGING_SLOT = 'h3e;
  localparam int SLOT_FILLED [13] = '{
    'h25, 'h00, 'h01, 'h04, 'h05, 'h20, 'h21, 'h24,
    'h27, 'h2d, 'h35, 'h1a, 'h3f
  };

  // Filled words have bytes that differ by 5a (route) or 69 (slot), new target values by a5 or
  // 00, so a value found in the wrong word always differs from that word's own.
  function automatic logic [15:0] route_fill(int a);
    return {8'(a) ^ 8'h5a, 8'(a)};
  endfunction

  function automatic logic [15:0] route_new(int step);
    logic [7:0] mark = 8'(7 * step + 3);
    return {mark ^ 8'ha5, mark};
  endfunction

  function automatic logic [63:0] slot_fill(int s);
    logic [7:0] mark = 8'(s);
    return {mark ^ 8'h69, mark, mark ^ 8'hc3, ~mark ^ 8'h0f, mark, mark ^ 8'h3c, ~mark, mark ^ 8'h96};
  endfunction

  function automatic logic [63:0] slot_new(int step);
    logic [7:0] mark = 8'(7 * step + 3);
    return {mark, 8'h00, ~mark, 8'h5a, mark, ~mark, 16'h0000};
  endfunction

  logic [15:0] route_expected [256];
  logic [63:0] slot_expected [64];

  // FAILURES
  int mismatches;

  function automatic void miss(string text);
    mismatches++;
    if (mismatches <= 60)
      $display("MISMATCH %s (%0.3f ns)", text, $realtime);
  endfunction

  // AXI MASTER
  // Valid stays up until its handshake, and bready and rready stay high. A request is raised on
  // a falling edge of clk_cfg, away from the edge at which the slave samples it.
  bit          aw_pending;
  bit          w_pending;
  bit          ar_pending;
  bit          b_owed;
  bit          r_owed;
  int          write_responses;
  int          read_responses;
  logic [1:0]  b_resp;
  logic [1:0]  r_resp;
  logic [31:0] r_data;

  always @(posedge clk_cfg) begin
    if (aw_pending && s_axi_awready === 1'b1)
      aw_pending = 0;
    if (w_pending && s_axi_wready === 1'b1)
      w_pending = 0;
    if (ar_pending && s_axi_arready === 1'b1)
      ar_pending = 0;
    if (s_axi_bvalid === 1'b1) begin
      write_responses++;
      if (!b_owed)
        miss("AXI write response with no write outstanding");
      b_owed = 0;
      b_resp = s_axi_bresp;
    end
    if (s_axi_rvalid === 1'b1) begin
      read_responses++;
      if (!r_owed)
        miss("AXI read data with no read outstanding");
      r_owed = 0;
      r_resp = s_axi_rresp;
      r_data = s_axi_rdata;
    end
    #1;
    s_axi_awvalid = aw_pending;
    s_axi_wvalid = w_pending;
    s_axi_arvalid = ar_pending;
  end

  task automatic await_axi(string what, int limit = 200);
    int cycles = 0;
    while (aw_pending || w_pending || ar_pending || b_owed || r_owed) begin
      @(posedge clk_cfg);
      #2;
      if (++cycles > limit) begin
        miss($sformatf("%s: no AXI answer within %0d clk_cfg cycles", what, limit));
        aw_pending = 0;
        w_pending = 0;
        ar_pending = 0;
        b_owed = 0;
        r_owed = 0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(negedge clk_cfg);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    aw_pending = 1;
    w_pending = 1;
    b_owed = 1;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    await_axi($sformatf("write of %03h", address));
    if (b_resp !== 2'b00)
      miss($sformatf("write of %03h answered with bresp %b", address, b_resp));
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    @(negedge clk_cfg);
    s_axi_araddr = address;
    ar_pending = 1;
    r_owed = 1;
    s_axi_arvalid = 1'b1;
    await_axi($sformatf("read of %03h", address));
    if (r_resp !== 2'b00)
      miss($sformatf("read of %03h answered with rresp %b", address, r_resp));
    data = r_data;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected)
      miss($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  task automatic await_ready(string what);
    int cycles = 0;
    do begin
      @(posedge clk_cfg);
      #2;
      if (++cycles > READY_LIMIT) begin
        miss($sformatf("%s: AXI ready aw %b w %b ar %b after %0d clk_cfg cycles", what,
                       s_axi_awready, s_axi_wready, s_axi_arready, READY_LIMIT));
        return;
      end
    end while (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_arready !== 1'b1);
  endtask

  // TABLE READ-BACK
  task automatic write_slot(int s, logic [63:0] value);
    axi_write(slot_low(s), value[31:0]);
    axi_write(slot_high(s), value[63:32]);
  endtask

  task automatic read_slot(int s, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    axi_read(slot_low(s), low);
    axi_read(slot_high(s), high);
    value = {high, low};
  endtask

  task automatic check_route_words(string what, int skip = -1);
    logic [31:0] data;
    foreach (ROUTE_FILLED[i]) begin
      if (ROUTE_FILLED[i] == skip)
        continue;
      axi_read(route(ROUTE_FILLED[i]), data);
      if (data !== {16'h0, route_expected[ROUTE_FILLED[i]]})
        miss($sformatf("%s: ROUTE(%02h) reads %h, expected %h", what, ROUTE_FILLED[i], data,
                       route_expected[ROUTE_FILLED[i]]));
    end
  endtask

  task automatic check_slot_words(string what, int skip = -1);
    logic [63:0] value;
    foreach (SLOT_FILLED[i]) begin
      if (SLOT_FILLED[i] == skip)
        continue;
      read_slot(SLOT_FILLED[i], value);
      if (value !== slot_expected[SLOT_FILLED[i]])
        miss($sformatf("%s: slot word %02h reads %h, expected %h", what, SLOT_FILLED[i], value,
                       slot_expected[SLOT_FILLED[i]]));
    end
  endtask

  // RESET SWEEP
  // Each case repeats one access with rst_sys_n falling at another time, from two clk_sys
  // cycles before the request to two after the undisturbed access has taken its response.
  // Times count from the falling edge of clk_cfg that raises the request, itself a clk_sys
  // edge, and each clk_sys cycle gets a fall 0.3 ns after its edge, in its middle and 0.3 ns
  // before its end.
  typedef enum int {ROUTE_WRITE, SLOT_WRITE, ID_READ, ROUTE_READ, PORT_CONTROL_READ} access_t;

  localparam int CASES = 5;
  localparam string CASE_NAME [CASES] = '{"ROUTE write", "slot word write", "ID read", "ROUTE read",
                                          "PORT_CONTROL read"};

  int    sweep_falls [CASES];
  int    sweep_failures [CASES];
  string failed_falls [CASES];
  int    pin_falls [CASES];
  string pin_failed_falls [CASES];
  int    outcome_count [CASES][3];
  int    step;

  function automatic real phase_offset(int phase);
    case (phase)
      0:       return EDGE_GAP;
      1:       return SYS_HALF_PERIOD;
      default: return SYS_PERIOD - EDGE_GAP;
    endcase
  endfunction

  task automatic pulse_reset(realtime fall_at);
    #(fall_at - $realtime);
    rst_sys_n = 1'b0;
    #(HOLD_CYCLES * SYS_PERIOD);
    rst_sys_n = 1'b1;
  endtask

  task automatic prepare(access_t access);
    case (access)
      SLOT_WRITE:        axi_write(CONTROL_ADDRESS, 32'h1);
      PORT_CONTROL_READ: axi_write(port_control(CONTROL_PORT), PORT_CONTROL_VALUE);
      default: ;
    endcase
  endtask

  task automatic perform(access_t access, output logic [31:0] data);
    case (access)
      ROUTE_WRITE:       axi_write(route(ROUTE_TARGET), {16'h0, route_new(step)});
      SLOT_WRITE:        write_slot(SLOT_TARGET, slot_new(step));
      ID_READ:           axi_read(ID_ADDRESS, data);
      ROUTE_READ:        axi_read(route(READ_WORD), data);
      PORT_CONTROL_READ: axi_read(port_control(CONTROL_PORT), data);
      default: ;
    endcase
  endtask

  // Falls that break a check or move a table pin off its edge are listed by case at the end.
  int failures_before;
  int pin_violations_before;

  function automatic int pin_violations();
    return u_route_pins.violations + u_slot_pins.violations;
  endfunction

  function automatic void note_fall(access_t access, string fall);
    sweep_falls[access]++;
    if (mismatches > failures_before) begin
      sweep_failures[access]++;
      failed_falls[access] = {failed_falls[access], " ", fall};
    end
    if (pin_violations() > pin_violations_before) begin
      pin_falls[access]++;
      pin_failed_falls[access] = {pin_failed_falls[access], " ", fall};
    end
  endfunction

  // Outcome 0 is the result of the undisturbed access, 1 the other result that the reset allows
  // and 2 a wrong one.
  task automatic check_outcome(access_t access, logic [31:0] data, bit disturbed, string what);
    logic [31:0] found;
    logic [63:0] word;
    logic [63:0] written;
    int          outcome = 0;
    case (access)
      ROUTE_WRITE: begin
        // The write is carried out before the reset, after it or both, so the new word is there.
        axi_read(route(ROUTE_TARGET), found);
        if (found !== {16'h0, route_new(step)}) begin
          outcome = 2;
          miss($sformatf("%s: ROUTE(%02h) reads %h, old %h, written %h", what, ROUTE_TARGET, found,
                         route_expected[ROUTE_TARGET], route_new(step)));
        end
        route_expected[ROUTE_TARGET] = found[15:0];
        check_route_words(what, ROUTE_TARGET);
      end
      SLOT_WRITE: begin
        // A SLOT_HIGH carried out after the reset commits the reset staging register, zero.
        expect_register(CONTROL_ADDRESS, disturbed ? 32'h0 : 32'h1, $sformatf("%s: CONTROL", what));
        read_slot(SLOT_TARGET, word);
        written = slot_new(step);
        if (disturbed && word === {written[63:32], 32'h0})
          outcome = 1;
        else if (word !== written) begin
          outcome = 2;
          miss($sformatf("%s: slot word %02h reads %h, old %h, written %h", what, SLOT_TARGET, word,
                         slot_expected[SLOT_TARGET], written));
        end
        slot_expected[SLOT_TARGET] = word;
        check_slot_words(what, SLOT_TARGET);
      end
      ID_READ:
        if (data !== ID_VALUE) begin
          outcome = 2;
          miss($sformatf("%s: rdata %h, expected %h", what, data, ID_VALUE));
        end
      ROUTE_READ:
        if (data !== {16'h0, route_expected[READ_WORD]}) begin
          outcome = 2;
          miss($sformatf("%s: rdata %h, expected %h", what, data, route_expected[READ_WORD]));
        end
      PORT_CONTROL_READ: begin
        // Carried out before the reset the read finds the written value, after it the reset value.
        if (disturbed && data === PORT_CONTROL_RESET)
          outcome = 1;
        else if (data !== PORT_CONTROL_VALUE) begin
          outcome = 2;
          miss($sformatf("%s: rdata %h, expected %h%s", what, data, PORT_CONTROL_VALUE,
                         disturbed ? $sformatf(" or %h", PORT_CONTROL_RESET) : ""));
        end
        expect_register(port_control(CONTROL_PORT), disturbed ? PORT_CONTROL_RESET : PORT_CONTROL_VALUE,
                        $sformatf("%s: PORT_CONTROL(%0d) afterwards", what, CONTROL_PORT));
      end
      default: ;
    endcase
    if (disturbed)
      outcome_count[access][outcome]++;
  endtask

  task automatic sweep(access_t access);
    realtime     request_time;
    realtime     span;
    int          last_cycle;
    int          responses;
    int          expected_responses = (access == SLOT_WRITE) ? 2 : 1;
    logic [31:0] data;
    string       fall;
    string       what;

    // The undisturbed access, started with the slave idle, sets the window.
    prepare(access);
    repeat (4) @(posedge clk_cfg);
    @(negedge clk_cfg);
    request_time = $realtime + CFG_PERIOD;
    perform(access, data);
    span = $realtime - request_time;
    check_outcome(access, data, 0, $sformatf("%s without reset", CASE_NAME[access]));
    step++;
    last_cycle = int'($ceil(span / SYS_PERIOD)) + 2;
    $display("%0.3f ns: %s, rst_sys_n falls in clk_sys cycles -2 to %0d after the request", $realtime,
             CASE_NAME[access], last_cycle);

    for (int cycle = -2; cycle <= last_cycle; cycle++)
      for (int phase = 0; phase < 3; phase++) begin
        fall = $sformatf("%0d+%0.1f", cycle, phase_offset(phase));
        what = $sformatf("%s, fall at cycle %s ns", CASE_NAME[access], fall);
        failures_before = mismatches;
        pin_violations_before = pin_violations();
        prepare(access);
        @(negedge clk_cfg);
        request_time = $realtime + CFG_PERIOD;
        responses = write_responses + read_responses;
        data = 'x;
        fork
          perform(access, data);
          pulse_reset(request_time + cycle * SYS_PERIOD + phase_offset(phase));
        join
        await_ready(what);
        repeat (4) @(posedge clk_cfg);
        #2;
        if (write_responses + read_responses - responses != expected_responses)
          miss($sformatf("%s: %0d responses to %0d accesses", what,
                         write_responses + read_responses - responses, expected_responses));
        check_outcome(access, data, 1, what);
        note_fall(access, fall);
        step++;
      end
  endtask

  // STAGING REGISTER
  // A reset between SLOT_LOW and SLOT_HIGH leaves zero as the low half.
  task automatic check_staging_reset();
    logic [63:0] word;
    write_slot(STAGING_SLOT, 64'h0123_4567_89ab_cdef);
    axi_write(slot_low(STAGING_SLOT), 32'h7654_3210);
    @(negedge clk_cfg);
    pulse_reset($realtime + SYS_HALF_PERIOD);
    await_ready("staging register reset");
    axi_write(slot_high(STAGING_SLOT), 32'hfedc_ba98);
    read_slot(STAGING_SLOT, word);
    if (word !== 64'hfedc_ba98_0000_0000)
      miss($sformatf("slot word %02h reads %h after SLOT_LOW, a reset and SLOT_HIGH, expected %h",
                     STAGING_SLOT, word, 64'hfedc_ba98_0000_0000));
  endtask

  // A stuck handshake ends the run.
  initial begin
    #(400_000 * SYS_PERIOD);
    $display("RESET TABLES FAIL: no end within %0.0f us, %0d mismatches, pin violations %s, %s",
             400.0 * SYS_PERIOD, mismatches,
             u_route_pins.summary(), u_slot_pins.summary());
    $error("reset tables test failed");
    $finish;
  end

  // SEQUENCE
  initial begin
    int falls;

    drive_idle_inputs();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    rst_sys_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_cfg_n = 1'b0;

    #(10.2 * SYS_PERIOD) rst_tx_n = 1'b1;
    #(2.13 * SYS_PERIOD) rst_sys_n = 1'b1;
    #(1.71 * SYS_PERIOD) rst_cfg_n = 1'b1;
    await_ready("power-up");
    expect_register(ID_ADDRESS, ID_VALUE, "ID");

    // TABLE FILL
    foreach (ROUTE_FILLED[i]) begin
      route_expected[ROUTE_FILLED[i]] = route_fill(ROUTE_FILLED[i]);
      axi_write(route(ROUTE_FILLED[i]), {16'h0, route_fill(ROUTE_FILLED[i])});
    end
    foreach (SLOT_FILLED[i]) begin
      slot_expected[SLOT_FILLED[i]] = slot_fill(SLOT_FILLED[i]);
      write_slot(SLOT_FILLED[i], slot_fill(SLOT_FILLED[i]));
    end
    check_route_words("after the fill");
    check_slot_words("after the fill");

    // SWEEPS
    sweep(ROUTE_WRITE);
    sweep(SLOT_WRITE);
    check_staging_reset();
    sweep(ID_READ);
    sweep(ROUTE_READ);
    sweep(PORT_CONTROL_READ);
    check_route_words("at the end");
    check_slot_words("at the end");

    // VERDICT
    falls = 0;
    for (int i = 0; i < CASES; i++) begin
      falls += sweep_falls[i];
      $display("SWEEP %s: %0d falls, %0d failed, %s, %0d with table pins off the edge", CASE_NAME[i],
               sweep_falls[i], sweep_failures[i],
               $sformatf("%0d as without reset, %0d as carried out after it, %0d wrong", outcome_count[i][0],
                         outcome_count[i][1], outcome_count[i][2]),
               pin_falls[i]);
      if (sweep_failures[i] > 0)
        $display("SWEEP %s failed at falls (clk_sys cycle+ns):%s", CASE_NAME[i], failed_falls[i]);
      if (pin_falls[i] > 0)
        $display("SWEEP %s moved table pins at falls (clk_sys cycle+ns):%s", CASE_NAME[i], pin_failed_falls[i]);
    end
    $display("TABLE PINS %0d and %0d changes judged on the routing and slot tables, %0d and %0d %s",
             u_route_pins.changes, u_slot_pins.changes, u_route_pins.early_changes, u_slot_pins.early_changes,
             "before the first edge");

    if (mismatches == 0 && u_route_pins.violations == 0 && u_slot_pins.violations == 0)
      $display("RESET TABLES PASS: %0d resets over five sweeps, %0d and %0d table pin changes all at %s",
               falls, u_route_pins.changes, u_slot_pins.changes, "A_CLK edges");
    else begin
      $display("RESET TABLES FAIL: %0d mismatches, pin violations %s, %s", mismatches,
               u_route_pins.summary(), u_slot_pins.summary());
      $error("reset tables test failed");
    end
    $finish;
  end

endmodule
