`timescale 1ns/10ps
module tb;

  `include "dut.svh"
  `include "clock_samples.svh"

  localparam real SYS_PERIOD       = `SYS_PERIOD;
  localparam real SYS_HALF_PERIOD  = SYS_PERIOD / 2;
  localparam real TX_HALF_PERIOD   = SYS_PERIOD / 2;
  localparam real TX_OFFSET        = 0.31 * SYS_PERIOD;  // clk_tx runs from its own oscillator
  localparam real SCAN_HALF_PERIOD = 20.0;
  localparam real CAPTURE_WINDOW   = 30 * SYS_PERIOD;    // long enough to see a late third pulse
  localparam int  PULSES           = 2;

  // The fall of scan_en is placed at these offsets after a clk_cfg rising edge, in clk_sys
  // periods. clk_sys has edges at every half period and clk_tx 0.31 periods after each of them,
  // so an offset 0.1 after and one 0.4 after each clk_sys edge covers clk_sys, clk_tx and clk_cfg
  // each high and low. The nearest clock edge is then 0.09 periods away. The capture window is
  // whole periods, so scan_en rises in the phase in which it fell.
  localparam int  WINDOWS = 8;
  localparam real FALL_PHASE [WINDOWS] = '{0.1, 0.4, 0.6, 0.9, 1.1, 1.4, 1.6, 1.9};
  localparam real EDGE_CLEARANCE = 0.5;     // ten times the flop models' delay
  real fall_offset [WINDOWS];

  initial foreach (fall_offset[window]) fall_offset[window] = FALL_PHASE[window] * SYS_PERIOD;

  // CLOCKS
  initial begin
    clk_sys = 1'b0;
    forever #(SYS_HALF_PERIOD) clk_sys = ~clk_sys;
  end

  // clk_cfg is clk_sys divided by two, edge-aligned.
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

  // The tester drives scan_clk only in shift and holds it low otherwise.
  task automatic pulse_scan_clock(int cycles);
    repeat (cycles) begin
      #(SCAN_HALF_PERIOD) scan_clk = 1'b1;
      #(SCAN_HALF_PERIOD) scan_clk = 1'b0;
    end
  endtask

  // EDGE COUNTS
  wire occ_sys_out   = dut.\u_occ_sys.u_clock_mux.u_cell .X;
  wire occ_tx_out    = dut.\u_occ_tx.u_clock_mux.u_cell .X;
  wire gated_sys     = dut.\u_occ_sys.u_clock_gate.u_cell .GCLK;
  wire gated_tx      = dut.\u_occ_tx.u_clock_gate.u_cell .GCLK;
  wire cfg_mux_out   = dut.\u_cfg_clock_mux.u_cell .X;

  int occ_sys_edges;
  int occ_tx_edges;
  int gated_sys_edges;
  int gated_tx_edges;
  int cfg_edges;
  int scan_edges;
  int sys_pin_edges [SYS_SAMPLES];
  int tx_pin_edges [TX_SAMPLES];
  int cfg_pin_edges [CFG_SAMPLES];
  int unknown_clocks;
  bit watch_unknown;

  realtime sys_edge_time [2];
  realtime tx_edge_time [2];

  always @(posedge occ_sys_out) begin
    if (occ_sys_edges < 2) sys_edge_time[occ_sys_edges] = $realtime;
    occ_sys_edges++;
  end

  always @(posedge occ_tx_out) begin
    if (occ_tx_edges < 2) tx_edge_time[occ_tx_edges] = $realtime;
    occ_tx_edges++;
  end

  always @(posedge gated_sys) gated_sys_edges++;
  always @(posedge gated_tx) gated_tx_edges++;
  always @(posedge cfg_mux_out) cfg_edges++;
  always @(posedge scan_clk) scan_edges++;

  for (genvar i = 0; i < SYS_SAMPLES; i++) begin : g_sys
    always @(posedge sys_clock_pins[i]) sys_pin_edges[i]++;
  end
  for (genvar i = 0; i < TX_SAMPLES; i++) begin : g_tx
    always @(posedge tx_clock_pins[i]) tx_pin_edges[i]++;
  end
  for (genvar i = 0; i < CFG_SAMPLES; i++) begin : g_cfg
    always @(posedge cfg_clock_pins[i]) cfg_pin_edges[i]++;
  end

  // A clock that goes unknown after reset is counted as a failure of its own. A clock behind a
  // bank's gate is unknown wherever the gate's enable reads state that no reset sets, so those
  // are counted apart and reported.
  logic [SYS_SAMPLES-1:0] sys_gated_mask;
  logic [TX_SAMPLES-1:0]  tx_gated_mask;
  logic [CFG_SAMPLES-1:0] cfg_gated_mask;
  int gated_unknown;

  initial begin
    foreach (sys_sample_gated[i]) sys_gated_mask[i] = sys_sample_gated[i];
    foreach (tx_sample_gated[i]) tx_gated_mask[i] = tx_sample_gated[i];
    foreach (cfg_sample_gated[i]) cfg_gated_mask[i] = cfg_sample_gated[i];
  end

  always @(occ_sys_out or occ_tx_out or cfg_mux_out or sys_clock_pins or tx_clock_pins or cfg_clock_pins) begin
    if (watch_unknown && $isunknown({occ_sys_out, occ_tx_out, cfg_mux_out, sys_clock_pins & ~sys_gated_mask,
                                     tx_clock_pins & ~tx_gated_mask, cfg_clock_pins & ~cfg_gated_mask})) begin
      unknown_clocks++;
      if (unknown_clocks <= 10) begin
        $display("MISMATCH unknown clock at %0.1f ns: controllers %b%b%b, sys pins %b, tx pins %b, cfg pins %b", $realtime,
                 occ_sys_out, occ_tx_out, cfg_mux_out, sys_clock_pins, tx_clock_pins, cfg_clock_pins);
      end
    end
    if (watch_unknown && $isunknown({sys_clock_pins & sys_gated_mask, tx_clock_pins & tx_gated_mask,
                                     cfg_clock_pins & cfg_gated_mask})) begin
      gated_unknown++;
    end
  end

  // The muxes switch on scan_en without synchronization, which is glitch-free only while both
  // of their clock inputs are low.
  int unsafe_switches;

  always @(dut.\u_occ_sys.u_clock_mux.u_cell .S) begin
    if (watch_unknown && (dut.\u_occ_sys.u_clock_mux.u_cell .A0 !== 1'b0 || dut.\u_occ_sys.u_clock_mux.u_cell .A1 !== 1'b0)) begin
      unsafe_switches++;
      $display("MISMATCH u_occ_sys mux select changes at %0.1f ns with a clock input not low (A0 %b, A1 %b)", $realtime, dut.\u_occ_sys.u_clock_mux.u_cell .A0, dut.\u_occ_sys.u_clock_mux.u_cell .A1);
    end
  end

  always @(dut.\u_occ_tx.u_clock_mux.u_cell .S) begin
    if (watch_unknown && (dut.\u_occ_tx.u_clock_mux.u_cell .A0 !== 1'b0 || dut.\u_occ_tx.u_clock_mux.u_cell .A1 !== 1'b0)) begin
      unsafe_switches++;
      $display("MISMATCH u_occ_tx mux select changes at %0.1f ns with a clock input not low (A0 %b, A1 %b)", $realtime, dut.\u_occ_tx.u_clock_mux.u_cell .A0, dut.\u_occ_tx.u_clock_mux.u_cell .A1);
    end
  end

  task automatic clear_counts();
    occ_sys_edges = 0;
    occ_tx_edges = 0;
    gated_sys_edges = 0;
    gated_tx_edges = 0;
    cfg_edges = 0;
    scan_edges = 0;
    foreach (sys_pin_edges[i]) sys_pin_edges[i] = 0;
    foreach (tx_pin_edges[i]) tx_pin_edges[i] = 0;
    foreach (cfg_pin_edges[i]) cfg_pin_edges[i] = 0;
  endtask

  // CHECKS
  int failures;
  int gated_idle;

  task automatic expect_count(string what, int seen, int expected, string unit = "rising edges");
    if (seen != expected) begin
      failures++;
      $display("MISMATCH %s: %0d %s, expected %0d", what, seen, unit, expected);
    end
  endtask

  // The two capture pulses must come one functional period apart.
  task automatic expect_spacing(string what, realtime first, realtime second, real period);
    if (second - first < period - 0.01 || second - first > period + 0.01) begin
      failures++;
      $display("MISMATCH %s: pulses %0.2f ns apart, expected %0.2f ns", what, second - first, period);
    end
  endtask

  // A register behind a bank's clock gate sees a capture pulse only while its enable is high, so
  // in capture it may see fewer, as its enable follows the first pulse. While shifting, scan_en
  // holds every gate open.
  task automatic expect_gated_count(string what, int seen, int expected, bit gated, bit may_idle);
    if (gated && may_idle && seen <= expected) begin
      if (seen < expected) gated_idle++;
    end else begin
      expect_count({what, gated ? " (gated)" : ""}, seen, expected);
    end
  endtask

  task automatic check_samples(string phase, int sys_expected, int tx_expected, int cfg_expected, bit may_idle);
    foreach (sys_pin_edges[i]) expect_gated_count({phase, " ", sys_sample_names[i], " CLK"}, sys_pin_edges[i], sys_expected, sys_sample_gated[i], may_idle);
    foreach (tx_pin_edges[i]) expect_gated_count({phase, " ", tx_sample_names[i], " CLK"}, tx_pin_edges[i], tx_expected, tx_sample_gated[i], may_idle);
    foreach (cfg_pin_edges[i]) expect_gated_count({phase, " ", cfg_sample_names[i], " CLK"}, cfg_pin_edges[i], cfg_expected, cfg_sample_gated[i], may_idle);
  endtask

  // EDGE CLEARANCE
  // Each change of scan_en is measured against the last clock edge before it and the first after.
  realtime last_clock_edge;
  realtime change_time;
  string   change_name;
  bit      change_pending;
  realtime least_clearance = 1.0e9;
  bit [7:0] phases_seen;   // {clk_sys, clk_tx, clk_cfg} at the fall of scan_en

  function automatic void expect_clearance(string what, realtime gap);
    if (gap < least_clearance) least_clearance = gap;
    if (gap < EDGE_CLEARANCE) begin
      failures++;
      $display("MISMATCH %s: %0.2f ns, expected %0.2f ns or more", what, gap, EDGE_CLEARANCE);
    end
  endfunction

  always @(clk_sys or clk_tx or clk_cfg) begin
    if (change_pending) begin
      change_pending = 0;
      expect_clearance({change_name, " to the next clock edge"}, $realtime - change_time);
    end
    last_clock_edge = $realtime;
  end

  function automatic void note_scan_en_change(string what);
    expect_clearance({what, " from the last clock edge"}, $realtime - last_clock_edge);
    change_time = $realtime;
    change_name = what;
    change_pending = 1;
  endfunction

  // SEQUENCE
  int shift_cycles;
  string window_name;
  string phases;
  realtime fall_time;

  initial begin
    drive_idle_inputs();
    scan_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_sys_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(10 * SYS_PERIOD);
    rst_sys_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_cfg_n = 1'b1;
    #(10 * SYS_PERIOD);
    watch_unknown = 1'b1;

    for (int window = 0; window < WINDOWS; window++) begin
      window_name = $sformatf("window %0d", window);

      // Shift with the functional clocks running.
      shift_cycles = 6 + window;
      clear_counts();
      pulse_scan_clock(shift_cycles);
      #(SCAN_HALF_PERIOD);
      expect_count({window_name, " shift scan_clk"}, scan_edges, shift_cycles);
      expect_count({window_name, " shift u_occ_sys output"}, occ_sys_edges, shift_cycles);
      expect_count({window_name, " shift u_occ_tx output"}, occ_tx_edges, shift_cycles);
      expect_count({window_name, " shift u_occ_sys gated clock"}, gated_sys_edges, 0);
      expect_count({window_name, " shift u_occ_tx gated clock"}, gated_tx_edges, 0);
      expect_count({window_name, " shift u_cfg_clock_mux output"}, cfg_edges, shift_cycles);
      check_samples({window_name, " shift"}, shift_cycles, shift_cycles, shift_cycles, 1'b0);

      // Capture with scan_clk held low.
      @(posedge clk_cfg);
      #(fall_offset[window]);
      phases = $sformatf("clk_sys %s, clk_tx %s, clk_cfg %s", clk_sys ? "high" : "low",
                         clk_tx ? "high" : "low", clk_cfg ? "high" : "low");
      phases_seen[{clk_sys, clk_tx, clk_cfg}] = 1'b1;
      clear_counts();
      fall_time = $realtime;
      scan_en = 1'b0;
      note_scan_en_change({window_name, " fall of scan_en"});
      #(CAPTURE_WINDOW);
      scan_en = 1'b1;
      note_scan_en_change({window_name, " rise of scan_en"});
      expect_count({window_name, " capture u_occ_sys output"}, occ_sys_edges, PULSES);
      expect_count({window_name, " capture u_occ_tx output"}, occ_tx_edges, PULSES);
      expect_count({window_name, " capture u_occ_sys gated clock"}, gated_sys_edges, PULSES);
      expect_count({window_name, " capture u_occ_tx gated clock"}, gated_tx_edges, PULSES);
      expect_count({window_name, " capture u_cfg_clock_mux output"}, cfg_edges, 0);
      if (occ_sys_edges == PULSES) expect_spacing({window_name, " capture u_occ_sys"}, sys_edge_time[0], sys_edge_time[1], 2 * SYS_HALF_PERIOD);
      if (occ_tx_edges == PULSES) expect_spacing({window_name, " capture u_occ_tx"}, tx_edge_time[0], tx_edge_time[1], 2 * TX_HALF_PERIOD);
      check_samples({window_name, " capture"}, PULSES, PULSES, 0, 1'b1);
      $display("%s: scan_en falls %4.1f ns after clk_cfg rises (%s), shift %0d scan_clk edges, capture pulses sys %0d (first %0.1f ns after the fall) tx %0d (%0.1f ns) cfg %0d",
               window_name, fall_offset[window], phases, shift_cycles, occ_sys_edges, sys_edge_time[0] - fall_time,
               occ_tx_edges, tx_edge_time[0] - fall_time, cfg_edges);
      #(2 * SCAN_HALF_PERIOD);
    end

    expect_count("clock nets after reset", unknown_clocks, 0, "unknown values");
    expect_count("clk_sys, clk_tx and clk_cfg levels at the falls of scan_en", $countones(phases_seen), WINDOWS, "combinations");
    $display("scan_en changes %0.2f ns or more from every clock edge, clk_sys and clk_tx at %0.2f ns", least_clearance, SYS_PERIOD);
    expect_count("u_occ_sys and u_occ_tx muxes", unsafe_switches, 0, "switches with a clock input high");
    if (failures == 0) begin
      $display("OCC PASS: %0d windows, %0d pulses one period apart per capture window on u_occ_sys and u_occ_tx, none on u_cfg_clock_mux, none from the functional clocks in shift, %0d sys, %0d tx and %0d cfg clock pins sampled",
               WINDOWS, PULSES, SYS_SAMPLES, TX_SAMPLES, CFG_SAMPLES);
      $display("OCC gated: %0d of the sampled pins lie behind bank clock gates; %0d of their capture windows had fewer than %0d pulses, and %0d changes left a gated clock unknown",
               SYS_GATED + TX_GATED + CFG_GATED, gated_idle, PULSES, gated_unknown);
    end else begin
      $display("OCC FAIL: %0d mismatches", failures);
      $error("clock controller check failed");
    end
    $finish;
  end

endmodule
