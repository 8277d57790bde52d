// Priority, then round-robin, choice among eight requests.
module rsw_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] request,
  input  logic [7:0] high,     // high-priority requests, a subset of request
  input  logic       enable,
  output logic [7:0] grant
);

  logic [6:0] last;            // one-hot, last granted, zero after input 8
  logic [7:0] after_last;
  logic [7:0] high_upper;
  logic [7:0] any_upper;
  logic [7:0] high_upper_pick;
  logic [7:0] high_pick;
  logic [7:0] any_upper_pick;
  logic [7:0] any_pick;

  // ROUND ROBIN MASK
  assign after_last[0] = 1'b0;

  for (genvar k = 1; k < 8; k++) begin : g_after
    assign after_last[k] = |last[k-1:0];
  end

  assign high_upper = high & after_last;
  assign any_upper = request & after_last;

  // Four picks side by side keep the choice shallow.
  rsw_pick u_high_upper (
    .request (high_upper),
    .pick    (high_upper_pick)
  );

  rsw_pick u_high (
    .request (high),
    .pick    (high_pick)
  );

  rsw_pick u_any_upper (
    .request (any_upper),
    .pick    (any_upper_pick)
  );

  rsw_pick u_any (
    .request (request),
    .pick    (any_pick)
  );

  always_comb begin
    if (!enable) begin
      grant = 8'h00;
    end else if (|high_upper) begin
      grant = high_upper_pick;
    end else if (|high) begin
      grant = high_pick;
    end else if (|any_upper) begin
      grant = any_upper_pick;
    end else begin
      grant = any_pick;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= '0;
    end else if (|grant) begin
      last <= grant[6:0];
    end
  end

endmodule
