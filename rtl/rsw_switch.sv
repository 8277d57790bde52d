// Switching datapath of the router on clk_sys.
module rsw_switch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0][8:0]  rx_char,
  input  logic [7:0]       rx_valid,
  input  logic [7:0][2:0]  rx_state,
  output logic [7:0][2:0]  link_state,
  output logic [7:0]       fct_request,
  output logic [7:0][5:0]  granted_credit,
  output logic [7:0]       tx_write,
  output logic [7:0][8:0]  tx_char,
  input  logic [7:0][5:0]  tx_credit,
  input  logic [7:0][5:0]  tx_fifo_free,
  input  logic [7:0]       tx_link_hold,
  input  logic             tc_in_tick,
  input  logic [7:0]       tc_in_time,
  output logic             tc_out_tick,
  output logic [7:0]       tc_out_time,
  output logic [7:0]       tc_send,
  output logic [7:0]       tc_value,
  input  logic             slot_enable,
  input  logic [23:0]      timer_limit,
  input  logic             route_table_request,
  input  logic             route_table_write,
  input  logic [7:0]       route_table_address,
  input  logic [15:0]      route_table_write_data,
  output logic             route_table_done,
  output logic [15:0]      route_table_read_data,
  input  logic             slot_table_request,
  input  logic             slot_table_write,
  input  logic [5:0]       slot_table_address,
  input  logic [63:0]      slot_table_write_data,
  output logic             slot_table_done,
  output logic [63:0]      slot_table_read_data,
  output logic [8:0]       time_status,
  output logic             tc_error,
  output logic [7:0]       discard_event,
  output logic [7:0]       ecc_corrected_event,
  output logic [7:0]       ecc_uncorrectable_event,
  output logic [7:0]       drop_event
);

  localparam logic [2:0] LINK_RUN = 3'd5;

  logic [7:0]      arrival_valid;
  logic [7:0][8:0] arrival_char;
  logic [7:0][9:0] arrival_address;
  logic [7:0]      head_valid;
  logic [7:0][8:0] head_char;
  logic [7:0][9:0] head_address;
  logic [7:0]      head_header;
  logic [7:0]      head_cargo;
  logic [7:0]      head_forward;
  logic [7:0]      head_pop;
  logic [7:0]      command_forward;
  logic [7:0]      command_strip;
  logic [7:0]      command_discard;
  logic [7:0]      take;
  logic [7:0]      discard_rest;
  logic [7:0]      link_run;
  logic [7:0][7:0] permitted;
  logic            pick_hold;
  logic [7:0]      expired;
  logic [7:0]      output_free;
  logic [7:0]      input_connected;
  logic [7:0]      pick_valid;
  logic [7:0][7:0] pick_output;
  logic [7:0]      pick_priority;

  // PORT SLICES

  // Element 0 of every vector is port 1, so u_slice[1] takes bit 0.
  rsw_slice u_slice [8:1] (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .phase                   (8'b1010_1010),
    .rx_char                 (rx_char),
    .rx_valid                (rx_valid),
    .rx_state                (rx_state),
    .link_state              (link_state),
    .fct_request             (fct_request),
    .granted_credit          (granted_credit),
    .arrival_valid           (arrival_valid),
    .arrival_char            (arrival_char),
    .arrival_address         (arrival_address),
    .head_valid              (head_valid),
    .head_char               (head_char),
    .head_address            (head_address),
    .head_header             (head_header),
    .head_cargo              (head_cargo),
    .head_forward            (head_forward),
    .head_pop                (head_pop),
    .command_forward         (command_forward),
    .command_strip           (command_strip),
    .command_discard         (command_discard),
    .take                    (take),
    .discard_rest            (discard_rest),
    .discard_event           (discard_event),
    .ecc_corrected_event     (ecc_corrected_event),
    .ecc_uncorrectable_event (ecc_uncorrectable_event),
    .drop_event              (drop_event)
  );

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      link_run[p] = link_state[p] == LINK_RUN;
    end
  end

  // ROUTE UNIT

  rsw_route u_route (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .arrival_valid          (arrival_valid),
    .arrival_char           (arrival_char),
    .arrival_address        (arrival_address),
    .head_valid             (head_valid),
    .head_char              (head_char),
    .head_address           (head_address),
    .head_header            (head_header),
    .head_cargo             (head_cargo),
    .head_forward           (head_forward),
    .head_pop               (head_pop),
    .command_forward        (command_forward),
    .command_strip          (command_strip),
    .command_discard        (command_discard),
    .link_run               (link_run),
    .permitted              (permitted),
    .pick_hold              (pick_hold),
    .output_free            (output_free),
    .input_connected        (input_connected),
    .pick_valid             (pick_valid),
    .pick_output            (pick_output),
    .pick_priority          (pick_priority),
    .route_table_request    (route_table_request),
    .route_table_write      (route_table_write),
    .route_table_address    (route_table_address),
    .route_table_write_data (route_table_write_data),
    .route_table_done       (route_table_done),
    .route_table_read_data  (route_table_read_data)
  );

  // SLOT SCHEDULER

  rsw_scheduler u_scheduler (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .tc_in_tick            (tc_in_tick),
    .tc_in_time            (tc_in_time),
    .tc_out_tick           (tc_out_tick),
    .tc_out_time           (tc_out_time),
    .tc_send               (tc_send),
    .tc_value              (tc_value),
    .time_status           (time_status),
    .tc_error              (tc_error),
    .link_run              (link_run),
    .slot_enable           (slot_enable),
    .permitted             (permitted),
    .pick_hold             (pick_hold),
    .timer_limit           (timer_limit),
    .input_connected       (input_connected),
    .expired               (expired),
    .slot_table_request    (slot_table_request),
    .slot_table_write      (slot_table_write),
    .slot_table_address    (slot_table_address),
    .slot_table_write_data (slot_table_write_data),
    .slot_table_done       (slot_table_done),
    .slot_table_read_data  (slot_table_read_data)
  );

  // CROSSBAR

  rsw_crossbar u_crossbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pick_valid      (pick_valid),
    .pick_output     (pick_output),
    .pick_priority   (pick_priority),
    .pick_hold       (pick_hold),
    .head_valid      (head_valid),
    .head_char       (head_char),
    .take            (take),
    .discard_rest    (discard_rest),
    .permitted       (permitted),
    .expired         (expired),
    .tx_write        (tx_write),
    .tx_char         (tx_char),
    .tx_credit       (tx_credit),
    .tx_fifo_free    (tx_fifo_free),
    .tx_link_hold    (tx_link_hold),
    .output_free     (output_free),
    .input_connected (input_connected)
  );

endmodule
