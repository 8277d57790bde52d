package rsw_buffer_upset_pkg;

  // Flips wait here, keyed by port * 1024 + address, until the buffer of that
  // port next writes the address. The word is then stored with the flips.
  logic [15:0] pending [int];
  int          planted = 0;
  int          applied = 0;

  function automatic void plant(int port, int address, logic [15:0] flips);
    int key = port * 1024 + (address & 1023);
    if (pending.exists(key))
      pending[key] ^= flips;
    else begin
      pending[key] = flips;
      planted++;
    end
  endfunction

  function automatic logic [15:0] take(int port, int address);
    int key = port * 1024 + address;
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

  logic [15:0] storage [1024];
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

  // PORT SELECT
  wire        clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [9:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [15:0] data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [15:0] mask    = A_BIST_EN ? A_BIST_BM : A_BM;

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

endmodule
