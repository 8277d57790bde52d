// Register file on the system clock, reached from the AXI slave by handshake.
module rsw_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             request,
  input  logic             request_write,
  input  logic             request_write_enable,
  input  logic [11:2]      request_address,
  input  logic [31:0]      request_write_data,
  output logic             acknowledge,
  output logic [31:0]      response_data,
  output logic             alive,
  output logic             busy,                  // an access is held here

  output logic             slot_enable,
  output logic [23:0]      timer_limit,
  output logic [7:0]       link_start,
  output logic [7:0]       link_autostart,
  output logic [7:0]       disable_request,
  output logic [7:0][5:0]  rate_divider,

  input  logic [7:0][2:0]  link_state,
  input  logic [7:0][5:0]  tx_credit,
  input  logic [7:0][5:0]  granted_credit,
  input  logic [8:0]       time_status,
  input  logic             tc_error,
  input  logic [7:0]       discard_event,
  input  logic [7:0]       ecc_corrected_event,
  input  logic [7:0]       ecc_uncorrectable_event,
  input  logic [7:0]       credit_error_event,
  input  logic [7:0]       drop_event,
  input  logic [7:0]       fct_drop_event,

  output logic             route_table_request,
  output logic             route_table_write,
  output logic [7:0]       route_table_address,
  output logic [15:0]      route_table_write_data,
  input  logic             route_table_done,
  input  logic [15:0]      route_table_read_data,
  output logic             slot_table_request,
  output logic             slot_table_write,
  output logic [5:0]       slot_table_address,
  output logic [63:0]      slot_table_write_data,
  input  logic             slot_table_done,
  input  logic [63:0]      slot_table_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h5253_5701;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    TABLE_WAIT,
    RESPOND
  } phase_t;

  phase_t      phase;
  logic        request_synced;
  logic        access_write;
  logic        access_write_enable;
  logic [11:2] access_address;
  logic [31:0] access_data;
  logic        select_id;
  logic        select_control;
  logic        select_timer_limit;
  logic        select_time;
  logic        select_tc_errors;
  logic        select_port;
  logic [2:0]  select_port_index;
  logic [1:0]  select_port_register;
  logic        select_route;
  logic        select_slot;
  logic        select_slot_high;
  logic        register_write;
  logic        table_access;
  logic [31:0] register_read_data;
  logic [7:0]  id_revision;
  logic [31:0] slot_staging;
  logic [7:0]  tc_error_count;

  logic [7:0][7:0]  discard_count;
  logic [7:0][7:0]  ecc_corrected_count;
  logic [7:0][7:0]  ecc_uncorrectable_count;
  logic [7:0][7:0]  credit_error_count;
  logic [7:0][15:0] dropped_count;

  // ALIVE FLAG
  // Tells the AXI side that this domain is out of reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  rsw_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  // ID REVISION
  // The derivative reads the revision byte from tie cells, so a metal-only ECO can change it.
  if (rsw_grade::REVISION_CELLS) begin : g_revision
    rsw_revision #(
      .VALUE (ID_VALUE[7:0])
    ) u_revision (
      .revision (id_revision)
    );
  end else begin : g_fixed_revision
    assign id_revision = ID_VALUE[7:0];
  end

  // ADDRESS DECODE
  assign select_id            = (access_address[11:2] == 10'h000);
  assign select_control       = (access_address[11:2] == 10'h001);
  assign select_timer_limit   = (access_address[11:2] == 10'h002);
  assign select_time          = (access_address[11:2] == 10'h003);
  assign select_tc_errors     = (access_address[11:2] == 10'h004);
  assign select_port          = (access_address[11:7] == 5'b00010);
  assign select_port_index    = access_address[6:4];
  assign select_port_register = access_address[3:2];
  assign select_route         = (access_address[11:10] == 2'b01);
  assign select_slot          = (access_address[11:9] == 3'b100);
  assign select_slot_high     = access_address[2];

  // Table reads, route writes and slot commits go to the SRAMs. A slot low-half
  // write only loads the staging register.
  assign table_access = select_route ? (!access_write || access_write_enable)
                                     : (select_slot && (!access_write || (access_write_enable && select_slot_high)));

  assign register_write = (phase == ACCESS) && access_write && access_write_enable;

  // HANDSHAKE SEQUENCE
  // Request fields are sampled only once the synchronized request is seen. The
  // AXI side keeps them still until its next access, through its own reset too,
  // and starts that access only after busy has fallen.
  if (rsw_grade::CLOCK_GATING) begin : g_gated_handshake
    logic        access_load;
    logic        access_clock;
    logic        response_load;
    logic        response_clock;
    logic [31:0] response_next;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase               <= IDLE;
        busy                <= 1'b0;
        acknowledge         <= 1'b0;
        route_table_request <= 1'b0;
        slot_table_request  <= 1'b0;
      end else begin
        case (phase)
          IDLE: begin
            if (request_synced && !acknowledge) begin
              phase <= ACCESS;
              busy  <= 1'b1;
            end
          end
          ACCESS: begin
            if (table_access) begin
              phase               <= TABLE_WAIT;
              route_table_request <= select_route;
              slot_table_request  <= select_slot;
            end else begin
              phase       <= RESPOND;
              acknowledge <= 1'b1;
            end
          end
          TABLE_WAIT: begin
            if (route_table_done) begin
              route_table_request <= 1'b0;
              phase               <= RESPOND;
              acknowledge         <= 1'b1;
            end else if (slot_table_done) begin
              slot_table_request <= 1'b0;
              phase              <= RESPOND;
              acknowledge        <= 1'b1;
            end
          end
          default: begin
            if (!request_synced) begin
              phase       <= IDLE;
              busy        <= 1'b0;
              acknowledge <= 1'b0;
            end
          end
        endcase
      end
    end

    // Request fields
    assign access_load = phase == IDLE && request_synced && !acknowledge;

    // Each gate is also open while the reset is asserted. A two-state simulation can start in
    // reset with no falling edge on it, and a bank that is never clocked there keeps its start-up
    // values until its first load.
    rsw_clock_gate u_access_gate (
      .clk         (clk),
      .enable      (access_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (access_clock)
    );

    always_ff @(posedge access_clock or negedge rst_n) begin
      if (!rst_n) begin
        access_write        <= 1'b0;
        access_write_enable <= 1'b0;
        access_address      <= 10'd0;
        access_data         <= 32'd0;
      end else begin
        access_write        <= request_write;
        access_write_enable <= request_write_enable;
        access_address      <= request_address;
        access_data         <= request_write_data;
      end
    end

    // Response
    assign response_load = (phase == ACCESS && !table_access) || (phase == TABLE_WAIT && (route_table_done || slot_table_done));

    always_comb begin
      if (access_write) begin
        response_next = 32'd0;
      end else if (phase == ACCESS) begin
        response_next = register_read_data;
      end else if (route_table_done) begin
        response_next = {16'd0, route_table_read_data};
      end else if (select_slot_high) begin
        response_next = slot_table_read_data[63:32];
      end else begin
        response_next = slot_table_read_data[31:0];
      end
    end

    rsw_clock_gate u_response_gate (
      .clk         (clk),
      .enable      (response_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (response_clock)
    );

    always_ff @(posedge response_clock or negedge rst_n) begin
      if (!rst_n) begin
        response_data <= 32'd0;
      end else begin
        response_data <= response_next;
      end
    end
  end else begin : g_ungated_handshake
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase               <= IDLE;
        busy                <= 1'b0;
        acknowledge         <= 1'b0;
        response_data       <= 32'd0;
        access_write        <= 1'b0;
        access_write_enable <= 1'b0;
        access_address      <= 10'd0;
        access_data         <= 32'd0;
        route_table_request <= 1'b0;
        slot_table_request  <= 1'b0;
      end else begin
        case (phase)
          IDLE: begin
            if (request_synced && !acknowledge) begin
              phase               <= ACCESS;
              busy                <= 1'b1;
              access_write        <= request_write;
              access_write_enable <= request_write_enable;
              access_address      <= request_address;
              access_data         <= request_write_data;
            end
          end
          ACCESS: begin
            if (table_access) begin
              phase               <= TABLE_WAIT;
              route_table_request <= select_route;
              slot_table_request  <= select_slot;
            end else begin
              phase         <= RESPOND;
              acknowledge   <= 1'b1;
              response_data <= access_write ? 32'd0 : register_read_data;
            end
          end
          TABLE_WAIT: begin
            if (route_table_done) begin
              route_table_request <= 1'b0;
              phase               <= RESPOND;
              acknowledge         <= 1'b1;
              response_data       <= access_write ? 32'd0 : {16'd0, route_table_read_data};
            end else if (slot_table_done) begin
              slot_table_request <= 1'b0;
              phase              <= RESPOND;
              acknowledge        <= 1'b1;
              if (access_write) begin
                response_data <= 32'd0;
              end else if (select_slot_high) begin
                response_data <= slot_table_read_data[63:32];
              end else begin
                response_data <= slot_table_read_data[31:0];
              end
            end
          end
          default: begin
            if (!request_synced) begin
              phase       <= IDLE;
              busy        <= 1'b0;
              acknowledge <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // TABLE ACCESS FIELDS
  assign route_table_write      = access_write;
  assign route_table_address    = access_address[9:2];
  assign route_table_write_data = access_data[15:0];
  assign slot_table_write       = access_write;
  assign slot_table_address     = access_address[8:3];
  assign slot_table_write_data  = {access_data, slot_staging};

  // CONTROL REGISTERS
  if (rsw_grade::CLOCK_GATING) begin : g_gated_control
    logic timer_limit_load;
    logic timer_limit_clock;
    logic staging_load;
    logic staging_clock;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_enable <= 1'b0;
      end else if (register_write && select_control) begin
        slot_enable <= access_data[0];
      end
    end

    assign timer_limit_load = register_write && select_timer_limit;

    rsw_clock_gate u_timer_limit_gate (
      .clk         (clk),
      .enable      (timer_limit_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (timer_limit_clock)
    );

    always_ff @(posedge timer_limit_clock or negedge rst_n) begin
      if (!rst_n) begin
        timer_limit <= 24'd0;
      end else begin
        timer_limit <= access_data[23:0];
      end
    end

    assign staging_load = register_write && select_slot && !select_slot_high;

    rsw_clock_gate u_staging_gate (
      .clk         (clk),
      .enable      (staging_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (staging_clock)
    );

    always_ff @(posedge staging_clock or negedge rst_n) begin
      if (!rst_n) begin
        slot_staging <= 32'd0;
      end else begin
        slot_staging <= access_data;
      end
    end

    // Port control, one gate for each port
    for (genvar port = 0; port < 8; port++) begin : g_port_control
      logic port_load;
      logic port_clock;

      assign port_load = register_write && select_port && select_port_register == 2'd0 && select_port_index == 3'(port);

      rsw_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (port_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (port_clock)
      );

      always_ff @(posedge port_clock or negedge rst_n) begin
        if (!rst_n) begin
          link_start[port]      <= 1'b0;
          link_autostart[port]  <= 1'b1;
          disable_request[port] <= 1'b0;
          rate_divider[port]    <= 6'd1;
        end else begin
          link_start[port]      <= access_data[0];
          link_autostart[port]  <= access_data[1];
          disable_request[port] <= access_data[2];
          rate_divider[port]    <= access_data[13:8];
        end
      end
    end
  end else begin : g_ungated_control
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_enable     <= 1'b0;
        timer_limit     <= 24'd0;
        slot_staging    <= 32'd0;
        link_start      <= 8'h00;
        link_autostart  <= 8'hff;
        disable_request <= 8'h00;
        rate_divider    <= {8{6'd1}};
      end else if (register_write) begin
        if (select_control) begin
          slot_enable <= access_data[0];
        end
        if (select_timer_limit) begin
          timer_limit <= access_data[23:0];
        end
        if (select_slot && !select_slot_high) begin
          slot_staging <= access_data;
        end
        if (select_port && select_port_register == 2'd0) begin
          link_start[select_port_index]      <= access_data[0];
          link_autostart[select_port_index]  <= access_data[1];
          disable_request[select_port_index] <= access_data[2];
          rate_divider[select_port_index]    <= access_data[13:8];
        end
      end
    end
  end

  // EVENT COUNTERS
  // A clearing write and an event in the same cycle leave a count of the event.
  if (rsw_grade::CLOCK_GATING) begin : g_gated_tc_errors
    logic tc_error_clear;
    logic tc_error_load;
    logic tc_error_clock;

    assign tc_error_clear = register_write && select_tc_errors;
    assign tc_error_load  = tc_error_clear || (tc_error && tc_error_count != 8'hff);

    rsw_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (tc_error_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (tc_error_clock)
    );

    always_ff @(posedge tc_error_clock or negedge rst_n) begin
      if (!rst_n) begin
        tc_error_count <= 8'd0;
      end else if (tc_error_clear) begin
        tc_error_count <= {7'd0, tc_error};
      end else begin
        tc_error_count <= tc_error_count + 8'd1;
      end
    end
  end else begin : g_ungated_tc_errors
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tc_error_count <= 8'd0;
      end else if (register_write && select_tc_errors) begin
        tc_error_count <= {7'd0, tc_error};
      end else if (tc_error && tc_error_count != 8'hff) begin
        tc_error_count <= tc_error_count + 8'd1;
      end
    end
  end

  for (genvar port = 0; port < 8; port++) begin : g_port_counters
    logic       errors_clear;
    logic       dropped_clear;
    logic [1:0] dropped_events;
    logic [16:0] dropped_sum;

    assign errors_clear   = register_write && select_port && select_port_index == 3'(port) && select_port_register == 2'd2;
    assign dropped_clear  = register_write && select_port && select_port_index == 3'(port) && select_port_register == 2'd3;
    assign dropped_events = {1'b0, drop_event[port]} + {1'b0, fct_drop_event[port]};
    assign dropped_sum    = {1'b0, dropped_count[port]} + {15'd0, dropped_events};

    if (rsw_grade::CLOCK_GATING) begin : g_gated
      logic discard_load;
      logic discard_clock;
      logic corrected_load;
      logic corrected_clock;
      logic uncorrectable_load;
      logic uncorrectable_clock;
      logic credit_error_load;
      logic credit_error_clock;
      logic dropped_load;
      logic dropped_clock;

      // Discards
      assign discard_load = errors_clear || (discard_event[port] && discard_count[port] != 8'hff);

      rsw_clock_gate u_discard_gate (
        .clk         (clk),
        .enable      (discard_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (discard_clock)
      );

      always_ff @(posedge discard_clock or negedge rst_n) begin
        if (!rst_n) begin
          discard_count[port] <= 8'd0;
        end else if (errors_clear) begin
          discard_count[port] <= {7'd0, discard_event[port]};
        end else begin
          discard_count[port] <= discard_count[port] + 8'd1;
        end
      end

      // Corrected words
      assign corrected_load = errors_clear || (ecc_corrected_event[port] && ecc_corrected_count[port] != 8'hff);

      rsw_clock_gate u_corrected_gate (
        .clk         (clk),
        .enable      (corrected_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (corrected_clock)
      );

      always_ff @(posedge corrected_clock or negedge rst_n) begin
        if (!rst_n) begin
          ecc_corrected_count[port] <= 8'd0;
        end else if (errors_clear) begin
          ecc_corrected_count[port] <= {7'd0, ecc_corrected_event[port]};
        end else begin
          ecc_corrected_count[port] <= ecc_corrected_count[port] + 8'd1;
        end
      end

      // Uncorrectable words
      assign uncorrectable_load = errors_clear || (ecc_uncorrectable_event[port] && ecc_uncorrectable_count[port] != 8'hff);

      rsw_clock_gate u_uncorrectable_gate (
        .clk         (clk),
        .enable      (uncorrectable_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (uncorrectable_clock)
      );

      always_ff @(posedge uncorrectable_clock or negedge rst_n) begin
        if (!rst_n) begin
          ecc_uncorrectable_count[port] <= 8'd0;
        end else if (errors_clear) begin
          ecc_uncorrectable_count[port] <= {7'd0, ecc_uncorrectable_event[port]};
        end else begin
          ecc_uncorrectable_count[port] <= ecc_uncorrectable_count[port] + 8'd1;
        end
      end

      // Credit errors
      assign credit_error_load = errors_clear || (credit_error_event[port] && credit_error_count[port] != 8'hff);

      rsw_clock_gate u_credit_error_gate (
        .clk         (clk),
        .enable      (credit_error_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (credit_error_clock)
      );

      always_ff @(posedge credit_error_clock or negedge rst_n) begin
        if (!rst_n) begin
          credit_error_count[port] <= 8'd0;
        end else if (errors_clear) begin
          credit_error_count[port] <= {7'd0, credit_error_event[port]};
        end else begin
          credit_error_count[port] <= credit_error_count[port] + 8'd1;
        end
      end

      // Dropped characters
      // The count has no enable of its own. It changes only on a clear or an event, so those
      // open its gate.
      assign dropped_load = dropped_clear || drop_event[port] || fct_drop_event[port];

      rsw_clock_gate u_dropped_gate (
        .clk         (clk),
        .enable      (dropped_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (dropped_clock)
      );

      always_ff @(posedge dropped_clock or negedge rst_n) begin
        if (!rst_n) begin
          dropped_count[port] <= 16'd0;
        end else if (dropped_clear) begin
          dropped_count[port] <= {14'd0, dropped_events};
        end else if (dropped_sum[16]) begin
          dropped_count[port] <= 16'hffff;
        end else begin
          dropped_count[port] <= dropped_sum[15:0];
        end
      end
    end else begin : g_ungated
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          discard_count[port]           <= 8'd0;
          ecc_corrected_count[port]     <= 8'd0;
          ecc_uncorrectable_count[port] <= 8'd0;
          credit_error_count[port]      <= 8'd0;
          dropped_count[port]           <= 16'd0;
        end else begin
          if (errors_clear) begin
            discard_count[port]           <= {7'd0, discard_event[port]};
            ecc_corrected_count[port]     <= {7'd0, ecc_corrected_event[port]};
            ecc_uncorrectable_count[port] <= {7'd0, ecc_uncorrectable_event[port]};
            credit_error_count[port]      <= {7'd0, credit_error_event[port]};
          end else begin
            if (discard_event[port] && discard_count[port] != 8'hff) begin
              discard_count[port] <= discard_count[port] + 8'd1;
            end
            if (ecc_corrected_event[port] && ecc_corrected_count[port] != 8'hff) begin
              ecc_corrected_count[port] <= ecc_corrected_count[port] + 8'd1;
            end
            if (ecc_uncorrectable_event[port] && ecc_uncorrectable_count[port] != 8'hff) begin
              ecc_uncorrectable_count[port] <= ecc_uncorrectable_count[port] + 8'd1;
            end
            if (credit_error_event[port] && credit_error_count[port] != 8'hff) begin
              credit_error_count[port] <= credit_error_count[port] + 8'd1;
            end
          end

          if (dropped_clear) begin
            dropped_count[port] <= {14'd0, dropped_events};
          end else if (dropped_sum[16]) begin
            dropped_count[port] <= 16'hffff;
          end else begin
            dropped_count[port] <= dropped_sum[15:0];
          end
        end
      end
    end
  end

  // READ MUX
  always_comb begin
    register_read_data = 32'd0;
    if (select_id) begin
      register_read_data = {ID_VALUE[31:8], id_revision};
    end else if (select_control) begin
      register_read_data = {31'd0, slot_enable};
    end else if (select_timer_limit) begin
      register_read_data = {8'd0, timer_limit};
    end else if (select_time) begin
      register_read_data = {23'd0, time_status};
    end else if (select_tc_errors) begin
      register_read_data = {24'd0, tc_error_count};
    end else if (select_port) begin
      case (select_port_register)
        2'd0: begin
          register_read_data = {18'd0, rate_divider[select_port_index], 5'd0,
                                disable_request[select_port_index],
                                link_autostart[select_port_index],
                                link_start[select_port_index]};
        end
        2'd1: begin
          register_read_data = {10'd0, granted_credit[select_port_index], 2'd0,
                                tx_credit[select_port_index], 5'd0,
                                link_state[select_port_index]};
        end
        2'd2: begin
          register_read_data = {credit_error_count[select_port_index],
                                ecc_uncorrectable_count[select_port_index],
                                ecc_corrected_count[select_port_index],
                                discard_count[select_port_index]};
        end
        default: begin
          register_read_data = {16'd0, dropped_count[select_port_index]};
        end
      endcase
    end
  end

endmodule
