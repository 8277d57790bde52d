`timescale 1ns/10ps
module tb;

  `include "dut.svh"

  localparam int  CHAINS           = 16;
  localparam real SCAN_HALF_PERIOD = 20.0;
  localparam real SYS_PERIOD       = `SYS_PERIOD;
  localparam real SYS_HALF_PERIOD  = SYS_PERIOD / 2;
  localparam real TX_HALF_PERIOD   = SYS_PERIOD / 2;
  localparam real TX_OFFSET        = 0.31 * SYS_PERIOD;
  localparam int  PREAMBLE         = 32;   // 0011 repeated
  localparam int  MARKER           = 8;    // 111, chain number, 0
  localparam int  PATTERN          = PREAMBLE + MARKER;
  localparam int  MARGIN           = 64;
  localparam int  CONTENT_CHECKS   = 16;   // a swap of two flops that hold equal bits passes one check

  // CHAIN DATA
  int failures;

  task automatic mismatch(string text);
    failures++;
    if (failures <= 20) begin
      $display("MISMATCH %s", text);
    end
  endtask

  `include "scan_chains.svh"

  localparam int SHIFTS = LONGEST_CHAIN + PATTERN + MARGIN;

  // The stream for each chain is the preamble, a marker that holds the chain number, then an
  // LFSR sequence of its own, so that neither a shift by four nor a swap of chains can match.
  bit stream [CHAINS][SHIFTS];
  logic observed [CHAINS][SHIFTS + 1];

  function automatic void build_streams();
    bit [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ (16'(chain) << 4);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        if (shift < PREAMBLE) begin
          stream[chain][shift] = (shift % 4) >= 2;
        end else if (shift < PREAMBLE + 3) begin
          stream[chain][shift] = 1'b1;
        end else if (shift < PREAMBLE + 7) begin
          stream[chain][shift] = chain[3 - (shift - PREAMBLE - 3)];
        end else if (shift < PATTERN) begin
          stream[chain][shift] = 1'b0;
        end else begin
          stream[chain][shift] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endfunction

  // After n shifts, the flop at position p of a chain holds stream bit n - 1 - p. The last
  // shifts of the flush are checked so, which checks the order of the chain file as well.
  task automatic check_flop(int chain, int position, int shifts, logic value, string name);
    int index;
    index = shifts - 1 - position;
    if (value !== stream[chain][index]) begin
      mismatch($sformatf("chain %0d position %0d (%s) holds %b after %0d shifts, expected %b",
                         chain, position, name, value, shifts, stream[chain][index]));
    end
  endtask

  // CLOCKS
  // The functional clocks keep running in shift, as on the tester.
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

  // SHIFT
  int seen_length [CHAINS];
  int matched;
  int shortest;

  initial begin
    drive_idle_inputs();
    build_streams();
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

    // Inputs change at the falling edge of scan_clk and outputs are sampled just before the
    // next rising edge. observed[c][n] is scan_out after n rising edges.
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = shift < SHIFTS ? stream[chain][shift] : 1'b0;
      end
      #(SCAN_HALF_PERIOD - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[chain];
      end
      if (shift > SHIFTS - CONTENT_CHECKS) begin
        check_chain_contents(shift);
      end
      #1.0;
      if (shift == SHIFTS) break;
      scan_clk = 1'b1;
      #(SCAN_HALF_PERIOD);
      scan_clk = 1'b0;
    end

    // SCAN OUTPUTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = CHAIN_LENGTH[chain]; shift <= SHIFTS; shift++) begin
        if (observed[chain][shift] !== stream[chain][shift - CHAIN_LENGTH[chain]]) begin
          mismatch($sformatf("scan_out[%0d] after %0d shifts is %b, expected %b", chain, shift,
                             observed[chain][shift], stream[chain][shift - CHAIN_LENGTH[chain]]));
        end
      end

      seen_length[chain] = -1;
      for (int delay = 0; delay + PATTERN <= SHIFTS + 1 && seen_length[chain] < 0; delay++) begin
        matched = 1;
        for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
          if (observed[chain][delay + bit_index] !== stream[chain][bit_index]) begin
            matched = 0;
            break;
          end
        end
        if (matched) begin
          seen_length[chain] = delay;
        end
      end
      $display("chain %2d %s length %3d, pattern seen at scan_out[%0d] after %0d shifts", chain,
               chain_domain[chain], CHAIN_LENGTH[chain], chain, seen_length[chain]);
      if (seen_length[chain] != CHAIN_LENGTH[chain]) begin
        mismatch($sformatf("chain %0d: pattern after %0d shifts, chain file gives %0d", chain,
                           seen_length[chain], CHAIN_LENGTH[chain]));
      end
    end

    shortest = LONGEST_CHAIN;
    foreach (CHAIN_LENGTH[chain]) shortest = CHAIN_LENGTH[chain] < shortest ? CHAIN_LENGTH[chain] : shortest;
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains of %0d to %0d flops flushed in %0d shifts, every flop in its listed place",
               CHAINS, shortest, LONGEST_CHAIN, SHIFTS);
    end else begin
      $display("SCAN FAIL: %0d mismatches", failures);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
