// Reset synchronizer, asserted asynchronously and released on the clock.
module rsw_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The pin drives the reset in test so that the tester controls it directly.
  // A kit mux cell makes the choice, because a mux built of gates may glitch.
  rsw_clock_mux u_bypass_mux (
    .clk0    (stage2),
    .clk1    (rst_in_n),
    .select  (test_mode),
    .clk_out (rst_out_n)
  );

endmodule
