// Transmit FIFO written on the system clock and read on the transmit clock.
module rsw_tx_fifo #(
  parameter int TX_FIFO_DEPTH = 16
) (
  input  logic       clk_write,
  input  logic       rst_write_n,
  input  logic       scan_en,
  input  logic       write_hold,    // report no space
  input  logic       write_clear,
  input  logic       write_enable,
  input  logic [8:0] write_data,
  output logic [5:0] free,          // registered
  input  logic       clk_read,
  input  logic       rst_read_n,
  input  logic       read_clear,
  input  logic       read_enable,
  output logic       empty,
  output logic [8:0] read_data
);

  localparam int ADDRESS_WIDTH = $clog2(TX_FIFO_DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  // DEPTH CHECK
  // Only powers of two keep the Gray pointers to one changing bit at the wrap.
  // The initial block repeats the check for simulators that only warn at
  // elaboration.
  if (TX_FIFO_DEPTH != 8 && TX_FIFO_DEPTH != 16 && TX_FIFO_DEPTH != 32) begin : g_depth_check
    $fatal(1, "TX_FIFO_DEPTH is %0d, it must be 8, 16 or 32", TX_FIFO_DEPTH);

    initial begin
      $fatal(1, "TX_FIFO_DEPTH is %0d, it must be 8, 16 or 32", TX_FIFO_DEPTH);
    end
  end

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_synced;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_synced;
  logic [POINTER_WIDTH-1:0] used;
  logic [8:0]               storage [TX_FIFO_DEPTH];

  // POINTERS
  rsw_gray_count_crossing #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_pointer (
    .clk_source        (clk_write),
    .rst_source_n      (rst_write_n),
    .source_clear      (write_clear),
    .source_increment  (write_enable),
    .source_count      (write_pointer),
    .clk_destination   (clk_read),
    .rst_destination_n (rst_read_n),
    .destination_count (write_pointer_synced)
  );

  rsw_gray_count_crossing #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_pointer (
    .clk_source        (clk_read),
    .rst_source_n      (rst_read_n),
    .source_clear      (read_clear),
    .source_increment  (read_enable),
    .source_count      (read_pointer),
    .clk_destination   (clk_write),
    .rst_destination_n (rst_write_n),
    .destination_count (read_pointer_synced)
  );

  // STORAGE
  // Each entry loads only under its own write enable and then holds still
  // until the read side has seen the new write pointer.
  for (genvar entry = 0; entry < TX_FIFO_DEPTH; entry++) begin : g_entry
    logic entry_write;

    assign entry_write = write_enable && (write_pointer[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(entry));

    if (rsw_grade::CLOCK_GATING) begin : g_gated
      logic entry_clock;

      // Each gate is also open while the reset is asserted. A two-state simulation can start in
      // reset with no falling edge on it, and a bank that is never clocked there keeps its start-up
      // values until its first load.
      rsw_clock_gate u_clock_gate (
        .clk         (clk_write),
        .enable      (entry_write || !rst_write_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock or negedge rst_write_n) begin
        if (!rst_write_n) begin
          storage[entry] <= 9'd0;
        end else begin
          storage[entry] <= write_data;
        end
      end
    end else begin : g_ungated
      always_ff @(posedge clk_write or negedge rst_write_n) begin
        if (!rst_write_n) begin
          storage[entry] <= 9'd0;
        end else if (entry_write) begin
          storage[entry] <= write_data;
        end
      end
    end
  end

  // WRITE SIDE SPACE
  assign used = write_pointer - read_pointer_synced;

  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      free <= 6'd0;
    end else if (write_hold) begin
      free <= 6'd0;
    end else begin
      free <= 6'(TX_FIFO_DEPTH) - 6'(used);
    end
  end

  // READ SIDE
  assign empty     = (read_pointer == write_pointer_synced);
  assign read_data = storage[read_pointer[ADDRESS_WIDTH-1:0]];

endmodule
