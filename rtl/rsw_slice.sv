// Input port with its receive buffer and head of line.
module rsw_slice (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       phase,           // write-slot phase, tied per port

  input  logic [8:0] rx_char,
  input  logic       rx_valid,
  input  logic [2:0] rx_state,
  output logic [2:0] link_state,
  output logic       fct_request,
  output logic [5:0] granted_credit,

  output logic       arrival_valid,   // header just accepted
  output logic [8:0] arrival_char,
  output logic [9:0] arrival_address,

  output logic       head_valid,
  output logic [8:0] head_char,
  output logic [9:0] head_address,
  output logic       head_header,     // header waiting for its route
  output logic       head_cargo,      // first character behind a stripped header
  output logic       head_forward,    // routed, waiting for or holding an output
  output logic       head_pop,
  input  logic       command_forward,
  input  logic       command_strip,
  input  logic       command_discard,
  input  logic       take,
  input  logic       discard_rest,

  output logic       discard_event,
  output logic       ecc_corrected_event,
  output logic       ecc_uncorrectable_event,
  output logic       drop_event
);

  localparam logic [2:0] LINK_CONNECTING = 3'd4;
  localparam logic [2:0] LINK_RUN = 3'd5;
  localparam logic [8:0] CHAR_EEP = 9'h101;

  localparam logic [1:0] HEAD_HEADER = 2'd0;
  localparam logic [1:0] HEAD_CARGO = 2'd1;
  localparam logic [1:0] HEAD_FORWARD = 2'd2;
  localparam logic [1:0] HEAD_DISCARD = 2'd3;

  // INPUT REGISTER

  logic [8:0] input_char;
  logic       input_valid;
  logic [2:0] input_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_char <= '0;
      input_valid <= 1'b0;
      input_state <= '0;
    end else begin
      input_char <= rx_char;
      input_valid <= rx_valid;
      input_state <= rx_state;
    end
  end

  assign link_state = input_state;

  // ACCEPT OR CLOSE

  logic        link_run;
  logic        link_up;
  logic        room;
  logic        accept;
  logic        close_due;       // open packet needs its EEP before anything else
  logic        close_owed;      // link left Run while the buffer was full
  logic        close_packet;
  logic        push;
  logic [8:0]  push_char;
  logic        packet_open;     // written part of a packet has no end marker yet
  logic        after_end;       // next character written is a header
  logic [9:0]  push_address;
  logic [10:0] stored;          // words held from input queue to head
  logic        pop;
  logic [2:0]  queue_count;
  logic        write_turn;

  assign link_run = input_state == LINK_RUN;
  assign link_up = link_run || input_state == LINK_CONNECTING;

  // The guard only matters for a burst beyond the link rate or a far end
  // that sends beyond its credit. A full queue still takes a character in
  // the write slot, which frees the oldest entry in the same cycle.
  assign room = (queue_count != 3'd4 || write_turn) && !stored[10];

  // The EEP that closes a packet cut by a link drop may wait for room. The
  // link can be back in Run by then, so characters are refused until it is in.
  assign close_due = close_owed | (!link_run & packet_open);
  assign accept = input_valid & link_run & !close_due & room;
  assign close_packet = close_due & room;
  assign push = accept | close_packet;
  assign push_char = close_due ? CHAR_EEP : input_char;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_owed <= 1'b0;
    end else begin
      close_owed <= close_due & !room;
    end
  end

  // The lookup request crosses to the route unit from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      arrival_char <= '0;
      arrival_address <= '0;
    end else begin
      arrival_valid <= accept & after_end;
      arrival_char <= input_char;
      arrival_address <= push_address;
    end
  end

  if (rsw_grade::CLOCK_GATING) begin : g_gated_push
    logic push_clock;

    // Each gate is also open while the reset is asserted. A two-state simulation can start in
    // reset with no falling edge on it, and a bank that is never clocked there keeps its start-up
    // values until its first load.
    rsw_clock_gate u_push_gate (
      .clk         (clk),
      .enable      (push | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (push_clock)
    );

    always_ff @(posedge push_clock or negedge rst_n) begin
      if (!rst_n) begin
        packet_open <= 1'b0;
        after_end <= 1'b1;
        push_address <= '0;
      end else begin
        packet_open <= !push_char[8];
        after_end <= push_char[8];
        push_address <= push_address + 10'd1;
      end
    end
  end else begin : g_ungated_push
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        packet_open <= 1'b0;
        after_end <= 1'b1;
        push_address <= '0;
      end else if (push) begin
        packet_open <= !push_char[8];
        after_end <= push_char[8];
        push_address <= push_address + 10'd1;
      end
    end
  end

  if (rsw_grade::CLOCK_GATING) begin : g_gated_stored
    logic stored_clock;

    rsw_clock_gate u_stored_gate (
      .clk         (clk),
      .enable      ((push ^ pop) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stored_clock)
    );

    always_ff @(posedge stored_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else if (push) begin
        stored <= stored + 11'd1;
      end else begin
        stored <= stored - 11'd1;
      end
    end
  end else begin : g_ungated_stored
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else if (push & !pop) begin
        stored <= stored + 11'd1;
      end else if (!push & pop) begin
        stored <= stored - 11'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= input_valid & (!link_run | close_owed);
    end
  end

  // FCT REQUESTS

  logic [5:0] granted;
  logic       fct_due;
  logic       credit_used;

  assign fct_due = link_up && granted <= 6'd48 && stored + {5'd0, granted} <= 11'd1016;
  assign credit_used = input_valid && granted != 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= '0;
      fct_request <= 1'b0;
    end else if (!link_up) begin
      granted <= '0;
      fct_request <= 1'b0;
    end else begin
      granted <= granted + (fct_due ? 6'd8 : 6'd0) - {5'd0, credit_used};
      fct_request <= fct_due;
    end
  end

  assign granted_credit = granted;

  // INPUT QUEUE

  logic            turn;
  logic [3:0][8:0] queue_char;
  logic [1:0]      queue_first;
  logic [1:0]      queue_free;
  logic            queue_empty;
  logic            bypass;
  logic            queue_push;
  logic            queue_pop;

  // Ports alternate phases, so half of the buffers write on each edge.
  assign write_turn = turn ^ phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else begin
      turn <= !turn;
    end
  end

  assign queue_empty = queue_count == 3'd0;
  assign bypass = write_turn & queue_empty;
  assign queue_push = push & !bypass;
  assign queue_pop = write_turn & !queue_empty;
  assign queue_free = queue_first + queue_count[1:0];

  if (rsw_grade::CLOCK_GATING) begin : g_gated_queue
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_first <= '0;
        queue_count <= '0;
      end else begin
        if (queue_pop) begin
          queue_first <= queue_first + 2'd1;
        end
        if (queue_push & !queue_pop) begin
          queue_count <= queue_count + 3'd1;
        end else if (!queue_push & queue_pop) begin
          queue_count <= queue_count - 3'd1;
        end
      end
    end

    // One gate for each queue entry
    for (genvar k = 0; k < 4; k++) begin : g_queue_entry
      logic entry_load;
      logic entry_clock;

      assign entry_load = queue_push && queue_free == 2'(k);

      rsw_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_load | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
          queue_char[k] <= '0;
        end else begin
          queue_char[k] <= push_char;
        end
      end
    end
  end else begin : g_ungated_queue
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_char <= '0;
        queue_first <= '0;
        queue_count <= '0;
      end else begin
        if (queue_push) begin
          queue_char[queue_free] <= push_char;
        end
        if (queue_pop) begin
          queue_first <= queue_first + 2'd1;
        end
        if (queue_push & !queue_pop) begin
          queue_count <= queue_count + 3'd1;
        end else if (!queue_push & queue_pop) begin
          queue_count <= queue_count - 3'd1;
        end
      end
    end
  end

  // BUFFER WRITE AND READ

  logic        write_now;
  logic [8:0]  write_char;
  logic [15:0] write_word;
  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic        read_now;
  logic        read_issued;
  logic        data_valid;
  logic [13:0] buffer_data;
  logic [1:0]  spare_unused;    // written as zero, never checked
  logic [13:0] read_data;
  logic [2:0]  entry_valid;
  logic [1:0]  entry_count;
  logic [2:0]  outstanding;

  assign write_now = write_turn & (!queue_empty | push);
  assign write_char = queue_empty ? push_char : queue_char[queue_first];

  rsw_secded_encode u_encode (
    .data (write_char),
    .word (write_word)
  );

  assign entry_count = entry_valid[2] ? 2'd3 : entry_valid[1] ? 2'd2 : {1'b0, entry_valid[0]};
  assign outstanding = {1'b0, entry_count} + {2'd0, read_issued} + {2'd0, data_valid};
  assign read_now = !write_turn && read_pointer != write_pointer && outstanding < 3'd3;

  rsw_sram_1024x16 u_buffer (
    .clk        (clk),
    .enable     (write_now | read_now),
    .write      (write_turn),
    .address    (write_turn ? write_pointer : read_pointer),
    .write_data (write_word),
    .read_data  ({spare_unused, buffer_data})
  );

  if (rsw_grade::CLOCK_GATING) begin : g_gated_pointers
    logic write_clock;
    logic read_clock;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_issued <= 1'b0;
      end else begin
        read_issued <= read_now;
      end
    end

    rsw_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_now | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 10'd1;
      end
    end

    rsw_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_now | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer <= '0;
      end else begin
        read_pointer <= read_pointer + 10'd1;
      end
    end
  end else begin : g_ungated_pointers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        read_issued <= 1'b0;
      end else begin
        if (write_now) begin
          write_pointer <= write_pointer + 10'd1;
        end
        if (read_now) begin
          read_pointer <= read_pointer + 10'd1;
        end
        read_issued <= read_now;
      end
    end
  end

  // The macro output is late, so it goes straight into this register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
      data_valid <= 1'b0;
    end else begin
      read_data <= buffer_data;
      data_valid <= read_issued;
    end
  end

  // DECODE

  logic [8:0] decoded_char;
  logic       corrected;
  logic       uncorrectable;
  logic [8:0] entry_char_in;

  rsw_secded_decode u_decode (
    .word          (read_data),
    .data          (decoded_char),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // An uncorrectable word stands in the head as an EEP.
  assign entry_char_in = uncorrectable ? CHAR_EEP : decoded_char;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_corrected_event <= 1'b0;
      ecc_uncorrectable_event <= 1'b0;
    end else begin
      ecc_corrected_event <= data_valid & corrected;
      ecc_uncorrectable_event <= data_valid & uncorrectable;
    end
  end

  // HEAD QUEUE

  logic [2:0][8:0] entry_char;
  logic [2:0]      entry_corrupt;
  logic [2:0]      shift_valid;
  logic [2:0][8:0] shift_char;
  logic [2:0]      shift_corrupt;
  logic [2:0]      insert;

  assign shift_valid = pop ? {1'b0, entry_valid[2:1]} : entry_valid;
  assign shift_char = pop ? {9'h000, entry_char[2:1]} : entry_char;
  assign shift_corrupt = pop ? {1'b0, entry_corrupt[2:1]} : entry_corrupt;

  assign insert[0] = data_valid & !shift_valid[0];
  assign insert[1] = data_valid & shift_valid[0] & !shift_valid[1];
  assign insert[2] = data_valid & shift_valid[1] & !shift_valid[2];

  if (rsw_grade::CLOCK_GATING) begin : g_gated_head
    logic [2:0]      upper_valid;
    logic [2:0][8:0] upper_char;
    logic [2:0]      upper_corrupt;

    // An entry changes only on a pop or an insert, and on a pop without an insert it takes
    // the entry above, so it needs no hold path behind its gate.
    assign upper_valid = {1'b0, entry_valid[2:1]};
    assign upper_char = {9'h000, entry_char[2:1]};
    assign upper_corrupt = {1'b0, entry_corrupt[2:1]};

    for (genvar k = 0; k < 3; k++) begin : g_head_entry
      logic entry_load;
      logic entry_clock;

      assign entry_load = pop | insert[k];

      rsw_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_load | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
          entry_valid[k] <= 1'b0;
          entry_char[k] <= '0;
          entry_corrupt[k] <= 1'b0;
        end else begin
          entry_valid[k] <= upper_valid[k] | insert[k];
          entry_char[k] <= insert[k] ? entry_char_in : upper_char[k];
          entry_corrupt[k] <= insert[k] ? uncorrectable : upper_corrupt[k];
        end
      end
    end
  end else begin : g_ungated_head
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid <= '0;
        entry_char <= '0;
        entry_corrupt <= '0;
      end else begin
        for (int k = 0; k < 3; k++) begin
          entry_valid[k] <= shift_valid[k] | insert[k];
          entry_char[k] <= insert[k] ? entry_char_in : shift_char[k];
          entry_corrupt[k] <= insert[k] ? uncorrectable : shift_corrupt[k];
        end
      end
    end
  end

  // HEAD STATE

  logic [1:0] head_state;
  logic       head_corrupt;
  logic       head_end;
  logic       real_end;
  logic       command_any;
  logic       header_dropped;
  logic       cargo_empty;

  assign head_valid = entry_valid[0];
  assign head_char = entry_char[0];
  assign head_corrupt = entry_corrupt[0];
  assign head_end = head_valid & head_char[8];
  assign real_end = head_end & !head_corrupt;
  assign command_any = command_forward | command_strip | command_discard;

  assign head_header = head_state == HEAD_HEADER && head_valid && !head_corrupt;
  assign head_cargo = head_state == HEAD_CARGO && head_valid && !head_char[8];
  assign head_forward = head_state == HEAD_FORWARD && head_valid;

  // A header with a double error loses its whole packet.
  assign header_dropped = head_state == HEAD_HEADER && head_valid && head_corrupt && !command_any;

  // A stripped header followed by an end marker would make an empty packet.
  assign cargo_empty = head_state == HEAD_CARGO && head_end && !command_any;

  assign pop = head_valid & (take | command_strip | command_discard | header_dropped | cargo_empty | head_state == HEAD_DISCARD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_state <= HEAD_HEADER;
    end else begin
      case (head_state)
        HEAD_HEADER: begin
          if (command_forward) begin
            head_state <= HEAD_FORWARD;
          end else if (command_strip) begin
            head_state <= HEAD_CARGO;
          end else if (command_discard) begin
            head_state <= real_end ? HEAD_HEADER : HEAD_DISCARD;
          end else if (header_dropped) begin
            head_state <= HEAD_DISCARD;
          end
        end
        HEAD_CARGO: begin
          if (command_discard) begin
            head_state <= HEAD_DISCARD;
          end else if (cargo_empty) begin
            head_state <= real_end ? HEAD_HEADER : HEAD_DISCARD;
          end else if (head_valid) begin
            head_state <= HEAD_FORWARD;
          end
        end
        HEAD_FORWARD: begin
          if (discard_rest | command_discard) begin
            head_state <= HEAD_DISCARD;
          end else if (take & head_valid & head_end) begin
            head_state <= real_end ? HEAD_HEADER : HEAD_DISCARD;
          end
        end
        default: begin
          if (real_end) begin
            head_state <= HEAD_HEADER;
          end
        end
      endcase
    end
  end

  assign head_pop = pop;

  if (rsw_grade::CLOCK_GATING) begin : g_gated_head_address
    logic head_address_clock;

    rsw_clock_gate u_head_address_gate (
      .clk         (clk),
      .enable      (pop | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (head_address_clock)
    );

    always_ff @(posedge head_address_clock or negedge rst_n) begin
      if (!rst_n) begin
        head_address <= '0;
      end else begin
        head_address <= head_address + 10'd1;
      end
    end
  end else begin : g_ungated_head_address
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_address <= '0;
      end else if (pop) begin
        head_address <= head_address + 10'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_event <= 1'b0;
    end else begin
      discard_event <= (command_discard & head_valid) | header_dropped | cargo_empty;
    end
  end

endmodule
