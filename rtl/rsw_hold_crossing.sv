// Slow-changing value passed to another clock by a repeating two-phase handshake.
module rsw_hold_crossing #(
  parameter int               WIDTH       = 6,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk_source,
  input  logic             rst_source_n,
  input  logic [WIDTH-1:0] source_value,
  input  logic             clk_destination,
  input  logic             rst_destination_n,
  output logic [WIDTH-1:0] destination_value
);

  logic [WIDTH-1:0] held_value;
  logic             source_toggle;
  logic             acknowledge_synced;
  logic             toggle_synced;
  logic             destination_toggle;

  // SOURCE
  // The value is sent again as soon as the previous copy was taken. The held
  // register never moves while the destination may sample it, and a reset of
  // either side alone is repaired by the next round.
  always_ff @(posedge clk_source or negedge rst_source_n) begin
    if (!rst_source_n) begin
      held_value    <= RESET_VALUE;
      source_toggle <= 1'b0;
    end else if (source_toggle == acknowledge_synced) begin
      held_value    <= source_value;
      source_toggle <= ~source_toggle;
    end
  end

  rsw_sync u_acknowledge_sync (
    .clk      (clk_source),
    .rst_n    (rst_source_n),
    .data_in  (destination_toggle),
    .data_out (acknowledge_synced)
  );

  // DESTINATION
  rsw_sync u_toggle_sync (
    .clk      (clk_destination),
    .rst_n    (rst_destination_n),
    .data_in  (source_toggle),
    .data_out (toggle_synced)
  );

  always_ff @(posedge clk_destination or negedge rst_destination_n) begin
    if (!rst_destination_n) begin
      destination_value  <= RESET_VALUE;
      destination_toggle <= 1'b0;
    end else if (toggle_synced != destination_toggle) begin
      destination_value  <= held_value;
      destination_toggle <= toggle_synced;
    end
  end

endmodule
