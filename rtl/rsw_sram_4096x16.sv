// Single-port 4096 x 16 SRAM with the test port parked, out of access in test mode.
module rsw_sram_4096x16 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [11:0] address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data
);

  // Scan shift and capture must not reach the array, and A_DOUT must hold, so the capture
  // constraints can leave the read paths untimed.
  logic access;

  assign access = enable & !test_mode;

  RM_IHPSG13_1P_4096x16_c3_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (access & write),
    .A_REN       (access & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({12{1'b0}}),
    .A_BIST_DIN  ({16{1'b0}}),
    .A_BIST_BM   ({16{1'b0}})
  );

endmodule
