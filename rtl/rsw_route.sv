// Routing-table lookups and the choice of an output for each input.
module rsw_route (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [7:0]      arrival_valid,
  input  logic [7:0][8:0] arrival_char,
  input  logic [7:0][9:0] arrival_address,

  input  logic [7:0]      head_valid,
  input  logic [7:0][8:0] head_char,
  input  logic [7:0][9:0] head_address,
  input  logic [7:0]      head_header,
  input  logic [7:0]      head_cargo,
  input  logic [7:0]      head_forward,
  input  logic [7:0]      head_pop,          // head word leaves this cycle
  output logic [7:0]      command_forward,
  output logic [7:0]      command_strip,
  output logic [7:0]      command_discard,

  input  logic [7:0]      link_run,
  input  logic [7:0][7:0] permitted,         // [input][output]
  input  logic            pick_hold,
  input  logic [7:0]      output_free,
  input  logic [7:0]      input_connected,
  output logic [7:0]      pick_valid,
  output logic [7:0][7:0] pick_output,       // one-hot
  output logic [7:0]      pick_priority,

  input  logic            route_table_request,
  input  logic            route_table_write,
  input  logic [7:0]      route_table_address,
  input  logic [15:0]     route_table_write_data,
  output logic            route_table_done,
  output logic [15:0]     route_table_read_data
);

  // STATE PER INPUT

  logic [7:0]      route_valid;              // looked up on arrival
  logic [7:0][9:0] route_tag;                // buffer address of that header
  logic [7:0]      route_strip;
  logic [7:0]      route_discard;
  logic [7:0][7:0] route_group;
  logic [7:0]      route_priority;

  logic [7:0]      request_valid;
  logic [7:0][7:0] request_group;
  logic [7:0]      request_priority;

  logic [7:0]      arrival_busy;             // arrival lookup in the table pipeline
  logic [7:0]      head_request;             // head lookup waiting for the table
  logic [7:0]      head_busy;                // head lookup in the table pipeline

  // TABLE PIPELINE

  logic            table_enable;
  logic            table_write;
  logic [7:0]      table_address;
  logic [15:0]     table_read_data;
  logic [15:0]     table_data;               // register at the macro pins

  logic            a_valid;
  logic            a_head;
  logic [2:0]      a_slice;
  logic [8:0]      a_char;
  logic [9:0]      a_tag;
  logic            a_axi;
  logic            b_valid;
  logic            b_head;
  logic [2:0]      b_slice;
  logic [8:0]      b_char;
  logic [9:0]      b_tag;
  logic            b_axi;
  logic            c_valid;
  logic            c_head;
  logic [2:0]      c_slice;
  logic [8:0]      c_char;
  logic [9:0]      c_tag;
  logic            c_axi;
  logic            axi_busy;

  // LOOKUP REQUESTS

  logic [7:0]      hit;
  logic [7:0]      pending;
  logic [7:0]      fast;
  logic [7:0]      head_want;
  logic [7:0]      arrival_lookup;
  logic [7:0]      lookup_grant;
  logic            lookup_any;
  logic            lookup_head;
  logic [2:0]      lookup_slice;
  logic [8:0]      lookup_char;
  logic [9:0]      lookup_tag;
  logic            lookup_table;
  logic            axi_start;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      hit[i] = route_valid[i] && route_tag[i] == head_address[i];
      pending[i] = command_forward[i] | command_strip[i] | command_discard[i];
      fast[i] = head_header[i] & hit[i] & !pending[i] & !head_busy[i];
      head_want[i] = head_header[i] & !hit[i] & !pending[i] & !head_busy[i] & !arrival_busy[i] & !head_request[i];
      arrival_lookup[i] = arrival_valid[i] & !route_valid[i] & !arrival_busy[i];
    end
  end

  // Head lookups go first because their packets wait at the head.
  rsw_arbiter u_lookup_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_request | arrival_lookup),
    .high    (head_request),
    .enable  (1'b1),
    .grant   (lookup_grant)
  );

  // The grant is one-hot, so the selection is a plain AND-OR.
  always_comb begin
    lookup_slice = '0;
    lookup_char = '0;
    lookup_tag = '0;
    for (int i = 0; i < 8; i++) begin
      lookup_slice = lookup_slice | (lookup_grant[i] ? i[2:0] : 3'd0);
      lookup_char = lookup_char | (lookup_grant[i] ? (head_request[i] ? head_char[i] : arrival_char[i]) : 9'h000);
      lookup_tag = lookup_tag | (lookup_grant[i] ? arrival_address[i] : 10'h000);
    end
  end

  assign lookup_any = |lookup_grant;
  assign lookup_head = |(lookup_grant & head_request);
  assign lookup_table = !lookup_char[8] && lookup_char[7:5] != 3'd0;

  // Register accesses take the cycles that no header wants.
  assign axi_start = !lookup_any & route_table_request & !axi_busy & !route_table_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
      table_address <= '0;
      a_valid <= 1'b0;
      a_head <= 1'b0;
      a_slice <= '0;
      a_char <= '0;
      a_tag <= '0;
      a_axi <= 1'b0;
    end else begin
      table_enable <= (lookup_any & lookup_table) | axi_start;
      table_write <= axi_start & route_table_write;
      table_address <= axi_start ? route_table_address : lookup_char[7:0];
      a_valid <= lookup_any;
      a_head <= lookup_head;
      a_slice <= lookup_slice;
      a_char <= lookup_char;
      a_tag <= lookup_tag;
      a_axi <= axi_start;
    end
  end

  // Write data comes straight from the held request.
  rsw_sram_256x16 u_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (route_table_write_data),
    .read_data  (table_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_head <= 1'b0;
      b_slice <= '0;
      b_char <= '0;
      b_tag <= '0;
      b_axi <= 1'b0;
      c_valid <= 1'b0;
      c_head <= 1'b0;
      c_slice <= '0;
      c_char <= '0;
      c_tag <= '0;
      c_axi <= 1'b0;
      table_data <= '0;
    end else begin
      b_valid <= a_valid;
      b_head <= a_head;
      b_slice <= a_slice;
      b_char <= a_char;
      b_tag <= a_tag;
      b_axi <= a_axi;
      c_valid <= b_valid;
      c_head <= b_head;
      c_slice <= b_slice;
      c_char <= b_char;
      c_tag <= b_tag;
      c_axi <= b_axi;
      table_data <= table_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_busy <= 1'b0;
    end else if (axi_start) begin
      axi_busy <= 1'b1;
    end else if (c_axi) begin
      axi_busy <= 1'b0;
    end
  end

  assign route_table_done = c_axi;
  assign route_table_read_data = table_data;

  // ROUTE DECODE

  logic       result_path;
  logic       result_logical;
  logic       result_good;
  logic [2:0] result_port;
  logic [7:0] result_group;
  logic       result_priority;
  logic       result_strip;
  logic       result_discard;

  assign result_path = !c_char[8] && c_char[7:0] != 8'd0 && c_char[7:0] <= 8'd8;
  assign result_logical = !c_char[8] && c_char[7:5] != 3'd0;
  assign result_port = c_char[2:0] - 3'd1;

  // Bit 9 makes the table word's low ten bits even.
  assign result_good = !(^table_data[9:0]) && table_data[7:0] != 8'd0;

  assign result_group = result_path ? 8'd1 << result_port : table_data[7:0];
  assign result_priority = result_logical & table_data[8];
  assign result_strip = result_path;
  assign result_discard = !result_path & !(result_logical & result_good);

  // CHOICE OF AN OUTPUT

  logic [7:0]      result_here;
  logic [7:0]      arrival_here;
  logic [7:0]      arrival_passed;
  logic [7:0]      waiting;
  logic [7:0]      candidate;
  logic [7:0][7:0] candidate_group;
  logic [7:0]      candidate_priority;
  logic [7:0][7:0] reachable;
  logic [7:0][7:0] eligible;
  logic [7:0][7:0] chosen;
  logic [7:0]      unreachable;
  logic [7:0]      pick_now;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      result_here[i] = c_valid && c_head && c_slice == i[2:0];
      arrival_here[i] = c_valid && !c_head && c_slice == i[2:0];
      arrival_passed[i] = head_pop[i] && head_address[i] == c_tag;
      waiting[i] = request_valid[i] & (head_cargo[i] | head_forward[i]) & !input_connected[i] & !pending[i] & !pick_valid[i];
      candidate[i] = (fast[i] & !route_strip[i] & !route_discard[i]) | waiting[i];
      candidate_group[i] = fast[i] ? route_group[i] : request_group[i];
      candidate_priority[i] = fast[i] ? route_priority[i] : request_priority[i];
      reachable[i] = candidate_group[i] & link_run;
      eligible[i] = reachable[i] & permitted[i] & output_free;
      unreachable[i] = candidate[i] && reachable[i] == 8'd0;
      pick_now[i] = candidate[i] && !unreachable[i] && !pick_hold && eligible[i] != 8'd0;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_pick
    rsw_pick u_pick (
      .request (eligible[i]),
      .pick    (chosen[i])
    );
  end

  // REGISTERS PER INPUT

  if (rsw_grade::CLOCK_GATING) begin : g_gated_inputs
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        route_valid <= '0;
        request_valid <= '0;
        arrival_busy <= '0;
        head_request <= '0;
        head_busy <= '0;
        command_forward <= '0;
        command_strip <= '0;
        command_discard <= '0;
        pick_valid <= '0;
        pick_output <= '0;
        pick_priority <= '0;
      end else begin
        for (int i = 0; i < 8; i++) begin

          // Route register valid
          // A header written straight to the buffer can reach the head and be dropped
          // there in the cycle its lookup lands. Its result is not kept, because the
          // tag would match a later word once the buffer wraps.
          if (arrival_here[i] & !arrival_passed[i]) begin
            route_valid[i] <= 1'b1;
          end else if (hit[i] & head_valid[i]) begin
            route_valid[i] <= 1'b0;
          end

          // Lookups in flight
          if (lookup_grant[i] & !head_request[i]) begin
            arrival_busy[i] <= 1'b1;
          end else if (arrival_here[i]) begin
            arrival_busy[i] <= 1'b0;
          end
          if (lookup_grant[i] & head_request[i]) begin
            head_request[i] <= 1'b0;
            head_busy[i] <= 1'b1;
          end else if (head_want[i]) begin
            head_request[i] <= 1'b1;
          end else if (result_here[i]) begin
            head_busy[i] <= 1'b0;
          end

          // Request register valid
          if (result_here[i]) begin
            request_valid[i] <= !result_discard;
          end else if (fast[i]) begin
            request_valid[i] <= !route_discard[i] & !unreachable[i];
          end else if (input_connected[i] | unreachable[i]) begin
            request_valid[i] <= 1'b0;
          end

          // Commands to the slice
          command_forward[i] <= (fast[i] & !route_strip[i] & !route_discard[i] & !unreachable[i]) | (result_here[i] & !result_strip & !result_discard);
          command_strip[i] <= (fast[i] & route_strip[i]) | (result_here[i] & result_strip);
          command_discard[i] <= (fast[i] & route_discard[i]) | unreachable[i] | (result_here[i] & result_discard);

          // Pick for the output arbiters
          pick_valid[i] <= pick_now[i];
          pick_output[i] <= chosen[i];
          pick_priority[i] <= candidate_priority[i];
        end
      end
    end

    // Route and request fields, one gate for each bank of each input
    for (genvar i = 0; i < 8; i++) begin : g_input
      logic route_load;
      logic route_clock;
      logic request_load;
      logic request_clock;

      assign route_load = arrival_here[i] & !arrival_passed[i];

      // Each gate is also open while the reset is asserted. A two-state simulation can start in
      // reset with no falling edge on it, and a bank that is never clocked there keeps its start-up
      // values until its first load.
      rsw_clock_gate u_route_gate (
        .clk         (clk),
        .enable      (route_load | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (route_clock)
      );

      always_ff @(posedge route_clock or negedge rst_n) begin
        if (!rst_n) begin
          route_tag[i] <= '0;
          route_strip[i] <= 1'b0;
          route_discard[i] <= 1'b0;
          route_group[i] <= '0;
          route_priority[i] <= 1'b0;
        end else begin
          route_tag[i] <= c_tag;
          route_strip[i] <= result_strip;
          route_discard[i] <= result_discard;
          route_group[i] <= result_group;
          route_priority[i] <= result_priority;
        end
      end

      assign request_load = result_here[i] | fast[i];

      rsw_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (request_load | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (request_clock)
      );

      always_ff @(posedge request_clock or negedge rst_n) begin
        if (!rst_n) begin
          request_group[i] <= '0;
          request_priority[i] <= 1'b0;
        end else if (result_here[i]) begin
          request_group[i] <= result_group;
          request_priority[i] <= result_priority;
        end else begin
          request_group[i] <= route_group[i];
          request_priority[i] <= route_priority[i];
        end
      end
    end
  end else begin : g_ungated_inputs
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        route_valid <= '0;
        route_tag <= '0;
        route_strip <= '0;
        route_discard <= '0;
        route_group <= '0;
        route_priority <= '0;
        request_valid <= '0;
        request_group <= '0;
        request_priority <= '0;
        arrival_busy <= '0;
        head_request <= '0;
        head_busy <= '0;
        command_forward <= '0;
        command_strip <= '0;
        command_discard <= '0;
        pick_valid <= '0;
        pick_output <= '0;
        pick_priority <= '0;
      end else begin
        for (int i = 0; i < 8; i++) begin

          // Route register
          // A header written straight to the buffer can reach the head and be dropped
          // there in the cycle its lookup lands. Its result is not kept, because the
          // tag would match a later word once the buffer wraps.
          if (arrival_here[i] & !arrival_passed[i]) begin
            route_valid[i] <= 1'b1;
            route_tag[i] <= c_tag;
            route_strip[i] <= result_strip;
            route_discard[i] <= result_discard;
            route_group[i] <= result_group;
            route_priority[i] <= result_priority;
          end else if (hit[i] & head_valid[i]) begin
            route_valid[i] <= 1'b0;
          end

          // Lookups in flight
          if (lookup_grant[i] & !head_request[i]) begin
            arrival_busy[i] <= 1'b1;
          end else if (arrival_here[i]) begin
            arrival_busy[i] <= 1'b0;
          end
          if (lookup_grant[i] & head_request[i]) begin
            head_request[i] <= 1'b0;
            head_busy[i] <= 1'b1;
          end else if (head_want[i]) begin
            head_request[i] <= 1'b1;
          end else if (result_here[i]) begin
            head_busy[i] <= 1'b0;
          end

          // Request register
          if (result_here[i]) begin
            request_valid[i] <= !result_discard;
            request_group[i] <= result_group;
            request_priority[i] <= result_priority;
          end else if (fast[i]) begin
            request_valid[i] <= !route_discard[i] & !unreachable[i];
            request_group[i] <= route_group[i];
            request_priority[i] <= route_priority[i];
          end else if (input_connected[i] | unreachable[i]) begin
            request_valid[i] <= 1'b0;
          end

          // Commands to the slice
          command_forward[i] <= (fast[i] & !route_strip[i] & !route_discard[i] & !unreachable[i]) | (result_here[i] & !result_strip & !result_discard);
          command_strip[i] <= (fast[i] & route_strip[i]) | (result_here[i] & result_strip);
          command_discard[i] <= (fast[i] & route_discard[i]) | unreachable[i] | (result_here[i] & result_discard);

          // Pick for the output arbiters
          pick_valid[i] <= pick_now[i];
          pick_output[i] <= chosen[i];
          pick_priority[i] <= candidate_priority[i];
        end
      end
    end
  end

endmodule
