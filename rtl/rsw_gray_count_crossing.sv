// Counter whose value crosses to another clock in Gray code.
module rsw_gray_count_crossing #(
  parameter int WIDTH = 4
) (
  input  logic             clk_source,
  input  logic             rst_source_n,
  input  logic             source_clear,
  input  logic             source_increment,
  output logic [WIDTH-1:0] source_count,
  input  logic             clk_destination,
  input  logic             rst_destination_n,
  output logic [WIDTH-1:0] destination_count
);

  logic [WIDTH-1:0] count_next;
  logic [WIDTH-1:0] source_gray;
  logic [WIDTH-1:0] destination_gray;

  // SOURCE COUNTER
  // An increment in the clearing cycle is kept, so the count restarts at one.
  always_comb begin
    if (source_clear) begin
      count_next = WIDTH'(source_increment);
    end else begin
      count_next = source_count + WIDTH'(source_increment);
    end
  end

  always_ff @(posedge clk_source or negedge rst_source_n) begin
    if (!rst_source_n) begin
      source_count <= '0;
      source_gray  <= '0;
    end else begin
      source_count <= count_next;
      source_gray  <= count_next ^ (count_next >> 1);
    end
  end

  // DESTINATION
  rsw_sync #(
    .WIDTH (WIDTH)
  ) u_gray_sync (
    .clk      (clk_destination),
    .rst_n    (rst_destination_n),
    .data_in  (source_gray),
    .data_out (destination_gray)
  );

  always_comb begin
    destination_count[WIDTH-1] = destination_gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      destination_count[i] = destination_count[i+1] ^ destination_gray[i];
    end
  end

endmodule
