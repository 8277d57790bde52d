// SEC-DED code word for one buffered character.
module rsw_secded_encode (
  input  logic [8:0]  data,
  output logic [15:0] word
);

  logic [3:0] check;
  logic       parity;

  // HAMMING CHECK BITS
  // Data bits sit at code positions 3, 5, 6, 7, 9, 10, 11, 12 and 13.
  assign check[0] = data[0] ^ data[1] ^ data[3] ^ data[4] ^ data[6] ^ data[8];
  assign check[1] = data[0] ^ data[2] ^ data[3] ^ data[5] ^ data[6];
  assign check[2] = data[1] ^ data[2] ^ data[3] ^ data[7] ^ data[8];
  assign check[3] = data[4] ^ data[5] ^ data[6] ^ data[7] ^ data[8];

  // OVERALL PARITY
  assign parity = ^{check, data};

  assign word = {2'b00, parity, check, data};

endmodule
