// Time-codes, slot permissions and transaction timers.
module rsw_scheduler (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            tc_in_tick,
  input  logic [7:0]      tc_in_time,
  output logic            tc_out_tick,
  output logic [7:0]      tc_out_time,
  output logic [7:0]      tc_send,
  output logic [7:0]      tc_value,
  output logic [8:0]      time_status,
  output logic            tc_error,
  input  logic [7:0]      link_run,

  input  logic            slot_enable,
  output logic [7:0][7:0] permitted,         // [input][output]
  output logic            pick_hold,

  input  logic [23:0]     timer_limit,
  input  logic [7:0]      input_connected,
  output logic [7:0]      expired,

  input  logic            slot_table_request,
  input  logic            slot_table_write,
  input  logic [5:0]      slot_table_address,
  input  logic [63:0]     slot_table_write_data,
  output logic            slot_table_done,
  output logic [63:0]     slot_table_read_data
);

  // TIME-CODE INPUT REGISTER

  logic       tick;
  logic [7:0] time_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick <= 1'b0;
      time_in <= '0;
    end else begin
      tick <= tc_in_tick;
      time_in <= tc_in_time;
    end
  end

  // TIME COUNTER

  logic [5:0] time_count;
  logic [5:0] time_next;
  logic       tc_valid;
  logic [7:0] time_last;
  logic       time_seen;

  assign time_next = time_count + 6'd1;
  assign tc_valid = tick && time_in[5:0] == time_next;

  if (rsw_grade::CLOCK_GATING) begin : g_gated_time
    logic time_clock;

    // Each gate is also open while the reset is asserted. A two-state simulation can start in
    // reset with no falling edge on it, and a bank that is never clocked there keeps its start-up
    // values until its first load.
    rsw_clock_gate u_time_gate (
      .clk         (clk),
      .enable      (tick | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (time_clock)
    );

    always_ff @(posedge time_clock or negedge rst_n) begin
      if (!rst_n) begin
        time_count <= '0;
        time_last <= '0;
        time_seen <= 1'b0;
      end else begin
        time_count <= time_in[5:0];
        time_last <= time_in;
        time_seen <= 1'b1;
      end
    end
  end else begin : g_ungated_time
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        time_count <= '0;
        time_last <= '0;
        time_seen <= 1'b0;
      end else if (tick) begin
        time_count <= time_in[5:0];
        time_last <= time_in;
        time_seen <= 1'b1;
      end
    end
  end

  assign time_status = {time_seen, time_last};

  // BROADCAST

  if (rsw_grade::CLOCK_GATING) begin : g_gated_broadcast
    logic time_out_clock;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tc_out_tick <= 1'b0;
        tc_send <= '0;
        tc_error <= 1'b0;
      end else begin
        tc_out_tick <= tc_valid;
        tc_send <= tc_valid ? link_run : 8'h00;
        tc_error <= tick & !tc_valid;
      end
    end

    rsw_clock_gate u_time_out_gate (
      .clk         (clk),
      .enable      (tc_valid | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (time_out_clock)
    );

    always_ff @(posedge time_out_clock or negedge rst_n) begin
      if (!rst_n) begin
        tc_out_time <= '0;
      end else begin
        tc_out_time <= time_in;
      end
    end
  end else begin : g_ungated_broadcast
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tc_out_tick <= 1'b0;
        tc_out_time <= '0;
        tc_send <= '0;
        tc_error <= 1'b0;
      end else begin
        tc_out_tick <= tc_valid;
        tc_send <= tc_valid ? link_run : 8'h00;
        tc_error <= tick & !tc_valid;
        if (tc_valid) begin
          tc_out_time <= time_in;
        end
      end
    end
  end

  assign tc_value = tc_out_time;

  // SLOT TABLE

  logic        slot_pin_enable;
  logic        slot_pin_write;
  logic [5:0]  slot_pin_address;
  logic [63:0] slot_read_data;
  logic [63:0] slot_data;                    // register at the macro pins
  logic [63:0] permission;
  logic        a_tc;
  logic        a_axi;
  logic        b_tc;
  logic        b_axi;
  logic        c_tc;
  logic        c_axi;
  logic        axi_busy;
  logic        axi_start;

  // The time-code read wins the cycle, so a word is never read half old.
  assign axi_start = !tick & slot_table_request & !axi_busy & !slot_table_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pin_enable <= 1'b0;
      slot_pin_write <= 1'b0;
      slot_pin_address <= '0;
      a_tc <= 1'b0;
      a_axi <= 1'b0;
      b_tc <= 1'b0;
      b_axi <= 1'b0;
      c_tc <= 1'b0;
      c_axi <= 1'b0;
      slot_data <= '0;
    end else begin
      slot_pin_enable <= tick | axi_start;
      slot_pin_write <= axi_start & slot_table_write;
      slot_pin_address <= tick ? time_in[5:0] : slot_table_address;
      a_tc <= tick;
      a_axi <= axi_start;
      b_tc <= a_tc;
      b_axi <= a_axi;
      c_tc <= b_tc;
      c_axi <= b_axi;
      slot_data <= slot_read_data;
    end
  end

  // Write data comes straight from the held request.
  rsw_sram_64x64 u_slots (
    .clk        (clk),
    .enable     (slot_pin_enable),
    .write      (slot_pin_write),
    .address    (slot_pin_address),
    .write_data (slot_table_write_data),
    .read_data  (slot_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_busy <= 1'b0;
    end else if (axi_start) begin
      axi_busy <= 1'b1;
    end else if (c_axi) begin
      axi_busy <= 1'b0;
    end
  end

  assign slot_table_done = c_axi;
  assign slot_table_read_data = slot_data;

  // PERMISSION MATRIX

  if (rsw_grade::CLOCK_GATING) begin : g_gated_permission
    logic permission_clock;

    rsw_clock_gate u_permission_gate (
      .clk         (clk),
      .enable      (c_tc | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (permission_clock)
    );

    always_ff @(posedge permission_clock or negedge rst_n) begin
      if (!rst_n) begin
        permission <= '0;
      end else begin
        permission <= slot_data;
      end
    end
  end else begin : g_ungated_permission
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        permission <= '0;
      end else if (c_tc) begin
        permission <= slot_data;
      end
    end
  end

  assign permitted = slot_enable ? permission : {64{1'b1}};
  assign pick_hold = slot_enable & (tick | a_tc | b_tc | c_tc);

  // TRANSACTION TIMERS

  // Each timer loads the limit while its input is idle and counts down
  // from the grant, so a new limit applies from the next grant.
  localparam int FRACTION_WIDTH = $clog2(rsw_grade::TIMER_UNIT_CYCLES);
  localparam logic [FRACTION_WIDTH-1:0] FRACTION_LAST = FRACTION_WIDTH'(rsw_grade::TIMER_UNIT_CYCLES - 1);
  localparam bit FRACTION_WRAPS = 2 ** FRACTION_WIDTH == rsw_grade::TIMER_UNIT_CYCLES;

  logic [7:0][FRACTION_WIDTH-1:0] fraction;
  logic [7:0][23:0]               remaining;   // units left
  logic [7:0]       timer_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= '0;
      remaining <= '0;
      timer_on <= '0;
      expired <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (!input_connected[i]) begin
          fraction[i] <= '0;
          remaining[i] <= timer_limit;
          timer_on[i] <= timer_limit != 24'd0;
          expired[i] <= 1'b0;
        end else begin
          if (FRACTION_WRAPS || fraction[i] != FRACTION_LAST) begin
            fraction[i] <= fraction[i] + FRACTION_WIDTH'(1);
          end else begin
            fraction[i] <= '0;
          end
          if (fraction[i] == FRACTION_LAST && remaining[i] != 24'd0) begin
            remaining[i] <= remaining[i] - 24'd1;
          end
          expired[i] <= timer_on[i] && remaining[i] == 24'd0;
        end
      end
    end
  end

endmodule
