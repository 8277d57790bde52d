// On-chip clock controller giving two at-speed capture pulses per window.
module rsw_occ (
  input  logic clk_functional,  // free-running pad clock
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  output logic clk_out
);

  logic       scan_en_synced;
  logic [1:0] pulse_count;
  logic       gate_open;
  logic       gated_clock;
  logic       shift_select;

  // SCAN ENABLE SYNCHRONIZER
  rsw_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_scan_en_sync (
    .clk      (clk_functional),
    .rst_n    (rst_n),
    .data_in  (scan_en),
    .data_out (scan_en_synced)
  );

  // CAPTURE PULSE COUNT
  // The gate is open for the two cycles after the fall of scan_en is seen,
  // so the gated clock carries exactly two rising edges.
  always_ff @(posedge clk_functional or negedge rst_n) begin
    if (!rst_n) begin
      pulse_count <= 2'd0;
      gate_open   <= 1'b0;
    end else if (scan_en_synced) begin
      pulse_count <= 2'd0;
      gate_open   <= 1'b0;
    end else if (pulse_count != 2'd2) begin
      pulse_count <= pulse_count + 2'd1;
      gate_open   <= 1'b1;
    end else begin
      gate_open   <= 1'b0;
    end
  end

  // GATE AND MUX
  rsw_clock_gate u_clock_gate (
    .clk         (clk_functional),
    .enable      (gate_open),
    .test_enable (~test_mode),
    .gated_clk   (gated_clock)
  );

  // The select follows scan_en without synchronization. The gate is closed and
  // the tester holds scan_clk low whenever scan_en changes, so both inputs are low.
  assign shift_select = test_mode & scan_en;

  rsw_clock_mux u_clock_mux (
    .clk0    (gated_clock),
    .clk1    (scan_clk),
    .select  (shift_select),
    .clk_out (clk_out)
  );

endmodule
