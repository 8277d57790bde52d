// Wormhole crossbar from the input heads to the eight transmit FIFOs.
module rsw_crossbar (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [7:0]      pick_valid,
  input  logic [7:0][7:0] pick_output,       // one-hot
  input  logic [7:0]      pick_priority,
  input  logic            pick_hold,         // time-code word still loading

  input  logic [7:0]      head_valid,
  input  logic [7:0][8:0] head_char,
  output logic [7:0]      take,              // pop the head of the input
  output logic [7:0]      discard_rest,      // input drops the rest of its packet

  input  logic [7:0][7:0] permitted,         // [input][output]
  input  logic [7:0]      expired,

  output logic [7:0]      tx_write,
  output logic [7:0][8:0] tx_char,
  input  logic [7:0][5:0] tx_credit,
  input  logic [7:0][5:0] tx_fifo_free,
  input  logic [7:0]      tx_link_hold,

  output logic [7:0]      output_free,
  output logic [7:0]      input_connected
);

  localparam logic [8:0] CHAR_EEP = 9'h101;

  logic [7:0][7:0] owner_all;                // [output] one-hot input
  logic [7:0]      active_all;
  logic [7:0][7:0] take_column;              // [output][input]
  logic [7:0][7:0] cut_column;

  // OUTPUT COLUMNS

  for (genvar j = 0; j < 8; j++) begin : g_output

    logic [7:0] request;
    logic [7:0] high;
    logic [7:0] grant;
    logic [7:0] owner;
    logic       active;                      // connection open
    logic       sent;                        // part of the packet written
    logic       eep_owed;
    logic       took;                        // a character left last cycle
    logic       write;
    logic [8:0] char_out;
    logic       written_1;
    logic       written_2;
    logic       selected_valid;
    logic [8:0] selected_char;
    logic       permit_now;
    logic       expired_now;
    logic [5:0] in_flight;
    logic       ready;
    logic       finish;
    logic       cut;
    logic       forward;
    logic       hold;

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        request[i] = pick_valid[i] & pick_output[i][j];
        high[i] = pick_valid[i] & pick_output[i][j] & pick_priority[i];
      end
    end

    // A pick made in the cycle of a time-code still saw the old word, so no
    // grant is made until the new word is in.
    rsw_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .high    (high),
      .enable  (output_free[j] & !pick_hold),
      .grant   (grant)
    );

    // Head of the connected input
    always_comb begin
      selected_valid = 1'b0;
      selected_char = '0;
      permit_now = 1'b0;
      expired_now = 1'b0;
      for (int i = 0; i < 8; i++) begin
        selected_valid = selected_valid | (owner[i] & head_valid[i]);
        selected_char = selected_char | (owner[i] ? head_char[i] : 9'h000);
        permit_now = permit_now | (owner[i] & permitted[i][j]);
        expired_now = expired_now | (owner[i] & expired[i]);
      end
    end

    // Credit and FIFO space lag the writes by up to two cycles, so the
    // writes of the last three cycles are held back from both counts.
    assign in_flight = {5'd0, write} + {5'd0, written_1} + {5'd0, written_2};
    assign ready = !took && tx_credit[j] > in_flight && tx_fifo_free[j] > in_flight;

    assign hold = tx_link_hold[j];
    assign finish = active & selected_valid & selected_char[8] & ready;
    assign cut = active & !finish & (expired_now | !permit_now);
    assign forward = active & !cut & selected_valid & !selected_char[8] & ready;

    if (rsw_grade::CLOCK_GATING) begin : g_gated
      logic owner_load;
      logic owner_clock;
      logic char_load;
      logic char_clock;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          active <= 1'b0;
          sent <= 1'b0;
          eep_owed <= 1'b0;
          took <= 1'b0;
          write <= 1'b0;
          written_1 <= 1'b0;
          written_2 <= 1'b0;
        end else begin
          took <= 1'b0;
          write <= 1'b0;
          written_1 <= write;
          written_2 <= written_1;
          if (hold) begin
            active <= 1'b0;
            eep_owed <= 1'b0;
          end else if (eep_owed) begin
            if (ready) begin
              write <= 1'b1;
              took <= 1'b1;
              eep_owed <= 1'b0;
            end
          end else if (active) begin
            if (finish) begin
              write <= sent;
              took <= 1'b1;
              active <= 1'b0;
            end else if (cut) begin
              eep_owed <= sent;
              active <= 1'b0;
            end else if (forward) begin
              write <= 1'b1;
              took <= 1'b1;
              sent <= 1'b1;
            end
          end else if (|grant) begin
            active <= 1'b1;
            sent <= 1'b0;
          end
        end
      end

      // Owner, on a grant to a free output
      assign owner_load = !hold && !eep_owed && !active && |grant;

      // Each gate is also open while the reset is asserted. A two-state simulation can start in
      // reset with no falling edge on it, and a bank that is never clocked there keeps its start-up
      // values until its first load.
      rsw_clock_gate u_owner_gate (
        .clk         (clk),
        .enable      (owner_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (owner_clock)
      );

      always_ff @(posedge owner_clock or negedge rst_n) begin
        if (!rst_n) begin
          owner <= '0;
        end else begin
          owner <= grant;
        end
      end

      // Character out, on an owed EEP or a character taken
      assign char_load = !hold && (eep_owed ? ready : active && (finish || forward));

      rsw_clock_gate u_char_gate (
        .clk         (clk),
        .enable      (char_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (char_clock)
      );

      always_ff @(posedge char_clock or negedge rst_n) begin
        if (!rst_n) begin
          char_out <= '0;
        end else if (eep_owed) begin
          char_out <= CHAR_EEP;
        end else begin
          char_out <= selected_char;
        end
      end
    end else begin : g_ungated
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          owner <= '0;
          active <= 1'b0;
          sent <= 1'b0;
          eep_owed <= 1'b0;
          took <= 1'b0;
          write <= 1'b0;
          char_out <= '0;
          written_1 <= 1'b0;
          written_2 <= 1'b0;
        end else begin
          took <= 1'b0;
          write <= 1'b0;
          written_1 <= write;
          written_2 <= written_1;
          if (hold) begin
            active <= 1'b0;
            eep_owed <= 1'b0;
          end else if (eep_owed) begin
            if (ready) begin
              write <= 1'b1;
              char_out <= CHAR_EEP;
              took <= 1'b1;
              eep_owed <= 1'b0;
            end
          end else if (active) begin
            if (finish) begin
              write <= sent;
              char_out <= selected_char;
              took <= 1'b1;
              active <= 1'b0;
            end else if (cut) begin
              eep_owed <= sent;
              active <= 1'b0;
            end else if (forward) begin
              write <= 1'b1;
              char_out <= selected_char;
              took <= 1'b1;
              sent <= 1'b1;
            end
          end else if (|grant) begin
            owner <= grant;
            active <= 1'b1;
            sent <= 1'b0;
          end
        end
      end
    end

    assign take_column[j] = !hold && (finish || forward) ? owner : 8'h00;
    assign cut_column[j] = active && (hold || cut) ? owner : 8'h00;

    assign owner_all[j] = owner;
    assign active_all[j] = active;
    assign output_free[j] = !active & !eep_owed & !hold;
    assign tx_write[j] = write;
    assign tx_char[j] = char_out;
  end

  // INPUT SIDE

  logic [7:0] take_next;
  logic [7:0] cut_next;

  always_comb begin
    take_next = '0;
    cut_next = '0;
    input_connected = '0;
    for (int j = 0; j < 8; j++) begin
      take_next = take_next | take_column[j];
      cut_next = cut_next | cut_column[j];
      input_connected = input_connected | (active_all[j] ? owner_all[j] : 8'h00);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take <= '0;
      discard_rest <= '0;
    end else begin
      take <= take_next;
      discard_rest <= cut_next;
    end
  end

endmodule
