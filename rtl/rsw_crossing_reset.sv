// Holds and clears both sides of a clock crossing in a fixed order.
module rsw_crossing_reset (
  input  logic clk_source,
  input  logic rst_source_n,
  input  logic hold_condition,
  output logic source_hold,         // no new traffic into the crossing
  output logic source_clear,        // one cycle, clears the source-side state
  input  logic clk_destination,
  input  logic rst_destination_n,
  output logic destination_hold
);

  typedef enum logic [2:0] {
    RUNNING,
    ASKING,
    CLEARING,
    CLEARED,
    RELEASING
  } state_t;

  state_t state;
  state_t state_next;
  logic   request;
  logic   acknowledge;
  logic   acknowledge_synced;
  logic   request_synced;

  // SOURCE SEQUENCE
  // The source clears its state only after the destination reports that it is
  // held, and the destination is released only after that clear. Neither side
  // can then see the other's counters jump.
  always_comb begin
    state_next = state;
    case (state)
      RUNNING: begin
        if (hold_condition) begin
          state_next = ASKING;
        end
      end
      ASKING: begin
        if (acknowledge_synced) begin
          state_next = CLEARING;
        end
      end
      CLEARING: begin
        state_next = CLEARED;
      end
      CLEARED: begin
        if (!hold_condition) begin
          state_next = RELEASING;
        end
      end
      RELEASING: begin
        if (!acknowledge_synced) begin
          state_next = hold_condition ? ASKING : RUNNING;
        end
      end
      default: begin
        state_next = ASKING;
      end
    endcase
  end

  // The request is a flop of its own because it feeds a synchronizer.
  always_ff @(posedge clk_source or negedge rst_source_n) begin
    if (!rst_source_n) begin
      state   <= ASKING;
      request <= 1'b1;
    end else begin
      state   <= state_next;
      request <= (state_next == ASKING) || (state_next == CLEARING) || (state_next == CLEARED);
    end
  end

  assign source_clear = (state == CLEARING);
  assign source_hold  = (state != RUNNING) || hold_condition;

  rsw_sync u_acknowledge_sync (
    .clk      (clk_source),
    .rst_n    (rst_source_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // DESTINATION
  rsw_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk_destination),
    .rst_n    (rst_destination_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  always_ff @(posedge clk_destination or negedge rst_destination_n) begin
    if (!rst_destination_n) begin
      acknowledge <= 1'b1;
    end else begin
      acknowledge <= request_synced;
    end
  end

  assign destination_hold = request_synced;

endmodule
