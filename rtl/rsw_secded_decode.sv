// SEC-DED check and correction of one buffered character.
module rsw_secded_decode (
  input  logic [13:0] word,
  output logic [8:0]  data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [3:0] syndrome;
  logic       parity_error;
  logic [8:0] flip;

  // SYNDROME
  assign syndrome[0] = word[9] ^ word[0] ^ word[1] ^ word[3] ^ word[4] ^ word[6] ^ word[8];
  assign syndrome[1] = word[10] ^ word[0] ^ word[2] ^ word[3] ^ word[5] ^ word[6];
  assign syndrome[2] = word[11] ^ word[1] ^ word[2] ^ word[3] ^ word[7] ^ word[8];
  assign syndrome[3] = word[12] ^ word[4] ^ word[5] ^ word[6] ^ word[7] ^ word[8];
  assign parity_error = ^word[13:0];

  // DATA BIT TO FLIP
  assign flip[0] = syndrome == 4'd3;
  assign flip[1] = syndrome == 4'd5;
  assign flip[2] = syndrome == 4'd6;
  assign flip[3] = syndrome == 4'd7;
  assign flip[4] = syndrome == 4'd9;
  assign flip[5] = syndrome == 4'd10;
  assign flip[6] = syndrome == 4'd11;
  assign flip[7] = syndrome == 4'd12;
  assign flip[8] = syndrome == 4'd13;

  assign data = parity_error ? word[8:0] ^ flip : word[8:0];
  assign corrected = parity_error & (syndrome < 4'd14);
  assign uncorrectable = parity_error ? syndrome >= 4'd14 : syndrome != 4'd0;

endmodule
