package rsw_buffer_upset_pkg;

  // The design check reads this file with the design's defines alone, so the depth is
  // taken only where the bench define is given. A depth of 0 is refused by every buffer.
`ifdef BUFFER_DEPTH
  localparam int BUFFER_DEPTH = `BUFFER_DEPTH;
`else
  localparam int BUFFER_DEPTH = 0;
`endif

  // Flips wait here, keyed by port * BUFFER_DEPTH + address, until the buffer of that
  // port next writes the address. The word is then stored with the flips.
  logic [15:0] pending [int];
  int          planted = 0;
  int          applied = 0;
  int          reads_checked = 0;     // reads seen by the two-cycle read check

  function automatic void plant(int port, int address, logic [15:0] flips);
    int key = port * BUFFER_DEPTH + (address & (BUFFER_DEPTH - 1));
    if (pending.exists(key))
      pending[key] ^= flips;
    else begin
      pending[key] = flips;
      planted++;
    end
  endfunction

  function automatic logic [15:0] take(int port, int address);
    int key = port * BUFFER_DEPTH + address;
    logic [15:0] flips = '0;
    if (port > 0 && pending.exists(key)) begin
      flips = pending[key];
      pending.delete(key);
      applied++;
    end
    return flips;
  endfunction

  function automatic int outstanding();
    return pending.num();
  endfunction

endpackage

// Both sizes are given by each macro. Verilator 5.046 kept the default of a localparam derived
// from ADDRESS_BITS when the other macro stood unused as a second top.
module rsw_buffer_sram_array #(
  parameter int ADDRESS_BITS = 10,
  parameter int WORDS = 1024
) (
  input  wire                    A_CLK,
  input  wire                    A_MEN,
  input  wire                    A_WEN,
  input  wire                    A_REN,
  input  wire [ADDRESS_BITS-1:0] A_ADDR,
  input  wire [15:0]             A_DIN,
  output wire [15:0]             A_DOUT,
  input  wire [15:0]             A_BM,
  input  wire                    A_BIST_CLK,
  input  wire                    A_BIST_EN,
  input  wire                    A_BIST_MEN,
  input  wire                    A_BIST_WEN,
  input  wire                    A_BIST_REN,
  input  wire [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  wire [15:0]             A_BIST_DIN,
  input  wire [15:0]             A_BIST_BM
);

  logic [15:0] storage [WORDS];
  logic [15:0] read_register;
  int          port = 0;                // slice number taken from the instance path, 0 for none

  // PORT FROM THE INSTANCE PATH
  // RTL and netlists name the instance differently, but every path holds "slice[p]".
  initial begin
    string path = $sformatf("%m");
    for (int k = 0; k + 7 < path.len(); k++)
      if (path.substr(k, k + 5) == "slice[" && path.getc(k + 6) >= "1" && path.getc(k + 6) <= "8")
        port = path.getc(k + 6) - "0";
  end

  // DEPTH AGAINST THE BENCH DEFINE
  // The bench computes buffer addresses and the full-buffer bounds from BUFFER_DEPTH, so a
  // design description that gives the wrong depth for its macro stops here. An instance
  // outside a slice is no receive buffer and is not judged.
  initial begin
    #0;
    if (port > 0 && rsw_buffer_upset_pkg::BUFFER_DEPTH == 0)
      $fatal(1, "%m holds %0d words, and the bench define BUFFER_DEPTH is missing", WORDS);
    else if (port > 0 && rsw_buffer_upset_pkg::BUFFER_DEPTH != WORDS)
      $fatal(1, "%m holds %0d words, but the bench define BUFFER_DEPTH gives %0d", WORDS,
             rsw_buffer_upset_pkg::BUFFER_DEPTH);
  end

  // PORT SELECT
  wire                    clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire                    enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                    write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                    read    = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [ADDRESS_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [15:0]             data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [15:0]             mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  // ACCESS
  // A write with the read enable also set passes the new word to the output.
  always @(posedge clock) begin
    if (enable && write) begin
      logic [15:0] word;
      word = ((storage[address] & ~mask) | (data & mask)) ^ rsw_buffer_upset_pkg::take(port, int'(address));
      storage[address] <= word;
      if (read)
        read_register <= word;
    end else if (enable && read) begin
      read_register <= storage[address];
    end
  end

  assign A_DOUT = read_register;

`ifdef GRADE_TWO_CYCLE_READ
  // TWO-CYCLE READ
  // A read that takes two cycles needs A_DOUT held through the next cycle, and only an access
  // with A_REN high changes it.
  logic read_before = 1'b0;

  always @(posedge clock) begin
    if (read_before && enable && read)
      $error("A_MEN and A_REN high in the cycle after a read, which a two-cycle read does not allow");
    if (enable && read)
      rsw_buffer_upset_pkg::reads_checked++;
    read_before <= enable && read;
  end
`endif

endmodule

module RM_IHPSG13_1P_1024x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM
);

  rsw_buffer_sram_array #(.ADDRESS_BITS(10), .WORDS(1024)) u_array (.*);

endmodule

module RM_IHPSG13_1P_4096x16_c3_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [11:0] A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [11:0] A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM
);

  rsw_buffer_sram_array #(.ADDRESS_BITS(12), .WORDS(4096)) u_array (.*);

endmodule
