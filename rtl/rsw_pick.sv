// Lowest-numbered set bit of a request vector, as a one-hot vector.
module rsw_pick (
  input  logic [7:0] request,
  output logic [7:0] pick
);

  logic [7:0] below;  // some lower bit is set

  assign below[0] = 1'b0;

  for (genvar k = 1; k < 8; k++) begin : g_below
    assign below[k] = |request[k-1:0];
  end

  assign pick = request & ~below;

endmodule
