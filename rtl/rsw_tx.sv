// Transmitter of one port, from the transmit FIFO write port to the D/S pair.
module rsw_tx #(
  parameter int TX_FIFO_DEPTH = 16
) (
  input  logic       clk_sys,
  input  logic       rst_sys_n,
  input  logic       scan_en,
  input  logic [2:0] link_state,
  input  logic       fct_received,
  input  logic       fct_request,
  input  logic       char_write,
  input  logic [8:0] char_data,
  output logic [5:0] credit,
  output logic [5:0] fifo_free,
  output logic       link_hold,
  output logic       credit_error,
  output logic       fct_drop,
  input  logic       tc_send,
  input  logic [7:0] tc_value,
  input  logic [5:0] rate_divider,
  input  logic       disable_request,
  output logic       link_disable,
  input  logic       clk_tx,
  input  logic       rst_tx_n,
  output logic       ds_d,
  output logic       ds_s
);

  localparam logic [2:0] STATE_STARTED    = 3'd3;
  localparam logic [2:0] STATE_CONNECTING = 3'd4;
  localparam logic [2:0] STATE_RUN        = 3'd5;
  localparam logic [5:0] CREDIT_MAX       = 6'd56;
  localparam logic [5:0] INITIAL_DIVIDER  = rsw_grade::START_DIVIDER;
  localparam logic [5:0] DIVIDER_MAX      = rsw_grade::DIVIDER_MAX;

  // System clock side
  logic       fct_received_reg;
  logic       started_sys;
  logic       connecting_sys;
  logic       run_sys;
  logic [2:0] levels_sys;           // {run, connecting or run, started or above}
  logic       tx_reset_seen;
  logic       link_condition;
  logic       link_source_hold;
  logic       link_source_clear;
  logic       time_code_condition;
  logic       time_code_source_clear;
  logic       credit_clear;
  logic [6:0] credit_with_fct;
  logic       credit_overflow;
  logic [5:0] credit_after_fct;
  logic       time_code_toggle;
  logic [7:0] time_code_held;
  logic [5:0] divider_sys;

  // Transmit clock side
  logic       tx_reset_flag;
  logic [2:0] levels_tx;
  logic       started_tx;
  logic       connecting_tx;
  logic       run_tx;
  logic       link_destination_hold;
  logic       time_code_destination_hold;
  logic [5:0] divider_tx;
  logic [5:0] bit_period;
  logic [5:0] rate_count;
  logic       bit_enable;
  logic       fifo_empty;
  logic       fifo_read;
  logic [8:0] fifo_read_data;
  logic       character_valid;
  logic       character_taken;
  logic [3:0] fct_count_tx;
  logic [3:0] fct_sent;
  logic       fct_pending;
  logic       fct_taken;
  logic       time_code_toggle_synced;
  logic       time_code_seen;
  logic       time_code_pending;
  logic       time_code_taken;

  // SYSTEM CLOCK SIDE

  assign started_sys    = (link_state == STATE_STARTED) || connecting_sys;
  assign connecting_sys = (link_state == STATE_CONNECTING) || run_sys;
  assign run_sys        = (link_state == STATE_RUN);

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      fct_received_reg <= 1'b0;
      levels_sys       <= 3'b000;
    end else begin
      fct_received_reg <= fct_received;
      levels_sys       <= {run_sys, connecting_sys, started_sys};
    end
  end

  // Transmit reset as seen here
  rsw_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_tx_reset_flag_sync (
    .clk      (clk_sys),
    .rst_n    (rst_sys_n),
    .data_in  (tx_reset_flag),
    .data_out (tx_reset_seen)
  );

  // Crossing holds
  assign link_condition      = !connecting_sys || tx_reset_seen;
  assign time_code_condition = !run_sys || tx_reset_seen;

  rsw_crossing_reset u_link_reset (
    .clk_source        (clk_sys),
    .rst_source_n      (rst_sys_n),
    .hold_condition    (link_condition),
    .source_hold       (link_source_hold),
    .source_clear      (link_source_clear),
    .clk_destination   (clk_tx),
    .rst_destination_n (rst_tx_n),
    .destination_hold  (link_destination_hold)
  );

  rsw_crossing_reset u_time_code_reset (
    .clk_source        (clk_sys),
    .rst_source_n      (rst_sys_n),
    .hold_condition    (time_code_condition),
    .source_hold       (),
    .source_clear      (time_code_source_clear),
    .clk_destination   (clk_tx),
    .rst_destination_n (rst_tx_n),
    .destination_hold  (time_code_destination_hold)
  );

  // Credit
  // An FCT that would take the credit above 56 leaves it at 56 and is reported.
  assign credit_clear     = link_condition;
  assign credit_with_fct  = {1'b0, credit} + (fct_received_reg ? 7'd8 : 7'd0);
  assign credit_overflow  = credit_with_fct > {1'b0, CREDIT_MAX};
  assign credit_after_fct = credit_overflow ? CREDIT_MAX : credit_with_fct[5:0];

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      credit       <= 6'd0;
      credit_error <= 1'b0;
      fct_drop     <= 1'b0;
    end else begin
      if (credit_clear) begin
        credit <= 6'd0;
      end else if (char_write && credit_after_fct != 6'd0) begin
        credit <= credit_after_fct - 6'd1;
      end else begin
        credit <= credit_after_fct;
      end
      credit_error <= fct_received_reg && !credit_clear && credit_overflow;
      fct_drop     <= fct_received_reg && credit_clear;
    end
  end

  // Link control
  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      link_hold    <= 1'b1;
      link_disable <= 1'b1;
    end else begin
      link_hold    <= link_source_hold;
      link_disable <= disable_request || tx_reset_seen;
    end
  end

  // FCT requests
  rsw_gray_count_crossing #(
    .WIDTH (4)
  ) u_fct_count (
    .clk_source        (clk_sys),
    .rst_source_n      (rst_sys_n),
    .source_clear      (link_source_clear),
    .source_increment  (fct_request),
    .source_count      (),
    .clk_destination   (clk_tx),
    .rst_destination_n (rst_tx_n),
    .destination_count (fct_count_tx)
  );

  // Time-code toggle and held value
  if (rsw_grade::CLOCK_GATING) begin : g_gated_time_code
    logic time_code_clock;

    always_ff @(posedge clk_sys or negedge rst_sys_n) begin
      if (!rst_sys_n) begin
        time_code_toggle <= 1'b0;
      end else if (time_code_source_clear) begin
        time_code_toggle <= tc_send;
      end else if (tc_send) begin
        time_code_toggle <= ~time_code_toggle;
      end
    end

    // Each gate is also open while the reset is asserted. A two-state simulation can start in
    // reset with no falling edge on it, and a bank that is never clocked there keeps its start-up
    // values until its first load.
    rsw_clock_gate u_held_gate (
      .clk         (clk_sys),
      .enable      (tc_send || !rst_sys_n),
      .test_enable (scan_en),
      .gated_clk   (time_code_clock)
    );

    always_ff @(posedge time_code_clock or negedge rst_sys_n) begin
      if (!rst_sys_n) begin
        time_code_held <= 8'd0;
      end else begin
        time_code_held <= tc_value;
      end
    end
  end else begin : g_ungated_time_code
    always_ff @(posedge clk_sys or negedge rst_sys_n) begin
      if (!rst_sys_n) begin
        time_code_toggle <= 1'b0;
        time_code_held   <= 8'd0;
      end else begin
        if (time_code_source_clear) begin
          time_code_toggle <= tc_send;
        end else if (tc_send) begin
          time_code_toggle <= ~time_code_toggle;
        end
        if (tc_send) begin
          time_code_held <= tc_value;
        end
      end
    end
  end

  // Bit rate in Run
  always_comb begin
    if (rate_divider == 6'd0) begin
      divider_sys = 6'd1;
    end else if (rate_divider > DIVIDER_MAX) begin
      divider_sys = DIVIDER_MAX;
    end else begin
      divider_sys = rate_divider;
    end
  end

  rsw_hold_crossing #(
    .WIDTH       (6),
    .RESET_VALUE (6'd1)
  ) u_divider_crossing (
    .clk_source        (clk_sys),
    .rst_source_n      (rst_sys_n),
    .source_value      (divider_sys),
    .clk_destination   (clk_tx),
    .rst_destination_n (rst_tx_n),
    .destination_value (divider_tx)
  );

  // FIFO

  rsw_tx_fifo #(
    .TX_FIFO_DEPTH (TX_FIFO_DEPTH)
  ) u_fifo (
    .clk_write    (clk_sys),
    .rst_write_n  (rst_sys_n),
    .scan_en      (scan_en),
    .write_hold   (link_source_hold),
    .write_clear  (link_source_clear),
    .write_enable (char_write),
    .write_data   (char_data),
    .free         (fifo_free),
    .clk_read     (clk_tx),
    .rst_read_n   (rst_tx_n),
    .read_clear   (link_destination_hold),
    .read_enable  (fifo_read),
    .empty        (fifo_empty),
    .read_data    (fifo_read_data)
  );

  // TRANSMIT CLOCK SIDE

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      tx_reset_flag <= 1'b1;
    end else begin
      tx_reset_flag <= 1'b0;
    end
  end

  rsw_sync #(
    .WIDTH (3)
  ) u_level_sync (
    .clk      (clk_tx),
    .rst_n    (rst_tx_n),
    .data_in  (levels_sys),
    .data_out (levels_tx)
  );

  // The levels are read as a thermometer, so a change caught half way never
  // allows more than the lower state does.
  assign started_tx    = levels_tx[0];
  assign connecting_tx = levels_tx[1] && levels_tx[0];
  assign run_tx        = levels_tx[2] && levels_tx[1] && levels_tx[0];

  // Next N-char
  // The encoder loads the FIFO head straight from the storage at the character
  // boundary. The entry holds still until the read pointer moves past it.
  assign character_valid = !link_destination_hold && !fifo_empty;
  assign fifo_read       = character_taken;

  // FCTs owed
  assign fct_pending = !link_destination_hold && (fct_count_tx != fct_sent);

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      fct_sent <= 4'd0;
    end else if (link_destination_hold) begin
      fct_sent <= 4'd0;
    end else if (fct_taken) begin
      fct_sent <= fct_sent + 4'd1;
    end
  end

  // Time-code
  rsw_sync u_time_code_sync (
    .clk      (clk_tx),
    .rst_n    (rst_tx_n),
    .data_in  (time_code_toggle),
    .data_out (time_code_toggle_synced)
  );

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      time_code_seen    <= 1'b0;
      time_code_pending <= 1'b0;
    end else if (time_code_destination_hold) begin
      time_code_seen    <= 1'b0;
      time_code_pending <= 1'b0;
    end else if (time_code_toggle_synced != time_code_seen) begin
      time_code_seen    <= time_code_toggle_synced;
      time_code_pending <= 1'b1;
    end else if (time_code_taken) begin
      time_code_pending <= 1'b0;
    end
  end

  // Bit rate
  assign bit_period = run_tx ? divider_tx : INITIAL_DIVIDER;
  assign bit_enable = started_tx && (rate_count == 6'd0);

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      rate_count <= 6'd0;
    end else if (!started_tx) begin
      rate_count <= 6'd0;
    end else if (rate_count == 6'd0) begin
      rate_count <= bit_period - 6'd1;
    end else begin
      rate_count <= rate_count - 6'd1;
    end
  end

  // Encoder
  // The time-code value is read from time_code_held without a copy here. A
  // pending time-code is loaded at the next character boundary, at most about
  // 710 clk_tx cycles after its toggle (14 bits at divider 50), and time-codes
  // come at least 1,300 clk_sys cycles apart, so the value never changes under
  // that load.
  rsw_ds_encoder u_encoder (
    .clk               (clk_tx),
    .rst_n             (rst_tx_n),
    .enable            (started_tx),
    .allow_fct         (connecting_tx),
    .allow_all         (run_tx),
    .bit_enable        (bit_enable),
    .time_code_pending (time_code_pending),
    .time_code_value   (time_code_held),
    .time_code_taken   (time_code_taken),
    .fct_pending       (fct_pending),
    .fct_taken         (fct_taken),
    .character_valid   (character_valid),
    .character_data    (fifo_read_data),
    .character_taken   (character_taken),
    .ds_d              (ds_d),
    .ds_s              (ds_s)
  );

endmodule
