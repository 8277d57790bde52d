module berbera_rsw_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import berbera_rsw_tb_pkg::*;

  // PACKET FLAGS
  localparam int DISCARD_COUNTED = 1;   // dropped at the head and counted in PORT_ERRORS
  localparam int DISCARD_UNCOUNTED = 2; // dropped as the rest of a cut connection
  localparam int MAY_TRUNCATE    = 4;
  localparam int MAY_DISCARD     = 8;

  // BUFFER WORD FLIPS
  // Data bits sit in word bits 8:0, check bits in 12:9 and the overall parity in bit 13.
  localparam logic [15:0] FLIP_DATA    = 16'h0008;   // Hamming position 7
  localparam logic [15:0] FLIP_CHECK   = 16'h0400;
  localparam logic [15:0] FLIP_PARITY  = 16'h2000;
  localparam logic [15:0] FLIP_SPARE   = 16'h4000;   // never checked
  localparam logic [15:0] FLIP_DOUBLE  = 16'h0030;
  localparam logic [15:0] FLIP_TRIPLE  = 16'h2101;   // odd parity, syndrome 14

  // SWITCHING LATENCY
  // Cycles from a header to its FIFO write on an idle slice, at the write-slot phases that give
  // the least and the most. The design description gives both, and a missing one stops the build.
  localparam int IDLE_LATENCY_MIN = `IDLE_LATENCY_MIN;
  localparam int IDLE_LATENCY_MAX = `IDLE_LATENCY_MAX;

  // RECEIVE BUFFER
  // The design description gives the depth as a define, and a missing one stops the build.
  localparam int BUFFER_DEPTH = `BUFFER_DEPTH;   // words in each receive buffer SRAM

  // GRADE
  // The design description gives these as defines, and a missing one stops the build.
  localparam int START_DIVIDER = `GRADE_START_DIVIDER;  // clk_tx cycles a bit until Run
  localparam int DIVIDER_MAX = `GRADE_DIVIDER_MAX;    // largest divider in Run, larger ones act as it
  localparam int TIMER_UNIT  = `GRADE_TIMER_UNIT;     // clk_sys cycles in a TIMER_LIMIT unit
  localparam real TIMER_UNIT_NS = 160.0;
  localparam real SLOWEST_RATE_MBPS = 2.0;
  localparam real TIMECODE_GAP_NS = 13_000.0;

  // REGISTER MAP
  localparam int ID_REGISTER   = 'h000;
  localparam int CONTROL       = 'h004;
  localparam int TIMER_LIMIT   = 'h008;
  localparam int TIME_REGISTER = 'h00c;
  localparam int TC_ERRORS     = 'h010;
  localparam int ID_VALUE      = `EXPECTED_ID;   // bench define of the design description

  function automatic int port_control(int p);
    return 'h100 + 'h10 * (p - 1);
  endfunction

  function automatic int port_status(int p);
    return 'h104 + 'h10 * (p - 1);
  endfunction

  function automatic int port_errors(int p);
    return 'h108 + 'h10 * (p - 1);
  endfunction

  function automatic int port_dropped(int p);
    return 'h10c + 'h10 * (p - 1);
  endfunction

  function automatic int route_register(int address);
    return 'h400 + 4 * address;
  endfunction

  function automatic int slot_low(int slot);
    return 'h800 + 8 * slot;
  endfunction

  function automatic int slot_high(int slot);
    return 'h804 + 8 * slot;
  endfunction

  // CLOCKS AND RESETS
  localparam real SCAN_PERIOD_NS = 40.0;
  real period_ns = 10.0;
  real tx_period_ns;
  int  start_bit_cycles;               // far end's bit time below Run, in clk_sys cycles
  int  link_timeout_cycles;
  int  timecode_gap_cycles;            // least spacing of time-codes, 13 us
  logic clk_sys = 0;
  logic clk_tx = 0;
  logic clk_cfg = 0;
  logic scan_clk = 0;
  bit   scan_clk_held = 0;             // the tester holds scan_clk low around a capture window
  logic rst_sys_n = 1;
  logic rst_tx_n = 1;
  logic rst_cfg_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  bit   test_mode_next = 0;
  bit   scan_en_next = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // clk_cfg rises with every other clk_sys edge, and clk_tx runs 0.13% slow with an odd phase
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    tx_period_ns = period_ns * 1.0013;
    start_bit_cycles = int'(100.0 / period_ns);
    link_timeout_cycles = int'(50_000.0 / period_ns);
    timecode_gap_cycles = int'($ceil(TIMECODE_GAP_NS / period_ns));
    fork
      forever #(period_ns / 2) clk_sys = ~clk_sys;
      begin
        #(period_ns / 2);
        forever begin
          clk_cfg = ~clk_cfg;
          #(period_ns);
        end
      end
      begin
        #(period_ns * 0.2371);
        forever #(tx_period_ns / 2) clk_tx = ~clk_tx;
      end
      forever #(SCAN_PERIOD_NS / 2) scan_clk = scan_clk_held ? 1'b0 : ~scan_clk;
    join_none
  end

  // The timer unit keeps 160 ns, the start period lies within 10 +/- 1 Mbit/s and the largest
  // divider is the last one at 2 Mbit/s or more in every grade, so defines that do not fit the
  // run's clk_sys period fail the run.
  initial begin
    #0;
    if (START_DIVIDER * period_ns < START_BIT_MIN_NS || START_DIVIDER * period_ns > START_BIT_MAX_NS)
      fail($sformatf("GRADE_START_DIVIDER %0d at %0.3f ns gives %0.2f Mbit/s, outside 10 +/- 1 Mbit/s",
                     START_DIVIDER, period_ns, 1000.0 / (START_DIVIDER * period_ns)));
    if (TIMER_UNIT * period_ns > TIMER_UNIT_NS + 0.001 || TIMER_UNIT * period_ns < TIMER_UNIT_NS - 0.001)
      fail($sformatf("GRADE_TIMER_UNIT %0d at %0.3f ns gives a unit of %0.3f ns, not %0.0f ns", TIMER_UNIT,
                     period_ns, TIMER_UNIT * period_ns, TIMER_UNIT_NS));
    if (1000.0 / (DIVIDER_MAX * period_ns) < SLOWEST_RATE_MBPS
        || 1000.0 / ((DIVIDER_MAX + 1) * period_ns) >= SLOWEST_RATE_MBPS)
      fail($sformatf("GRADE_DIVIDER_MAX %0d at %0.3f ns is not the last divider at %0.0f Mbit/s or more",
                     DIVIDER_MAX, period_ns, SLOWEST_RATE_MBPS));
  end

  // The test pins select clocks and resets through muxes in the design. The simulator did not
  // re-evaluate those muxes when the sequence class wrote the pins, so a process here drives them.
  always @(negedge clk_sys) begin
    test_mode = test_mode_next;
    scan_en = scan_en_next;
  end

  // DUT
  logic [8:0] rx_char [9];
  logic [8:1] rx_valid = '0;
  logic [8:1] rx_fct = '0;
  logic [2:0] rx_state [9];
  wire  [8:1] link_start;
  wire  [8:1] link_autostart;
  wire  [8:1] link_disable;
  wire  [8:1] link_credit_error;
  wire  [8:1] ds_d;
  wire  [8:1] ds_s;
  logic       tc_in_tick = 0;
  logic [7:0] tc_in_time = '0;
  wire        tc_out_tick;
  wire  [7:0] tc_out_time;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 0;

  initial begin
    for (int p = 1; p <= 8; p++) begin
      rx_char[p] = '0;
      rx_state[p] = 3'(ERROR_RESET);
    end
  end

  berbera_rsw dut (
    .clk_sys             (clk_sys),
    .clk_tx              (clk_tx),
    .clk_cfg             (clk_cfg),
    .scan_clk            (scan_clk),
    .rst_sys_n           (rst_sys_n),
    .rst_tx_n            (rst_tx_n),
    .rst_cfg_n           (rst_cfg_n),
    .rx1_char          (rx_char[1]),
    .rx1_valid         (rx_valid[1]),
    .rx1_fct           (rx_fct[1]),
    .rx1_state         (rx_state[1]),
    .rx2_char          (rx_char[2]),
    .rx2_valid         (rx_valid[2]),
    .rx2_fct           (rx_fct[2]),
    .rx2_state         (rx_state[2]),
    .rx3_char          (rx_char[3]),
    .rx3_valid         (rx_valid[3]),
    .rx3_fct           (rx_fct[3]),
    .rx3_state         (rx_state[3]),
    .rx4_char          (rx_char[4]),
    .rx4_valid         (rx_valid[4]),
    .rx4_fct           (rx_fct[4]),
    .rx4_state         (rx_state[4]),
    .rx5_char          (rx_char[5]),
    .rx5_valid         (rx_valid[5]),
    .rx5_fct           (rx_fct[5]),
    .rx5_state         (rx_state[5]),
    .rx6_char          (rx_char[6]),
    .rx6_valid         (rx_valid[6]),
    .rx6_fct           (rx_fct[6]),
    .rx6_state         (rx_state[6]),
    .rx7_char          (rx_char[7]),
    .rx7_valid         (rx_valid[7]),
    .rx7_fct           (rx_fct[7]),
    .rx7_state         (rx_state[7]),
    .rx8_char          (rx_char[8]),
    .rx8_valid         (rx_valid[8]),
    .rx8_fct           (rx_fct[8]),
    .rx8_state         (rx_state[8]),
    .link1_start       (link_start[1]),
    .link1_autostart   (link_autostart[1]),
    .link1_disable     (link_disable[1]),
    .link1_credit_error(link_credit_error[1]),
    .link2_start       (link_start[2]),
    .link2_autostart   (link_autostart[2]),
    .link2_disable     (link_disable[2]),
    .link2_credit_error(link_credit_error[2]),
    .link3_start       (link_start[3]),
    .link3_autostart   (link_autostart[3]),
    .link3_disable     (link_disable[3]),
    .link3_credit_error(link_credit_error[3]),
    .link4_start       (link_start[4]),
    .link4_autostart   (link_autostart[4]),
    .link4_disable     (link_disable[4]),
    .link4_credit_error(link_credit_error[4]),
    .link5_start       (link_start[5]),
    .link5_autostart   (link_autostart[5]),
    .link5_disable     (link_disable[5]),
    .link5_credit_error(link_credit_error[5]),
    .link6_start       (link_start[6]),
    .link6_autostart   (link_autostart[6]),
    .link6_disable     (link_disable[6]),
    .link6_credit_error(link_credit_error[6]),
    .link7_start       (link_start[7]),
    .link7_autostart   (link_autostart[7]),
    .link7_disable     (link_disable[7]),
    .link7_credit_error(link_credit_error[7]),
    .link8_start       (link_start[8]),
    .link8_autostart   (link_autostart[8]),
    .link8_disable     (link_disable[8]),
    .link8_credit_error(link_credit_error[8]),
    .ds1_d             (ds_d[1]),
    .ds1_s             (ds_s[1]),
    .ds2_d             (ds_d[2]),
    .ds2_s             (ds_s[2]),
    .ds3_d             (ds_d[3]),
    .ds3_s             (ds_s[3]),
    .ds4_d             (ds_d[4]),
    .ds4_s             (ds_s[4]),
    .ds5_d             (ds_d[5]),
    .ds5_s             (ds_s[5]),
    .ds6_d             (ds_d[6]),
    .ds6_s             (ds_s[6]),
    .ds7_d             (ds_d[7]),
    .ds7_s             (ds_s[7]),
    .ds8_d             (ds_d[8]),
    .ds8_s             (ds_s[8]),
    .tc_in_tick          (tc_in_tick),
    .tc_in_time          (tc_in_time),
    .tc_out_tick         (tc_out_tick),
    .tc_out_time         (tc_out_time),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // BENCH STATE
  // Port arrays are sized 9 and indexed 1 to 8.
  Scoreboard scoreboard = new();
  DsDecoder  decoder [9];
  int        sys_cycle;
  string     test_name = "routing";
  int        trace_port;
  bit        checks_on;                  // outputs are judged once the first reset has acted
  realtime   watchdog_ns = 3_000_000.0;

  // front-end model of each link
  int    link_state [9];
  int    state_timer [9];
  int    run_cycles [9];
  bit    down_request [9];
  bit    saw_null [9];
  bit    saw_fct [9];
  bit    first_fct_sent [9];
  int    credit_from_switch [9];      // N-characters the bench may still send into the switch
  int    granted_to_switch [9];       // N-characters the switch may still send to the bench
  int    fct_owed [9];
  bit    withhold_fct [9];
  int    jitter [9];
  int    divider [9];
  int    quiet_settle [9];
  int    hold_cycles [9];              // least time the front-end stays in Started and Connecting
  int    nchars_from_switch [9];
  int    nchars_to_switch [9];
  int    queued [9];
  int    flood_cycles [9];             // cycles left with a character and an FCT on the pins

  // characters on their way into the switch
  DeliveryQueue send_queue [9];
  DeliveryQueue deliver_queue [9];
  DeliveryQueue inject_queue [9];
  Delivery wire_item [9];
  int      wire_countdown [9];
  int      last_due [9];
  Packet   sending_packet [9];
  PacketList arrivals [9];

  // outputs sampled on clk_sys
  bit [8:1] sampled_disable;
  bit [8:1] sampled_start;
  bit [8:1] sampled_autostart;
  int       credit_error_seen [9];
  int       first_credit_error_cycle [9];
  int       last_credit_error_cycle [9] = '{default: 0};
  int       credit_error_expected [9];

  // register expectations
  int discard_min [9];
  int discard_max [9];
  int dropped_min [9];
  int dropped_max [9];
  int corrected_expected [9] = '{default: 0};
  int uncorrectable_expected [9] = '{default: 0};
  int route_model [256];

  // time-codes
  int      time_counter;
  int      last_timecode_cycle = -100000;
  int      last_time_code;
  int      last_valid_time_code = -1;
  int      tc_error_count;
  TimecodeQueue tc_expected [9];
  int      tc_out_expected [$];
  int      tc_out_cycle [$];
  int      timecodes_seen [9];

  // slot permissions
  bit         slot_enable_model;
  bit [63:0]  matrix_word;                // word loaded at the last time-code
  bit         matrix_known = 1;
  bit [63:0]  slot_model [64];
  bit         slot_known [64];
  realtime    permission_time [$];
  bit [63:0]  permission_word [$];
  bit         permission_known [$];
  realtime    permission_grace_ns;         // 300 clk_sys cycles

  // output load
  bit      measuring;
  longint  load_total_bits;
  longint  load_busy_bits;

  initial begin
    for (int p = 1; p <= 8; p++) begin
      decoder[p] = new(p);
      send_queue[p] = new();
      deliver_queue[p] = new();
      inject_queue[p] = new();
      arrivals[p] = new();
      tc_expected[p] = new();
      link_state[p] = ERROR_RESET;
      divider[p] = 1;
      quiet_settle[p] = 24;
    end
    #0;
    permission_grace_ns = 300.0 * period_ns;
  end

  // SAMPLING ON CLK_SYS
  always @(posedge clk_sys) begin
    sys_cycle++;
    sampled_disable = link_disable;
    sampled_start = link_start;
    sampled_autostart = link_autostart;
    for (int p = 1; p <= 8; p++)
      if (checks_on && link_credit_error[p] === 1'b1) begin
        if (credit_error_seen[p] == 0)
          first_credit_error_cycle[p] = sys_cycle;
        last_credit_error_cycle[p] = sys_cycle;
        credit_error_seen[p]++;
      end
    if (checks_on && !test_mode && tc_out_tick === 1'b1) begin
      if (tc_out_expected.size() == 0)
        fail($sformatf("tc_out_tick with %02h and no valid time-code pending", tc_out_time));
      else begin
        if (sys_cycle - tc_out_cycle[0] != 3)
          fail($sformatf("tc_out_tick %0d cycles after tc_in_tick, expected 2", sys_cycle - tc_out_cycle[0] - 1));
        if (tc_out_time !== tc_out_expected[0][7:0])
          fail($sformatf("tc_out_time %02h, expected %02h", tc_out_time, tc_out_expected[0]));
        tc_out_expected.delete(0);
        tc_out_cycle.delete(0);
      end
    end
  end

  // FRONT-END
  function automatic void cut_packet(Packet packet);
    if (packet != null) begin
      if (!packet.may_discard)
        discard_max[packet.source]++;
      packet.may_truncate = 1;
      packet.may_discard = 1;
    end
  endfunction

  function automatic void link_lost(int p);
    decoder[p].disarm();
    quiet_settle[p] = 24;
    void'(scoreboard.complete(p, 0, $realtime));
    tc_expected[p].clear();
    credit_from_switch[p] = 0;
    granted_to_switch[p] = 0;
    fct_owed[p] = 0;
    saw_null[p] = 0;
    saw_fct[p] = 0;
    first_fct_sent[p] = 0;

    // characters on the wire are lost with the link
    if (wire_item[p] != null && wire_item[p].kind == 2)
      cut_packet(wire_item[p].owner);
    wire_item[p] = null;
    wire_countdown[p] = 0;
    for (int k = 0; k < deliver_queue[p].size(); k++)
      if (deliver_queue[p].at(k).kind == 2)
        cut_packet(deliver_queue[p].at(k).owner);
    deliver_queue[p].clear();
    if (sending_packet[p] != null) begin
      cut_packet(sending_packet[p]);
      while (send_queue[p].size() > 0 && send_queue[p].front().owner == sending_packet[p])
        void'(send_queue[p].pop());
      sending_packet[p] = null;
    end

    link_state[p] = ERROR_RESET;
    state_timer[p] = 0;
    run_cycles[p] = 0;
  endfunction

  function automatic void link_step(int p);
    if (sampled_disable[p] || down_request[p]) begin
      if (link_state[p] != ERROR_RESET || decoder[p].armed)
        link_lost(p);
      state_timer[p] = 0;
      rx_state[p] = 3'(link_state[p]);
      return;
    end

    state_timer[p]++;
    case (link_state[p])
      ERROR_RESET: begin
        if (state_timer[p] >= 16) begin
          link_state[p] = ERROR_WAIT;
          state_timer[p] = 0;
        end
      end
      ERROR_WAIT: begin
        if (state_timer[p] >= 16) begin
          link_state[p] = READY;
          state_timer[p] = 0;
        end
      end
      READY: begin
        if (sampled_start[p] || sampled_autostart[p]) begin
          link_state[p] = STARTED;
          state_timer[p] = 0;
          saw_null[p] = 0;
          saw_fct[p] = 0;
          decoder[p].arm(START_DIVIDER);
        end
      end
      STARTED: begin
        if (saw_null[p] && state_timer[p] >= hold_cycles[p]) begin
          link_state[p] = CONNECTING;
          state_timer[p] = 0;
        end
        else if (state_timer[p] > link_timeout_cycles + hold_cycles[p]) begin
          fail($sformatf("port %0d: no NULL within 50 us of Started", p));
          link_lost(p);
        end
      end
      CONNECTING: begin
        if (first_fct_sent[p]) begin
          link_state[p] = RUN;
          state_timer[p] = 0;
          run_cycles[p] = 0;
          decoder[p].enter_run(divider[p]);
        end
        else if (state_timer[p] > link_timeout_cycles + hold_cycles[p]) begin
          fail($sformatf("port %0d: no FCT within 50 us of Connecting", p));
          link_lost(p);
        end
      end
      default: begin
        run_cycles[p]++;
      end
    endcase
    rx_state[p] = 3'(link_state[p]);
  endfunction

  function automatic void fct_policy(int p);
    if (withhold_fct[p] || link_state[p] < CONNECTING)
      return;
    while (granted_to_switch[p] + 8 * fct_owed[p] <= 48)
      fct_owed[p]++;
  endfunction

  function automatic void schedule_delivery(int p, Delivery item);
    int due = sys_cycle;
    if (jitter[p] > 0)
      due += $urandom_range(0, jitter[p]);
    if (due <= last_due[p])
      due = last_due[p] + 1;
    last_due[p] = due;
    item.due = due;
    deliver_queue[p].push(item);
  endfunction

  // The wire carries one character at a time at the far end's bit rate, and
  // the character reaches the switch when its last bit has arrived.
  function automatic void wire_step(int p);
    int bit_time = (link_state[p] == RUN) ? 1 : start_bit_cycles;

    if (link_state[p] < STARTED) begin
      wire_item[p] = null;
      wire_countdown[p] = 0;
      return;
    end
    if (wire_countdown[p] > 0)
      wire_countdown[p]--;
    if (wire_countdown[p] > 0)
      return;
    if (wire_item[p] != null)
      schedule_delivery(p, wire_item[p]);
    wire_item[p] = null;

    if (fct_owed[p] > 0 && (link_state[p] == RUN
                            || (link_state[p] == CONNECTING && saw_fct[p] && state_timer[p] >= hold_cycles[p]))) begin
      fct_owed[p]--;
      granted_to_switch[p] += 8;
      wire_item[p] = new(1, 0, null, 0);
      wire_countdown[p] = 4 * bit_time;
    end
    else if (link_state[p] == RUN && send_queue[p].size() > 0 && credit_from_switch[p] > 0) begin
      Delivery item = send_queue[p].pop();
      credit_from_switch[p]--;
      wire_item[p] = item;
      wire_countdown[p] = (is_end_marker(item.character) ? 4 : 10) * bit_time;
      sending_packet[p] = is_end_marker(item.character) ? null : item.owner;
    end
    else begin
      wire_countdown[p] = 8 * bit_time;
    end
  endfunction

  function automatic void drive_item(int p, Delivery item);
    if (trace_port == p)
      $display("%t port %0d state %0d receives %s", $realtime, p, link_state[p],
               (item.kind == 1) ? "FCT" : char_name(item.character));
    if (item.kind == 1) begin
      rx_fct[p] = 1'b1;
      if (link_state[p] == CONNECTING && !item.forced)
        first_fct_sent[p] = 1;
      if (item.forced && link_state[p] >= CONNECTING)
        granted_to_switch[p] = (granted_to_switch[p] + 8 > 56) ? 56 : granted_to_switch[p] + 8;
    end
    else begin
      rx_valid[p] = 1'b1;
      rx_char[p] = 9'(item.character);
      nchars_to_switch[p]++;
      if (item.forced && link_state[p] >= CONNECTING)
        credit_from_switch[p]--;
      if (item.owner != null)
        item.owner.entered = 1;
      if (item.counts_for != 0)
        queued[item.counts_for]++;
      if (item.owner != null && is_end_marker(item.character))
        item.owner.sent_time = $realtime;
    end
  endfunction

  function automatic void deliver_step(int p);
    Delivery item = null;
    rx_valid[p] = 1'b0;
    rx_fct[p] = 1'b0;
    if (flood_cycles[p] > 0) begin
      flood_cycles[p]--;
      rx_valid[p] = 1'b1;
      rx_char[p] = 9'h0aa;
      rx_fct[p] = 1'b1;
      return;
    end
    if (deliver_queue[p].size() > 0 && deliver_queue[p].front().due <= sys_cycle)
      item = deliver_queue[p].pop();
    else if (inject_queue[p].size() > 0 && inject_queue[p].front().due <= sys_cycle)
      item = inject_queue[p].pop();
    if (item != null)
      drive_item(p, item);
  endfunction

  always @(negedge clk_sys) begin
    for (int p = 1; p <= 8; p++) begin
      link_step(p);
      fct_policy(p);
      wire_step(p);
      deliver_step(p);
    end
    timecode_deadlines();
  end

  // DATA-STROBE MONITOR
  bit [8:1] edge_d;
  bit [8:1] edge_s;

  always @(ds_d, ds_s) begin
    for (int p = 1; p <= 8; p++)
      if (ds_d[p] !== edge_d[p] || ds_s[p] !== edge_s[p]) begin
        edge_d[p] = ds_d[p];
        edge_s[p] = ds_s[p];
        if (decoder[p] != null)
          decoder[p].pin_edge($realtime);
      end
  end

  always @(negedge clk_tx) begin
    for (int p = 1; p <= 8; p++) begin
      if (decoder[p].armed) begin
        if (decoder[p].sample(ds_d[p], ds_s[p]))
          ds_character(p, decoder[p].kind, decoder[p].value, decoder[p].char_bits);
      end
      else if (quiet_settle[p] > 0)
        quiet_settle[p]--;
      else if (checks_on && (ds_d[p] !== 1'b0 || ds_s[p] !== 1'b0)) begin
        fail($sformatf("port %0d: D/S = %b%b while the link is down", p, ds_d[p], ds_s[p]));
        quiet_settle[p] = 100000;
      end
    end
  end

  function automatic bit all_outputs_queued();
    for (int p = 1; p <= 8; p++)
      if (queued[p] <= 0)
        return 0;
    return 1;
  endfunction

  function automatic void ds_character(int p, char_kind_t kind, int value, int bits);
    int character;
    Packet found;

    if (trace_port == p)
      $display("%t port %0d state %0d sends %s %02h", $realtime, p, link_state[p], kind.name(), value);

    if (measuring && all_outputs_queued()) begin
      load_total_bits += longint'(bits);
      if (kind != CHAR_NULL)
        load_busy_bits += longint'(bits);
    end

    case (kind)
      CHAR_NULL: begin
        if (link_state[p] == STARTED)
          saw_null[p] = 1;
      end
      CHAR_FCT: begin
        if (link_state[p] < CONNECTING)
          fail($sformatf("port %0d: FCT sent before Connecting", p));
        credit_from_switch[p] += 8;
        if (link_state[p] == CONNECTING)
          saw_fct[p] = 1;
        if (credit_from_switch[p] > 56) begin
          fail($sformatf("port %0d: switch granted %0d credits, above 56", p, credit_from_switch[p]));
          credit_from_switch[p] = 56;
        end
      end
      CHAR_TIMECODE: begin
        timecodes_seen[p]++;
        if (link_state[p] != RUN)
          fail($sformatf("port %0d: time-code %02h sent while the link is not in Run", p, value));
        else
          timecode_arrived(p, value);
      end
      default: begin
        character = (kind == CHAR_DATA) ? value : ((kind == CHAR_EOP) ? EOP : EEP);
        if (link_state[p] != RUN)
          fail($sformatf("port %0d: N-character %s sent while the link is not in Run", p, char_name(character)));
        nchars_from_switch[p]++;
        granted_to_switch[p]--;
        if (granted_to_switch[p] < 0) begin
          fail($sformatf("port %0d: N-character %s sent without credit", p, char_name(character)));
          granted_to_switch[p] = 0;
        end
        if (queued[p] > 0)
          queued[p]--;
        if (is_end_marker(character)) begin
          found = scoreboard.complete(p, character, $realtime);
          if (found != null)
            packet_arrived(p, found);
        end
        else
          scoreboard.receive(p, character, $realtime);
      end
    endcase
  endfunction

  function automatic void packet_arrived(int p, Packet packet);
    arrivals[p].push(packet);
    if (!permitted(packet.source, p, packet.start_time))
      fail($sformatf("output %0d: %s started without slot permission", p, packet.describe()));
  endfunction

  // TIME-CODE CHECKS
  function automatic void timecode_arrived(int p, int value);
    while (tc_expected[p].size() > 0 && tc_expected[p].front_value() != value && tc_expected[p].front_optional())
      tc_expected[p].drop();
    if (tc_expected[p].size() == 0) begin
      fail($sformatf("port %0d: unexpected time-code %02h", p, value));
      return;
    end
    if (tc_expected[p].front_value() != value)
      fail($sformatf("port %0d: time-code %02h, expected %02h", p, value, tc_expected[p].front_value()));
    tc_expected[p].drop();
  endfunction

  // A time-code waits at most for a data character in progress, then takes 14 bits,
  // and the crossing into clk_tx adds a few cycles.
  function automatic realtime timecode_deadline(int p);
    return (24.0 * divider[p] + 40.0) * tx_period_ns;
  endfunction

  function automatic void timecode_deadlines();
    for (int p = 1; p <= 8; p++) begin
      if (tc_expected[p].size() > 0 && $realtime - tc_expected[p].front_time() > timecode_deadline(p)) begin
        if (!tc_expected[p].front_optional())
          fail($sformatf("port %0d: time-code %02h not sent", p, tc_expected[p].front_value()));
        tc_expected[p].drop();
      end
    end
    if (tc_out_cycle.size() > 0 && sys_cycle - tc_out_cycle[0] > 32) begin
      fail($sformatf("no tc_out_tick for time-code %02h", tc_out_expected[0]));
      tc_out_expected.delete(0);
      tc_out_cycle.delete(0);
    end
  endfunction

  // SLOT PERMISSIONS
  function automatic void permission_change(bit [63:0] word, bit known);
    permission_time.push_back($realtime);
    permission_word.push_back(word);
    permission_known.push_back(known);
  endfunction

  function automatic bit permitted(int source, int output_port, realtime at);
    int index = -1;
    int bit_index = 8 * (source - 1) + (output_port - 1);

    if (!slot_enable_model)
      return 1;
    foreach (permission_time[k])
      if (permission_time[k] <= at)
        index = k;
    if (index < 0)
      return 0;
    if (!permission_known[index] || permission_word[index][bit_index])
      return 1;
    for (int k = index; k > 0 && at - permission_time[k] < permission_grace_ns; k--)
      if (!permission_known[k - 1] || permission_word[k - 1][bit_index])
        return 1;
    return 0;
  endfunction

  // AXI4-LITE MASTER STATE
  bit axi_busy;
  bit axi_write_pending;
  bit axi_read_pending;

  // AXI MONITOR
  bit        cfg_reset_seen;
  bit        sys_reset_seen;
  bit        previous_bvalid_stall;
  bit        previous_rvalid_stall;
  bit [31:0] previous_rdata;
  bit [1:0]  write_address_open;       // taken, response not yet taken
  bit [1:0]  write_data_open;
  bit [1:0]  read_address_open;

  // Ready is judged from the second clk_cfg edge after a reset pin falls. The mutant build
  // simulates a netlist in which rst_sys_n reaches its clk_cfg synchronizer through a gate, and
  // that gate does not see a pin written from the sequence class until the next clock edge, so
  // the first edge can still show the old ready without any mutant. The fall of rst_sys_n in
  // r4_resets comes from a module process instead and is judged at once.
  always @(posedge clk_cfg) begin
    if (!checks_on) begin
      cfg_reset_seen = 1;
      sys_reset_seen = 1;
    end
    else if (cfg_reset_seen || sys_reset_seen) begin
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1)
        fail($sformatf("AXI ready high in reset (cfg %b, sys %b)", rst_cfg_n, rst_sys_n));
    end
    if (checks_on && !rst_cfg_n && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
      fail("AXI response valid during the cfg reset");
    if (checks_on && rst_cfg_n && s_axi_bvalid === 1'b1 && !axi_write_pending)
      fail("AXI write response with no write pending");
    if (checks_on && rst_cfg_n && s_axi_rvalid === 1'b1 && !axi_read_pending)
      fail("AXI read data with no read pending");
    if (checks_on && rst_cfg_n && previous_bvalid_stall && s_axi_bvalid !== 1'b1)
      fail("AXI bvalid dropped before bready");
    if (checks_on && rst_cfg_n && previous_rvalid_stall && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== previous_rdata))
      fail("AXI read data changed before rready");

    // one transaction per channel
    // In Verilator the slave registers a handshake one clk_cfg edge after the bench sees it,
    // so each channel is judged from the second edge after its handshake (bit 1).
    if (!rst_cfg_n) begin
      write_address_open = '0;
      write_data_open = '0;
      read_address_open = '0;
    end
    else if (checks_on) begin
      if (write_address_open[1] && s_axi_awready === 1'b1)
        fail("AXI write address ready before the previous write response was taken");
      if (write_data_open[1] && s_axi_wready === 1'b1)
        fail("AXI write data ready before the previous write response was taken");
      if (read_address_open[1] && s_axi_arready === 1'b1)
        fail("AXI read address ready before the previous read data was taken");
      write_address_open = {|write_address_open, s_axi_awvalid && s_axi_awready === 1'b1};
      write_data_open = {|write_data_open, s_axi_wvalid && s_axi_wready === 1'b1};
      read_address_open = {|read_address_open, s_axi_arvalid && s_axi_arready === 1'b1};
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        write_address_open = '0;
        write_data_open = '0;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready)
        read_address_open = '0;
    end

    previous_bvalid_stall = rst_cfg_n && s_axi_bvalid && !s_axi_bready;
    previous_rvalid_stall = rst_cfg_n && s_axi_rvalid && !s_axi_rready;
    previous_rdata = s_axi_rdata;
    // the first edge after a reset pin is released still finds the logic in reset
    cfg_reset_seen = !rst_cfg_n;
    sys_reset_seen = !rst_sys_n;
  end

  // SYS RESET PULLED FROM THIS MODULE
  // A fall of rst_sys_n made here is seen at once by every build, so the ready signals are judged
  // 1 ns after it, before the next clk_cfg edge, as the synchronizer must take them down at once.
  bit sys_reset_requested = 0;

  always @(posedge clk_sys) begin
    if (sys_reset_requested) begin
      sys_reset_requested = 0;
      #2;
      rst_sys_n = 0;
      #1;
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail($sformatf("AXI ready %b%b%b (aw, w, ar) 1 ns after rst_sys_n fell", s_axi_awready,
                       s_axi_wready, s_axi_arready));
    end
  end

  // REGISTER FIELDS
  function automatic int clamp_divider(int value);
    value = (value >> 8) & 'h3f;
    if (value == 0)
      return 1;
    if (value > DIVIDER_MAX)
      return DIVIDER_MAX;
    return value;
  endfunction

  function automatic int route_word(int group, bit high_priority, bit bad_parity);
    int word = (group & 'hff) | (int'(high_priority) << 8);
    bit parity = ^word[8:0];
    return word | ((int'(parity) ^ int'(bad_parity)) << 9);
  endfunction

  function automatic bit [63:0] pair_bit(int source, int output_port);
    return 64'(1) << (8 * (source - 1) + (output_port - 1));
  endfunction

  // PACKETS
  function automatic int default_allowed(int header);
    int word;
    if (header >= 1 && header <= 8)
      return 1 << (header - 1);
    if (header < 32)
      return 0;
    word = route_model[header];
    if ((^word[9:0]) != 1'b0)
      return 0;
    return word & 'hff;
  endfunction

  function automatic Packet make_packet(int source, int header[$], int length, int allowed = -1,
                                        int flags = 0, int marker = EOP);
    int sent[$] = header;
    int id = scoreboard.next_id;
    bit path = header.size() > 0 && header[0] >= 1 && header[0] <= 8;
    Packet packet;

    for (int k = 0; k < length; k++) begin
      case (k)
        0: sent.push_back(source);
        1: sent.push_back(id & 'hff);
        2: sent.push_back((id >> 8) & 'hff);
        default: sent.push_back($urandom_range(0, 255));
      endcase
    end
    sent.push_back(marker);
    if (allowed < 0)
      allowed = default_allowed(header[0]);
    packet = scoreboard.add(source, sent, allowed, path);
    if ((flags & (DISCARD_COUNTED | DISCARD_UNCOUNTED)) != 0)
      packet.must_discard = 1;
    if ((flags & DISCARD_COUNTED) != 0)
      discard_min[source]++;
    if ((flags & (DISCARD_COUNTED | MAY_DISCARD)) != 0)
      discard_max[source]++;
    if ((flags & MAY_TRUNCATE) != 0)
      packet.may_truncate = 1;
    if ((flags & MAY_DISCARD) != 0)
      packet.may_discard = 1;
    return packet;
  endfunction

  // an end marker in the header position is an empty packet
  function automatic void send_end_marker(int source, int marker);
    Packet packet = scoreboard.add(source, '{marker}, 0, 0);
    packet.must_discard = 1;
    discard_min[source]++;
    discard_max[source]++;
    queue_chars(packet, 0, 1);
  endfunction

  function automatic int single_output(Packet packet);
    if (packet.must_discard || $countones(packet.allowed) != 1)
      return 0;
    for (int p = 1; p <= 8; p++)
      if (packet.allowed[p - 1])
        return p;
    return 0;
  endfunction

  function automatic void queue_chars(Packet packet, int first, int count);
    int target = single_output(packet);
    bit path = packet.sent[0] >= 1 && packet.sent[0] <= 8;
    for (int k = first; k < first + count && k < packet.sent.size(); k++) begin
      Delivery item = new(2, packet.sent[k], packet, (path && k == 0) ? 0 : target);
      send_queue[packet.source].push(item);
    end
  endfunction

  function automatic Packet send_packet(int source, int header[$], int length, int allowed = -1,
                                        int flags = 0, int marker = EOP);
    Packet packet = make_packet(source, header, length, allowed, flags, marker);
    queue_chars(packet, 0, packet.sent.size());
    return packet;
  endfunction

  // BUFFER UPSETS
  // Each buffer writes its addresses in turn from 0 after the sys reset, one for every character
  // taken in Run, so the bench knows where a character will be stored. The buffer model then
  // stores that word with the flips planted for its address.
  function automatic int buffer_address(int p, int index);
    int count = nchars_to_switch[p] + send_queue[p].size() + index;
    for (int k = 0; k < deliver_queue[p].size(); k++)
      if (deliver_queue[p].at(k).kind == 2)
        count++;
    if (wire_item[p] != null && wire_item[p].kind == 2)
      count++;
    return count % BUFFER_DEPTH;
  endfunction

  function automatic Packet send_upset_packet(int source, int header[$], int length, int indices[$],
                                              logic [15:0] flips[$], int flags = 0);
    foreach (indices[k])
      rsw_buffer_upset_pkg::plant(source, buffer_address(source, indices[k]), flips[k]);
    return send_packet(source, header, length, -1, flags);
  endfunction

  // a character or FCT driven straight onto the receiver pins, whatever the link state
  function automatic void inject(int p, int kind, int character, int due);
    Delivery item = new(kind, character, null, 0);
    item.due = due;
    item.forced = 1;
    inject_queue[p].push(item);
  endfunction

  // BENCH QUEUES
  function automatic bit sending();
    for (int p = 1; p <= 8; p++)
      if (send_queue[p].size() > 0 || deliver_queue[p].size() > 0
          || (wire_item[p] != null && wire_item[p].kind == 2))
        return 1;
    return 0;
  endfunction

  // Packets already inside the switch may be cut or dropped by a reset or a
  // link drop, while packets still waiting in the bench are not.
  function automatic void mark_inside(int source, int output_port);
    foreach (scoreboard.packets[k]) begin
      Packet packet = scoreboard.packets[k];
      if (packet.delivered || !packet.entered || packet.must_discard)
        continue;
      if (source != 0 && packet.source != source)
        continue;
      if (output_port != 0 && !packet.allowed[output_port - 1])
        continue;
      if (!packet.may_discard)
        discard_max[packet.source]++;
      packet.may_discard = 1;
      packet.may_truncate = 1;
    end
  endfunction

  // bench bookkeeping that a reset of the sys domain clears
  function automatic void sys_reset_bookkeeping();
    mark_inside(0, 0);
    for (int p = 1; p <= 8; p++) begin
      discard_min[p] = 0;
      discard_max[p] = 0;
      dropped_min[p] = 0;
      dropped_max[p] = 0;
      corrected_expected[p] = 0;
      uncorrectable_expected[p] = 0;
      credit_error_expected[p] = 0;
      credit_error_seen[p] = 0;
      divider[p] = 1;
    end
    time_counter = 0;
    last_time_code = 0;
    last_valid_time_code = -1;
    tc_error_count = 0;
    tc_out_expected.delete();
    tc_out_cycle.delete();
    slot_enable_model = 0;
    matrix_word = '0;
    matrix_known = 1;
    permission_time.delete();
    permission_word.delete();
    permission_known.delete();
  endfunction

  // BACKGROUND TRAFFIC STATE
  bit generator_on;
  int generator_shift = 1;
  int generator_min_length = 4;
  int generator_max_length = 20;
  bit generator_logical;

  // SEQUENCES
  // Timed tasks sit in a class so that Verilator keeps them as methods instead of
  // inlining them at every call, which made the C++ build take minutes.
  class Sequences;

    // TIME-CODE SOURCE
    // Time-codes closer than 13 us may be lost on a link, so wait for the gap.
    task automatic send_timecode(int value);
      bit valid = (int'(value[5:0]) == (time_counter + 1) % 64);

      @(negedge clk_sys);
      while (sys_cycle - last_timecode_cycle < timecode_gap_cycles)
        @(negedge clk_sys);
      last_timecode_cycle = sys_cycle;
      tc_in_tick = 1'b1;
      tc_in_time = 8'(value);
      if (valid) begin
        last_valid_time_code = value & 'hff;
        tc_out_expected.push_back(value & 'hff);
        tc_out_cycle.push_back(sys_cycle);
        for (int p = 1; p <= 8; p++) begin
          if (link_state[p] == RUN && !down_request[p] && !sampled_disable[p]) begin
            tc_expected[p].push(value & 'hff, $realtime, run_cycles[p] < 40);
          end
        end
      end
      else if (tc_error_count < 255)
        tc_error_count++;
      time_counter = value & 'h3f;
      last_time_code = value & 'hff;
      matrix_word = slot_model[time_counter];
      matrix_known = slot_known[time_counter];
      if (slot_enable_model)
        permission_change(matrix_word, matrix_known);
      @(negedge clk_sys);
      tc_in_tick = 1'b0;
    endtask

    // AXI4-LITE MASTER
    // Inputs change on clk_sys falling edges, which lie half a clk_sys period away
    // from every clk_cfg edge, and outputs are sampled on clk_cfg rising edges.
    task automatic axi_acquire();
      while (axi_busy)
        @(negedge clk_sys);
      axi_busy = 1;
    endtask

    task automatic axi_release();
      axi_busy = 0;
    endtask

    task automatic axi_abort();
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      s_axi_bready = 0;
      s_axi_rready = 0;
      axi_write_pending = 0;
      axi_read_pending = 0;
    endtask

    task automatic axi_write_raw(input int address, input int data, input int strobe, output bit ok,
                                 input bit immediate = 0);
      bit address_done = 0;
      bit data_done = 0;
      int cycles = 0;
      int lead;

      ok = 0;
      if (!immediate)
        @(negedge clk_sys);
      axi_write_pending = 1;
      s_axi_awaddr = 12'(address);
      s_axi_wdata = data;
      s_axi_wstrb = 4'(strobe);
      // address and data come in either order, a few cycles apart
      lead = immediate ? 0 : $urandom_range(0, 5);
      s_axi_awvalid = (lead != 1 && lead != 2);
      s_axi_wvalid = (lead != 3 && lead != 4);
      while (!(address_done && data_done)) begin
        @(posedge clk_cfg);
        if (!rst_cfg_n) begin
          axi_abort();
          return;
        end
        if (s_axi_awvalid && s_axi_awready)
          address_done = 1;
        if (s_axi_wvalid && s_axi_wready)
          data_done = 1;
        @(negedge clk_sys);
        if (address_done)
          s_axi_awvalid = 0;
        else if (cycles + 1 >= lead)
          s_axi_awvalid = 1;
        if (data_done)
          s_axi_wvalid = 0;
        else if (cycles + 1 >= lead)
          s_axi_wvalid = 1;
        if (++cycles > 4000) begin
          fail($sformatf("AXI write to %03h not accepted", address));
          axi_abort();
          return;
        end
      end

      s_axi_bready = ($urandom_range(0, 2) != 0);
      forever begin
        @(posedge clk_cfg);
        if (!rst_cfg_n) begin
          axi_abort();
          return;
        end
        if (s_axi_bvalid && s_axi_bready) begin
          if (s_axi_bresp !== 2'b00)
            fail($sformatf("AXI write to %03h answered %0d", address, s_axi_bresp));
          break;
        end
        @(negedge clk_sys);
        s_axi_bready = 1;
        if (++cycles > 8000) begin
          fail($sformatf("AXI write to %03h got no response", address));
          axi_abort();
          return;
        end
      end
      @(negedge clk_sys);
      s_axi_bready = 0;
      axi_write_pending = 0;
      ok = 1;
    endtask

    task automatic axi_read_raw(input int address, output int data, output bit ok, input bit immediate = 0);
      int cycles = 0;

      ok = 0;
      data = 0;
      if (!immediate)
        @(negedge clk_sys);
      axi_read_pending = 1;
      s_axi_araddr = 12'(address);
      s_axi_arvalid = 1;
      forever begin
        @(posedge clk_cfg);
        if (!rst_cfg_n) begin
          axi_abort();
          return;
        end
        if (s_axi_arready)
          break;
        @(negedge clk_sys);
        if (++cycles > 4000) begin
          fail($sformatf("AXI read of %03h not accepted", address));
          axi_abort();
          return;
        end
      end
      @(negedge clk_sys);
      s_axi_arvalid = 0;
      s_axi_rready = ($urandom_range(0, 2) != 0);
      forever begin
        @(posedge clk_cfg);
        if (!rst_cfg_n) begin
          axi_abort();
          return;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          data = s_axi_rdata;
          if (s_axi_rresp !== 2'b00)
            fail($sformatf("AXI read of %03h answered %0d", address, s_axi_rresp));
          break;
        end
        @(negedge clk_sys);
        s_axi_rready = 1;
        if (++cycles > 8000) begin
          fail($sformatf("AXI read of %03h got no data", address));
          axi_abort();
          return;
        end
      end
      @(negedge clk_sys);
      s_axi_rready = 0;
      axi_read_pending = 0;
      ok = 1;
    endtask

    // write and read presented on the same clk_cfg edge
    task automatic axi_write_and_read(input int write_address, input int data, input int read_address,
                                      output int read_data);
      bit address_done = 0;
      bit data_done = 0;
      bit read_done = 0;
      bit response_done = 0;
      bit read_data_done = 0;
      int cycles = 0;

      axi_acquire();
      @(negedge clk_sys);
      axi_write_pending = 1;
      axi_read_pending = 1;
      s_axi_awaddr = 12'(write_address);
      s_axi_awvalid = 1;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hf;
      s_axi_wvalid = 1;
      s_axi_araddr = 12'(read_address);
      s_axi_arvalid = 1;
      s_axi_bready = 1;
      s_axi_rready = 1;
      while (!(response_done && read_data_done)) begin
        @(posedge clk_cfg);
        if (s_axi_awvalid && s_axi_awready)
          address_done = 1;
        if (s_axi_wvalid && s_axi_wready)
          data_done = 1;
        if (s_axi_arvalid && s_axi_arready)
          read_done = 1;
        if (s_axi_bvalid && s_axi_bready)
          response_done = 1;
        if (s_axi_rvalid && s_axi_rready) begin
          read_data = s_axi_rdata;
          read_data_done = 1;
        end
        @(negedge clk_sys);
        if (address_done)
          s_axi_awvalid = 0;
        if (data_done)
          s_axi_wvalid = 0;
        if (read_done)
          s_axi_arvalid = 0;
        if (response_done)
          s_axi_bready = 0;
        if (read_data_done)
          s_axi_rready = 0;
        if (++cycles > 8000) begin
          fail("AXI write and read in the same cycle did not complete");
          break;
        end
      end
      axi_abort();
      axi_release();
    endtask

    // A write address presented once a read has started must be taken before the read
    // is answered. The read goes first because its address came first.
    task automatic axi_write_during_read(input int read_address, input int data, input int write_address,
                                         output int read_data);
      bit address_taken = 0;
      bit data_taken = 0;
      bit response_taken = 0;
      bit read_answered = 0;
      bit late = 0;
      int cycles = 0;

      axi_acquire();
      @(negedge clk_sys);
      axi_read_pending = 1;
      s_axi_araddr = 12'(read_address);
      s_axi_arvalid = 1;
      s_axi_rready = 1;
      do
        @(posedge clk_cfg);
      while (s_axi_arready !== 1'b1);
      @(negedge clk_sys);
      s_axi_arvalid = 0;
      repeat (2)
        @(posedge clk_cfg);

      @(negedge clk_sys);
      axi_write_pending = 1;
      s_axi_awaddr = 12'(write_address);
      s_axi_awvalid = 1;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hf;
      s_axi_wvalid = 1;
      s_axi_bready = 1;
      while (!(response_taken && read_answered)) begin
        @(posedge clk_cfg);
        if (s_axi_awvalid && s_axi_awready)
          address_taken = 1;
        if (s_axi_wvalid && s_axi_wready)
          data_taken = 1;
        if (s_axi_bvalid && s_axi_bready)
          response_taken = 1;
        if (s_axi_rvalid && s_axi_rready) begin
          read_data = s_axi_rdata;
          read_answered = 1;
          late = !address_taken;
        end
        @(negedge clk_sys);
        if (address_taken)
          s_axi_awvalid = 0;
        if (data_taken)
          s_axi_wvalid = 0;
        if (response_taken)
          s_axi_bready = 0;
        if (read_answered)
          s_axi_rready = 0;
        if (++cycles > 8000) begin
          fail("AXI write behind a read did not complete");
          break;
        end
      end
      if (late)
        fail("AXI write address not taken while a read was in progress");
      axi_abort();
      axi_release();
    endtask

    // REGISTER ACCESS
    task automatic reg_write(int address, int data, int strobe = 'hf);
      bit ok;
      axi_acquire();
      axi_write_raw(address, data, strobe, ok);
      axi_release();
      if (!ok)
        fail($sformatf("AXI write to %03h aborted", address));
    endtask

    task automatic reg_read(input int address, output int data);
      bit ok;
      axi_acquire();
      axi_read_raw(address, data, ok);
      axi_release();
      if (!ok)
        fail($sformatf("AXI read of %03h aborted", address));
    endtask

    task automatic reg_check(int address, int expected, int mask = -1, string what = "");
      int data;
      reg_read(address, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("register %03h%s reads %08h, expected %08h (mask %08h)",
                       address, what, data, expected, mask));
    endtask

    task automatic set_port_control(int p, int value);
      // the rate may change before the write response returns
      decoder[p].set_period(decoder[p].expected_period, 1 << 30);
      reg_write(port_control(p), value);
      divider[p] = clamp_divider(value);
      if (link_state[p] == RUN)
        decoder[p].set_period(divider[p], 40);
    endtask

    task automatic set_route(int address, int group, bit high_priority = 0, bit bad_parity = 0);
      route_model[address] = route_word(group, high_priority, bad_parity);
      reg_write(route_register(address), route_model[address]);
    endtask

    task automatic set_slot(int slot, bit [63:0] word);
      reg_write(slot_low(slot), int'(word[31:0]));
      reg_write(slot_high(slot), int'(word[63:32]));
      slot_model[slot] = word;
      slot_known[slot] = 1;
    endtask

    task automatic enable_slots(bit enable);
      reg_write(CONTROL, int'(enable));
      slot_enable_model = enable;
      if (enable)
        permission_change(matrix_word, matrix_known);
    endtask

    // COMMON SEQUENCES
    task automatic wait_cycles(int cycles);
      repeat (cycles) @(negedge clk_sys);
    endtask

    task automatic wait_delivered(int limit = 40000);
      int waited = 0;
      while (sending() || scoreboard.outstanding() > 0) begin
        wait_cycles(16);
        waited += 16;
        if (waited > limit) begin
          fail($sformatf("%0d packets outstanding after %0d cycles", scoreboard.outstanding(), limit));
          break;
        end
      end
    endtask

    // Packets that may vanish are not waited for, so wait until no output has moved
    // an N-character for 2,000 cycles.
    task automatic wait_quiet(int limit = 60000);
      int total = -1;
      int still = 0;
      for (int waited = 0; still < 2000; waited += 16) begin
        int now_total = 0;
        for (int p = 1; p <= 8; p++)
          now_total += nchars_from_switch[p];
        still = (now_total == total) ? still + 16 : 0;
        total = now_total;
        if (waited > limit) begin
          fail($sformatf("outputs still busy after %0d cycles", limit));
          break;
        end
        wait_cycles(16);
      end
    endtask

    task automatic wait_links_up(int mask = 'hff, int limit = 20000);
      int waited = 0;
      forever begin
        bit all_up = 1;
        for (int p = 1; p <= 8; p++)
          if (mask[p - 1] && !(link_state[p] == RUN && run_cycles[p] > 40))
            all_up = 0;
        if (all_up)
          break;
        wait_cycles(8);
        waited += 8;
        if (waited > limit) begin
          fail($sformatf("links %02h not in Run after %0d cycles", mask, limit));
          break;
        end
      end
    endtask

    task automatic wait_until_received(int p, int count, int limit = 20000);
      int waited = 0;
      while (nchars_from_switch[p] < count) begin
        wait_cycles(4);
        waited += 4;
        if (waited > limit) begin
          fail($sformatf("output %0d: %0d N-characters seen, waited for %0d", p, nchars_from_switch[p], count));
          break;
        end
      end
    endtask

    task automatic wait_bits_checked(int p, int count, int limit = 40000);
      int waited = 0;
      while (decoder[p].run_bits_checked < count) begin
        wait_cycles(16);
        waited += 16;
        if (waited > limit) begin
          fail($sformatf("port %0d: %0d bit periods checked in Run, waited for %0d", p,
                         decoder[p].run_bits_checked, count));
          break;
        end
      end
    endtask

    // the front-end of p has handed the switch every character queued so far
    task automatic wait_until_drained(int p, Packet packet, int limit = 40000);
      int waited = 0;
      while (!packet.entered || send_queue[p].size() > 0 || deliver_queue[p].size() > 0 || wire_item[p] != null) begin
        wait_cycles(4);
        waited += 4;
        if (waited > limit) begin
          fail($sformatf("%s not sent into the switch", packet.describe()));
          break;
        end
      end
    endtask

    task automatic wait_until_sent(Packet packet, int limit = 40000);
      int waited = 0;
      while (packet.sent_time == 0.0) begin
        wait_cycles(4);
        waited += 4;
        if (waited > limit) begin
          fail($sformatf("%s not sent into the switch", packet.describe()));
          break;
        end
      end
    endtask

    task automatic reset_all();
      #1;
      rst_sys_n = 0;
      rst_tx_n = 0;
      rst_cfg_n = 0;
      wait_cycles(12);
      checks_on = 1;
      if (link_disable !== 8'hff)
        fail($sformatf("link_disable %b during reset, expected all ones", link_disable));
      rst_cfg_n = 1;
      rst_sys_n = 1;
      rst_tx_n = 1;
      @(posedge clk_sys);
      #1;
      if (link_disable !== 8'hff)
        fail($sformatf("link_disable %b in the first cycle after reset, expected all ones", link_disable));
      for (int k = 0; k < 64 && link_disable !== 8'h00; k++)
        @(posedge clk_sys);
      #1;
      if (link_disable !== 8'h00)
        fail($sformatf("link_disable %b 64 cycles after reset", link_disable));
      if (link_start !== 8'h00 || link_autostart !== 8'hff)
        fail($sformatf("link_start %b, link_autostart %b after reset", link_start, link_autostart));
    endtask

    task automatic check_reset_registers();
      reg_check(ID_REGISTER, ID_VALUE, -1, " (ID)");
      reg_check(CONTROL, 0, -1, " (CONTROL)");
      reg_check(TIMER_LIMIT, 0, -1, " (TIMER_LIMIT)");
      reg_check(TIME_REGISTER, 0, -1, " (TIME)");
      reg_check(TC_ERRORS, 0, -1, " (TC_ERRORS)");
      for (int p = 1; p <= 8; p++) begin
        reg_check(port_control(p), 'h102, -1, $sformatf(" (PORT_CONTROL %0d)", p));
        reg_check(port_errors(p), 0, -1, $sformatf(" (PORT_ERRORS %0d)", p));
        reg_check(port_dropped(p), 0, -1, $sformatf(" (PORT_DROPPED %0d)", p));
      end
    endtask

    task automatic check_time_registers();
      reg_check(TIME_REGISTER, 'h100 | last_time_code, -1, " (TIME)");
      reg_check(TC_ERRORS, tc_error_count, -1, " (TC_ERRORS)");
    endtask

    task automatic check_port_counters();
      int data;
      for (int p = 1; p <= 8; p++) begin
        int low = (discard_min[p] > 255) ? 255 : discard_min[p];
        int high = (discard_max[p] > 255) ? 255 : discard_max[p];
        int credit_errors = (credit_error_expected[p] > 255) ? 255 : credit_error_expected[p];
        int corrected = (corrected_expected[p] > 255) ? 255 : corrected_expected[p];
        int uncorrectable = (uncorrectable_expected[p] > 255) ? 255 : uncorrectable_expected[p];
        reg_read(port_errors(p), data);
        if ((data & 'hff) < low || (data & 'hff) > high)
          fail($sformatf("port %0d: %0d packets discarded, expected %0d to %0d", p, data & 'hff, low, high));
        if (((data >> 8) & 'hff) != corrected || ((data >> 16) & 'hff) != uncorrectable)
          fail($sformatf("port %0d: %0d corrected and %0d uncorrectable buffer words counted, expected %0d and %0d",
                         p, (data >> 8) & 'hff, (data >> 16) & 'hff, corrected, uncorrectable));
        if (((data >> 24) & 'hff) != credit_errors)
          fail($sformatf("port %0d: %0d credit errors counted, expected %0d", p, (data >> 24) & 'hff, credit_errors));
        if (credit_error_seen[p] != credit_error_expected[p])
          fail($sformatf("port %0d: %0d link_credit_error pulses, expected %0d", p,
                         credit_error_seen[p], credit_error_expected[p]));
        reg_read(port_dropped(p), data);
        if ((data & 'hffff) < dropped_min[p] || (data & 'hffff) > dropped_max[p])
          fail($sformatf("port %0d: %0d characters dropped, expected %0d to %0d", p, data & 'hffff,
                         dropped_min[p], dropped_max[p]));
      end
    endtask

    // Credits agree only when nothing is in flight, so call this on an idle switch.
    task automatic check_port_status(int mask = 'hff);
      int data;
      for (int p = 1; p <= 8; p++) begin
        if (!mask[p - 1])
          continue;
        reg_read(port_status(p), data);
        if ((data & 'h7) != link_state[p])
          fail($sformatf("port %0d: PORT_STATUS state %0d, link is in %0d", p, data & 'h7, link_state[p]));
        if (((data >> 8) & 'h3f) != granted_to_switch[p])
          fail($sformatf("port %0d: transmit credit %0d, bench granted %0d", p, (data >> 8) & 'h3f,
                         granted_to_switch[p]));
        if (((data >> 16) & 'h3f) != credit_from_switch[p])
          fail($sformatf("port %0d: granted credit %0d, bench holds %0d", p, (data >> 16) & 'h3f,
                         credit_from_switch[p]));
      end
    endtask

    task automatic start_bench();
      reset_all();
      wait_links_up();
    endtask

    task automatic finish_bench();
      int start_bits_checked;
      int start_bits_timed;

      scoreboard.final_check();
      if (last_valid_time_code >= 0 && tc_out_time !== 8'(last_valid_time_code))
        fail($sformatf("tc_out_time %02h, the last valid time-code was %02h", tc_out_time, last_valid_time_code));
      for (int p = 1; p <= 8; p++)
        if (tc_expected[p].size() > 0 && !tc_expected[p].front_optional())
          fail($sformatf("port %0d: time-code %02h still pending at the end", p, tc_expected[p].front_value()));
      start_bits_checked = 0;
      start_bits_timed = 0;
      for (int p = 1; p <= 8; p++) begin
        start_bits_checked += decoder[p].start_bits_checked;
        start_bits_timed += decoder[p].start_bits_timed;
      end
      if (start_bits_checked == 0 || start_bits_timed == 0)
        fail($sformatf("start bit periods checked: %0d in clk_tx cycles, %0d in time", start_bits_checked,
                       start_bits_timed));
      else
        $display("start bit periods checked: %0d in clk_tx cycles, %0d in time", start_bits_checked,
                 start_bits_timed);
`ifdef GRADE_TWO_CYCLE_READ
      if (rsw_buffer_upset_pkg::reads_checked == 0)
        fail("the two-cycle read check saw no buffer read");
      else
        $display("two-cycle read check: %0d buffer reads", rsw_buffer_upset_pkg::reads_checked);
`endif
      $display("%t %s: %0d packets, %0d errors", $realtime, test_name, scoreboard.packets.size(), error_count);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    task automatic end_of_test(int settle = 400);
      wait_delivered();
      wait_cycles(settle);
      check_port_counters();
      finish_bench();
    endtask

    // BACKGROUND TRAFFIC
    // Input p sends to output p + shift, so no two inputs compete for an output.
    task automatic traffic_generator();
      int count [9];
      while (generator_on) begin
        for (int p = 1; p <= 8; p++) begin
          if (send_queue[p].size() < 48) begin
            int target = (p - 1 + generator_shift) % 8 + 1;
            int header = (generator_logical && count[p][0]) ? 32 + target : target;
            void'(send_packet(p, '{header}, $urandom_range(generator_min_length, generator_max_length)));
            count[p]++;
          end
        end
        wait_cycles(16);
      end
    endtask

    task automatic wait_for_packets(Packet packets[$], int limit, string what);
      int waited = 0;
      forever begin
        bit done = 1;
        foreach (packets[k])
          if (!packets[k].delivered)
            done = 0;
        if (done)
          break;
        wait_cycles(8);
        waited += 8;
        if (waited > limit) begin
          fail($sformatf("%s: packets not delivered within %0d cycles", what, limit));
          break;
        end
      end
    endtask

    // Output target is held without credit by a packet of filler_source, which becomes the
    // last input granted. The sources then queue one packet each per round and the order
    // in which the output serves them is compared with the expected one.
    task automatic check_arbitration(int target, int address, int filler_source, int sources[$],
                                     int rounds, int expected[$]);
      Packet filler;
      int base;
      int order[$];
      bit same;

      withhold_fct[target] = 1;
      base = nchars_from_switch[target];
      filler = send_packet(filler_source, '{address}, 100);
      wait_until_received(target, base + 40);
      base = arrivals[target].size();
      repeat (rounds)
        foreach (sources[k])
          void'(send_packet(sources[k], '{address}, 3));
      wait_cycles(300);
      withhold_fct[target] = 0;
      wait_delivered();
      for (int k = base + 1; k < arrivals[target].size(); k++)
        order.push_back(arrivals[target].at(k).source);
      same = order.size() == expected.size();
      foreach (expected[k])
        if (same && order[k] != expected[k])
          same = 0;
      if (!same)
        fail($sformatf("output %0d after input %0d served inputs %p, expected %p", target, filler_source,
                       order, expected));
    endtask

    // WORKLOAD
    task automatic test_workload();
      int percent;
      int next_timecode = 1;
      longint edges [9];
      realtime window_start;
      real line_rate;
      string rates = "";

      start_bench();
      for (int p = 1; p <= 8; p++) begin
        reg_check(port_control(p), 'h100, 'h3f00, $sformatf(" (divider of port %0d)", p));
        if (divider[p] != 1)
          fail($sformatf("port %0d runs the workload at divider %0d", p, divider[p]));
        set_route(32 + p, 1 << (p - 1));
      end

      // fill the receive buffers while no output gets credit beyond its first 56
      generator_logical = 1;
      generator_min_length = 8;
      generator_max_length = 40;
      generator_on = 1;
      for (int p = 1; p <= 8; p++)
        withhold_fct[p] = 1;
      fork
        traffic_generator();
      join_none
      wait_cycles(3000);

      for (int p = 1; p <= 8; p++)
        withhold_fct[p] = 0;
      wait_cycles(300);
      measuring = 1;
      window_start = $realtime;
      for (int p = 1; p <= 8; p++)
        edges[p] = decoder[p].edges;
      for (int k = 0; k < 4; k++) begin
        wait_cycles(2000);
        send_timecode(next_timecode++);
      end
      measuring = 0;
      generator_on = 0;

      // bit rate from the D/S edges, one edge a bit
      line_rate = 1000.0 / tx_period_ns;
      for (int p = 1; p <= 8; p++) begin
        real rate = (decoder[p].edges - edges[p]) * 1000.0 / ($realtime - window_start);
        rates = {rates, $sformatf(" %0.2f", rate)};
        if (rate < 0.99 * line_rate || rate > 1.01 * line_rate)
          fail($sformatf("port %0d: %0.2f Mbit/s in the workload, divider 1 gives %0.2f Mbit/s", p, rate, line_rate));
      end
      $display("link rates in the workload:%s Mbit/s (divider 1 on clk_tx, %0.2f Mbit/s)", rates, line_rate);

      if (load_total_bits == 0)
        fail("no bit period with traffic queued on every output");
      else begin
        percent = int'((100 * load_busy_bits + load_total_bits / 2) / load_total_bits);
        $display("output load: %0d of %0d bit periods carry N-characters, FCTs or time-codes",
                 load_busy_bits, load_total_bits);
        $display("FIGURE output_load_pct %0d", percent);
      end
      end_of_test();
    endtask

    // R2: A WAITING PACKET BLOCKS NO OTHER INPUT
    task automatic test_r2_blocking();
      bit [63:0] all = '1;
      Packet early;
      Packet waiting;
      Packet behind;

      start_bench();
      set_slot(1, all & ~pair_bit(3, 4));
      set_slot(2, all & ~pair_bit(3, 4));
      set_slot(10, all);
      enable_slots(1);

      // no pair is permitted before the first time-code
      early = send_packet(5, '{6}, 6);
      wait_cycles(1500);
      if (early.delivered)
        fail("a packet left before the first time-code with slot_enable set");
      send_timecode(1);
      wait_delivered(3000);

      // input 3 waits for slot 10
      waiting = send_packet(3, '{4}, 8);
      behind = send_packet(3, '{1}, 8);
      wait_until_sent(waiting);
      wait_cycles(100);
      for (int round = 0; round < 4; round++) begin
        Packet others[$];
        others.push_back(send_packet(1, '{5}, 12));
        others.push_back(send_packet(2, '{6}, 12));
        others.push_back(send_packet(7, '{4}, 12));
        others.push_back(send_packet(8, '{3}, 12));
        others.push_back(send_packet(6, '{2}, 12));
        wait_for_packets(others, 1500, $sformatf("round %0d beside a waiting packet", round));
        if (waiting.delivered || behind.delivered)
          fail("input 3 sent to output 4 outside its slot");
        if (round == 1)
          send_timecode(2);
      end

      // a time-code out of sequence still loads its slot
      send_timecode(10);
      wait_delivered(3000);
      if (!waiting.delivered)
        fail("the waiting packet did not leave in slot 10");
      check_time_registers();
      end_of_test();
    endtask

    // R3: LINK DROPS ON THE INPUT AND ON THE OUTPUT
    task automatic test_r3_link_drop();
      Packet long_packet;
      Packet next;
      Packet after[$];
      int base;

      start_bench();

      // input link drop in mid-packet
      long_packet = send_packet(2, '{5}, 400, -1, MAY_TRUNCATE);
      base = nchars_from_switch[5];
      wait_until_received(5, base + 100);
      down_request[2] = 1;
      wait_cycles(40);
      for (int k = 0; k < 3; k++)
        inject(2, 2, 'h33, sys_cycle + 2 + 3 * k);
      inject(2, 1, 0, sys_cycle + 20);
      inject(2, 1, 0, sys_cycle + 24);
      dropped_min[2] += 5;
      dropped_max[2] += 5;
      wait_cycles(400);
      if (!long_packet.delivered || !long_packet.truncated)
        fail("the packet cut by the input link drop was not closed with EEP on output 5");
      else
        $display("%t input link drop: %0d characters then EEP on output 5", $realtime, long_packet.delivered_length);
      check_port_status('h02);
      reg_check(port_dropped(2), 5, 'hffff, " (PORT_DROPPED 2)");
      reg_write(port_dropped(2), 0);
      dropped_min[2] = 0;
      dropped_max[2] = 0;
      reg_check(port_dropped(2), 0, 'hffff, " (PORT_DROPPED 2 after a write)");
      down_request[2] = 0;
      wait_links_up('h02);
      after.push_back(send_packet(2, '{5}, 10));
      after.push_back(send_packet(2, '{1}, 10));
      after.push_back(send_packet(2, '{8}, 10));
      wait_for_packets(after, 3000, "input 2 after its link came back");

      // output link drop in mid-packet
      long_packet = send_packet(1, '{6}, 400, -1, MAY_TRUNCATE);
      base = nchars_from_switch[6];
      wait_until_received(6, base + 100);
      down_request[6] = 1;
      next = send_packet(1, '{3}, 10);
      void'(send_packet(4, '{6}, 10, -1, DISCARD_COUNTED));
      wait_for_packets('{next}, 6000, "input 1 after its output dropped");
      wait_cycles(300);
      if (!long_packet.delivered || !long_packet.truncated)
        fail("the packet on the dropped output was not cut");
      check_port_status('h20);
      down_request[6] = 0;
      wait_links_up('h20);
      after.delete();
      after.push_back(send_packet(7, '{6}, 100));
      after.push_back(send_packet(7, '{6}, 100));
      after.push_back(send_packet(3, '{6}, 20));
      send_timecode(1);
      wait_for_packets(after, 6000, "output 6 after its link came back");

      // drop through the disable bit
      long_packet = send_packet(8, '{7}, 300, -1, MAY_TRUNCATE);
      base = nchars_from_switch[7];
      wait_until_received(7, base + 50);
      set_port_control(7, 'h106);
      wait_cycles(8);
      if (link_disable[7] !== 1'b1)
        fail("PORT_CONTROL.disable did not raise link7_disable");
      wait_cycles(200);
      check_port_status('h40);
      set_port_control(7, 'h102);
      wait_links_up('h40);
      after.delete();
      after.push_back(send_packet(8, '{7}, 30));
      after.push_back(send_packet(5, '{7}, 30));
      wait_for_packets(after, 6000, "output 7 after the disable bit cleared");

      // restarts that drop a few cycles into Connecting or Run
      for (int k = 0; k < 10; k++) begin
        down_request[6] = 1;
        wait_cycles(40);
        down_request[6] = 0;
        while (link_state[6] != ((k < 5) ? CONNECTING : RUN))
          wait_cycles(1);
        wait_cycles(k % 5 + 1);
      end
      down_request[6] = 1;
      wait_cycles(40);
      down_request[6] = 0;
      wait_links_up('h20);
      after.delete();
      after.push_back(send_packet(6, '{2}, 30));
      after.push_back(send_packet(4, '{6}, 30));
      wait_for_packets(after, 6000, "port 6 after short restarts");
      wait_delivered();
      wait_cycles(300);
      check_port_status();
      end_of_test();
    endtask

    // R4: EACH RESET ALONE IN MID-TRAFFIC
    task automatic hold_links_down(bit down);
      for (int p = 1; p <= 8; p++) begin
        if (down && link_state[p] != ERROR_RESET)
          link_lost(p);
        down_request[p] = down;
      end
    endtask

    // TEST MODE
    // With test_mode set the reset pins act directly and each clock controller passes exactly two
    // pulses of its clock in a capture window. The pattern is the reset state, so no flop shifts
    // once the resets are released. A valid time-code held through the first window reaches
    // tc_out at the second clk_sys pulse. The clk_tx logic leaves reset at its first pulse, which
    // link_disable shows through a synchronizer and a register, three clk_sys pulses later.
    task automatic capture_window();
      scan_en_next = 0;
      wait_cycles(20);
      scan_en_next = 1;
      wait_cycles(10);
    endtask

    task automatic test_mode_capture();
      test_mode_next = 1;
      scan_en_next = 1;
      for (int p = 1; p <= 8; p++)
        down_request[p] = 1;
      #1;
      rst_sys_n = 0;
      rst_tx_n = 0;
      rst_cfg_n = 0;
      wait_cycles(12);
      checks_on = 1;
      scan_clk_held = 1;
      wait_cycles(8);
      rst_sys_n = 1;
      rst_tx_n = 1;
      rst_cfg_n = 1;
      wait_cycles(8);

      tc_in_time = 8'h41;
      tc_in_tick = 1'b1;
      capture_window();
      tc_in_tick = 1'b0;
      if (tc_out_tick !== 1'b1 || tc_out_time !== 8'h41)
        fail($sformatf("test mode: tc_out_tick %b, tc_out_time %02h after the first capture window, expected 1 and 41",
                       tc_out_tick, tc_out_time));
      if (link_disable !== 8'hff)
        fail($sformatf("test mode: link_disable %b after two clk_sys pulses", link_disable));
      capture_window();
      if (tc_out_tick !== 1'b0 || tc_out_time !== 8'h41)
        fail($sformatf("test mode: tc_out_tick %b, tc_out_time %02h after the second capture window, expected 0 and 41",
                       tc_out_tick, tc_out_time));
      capture_window();
      if (link_disable !== 8'h00)
        fail($sformatf("test mode: link_disable %b after six clk_sys pulses", link_disable));
      if (ds_d !== 8'h00 || ds_s !== 8'h00)
        fail($sformatf("test mode: D/S %b %b with every link down", ds_d, ds_s));

      rst_sys_n = 0;
      rst_tx_n = 0;
      rst_cfg_n = 0;
      wait_cycles(4);
      test_mode_next = 0;
      scan_en_next = 0;
      scan_clk_held = 0;
      for (int p = 1; p <= 8; p++)
        down_request[p] = 0;
      if (error_count == 0)
        $display("%t test mode capture passed", $realtime);
    endtask

    task automatic test_r4_resets();
      int data;
      bit ok;

      test_mode_capture();
      start_bench();
      generator_on = 1;
      fork
        traffic_generator();
      join_none
      reg_write(TIMER_LIMIT, 'h12345);
      wait_cycles(1500);

      // cfg reset alone
      fork
        begin
          axi_acquire();
          axi_read_raw(port_status(3), data, ok);
          axi_release();
        end
        begin
          wait (s_axi_arvalid === 1'b1);
          @(negedge clk_sys);
          rst_cfg_n = 0;
        end
      join
      wait_cycles(6);
      if (link_disable !== 8'h00)
        fail($sformatf("link_disable %b during the cfg reset", link_disable));
      while (clk_cfg !== 1'b0)
        @(negedge clk_sys);
      axi_acquire();
      rst_cfg_n = 1;
      fork
        axi_write_raw(TIMER_LIMIT, 'habcd, 'hf, ok, 1);
        begin
          int edges = 0;
          do begin
            @(posedge clk_cfg);
            edges++;
          end while (s_axi_awready !== 1'b1 && edges < 8);
          if (edges > 5)
            fail($sformatf("s_axi_awready rose %0d clk_cfg edges after the cfg reset, four cycles allowed", edges));
        end
      join
      axi_release();
      if (!ok)
        fail("AXI write in the first cycle after the cfg reset failed");
      reg_check(TIMER_LIMIT, 'habcd, 'hff_ffff, " (written in the first cycle after the cfg reset)");
      wait_cycles(1500);
      if (error_count == 0)
        $display("%t cfg reset alone passed", $realtime);

      // sys reset alone
      @(negedge clk_sys);
      for (int p = 1; p <= 8; p++) begin
        inject(p, 2, 'h3c, sys_cycle + 2);
        inject(p, 1, 0, sys_cycle + 4);
      end
      sys_reset_requested = 1;
      wait (rst_sys_n === 1'b0);
      sys_reset_bookkeeping();
      hold_links_down(1);
      fork
        begin
          wait_cycles(3);
          axi_acquire();
          axi_read_raw(port_control(1), data, ok);
          axi_release();
          if (!ok)
            fail("AXI read started in the sys reset failed");
          else if ((data & 'h3f07) != 'h102)
            fail($sformatf("PORT_CONTROL 1 read across the sys reset gave %08h", data));
        end
        begin
          wait_cycles(20);
          if (link_disable !== 8'hff)
            fail($sformatf("link_disable %b during the sys reset", link_disable));
          for (int p = 1; p <= 8; p++)
            for (int k = 0; k < 8; k++) begin
              inject(p, 2, 'h40 + k, sys_cycle + 2 + 2 * k);
              inject(p, 1, 0, sys_cycle + 3 + 2 * k);
            end
          tc_in_time = 8'h01;
          tc_in_tick = 1'b1;
          @(negedge clk_sys);
          tc_in_tick = 1'b0;
          @(negedge clk_sys);
          rst_sys_n = 1;
          for (int edge_count = 1; edge_count <= 5; edge_count++) begin
            @(posedge clk_sys);
            #1;
            if (edge_count < 5 && link_disable !== 8'hff)
              fail($sformatf("link_disable %b after edge %0d of the sys release, high until edge 5",
                             link_disable, edge_count));
            if (edge_count == 5 && link_disable !== 8'h00)
              fail($sformatf("link_disable %b after edge 5 of the sys release", link_disable));
          end
        end
      join
      // the first two edges after the release still find the domain in reset
      for (int p = 1; p <= 8; p++) begin
        dropped_min[p] = 14;
        dropped_max[p] = 14;
      end
      hold_links_down(0);
      wait_links_up();
      reg_check(TIMER_LIMIT, 0, -1, " (after the sys reset)");
      reg_check(TIME_REGISTER, 0, -1, " (a time-code in the sys reset is ignored)");
      reg_read(port_dropped(1), data);
      $display("%t sys reset: %0d of 16 characters and FCTs after the release counted as dropped",
               $realtime, data & 'hffff);
      check_port_counters();
      for (int p = 1; p <= 8; p++) begin
        reg_write(port_dropped(p), 0);
        dropped_min[p] = 0;
        dropped_max[p] = 0;
      end
      reg_write(TIMER_LIMIT, 'h2345);
      wait_cycles(2000);
      if (error_count == 0)
        $display("%t sys reset alone passed", $realtime);

      // tx reset alone
      @(negedge clk_sys);
      rst_tx_n = 0;
      mark_inside(0, 0);
      hold_links_down(1);
      #1;
      if (ds_d !== 8'h00 || ds_s !== 8'h00)
        fail($sformatf("D/S %b %b as the tx reset asserts", ds_d, ds_s));
      for (int edge_count = 1; edge_count <= 4; edge_count++) begin
        @(posedge clk_sys);
        #1;
        if (edge_count <= 2 && link_disable !== 8'h00)
          fail($sformatf("link_disable %b after edge %0d of the tx reset, expected at edge 3 or 4",
                         link_disable, edge_count));
      end
      if (link_disable !== 8'hff)
        fail($sformatf("link_disable %b four edges into the tx reset", link_disable));
      wait_cycles(20);
      @(negedge clk_tx);
      rst_tx_n = 1;
      @(negedge clk_tx);
      if (ds_d !== 8'h00 || ds_s !== 8'h00)
        fail($sformatf("D/S %b %b in the first clk_tx cycle after the tx reset", ds_d, ds_s));
      // link_disable falls three or four clk_sys edges after the third clk_tx edge
      repeat (2)
        @(posedge clk_tx);
      for (int edge_count = 1; edge_count <= 4; edge_count++) begin
        @(posedge clk_sys);
        #1;
        if (edge_count <= 2 && link_disable !== 8'hff)
          fail($sformatf("link_disable %b after edge %0d following the tx release", link_disable, edge_count));
      end
      if (link_disable !== 8'h00)
        fail($sformatf("link_disable %b four edges after the tx domain left reset", link_disable));
      hold_links_down(0);
      wait_links_up();
      reg_check(TIMER_LIMIT, 'h2345, -1, " (after the tx reset)");
      wait_cycles(2000);
      generator_on = 0;
      wait_delivered();
      wait_cycles(400);
      check_port_status();
      end_of_test();
    endtask

    // G3: A DRIVER'S TIMER LIMIT KEEPS ITS TIME
    // The pick of a path header waits for the character behind it, so that character comes two
    // cycles after the header. The rest of the cargo is spread up to two units before the limit,
    // and the end marker comes end_cycle cycles after the header. It reaches the transmit FIFO a
    // few cycles later, so one unit inside the limit and three units beyond it leave more than a
    // unit of margin on either side of the expiry.
    function automatic Packet timed_packet(int source, int target, int length, int limit_cycles, int end_cycle,
                                           int flags);
      Packet packet = make_packet(source, '{target}, length, -1, flags);
      int spacing = (limit_cycles - 2 * TIMER_UNIT - 2) / (length - 1);
      int start = sys_cycle + 2;
      for (int k = 0; k < packet.sent.size(); k++) begin
        Delivery item = new(2, packet.sent[k], packet, 0);
        if (k == 0)
          item.due = start;
        else if (k <= length)
          item.due = start + 2 + (k - 1) * spacing;
        else
          item.due = start + end_cycle;
        item.forced = 1;
        inject_queue[source].push(item);
      end
      return packet;
    endfunction

    // TIMER_LIMIT 688 keeps 110 us in every grade.
    task automatic timer_limit_packets();
      int limit = 688;
      int limit_cycles = limit * TIMER_UNIT;
      Packet on_time;
      Packet overdue;

      reg_write(TIMER_LIMIT, limit);
      on_time = timed_packet(2, 6, 40, limit_cycles, limit_cycles - TIMER_UNIT, 0);
      overdue = timed_packet(4, 8, 40, limit_cycles, limit_cycles + 3 * TIMER_UNIT, MAY_TRUNCATE);
      wait_for_packets('{on_time, overdue}, limit_cycles + 3000, "packets around the timer limit");
      if (!on_time.delivered || on_time.truncated)
        fail($sformatf("a packet ending one unit inside TIMER_LIMIT %0d (%0.2f us) was cut", limit,
                       limit_cycles * period_ns / 1000.0));
      if (!overdue.delivered || !overdue.truncated || overdue.delivered_length != 40)
        fail($sformatf("a packet ending three units beyond TIMER_LIMIT %0d gave %0d characters then %s, expected 40 then EEP",
                       limit, overdue.delivered_length, overdue.truncated ? "EEP" : "EOP"));
      if (error_count == 0)
        $display("%t TIMER_LIMIT %0d (%0d cycles, %0.2f us): the packet one unit inside passed, the one three units beyond ended with EEP",
                 $realtime, limit, limit_cycles, limit_cycles * period_ns / 1000.0);
    endtask

    // R6: TRANSACTION TIMER AND HEADER-ONLY PACKETS
    task automatic test_r6_timer();
      Packet stalled;
      Packet behind;
      Packet moved_on;
      Packet filler;
      Packet starved;
      Packet kept;
      Packet slow_packets [9];
      Packet list[$];
      int credit;
      int base;
      int limit_cycles = 64 * TIMER_UNIT;
      int full_length = BUFFER_DEPTH + 76;
      int full_cycles = 10 * (full_length + 100);

      start_bench();
      timer_limit_packets();
      reg_write(TIMER_LIMIT, 64);
      reg_check(TIMER_LIMIT, 64, 'hff_ffff);

      // expiry with the credit used up
      withhold_fct[3] = 1;
      wait_cycles(50);
      credit = granted_to_switch[3];
      stalled = send_packet(1, '{3}, 150, -1, MAY_TRUNCATE);
      base = nchars_from_switch[3];
      wait_until_received(3, base + credit);
      wait_cycles(limit_cycles + 176);
      behind = send_packet(2, '{3}, 10);
      moved_on = send_packet(1, '{4}, 10);
      wait_for_packets('{moved_on}, 3000, "input 1 after its timer expired");
      if (behind.delivered)
        fail("a packet took output 3 before the owed EEP");
      withhold_fct[3] = 0;
      wait_for_packets('{stalled, behind}, 3000, "output 3 after credit returned");
      if (!stalled.truncated || stalled.delivered_length != credit)
        fail($sformatf("expired packet: %0d characters then %s, expected %0d then EEP",
                       stalled.delivered_length, stalled.truncated ? "EEP" : "EOP", credit));
      else
        $display("%t timer expiry without credit: %0d characters, EEP after the credit returned",
                 $realtime, credit);
      if (stalled.end_time > behind.start_time)
        fail("the next packet on output 3 came before the EEP");

      // expiry with nothing sent
      withhold_fct[7] = 1;
      wait_cycles(60);
      credit = granted_to_switch[7];
      filler = send_packet(5, '{7}, credit - 1);
      wait_for_packets('{filler}, 3000, "filler to output 7");
      starved = send_packet(6, '{7}, 10, -1, DISCARD_UNCOUNTED);
      moved_on = send_packet(6, '{4}, 10);
      wait_for_packets('{moved_on}, 4000, "input 6 after an expiry with nothing sent");
      withhold_fct[7] = 0;
      kept = send_packet(6, '{7}, 10);
      wait_for_packets('{kept}, 3000, "output 7 after credit returned");

      // expiry behind a slow source, on every input and towards every output
      for (int shift = 1; shift <= 8; shift++) begin
        list.delete();
        for (int p = 1; p <= 8; p++) begin
          slow_packets[p] = make_packet(p, '{(p - 1 + shift) % 8 + 1}, 8, -1, MAY_TRUNCATE);
          queue_chars(slow_packets[p], 0, 4);
        end
        wait_cycles(limit_cycles + 476);
        for (int p = 1; p <= 8; p++) begin
          queue_chars(slow_packets[p], 4, slow_packets[p].sent.size() - 4);
          list.push_back(send_packet(p, '{(p - 1 + shift) % 8 + 1}, 6));
        end
        wait_for_packets(list, 3000, "inputs after a slow packet");
        for (int p = 1; p <= 8; p++)
          if (!slow_packets[p].truncated || slow_packets[p].delivered_length != 3)
            fail($sformatf("slow packet of input %0d to output %0d: %0d characters then %s, expected 3 then EEP", p,
                           (p - 1 + shift) % 8 + 1, slow_packets[p].delivered_length,
                           slow_packets[p].truncated ? "EEP" : "EOP"));
      end

      // an output that owes an EEP is passed over by a group pick
      for (int j = 1; j <= 7; j++)
        set_route(80 + j, (1 << (j - 1)) | (1 << j));
      for (int batch = 0; batch < 2; batch++) begin
        int owing [$];
        int credits [$];
        int bases [$];
        Packet cut_packets [$];
        Packet group_packets [$];

        if (batch == 0)
          owing = '{1, 3, 5, 7};
        else
          owing = '{2, 4, 6};
        credits.delete();
        bases.delete();
        cut_packets.delete();
        group_packets.delete();
        foreach (owing[k])
          withhold_fct[owing[k]] = 1;
        wait_cycles(60);
        foreach (owing[k]) begin
          credits.push_back(granted_to_switch[owing[k]]);
          bases.push_back(nchars_from_switch[owing[k]]);
          cut_packets.push_back(send_packet(owing[k] % 8 + 1, '{owing[k]}, credits[k] + 20, -1, MAY_TRUNCATE));
        end
        foreach (owing[k])
          wait_until_received(owing[k], bases[k] + credits[k]);
        wait_cycles(limit_cycles + 176);
        foreach (owing[k])
          group_packets.push_back(send_packet((owing[k] + 1) % 8 + 1, '{80 + owing[k]}, 4, 1 << owing[k]));
        wait_for_packets(group_packets, 2000, "group picks beside outputs that owe an EEP");
        foreach (owing[k])
          withhold_fct[owing[k]] = 0;
        wait_for_packets(cut_packets, 3000, "packets cut on outputs without credit");
        foreach (cut_packets[k])
          if (!cut_packets[k].truncated || cut_packets[k].delivered_length != credits[k])
            fail($sformatf("output %0d: cut packet gave %0d characters then %s, expected %0d then EEP", owing[k],
                           cut_packets[k].delivered_length, cut_packets[k].truncated ? "EEP" : "EOP", credits[k]));
      end

      // header-only path packets
      list.delete();
      void'(send_packet(4, '{5}, 0, -1, DISCARD_COUNTED));
      list.push_back(send_packet(4, '{5}, 6));
      void'(send_packet(4, '{5}, 0, -1, DISCARD_COUNTED, EEP));
      list.push_back(send_packet(4, '{5, 3}, 0));
      list.push_back(send_packet(4, '{5}, 1));
      wait_for_packets(list, 3000, "header-only packets");

      // stalled packet with the timer off
      reg_write(TIMER_LIMIT, 0);

      // a receive buffer filled to its last places
      // The packet is longer than the buffer and the credit of output 3 together. The fill
      // waits ten clk_sys cycles, one data character on the wire, for each of its characters
      // and a hundred more.
      withhold_fct[3] = 1;
      wait_cycles(60);
      credit = granted_to_switch[3];
      base = nchars_to_switch[1];
      kept = send_packet(1, '{3}, full_length);
      wait_cycles(full_cycles);
      // the slice stops granting credit with fewer than 8 places left, and the
      // header and the characters sent with credit have left the buffer
      base = nchars_to_switch[1] - base - credit - 1;
      $display("%t receive buffer holds %0d characters when the slice stops granting credit", $realtime, base);
      if (base < BUFFER_DEPTH - 7 || base > BUFFER_DEPTH)
        fail($sformatf("receive buffer took %0d characters, expected %0d to %0d", base, BUFFER_DEPTH - 7,
                       BUFFER_DEPTH));
      withhold_fct[3] = 0;
      wait_for_packets('{kept}, 5 * full_cycles / 2, "packet through a full buffer");

      withhold_fct[3] = 1;
      wait_cycles(50);
      kept = send_packet(1, '{3}, 150);
      wait_cycles(3000);
      withhold_fct[3] = 0;
      wait_for_packets('{kept}, 3000, "stalled packet with the timer off");
      end_of_test();
    endtask

    // R7: A NEW SLOT ENDS A CONNECTION IT NO LONGER PERMITS
    task automatic test_r7_slot_end();
      bit [63:0] all = '1;
      Packet cut;
      Packet next;
      Packet across;
      Packet trial;
      realtime boundary;
      int base;
      int truncated = 0;

      start_bench();
      set_slot(4, '0);
      set_slot(5, all & ~pair_bit(1, 3));
      set_slot(6, all & ~pair_bit(2, 3));
      for (int t = 0; t < 16; t++) begin
        set_slot(7 + 2 * t, all);
        set_slot(8 + 2 * t, all & ~pair_bit(1, 3));
      end
      enable_slots(1);
      send_timecode(4);

      cut = send_packet(2, '{3}, 300, -1, MAY_TRUNCATE);
      next = send_packet(1, '{3}, 20);
      across = send_packet(4, '{5}, 400);
      wait_cycles(400);
      if (cut.delivered || next.delivered || across.delivered || nchars_from_switch[3] != 0)
        fail("a packet left in a slot that permits nothing");
      base = nchars_from_switch[3];
      send_timecode(5);
      wait_until_received(3, base + 80);
      send_timecode(6);
      boundary = $realtime;
      wait_for_packets('{cut, next}, 5000, "output 3 after the slot boundary");
      if (!cut.truncated)
        fail("the connection of input 2 survived a slot that does not permit it");
      else if (cut.end_time - boundary > permission_grace_ns)
        fail($sformatf("the connection of input 2 ended %0.0f ns after the time-code", cut.end_time - boundary));
      if (next.truncated)
        fail("the packet of input 1 was cut");
      wait_for_packets('{across}, 6000, "the packet that keeps its permission");
      if (across.truncated)
        fail("the packet of input 4 was cut although its pair stays permitted");

      // end markers near the slot boundary
      for (int t = 0; t < 16; t++) begin
        send_timecode(7 + 2 * t);
        wait_cycles(timecode_gap_cycles - 100);
        trial = send_packet(1, '{3}, 12, -1, MAY_TRUNCATE);
        while (!trial.entered)
          wait_cycles(1);
        wait_cycles(122 + 2 * t);
        if (sys_cycle - last_timecode_cycle < timecode_gap_cycles)
          fail("boundary trial: the time-code would be late, the sweep is broken");
        send_timecode(8 + 2 * t);
        wait_cycles(400);
        if (!trial.delivered)
          fail($sformatf("boundary trial %0d: packet not closed", t));
        else if (trial.truncated)
          truncated++;
      end
      $display("boundary trials: %0d of 16 packets cut", truncated);
      end_of_test();
    endtask

    // R8: A SLOT WORD WRITTEN WHILE ITS TIME-CODE ARRIVES
    task automatic test_r8_torn_slot();
      bit [63:0] all = '1;
      bit [63:0] old_word = all & ~pair_bit(6, 3);
      bit [63:0] new_word = all & ~pair_bit(2, 3);
      bit [63:0] closed = all & ~pair_bit(2, 3) & ~pair_bit(6, 3);
      int old_count = 0;
      int new_count = 0;
      int switch_offset = 99;
      bit ok;

      start_bench();
      enable_slots(1);
      for (int t = 0; t < 32; t++) begin
        int offset = t - 6;
        int first = (3 * t + 1) % 64;
        int slot = (3 * t + 2) % 64;
        int last = (3 * t + 3) % 64;
        Packet from_two;
        Packet from_six;

        set_slot(first, closed);
        set_slot(slot, old_word);
        set_slot(last, all);
        send_timecode(first);
        wait_cycles(timecode_gap_cycles);
        from_two = send_packet(2, '{3}, 4);
        from_six = send_packet(6, '{3}, 4);
        wait_until_sent(from_two);
        wait_until_sent(from_six);
        wait_cycles(60);

        // the low half only reaches the staging register
        reg_write(slot_low(slot), int'(new_word[31:0]));
        reg_check(slot_low(slot), int'(old_word[31:0]), -1, " (SLOT_LOW before the high half)");
        slot_known[slot] = 0;
        fork
          begin
            wait_cycles(6);
            axi_acquire();
            axi_write_raw(slot_high(slot), int'(new_word[63:32]), 'hf, ok, 1);
            axi_release();
            if (!ok)
              fail("SLOT_HIGH write failed");
          end
          begin
            wait_cycles(6 + offset - 1);
            if (sys_cycle + 1 - last_timecode_cycle < timecode_gap_cycles)
              fail("torn-word trial: the time-code would be late, the sweep is broken");
            send_timecode(slot);
          end
        join
        wait_cycles(timecode_gap_cycles);

        if (from_two.delivered && from_six.delivered)
          fail($sformatf("offset %0d: time-code %0d loaded a torn word permitting both inputs", offset, slot));
        else if (!from_two.delivered && !from_six.delivered)
          fail($sformatf("offset %0d: time-code %0d loaded a torn word permitting neither input", offset, slot));
        else if (from_six.delivered) begin
          new_count++;
          if (switch_offset == 99)
            switch_offset = offset;
        end
        else begin
          old_count++;
          if (switch_offset != 99)
            $display("offset %0d: old word loaded after a new word at offset %0d", offset, switch_offset);
        end
        slot_model[slot] = new_word;
        slot_known[slot] = 1;
        reg_check(slot_low(slot), int'(new_word[31:0]), -1, " (SLOT_LOW after the high half)");
        reg_check(slot_high(slot), int'(new_word[63:32]), -1, " (SLOT_HIGH)");
        send_timecode(last);
        wait_delivered(3000);
      end
      $display("torn-word sweep: %0d old words, %0d new words, first new word at offset %0d",
               old_count, new_count, switch_offset);
      if (old_count == 0 || new_count == 0)
        fail("the sweep did not straddle the slot write");
      end_of_test();
    endtask

    // C1: HEADERS THAT ARRIVE WHILE THE ROUTE REGISTER IS FULL
    task automatic test_c1_headers();
      Packet filler;
      Packet list[$];
      int headers [$] = '{33, 34, 35, 36, 37, 38, 39, 40, 0, 9, 31, 1, 2, 3, 4, 5, 6, 7, 8};
      int base;
      int lap = BUFFER_DEPTH / 4;           // packets of four words in one lap of the buffer

      start_bench();
      set_route(33, 'h08);
      set_route(34, 'h10);
      set_route(35, 'h20);
      set_route(36, 'h40);
      set_route(37, 'h02, 1);
      set_route(38, 'h80);
      set_route(39, 'h04, 0, 1);
      set_route(40, 'h00);

      // headers across the buffer wrap
      // Each packet takes four buffer words from address 0, so the headers of the second lap
      // land on the addresses of the first. The laps go to different outputs, and a result kept
      // under a wrong tag sends a second-lap packet to a first-lap output.
      for (int k = 0; k < lap + 44; k++)
        for (int p = 1; p <= 8; p++)
          list.push_back(send_packet(p, '{(p - 1 + ((k < lap) ? 1 + k % 3 : 4 + k % 2)) % 8 + 1}, 2));
      wait_for_packets(list, 200 * (lap + 44) + 20000, "headers across the buffer wrap");

      // end markers in the header position
      list.delete();
      for (int k = 0; k < 4; k++) begin
        send_end_marker(1 + k, (k % 2 == 0) ? EOP : EEP);
        list.push_back(send_packet(1 + k, '{5 + k % 3}, 2));
      end
      wait_for_packets(list, 3000, "packets behind empty packets");

      // head packet without credit
      for (int round = 0; round < 2; round++) begin
        withhold_fct[3] = 1;
        base = nchars_from_switch[3];
        filler = send_packet(8, '{3}, 100);
        wait_until_received(3, base + 40);
        list.delete();
        list.push_back(send_packet(1, '{3}, 6));
        if (round == 0) begin
          list.push_back(send_packet(1, '{33}, 3));
          list.push_back(send_packet(1, '{34}, 3));
          list.push_back(send_packet(1, '{35}, 3));
          list.push_back(send_packet(1, '{36}, 3));
        end
        else begin
          void'(send_packet(1, '{39}, 3, -1, DISCARD_COUNTED));
          list.push_back(send_packet(1, '{34}, 3));
          void'(send_packet(1, '{0}, 3, -1, DISCARD_COUNTED));
          list.push_back(send_packet(1, '{35}, 2));
          void'(send_packet(1, '{40}, 3, -1, DISCARD_COUNTED));
          void'(send_packet(1, '{9}, 1, -1, DISCARD_COUNTED));
          list.push_back(send_packet(1, '{36}, 3));
          void'(send_packet(1, '{2}, 0, -1, DISCARD_COUNTED));
          list.push_back(send_packet(1, '{37}, 0));
          void'(send_packet(1, '{31}, 2, -1, DISCARD_COUNTED));
          list.push_back(send_packet(1, '{38}, 3));
        end
        wait_until_sent(list[$]);
        wait_cycles(200);
        foreach (list[k])
          if (list[k].delivered)
            fail($sformatf("round %0d: %s left while the head packet waited", round, list[k].describe()));
        withhold_fct[3] = 0;
        list.push_back(filler);
        wait_for_packets(list, 4000, $sformatf("round %0d", round));
      end

      // bursts behind a long head packet
      jitter[1] = 10;
      list.delete();
      list.push_back(send_packet(1, '{3}, 60));
      for (int k = 33; k <= 38; k++)
        list.push_back(send_packet(1, '{k}, 2));
      list.push_back(send_packet(1, '{6}, 2));
      list.push_back(send_packet(1, '{33}, 0));
      wait_for_packets(list, 4000, "burst round");

      // random mix on two inputs
      jitter[2] = 10;
      for (int k = 0; k < 60; k++) begin
        int source = 1 + (k % 2);
        int header = headers[$urandom_range(0, headers.size() - 1)];
        int length = $urandom_range(0, 4);
        int flags = 0;
        if (header == 0 || (header >= 9 && header <= 31) || header == 39 || header == 40)
          flags = DISCARD_COUNTED;
        else if (header <= 8 && length == 0)
          flags = DISCARD_COUNTED;
        void'(send_packet(source, '{header}, length, -1, flags));
      end
      end_of_test();
    endtask

    // C3: A TIME-CODE PENDING WHEN A LINK DROPS IS NEVER SENT LATER
    task automatic test_c3_stale_timecode();
      int delays [$] = '{0, 2, 7, 20, 60, 200, 500};
      int next_timecode = 1;

      start_bench();
      set_port_control(4, 'h3202);
      hold_cycles[4] = timecode_gap_cycles + 200;
      wait_cycles(300);

      foreach (delays[k]) begin
        void'(send_packet(5, '{4}, 6, -1, MAY_TRUNCATE | MAY_DISCARD));
        wait_cycles(60);
        send_timecode(next_timecode++);
        wait_cycles(delays[k]);
        if (k == 3) begin
          set_port_control(4, 'h3206);
          wait_cycles(10);
        end
        else
          down_request[4] = 1;
        wait_cycles(300);
        send_timecode(next_timecode++);
        if (k == 3)
          set_port_control(4, 'h3202);
        else
          down_request[4] = 0;

        // time-codes during the restart
        while (link_state[4] != STARTED)
          wait_cycles(1);
        send_timecode(next_timecode++);
        if (link_state[4] != STARTED)
          fail("restart trial: the time-code came after Started, the trial is broken");
        while (link_state[4] != CONNECTING)
          wait_cycles(1);
        send_timecode(next_timecode++);
        if (link_state[4] != CONNECTING)
          fail("restart trial: the time-code came after Connecting, the trial is broken");
        wait_links_up('h08);
        wait_cycles(1600);
      end

      send_timecode(next_timecode++);
      wait_cycles(1800);
      if (timecodes_seen[4] == 0)
        fail("port 4 never carried a time-code");
      check_time_registers();
      end_of_test();
    endtask

    // RANDOM TRAFFIC WITH CONTENTION
    task automatic random_traffic(int cycles, int withhold_cycles, int extra_flags);
      int headers [$] = '{1, 2, 3, 4, 5, 6, 7, 8, 1, 2, 3, 4, 5, 6, 7, 8, 50, 51, 52, 53, 54, 55, 0, 20, 56, 57};
      int stop_cycle = sys_cycle + cycles;

      fork
        // time-codes, every fifth invalid
        for (int k = 1; sys_cycle < stop_cycle; k++) begin
          wait_cycles(timecode_gap_cycles + 100);
          send_timecode(((time_counter + ((k % 5 == 0) ? 3 : 1)) & 'h3f) | ($urandom_range(0, 3) << 6));
        end
        // one output at a time without credit
        while (sys_cycle < stop_cycle) begin
          int target = $urandom_range(1, 8);
          wait_cycles(1500);
          withhold_fct[target] = 1;
          wait_cycles(withhold_cycles);
          withhold_fct[target] = 0;
        end
        while (sys_cycle < stop_cycle) begin
          for (int p = 1; p <= 8; p++) begin
            if (send_queue[p].size() < 40) begin
              int header = headers[$urandom_range(0, headers.size() - 1)];
              int length = ($urandom_range(0, 9) == 0) ? $urandom_range(60, 120) : $urandom_range(0, 24);
              int marker = ($urandom_range(0, 15) == 0) ? EEP : EOP;
              int flags = extra_flags;
              // a logical packet keeps the source and sequence bytes, so it cannot be
              // mistaken for a packet of another input
              if (header >= 32 && length < 2)
                length = 2;
              if (header == 0 || header == 20 || header == 56 || header == 57)
                flags = DISCARD_COUNTED;
              else if (header <= 8 && length == 0)
                flags = DISCARD_COUNTED;
              void'(send_packet(p, '{header}, length, -1, flags, marker));
            end
          end
          wait_cycles(20);
        end
      join
    endtask

    task automatic test_random();
      int cut = 0;
      int vanished = 0;

      start_bench();
      set_route(50, 'h01);
      set_route(51, 'h82, 1);
      set_route(52, 'h30);
      set_route(53, 'h0c, 1);
      set_route(54, 'h40);
      set_route(55, 'hff);
      set_route(56, 'h10, 0, 1);
      set_route(57, 'h00);
      jitter[3] = 10;
      jitter[6] = 10;
      random_traffic(20000, 600, 0);
      wait_delivered();

      // transaction timers and slot words that deny a few pairs each
      for (int k = 0; k <= 30; k++) begin
        bit [63:0] word = '1;
        repeat (8)
          word &= ~pair_bit($urandom_range(1, 8), $urandom_range(1, 8));
        set_slot((time_counter + k) % 64, word);
      end
      reg_write(TIMER_LIMIT, 200);
      send_timecode((time_counter + 1) % 64);
      enable_slots(1);
      random_traffic(12000, 4000, MAY_TRUNCATE | MAY_DISCARD);
      while (sending())
        wait_cycles(16);
      wait_cycles(5000);
      enable_slots(0);
      reg_write(TIMER_LIMIT, 0);
      wait_quiet();
      foreach (scoreboard.packets[k]) begin
        if (scoreboard.packets[k].truncated)
          cut++;
        else if (!scoreboard.packets[k].delivered && !scoreboard.packets[k].must_discard)
          vanished++;
      end
      $display("%t timers and slots: %0d packets cut, %0d dropped whole", $realtime, cut, vanished);
      end_of_test();
    endtask

    // UPSETS IN THE RECEIVE BUFFERS
    task automatic check_cut(Packet packet, int length, string what);
      if (!packet.delivered || !packet.truncated || packet.delivered_length != length)
        fail($sformatf("%s: %s gave %0d characters then %s, expected %0d then EEP", what, packet.describe(),
                       packet.delivered_length, packet.truncated ? "EEP" : "EOP", length));
    endtask

    task automatic test_upsets();
      Packet list[$];
      Packet cuts[$];
      Packet end_cut;
      Packet triple_cut;

      start_bench();
      for (int p = 1; p <= 8; p++)
        set_route(32 + p, 1 << (p - 1));

      // single flips are corrected and counted, a spare bit is not
      for (int p = 1; p <= 8; p++) begin
        list.push_back(send_upset_packet(p, '{33 + p % 8}, 8, '{0, 3, 5, 7, 9},
                                         '{FLIP_DATA, FLIP_CHECK, FLIP_PARITY, FLIP_SPARE, FLIP_DATA}));
        corrected_expected[p] += 4;
      end
      wait_for_packets(list, 4000, "packets with single flips");

      // a double flip in mid-packet ends the packet with EEP, and its rest is dropped uncounted
      list.delete();
      for (int p = 1; p <= 8; p++) begin
        cuts.push_back(send_upset_packet(p, '{33 + p % 8}, 10, '{4}, '{FLIP_DOUBLE}, MAY_TRUNCATE));
        list.push_back(send_packet(p, '{33 + p % 8}, 6));
        uncorrectable_expected[p]++;
      end
      wait_for_packets(list, 4000, "packets behind a double flip");
      foreach (cuts[k])
        check_cut(cuts[k], 4, "double flip in the fifth word");

      // headers, the first character behind a stripped header, and end markers
      list.delete();
      void'(send_upset_packet(1, '{34}, 4, '{0}, '{FLIP_DOUBLE}, DISCARD_COUNTED));
      list.push_back(send_packet(1, '{34}, 4));
      uncorrectable_expected[1]++;
      void'(send_upset_packet(2, '{5}, 4, '{1}, '{FLIP_DOUBLE}, DISCARD_COUNTED));
      list.push_back(send_packet(2, '{5}, 4));
      uncorrectable_expected[2]++;
      void'(send_upset_packet(6, '{2}, 4, '{0}, '{FLIP_DOUBLE}, DISCARD_COUNTED));
      list.push_back(send_packet(6, '{2}, 4));
      uncorrectable_expected[6]++;
      triple_cut = send_upset_packet(4, '{37}, 6, '{2}, '{FLIP_TRIPLE}, MAY_TRUNCATE);
      list.push_back(send_packet(4, '{37}, 3));
      uncorrectable_expected[4]++;
      end_cut = send_upset_packet(3, '{36}, 5, '{6}, '{FLIP_DOUBLE}, MAY_TRUNCATE);
      void'(send_packet(3, '{36}, 5, -1, DISCARD_UNCOUNTED));
      list.push_back(send_packet(3, '{36}, 5));
      uncorrectable_expected[3]++;
      void'(send_upset_packet(5, '{38}, 3, '{4}, '{FLIP_DATA}));
      list.push_back(send_packet(5, '{38}, 3));
      corrected_expected[5]++;
      wait_for_packets(list, 4000, "packets behind flipped headers and end markers");
      check_cut(triple_cut, 2, "triple flip in the third word");
      check_cut(end_cut, 6, "double flip in the end marker");
      check_port_counters();

      // both counts of every port through bit 6 and on to their limit
      for (int round = 0; round < 2; round++) begin
        cuts.delete();
        for (int k = 0; k < ((round == 0) ? 70 : 190); k++)
          for (int p = 1; p <= 8; p++) begin
            cuts.push_back(send_upset_packet(p, '{33 + p % 8}, 3, '{1, 3}, '{FLIP_DATA, FLIP_DOUBLE}, MAY_TRUNCATE));
            corrected_expected[p]++;
            uncorrectable_expected[p]++;
          end
        wait_delivered();
        wait_cycles(100);
        foreach (cuts[k])
          check_cut(cuts[k], 3, "double flip in the fourth word");
        check_port_counters();
      end
      reg_write(port_errors(7), 0);
      corrected_expected[7] = 0;
      uncorrectable_expected[7] = 0;
      reg_check(port_errors(7), 0, -1, " (PORT_ERRORS 7 after a write)");

      if (rsw_buffer_upset_pkg::outstanding() != 0 || rsw_buffer_upset_pkg::applied != rsw_buffer_upset_pkg::planted)
        fail($sformatf("%0d of %0d planted flips reached a buffer word", rsw_buffer_upset_pkg::applied,
                       rsw_buffer_upset_pkg::planted));
      $display("%t upsets: %0d words stored with flips", $realtime, rsw_buffer_upset_pkg::applied);
      end_of_test();
    endtask

    // EXACT LATENCY
    // An FCT on port j in cycle n is checked against the credit of cycle n + 1, which a write
    // into the transmit FIFO of j in cycle n has already lowered. With 49 credits on j, the FCT
    // is therefore a credit error exactly when the packet's first write comes after cycle n.
    // Probes with the FCT in the cycle before the least latency and in the cycle of the most pin
    // the header's write between them, to cycle 9 exactly where both are 9.
    task automatic probe_latency(int source, int target, int fct_cycle);
      bit overflow = fct_cycle < IDLE_LATENCY_MIN;    // the FCT still finds 49 credits
      Packet filler;
      Packet probe;
      Delivery item;
      int start;
      int errors;

      withhold_fct[target] = 1;
      wait_cycles(60);
      filler = send_packet(source, '{target}, granted_to_switch[target] - 50);
      wait_for_packets('{filler}, 3000, "filler ahead of a latency probe");
      wait_cycles(60);
      if (granted_to_switch[target] != 49)
        fail($sformatf("port %0d holds %0d credits before a latency probe, expected 49", target,
                       granted_to_switch[target]));

      // header in cycle 0, end marker in cycle 4, FCT in cycle fct_cycle
      probe = make_packet(source, '{32 + target}, 0);
      errors = credit_error_seen[target];
      start = sys_cycle + 2;
      for (int k = 0; k < 2; k++) begin
        item = new(2, probe.sent[k], probe, 0);
        item.due = start + 4 * k;
        item.forced = 1;
        inject_queue[source].push(item);
      end
      item = new(1, 0, null, 0);
      item.due = start + fct_cycle;
      inject_queue[target].push(item);
      granted_to_switch[target] += overflow ? 7 : 8;
      credit_error_expected[target] += int'(overflow);
      wait_for_packets('{probe}, 3000, "latency probe");
      wait_cycles(20);

      if (overflow && (credit_error_seen[target] != errors + 1
                       || last_credit_error_cycle[target] != start + fct_cycle + 3))
        fail($sformatf("input %0d: no credit error for an FCT in cycle %0d, so the header reached FIFO %0d before cycle %0d",
                       source, fct_cycle, target, IDLE_LATENCY_MIN));
      if (!overflow && credit_error_seen[target] != errors)
        fail($sformatf("input %0d: credit error for an FCT in cycle %0d, so the header reached FIFO %0d after cycle %0d",
                       source, fct_cycle, target, IDLE_LATENCY_MAX));
      check_port_status(1 << (target - 1));
      withhold_fct[target] = 0;
    endtask

    task automatic check_latency();
      for (int p = 1; p <= 8; p++)
        set_route(32 + p, 1 << (p - 1));
      for (int source = 1; source <= 8; source++) begin
        int target = source % 8 + 1;
        Packet refill;
        probe_latency(source, target, IDLE_LATENCY_MIN - 1);
        probe_latency(source, target, IDLE_LATENCY_MAX);
        // FCTs come in eights, so take the credit down to 48 and let the far end refill it to 56
        refill = send_packet(source, '{target}, granted_to_switch[target] - 49);
        wait_for_packets('{refill}, 3000, "credit refill after the latency probes");
        wait_cycles(100);
      end
      wait_cycles(100);
      check_port_counters();
      for (int p = 1; p <= 8; p++) begin
        reg_write(port_errors(p), 0);
        credit_error_expected[p] = 0;
        credit_error_seen[p] = 0;
      end
    endtask

    // ROUTING, PRIORITY, DISCARDS AND REGISTERS
    task automatic test_routing();
      Packet filler;
      Packet late;
      Packet list[$];
      Packet first_low;
      Packet high;
      int data;
      int base;
      int sources[$];
      int checked [9];

      start_bench();
      check_reset_registers();
      check_latency();

      // credit errors on every port
      base = sys_cycle + 2;
      for (int p = 1; p <= 8; p++) begin
        if (granted_to_switch[p] != 56)
          fail($sformatf("port %0d holds %0d credits before the credit error case", p, granted_to_switch[p]));
        inject(p, 1, 0, base);
        inject(p, 1, 0, base + 4);
        credit_error_expected[p] = 2;
      end
      wait_cycles(40);
      for (int p = 1; p <= 8; p++) begin
        // the FCT driven before edge base + 1 shows as a pulse two cycles later
        if (first_credit_error_cycle[p] != base + 3)
          fail($sformatf("link%0d_credit_error %0d cycles after its FCT, expected 2",
                         p, first_credit_error_cycle[p] - base - 1));
        reg_check(port_status(p), 56 << 8, 'h3f00, $sformatf(" (credit of port %0d after the credit errors)", p));
        reg_check(port_errors(p), 2 << 24, 'hff00_0000, $sformatf(" (credit errors of port %0d)", p));
        if (credit_error_seen[p] != 2)
          fail($sformatf("port %0d: %0d link_credit_error pulses for two excess FCTs", p, credit_error_seen[p]));
        reg_write(port_errors(p), 0);
        credit_error_expected[p] = 0;
        credit_error_seen[p] = 0;
      end
      reg_check(port_errors(2), 0, -1, " (PORT_ERRORS after a write)");

      // register access rules
      reg_write(CONTROL, 1);
      reg_check(CONTROL, 1);
      reg_write(CONTROL, 'hffff_fffe);
      reg_check(CONTROL, 0);
      reg_write(TIMER_LIMIT, 'h7fa5_5a5a);
      reg_check(TIMER_LIMIT, 'ha5_5a5a);
      reg_check(ID_REGISTER + 3, ID_VALUE, -1, " (address bits 1:0 ignored)");
      reg_check(TIMER_LIMIT + 1, 'ha5_5a5a, -1, " (address bits 1:0 ignored)");
      reg_write(port_control(3), -1);
      reg_check(port_control(3), 'h3f07, -1, " (PORT_CONTROL 3 after writing all ones)");
      reg_write(port_control(3), 'h102);
      wait_links_up('h04);
      reg_write(route_register(201), -1);
      reg_check(route_register(201), 'hffff, -1, " (ROUTE 201 after writing all ones)");
      reg_check(port_status(1), (credit_from_switch[1] << 16) | (granted_to_switch[1] << 8) | RUN, -1,
                " (PORT_STATUS 1 on an idle link)");
      reg_write(TIMER_LIMIT, 'h1234, 0);
      reg_check(TIMER_LIMIT, 'ha5_5a5a, 'hff_ffff, " (after a write with no strobe)");
      axi_write_and_read(TIMER_LIMIT, 'h777, TIMER_LIMIT, data);
      if ((data & 'hff_ffff) != 'h777)
        fail($sformatf("read in the same cycle as a write returned %08h, expected the new value 777", data));
      axi_write_during_read(TIMER_LIMIT, 'h999, TIMER_LIMIT, data);
      if ((data & 'hff_ffff) != 'h777)
        fail($sformatf("read taken ahead of a write returned %08h, expected the old value 777", data));
      reg_check(TIMER_LIMIT, 'h999, 'hff_ffff, " (written behind a read)");
      reg_write(TIMER_LIMIT, 0);
      reg_write(ID_REGISTER, 0);
      reg_check(ID_REGISTER, ID_VALUE);
      reg_write('h014, -1);
      reg_write('h180, -1);
      reg_write('h3fc, -1);
      reg_check('h014, 0, -1, " (unmapped)");
      reg_check('h0f0, 0, -1, " (unmapped)");
      reg_check('h180, 0, -1, " (unmapped)");
      reg_check('h3fc, 0, -1, " (unmapped)");
      reg_check(TIMER_LIMIT, 0, 'hff_ffff, " (after unmapped writes)");
      reg_check(port_control(8), 'h102, 'h3f07, " (after unmapped writes)");
      reg_write(route_register(200), 'hfc00 | route_word('h5a, 1, 0));
      reg_check(route_register(200), 'hfc00 | route_word('h5a, 1, 0), 'hffff, " (ROUTE 200)");
      reg_write(slot_low(5), 'h1234_5678);
      reg_write(slot_high(5), 'h9abc_def0);
      reg_check(slot_low(5), 'h1234_5678, -1, " (SLOT_LOW 5)");
      reg_check(slot_high(5), 'h9abc_def0, -1, " (SLOT_HIGH 5)");
      reg_write(slot_low(6), 'h0bad_cafe);
      reg_write(slot_high(7), 'h0123_4567);
      reg_check(slot_low(7), 'h0bad_cafe, -1, " (SLOT_LOW 7 from the shared staging register)");
      reg_check(slot_high(7), 'h0123_4567, -1, " (SLOT_HIGH 7)");
      reg_check(slot_low(5), 'h1234_5678, -1, " (SLOT_LOW 5 after other slots)");

      // every path address from every input
      for (int source = 1; source <= 8; source++)
        for (int target = 1; target <= 8; target++)
          void'(send_packet(source, '{target}, $urandom_range(1, 6)));
      void'(send_packet(3, '{6, 2, 7}, 4));
      wait_delivered();

      // logical addresses
      set_route(32, 'h01);
      set_route(45, 'h80, 1);
      set_route(100, 'h24);
      set_route(255, 'h10);
      for (int source = 1; source <= 8; source++) begin
        void'(send_packet(source, '{32}, 3));
        void'(send_packet(source, '{45}, 2));
        void'(send_packet(source, '{255}, 5));
      end
      wait_delivered();

      // group-adaptive pick
      void'(send_packet(1, '{100}, 5, 'h04));
      wait_delivered();
      withhold_fct[3] = 1;
      base = nchars_from_switch[3];
      filler = send_packet(2, '{3}, 100);
      wait_until_received(3, base + 40);
      list.delete();
      list.push_back(send_packet(1, '{100}, 5, 'h20));
      wait_for_packets(list, 2000, "adaptive pick around a busy port");
      withhold_fct[3] = 0;
      wait_delivered();
      down_request[3] = 1;
      wait_cycles(50);
      list.delete();
      list.push_back(send_packet(4, '{100}, 5, 'h20));
      wait_for_packets(list, 2000, "adaptive pick around a port not in Run");

      // discarded packets
      set_route(60, 'h02, 0, 1);
      set_route(61, 'h00);
      set_route(62, 'h04);
      void'(send_packet(5, '{0}, 4, -1, DISCARD_COUNTED));
      void'(send_packet(5, '{9}, 4, -1, DISCARD_COUNTED));
      void'(send_packet(5, '{31}, 1, -1, DISCARD_COUNTED));
      void'(send_packet(5, '{17}, 0, -1, DISCARD_COUNTED));
      void'(send_packet(5, '{60}, 4, -1, DISCARD_COUNTED));
      void'(send_packet(5, '{61}, 4, -1, DISCARD_COUNTED));
      void'(send_packet(5, '{62}, 4, -1, DISCARD_COUNTED));
      void'(send_packet(5, '{3}, 4, -1, DISCARD_COUNTED));
      list.delete();
      list.push_back(send_packet(5, '{1}, 4));
      wait_for_packets(list, 3000, "input 5 after its discards");
      wait_cycles(100);
      down_request[3] = 0;
      wait_links_up('h04);

      // a stripped header whose port leaves Run before the cargo comes
      late = make_packet(6, '{3}, 4, -1, DISCARD_COUNTED);
      queue_chars(late, 0, 1);
      wait_until_drained(6, late);
      wait_cycles(200);
      down_request[3] = 1;
      wait_cycles(50);
      queue_chars(late, 1, late.sent.size() - 1);
      list.delete();
      list.push_back(send_packet(6, '{1}, 4));
      wait_for_packets(list, 3000, "input 6 after a stripped header lost its port");
      wait_cycles(100);
      down_request[3] = 0;
      wait_links_up('h04);
      check_port_counters();
      reg_write(port_errors(5), 'h1);
      discard_min[5] = 0;
      discard_max[5] = 0;
      reg_check(port_errors(5), 0, -1, " (PORT_ERRORS 5 after a write)");

      // priority
      set_route(70, 'h08, 1);
      set_route(71, 'h08, 0);
      withhold_fct[4] = 1;
      base = nchars_from_switch[4];
      filler = send_packet(1, '{71}, 100);
      wait_until_received(4, base + 40);
      first_low = send_packet(2, '{71}, 4);
      wait_until_sent(first_low);
      wait_cycles(100);
      high = send_packet(3, '{70}, 4);
      // a later low-priority header of input 3 takes the route register while high waits
      void'(send_packet(3, '{6}, 4));
      wait_until_sent(high);
      wait_cycles(100);
      withhold_fct[4] = 0;
      wait_delivered();
      if (!(high.end_time < first_low.start_time))
        fail("the high-priority packet did not overtake the waiting low-priority one");

      // round robin among equals
      withhold_fct[4] = 1;
      base = nchars_from_switch[4];
      filler = send_packet(8, '{71}, 100);
      wait_until_received(4, base + 40);
      base = arrivals[4].size();
      for (int source = 5; source <= 7; source++) begin
        void'(send_packet(source, '{71}, 3));
        void'(send_packet(source, '{71}, 3));
      end
      wait_cycles(300);
      withhold_fct[4] = 0;
      wait_delivered();
      for (int k = base + 1; k < arrivals[4].size() && k <= base + 6; k++)
        sources.push_back(arrivals[4].at(k).source);
      if (sources.size() != 6 || sources[0] != 5 || sources[1] != 6 || sources[2] != 7
          || sources[3] != 5 || sources[4] != 6 || sources[5] != 7)
        fail($sformatf("round robin after input 8 served inputs %p, expected 5 6 7 5 6 7", sources));

      // round robin on other outputs, among high and among low requests
      set_route(72, 'h10, 1);
      set_route(73, 'h02, 0);
      set_route(74, 'h40, 0);
      check_arbitration(5, 72, 2, '{1, 3, 4}, 1, '{3, 4, 1});
      check_arbitration(2, 73, 8, '{5, 6, 7}, 2, '{5, 6, 7, 5, 6, 7});
      check_arbitration(7, 74, 3, '{1, 2, 4, 5}, 1, '{4, 5, 1, 2});

      // valid and invalid time-codes
      send_timecode(1);
      wait_cycles(200);
      send_timecode(2);
      wait_cycles(200);
      send_timecode(7);
      wait_cycles(200);
      send_timecode(8);
      wait_cycles(200);
      send_timecode('hc9);
      wait_cycles(300);
      check_time_registers();
      reg_write(TC_ERRORS, 5);
      tc_error_count = 0;
      reg_check(TC_ERRORS, 0, 'hff, " (TC_ERRORS after a write)");

      // characters on a link that is down
      down_request[8] = 1;
      wait_cycles(40);
      for (int k = 0; k < 3; k++)
        inject(8, 2, 'h55, sys_cycle + 1 + 4 * k);
      inject(8, 1, 0, sys_cycle + 20);
      inject(8, 1, 0, sys_cycle + 22);
      wait_cycles(40);
      reg_check(port_dropped(8), 5, 'hffff, " (PORT_DROPPED 8)");
      reg_write(port_dropped(8), 0);
      reg_check(port_dropped(8), 0, 'hffff, " (PORT_DROPPED 8 after a write)");

      // a character and an FCT every cycle take the count to its limit
      flood_cycles[8] = 32800;
      wait_cycles(32820);
      reg_check(port_dropped(8), 'hffff, 'hffff, " (PORT_DROPPED 8 saturated)");
      reg_write(port_dropped(8), 0);
      reg_check(port_dropped(8), 0, 'hffff, " (PORT_DROPPED 8 cleared after saturation)");
      down_request[8] = 0;
      wait_links_up('h80);

      // dividers, start bits, disable bit
      set_port_control(4, (DIVIDER_MAX << 8) | 'h02);
      set_port_control(5, 'h0302);
      set_port_control(6, 'h0002);
      set_port_control(7, ((DIVIDER_MAX + 1) << 8) | 'h02);
      set_port_control(8, 'h3f02);
      reg_check(port_control(8), 'h3f02, 'h3f07);
      for (int p = 4; p <= 8; p++)
        checked[p] = decoder[p].run_bits_checked;
      void'(send_packet(1, '{5}, 60));
      void'(send_packet(2, '{6}, 8));
      void'(send_packet(3, '{8}, 3));
      void'(send_packet(8, '{4}, 3));
      void'(send_packet(5, '{7}, 3));
      wait_delivered();
      for (int p = 4; p <= 8; p++)
        wait_bits_checked(p, checked[p] + 16);
      set_port_control(4, 'h102);
      set_port_control(5, 'h102);
      set_port_control(6, 'h102);
      set_port_control(7, 'h102);
      set_port_control(8, 'h102);

      // start and autostart pins, one port at a time
      for (int p = 1; p <= 8; p++) begin
        set_port_control(p, 'h101);
        wait_cycles(8);
        if (link_start !== 8'(1 << (p - 1)) || link_autostart !== ~8'(1 << (p - 1)))
          fail($sformatf("link_start %b, link_autostart %b after PORT_CONTROL %0d 101, expected %b %b", link_start,
                         link_autostart, p, 8'(1 << (p - 1)), ~8'(1 << (p - 1))));
        reg_check(port_control(p), 'h101, 'h3f07, $sformatf(" (PORT_CONTROL %0d)", p));
        set_port_control(p, 'h102);
      end

      // disable pins, raised one port at a time and cleared together
      for (int p = 1; p <= 8; p++) begin
        set_port_control(p, 'h106);
        wait_cycles(8);
        if (link_disable !== 8'((1 << p) - 1))
          fail($sformatf("link_disable %b after PORT_CONTROL %0d 106, expected %b", link_disable, p, 8'((1 << p) - 1)));
        reg_check(port_control(p), 'h106, 'h3f07, $sformatf(" (PORT_CONTROL %0d)", p));
      end
      wait_cycles(100);
      check_port_status();
      for (int p = 1; p <= 8; p++)
        set_port_control(p, 'h102);
      wait_links_up();
      wait_delivered();
      wait_cycles(300);
      check_port_status();
      end_of_test();
    endtask
  endclass

  Sequences sequences = new();

  // TEST SELECTION
  // An uncorrectable error in an end marker needs a fault inside a buffer SRAM, which the
  // ports cannot make, so that case belongs to a unit test of the slice and not to this bench.
  initial begin
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("trace=%d", trace_port));
    $display("test %s", test_name);
    case (test_name)
      "workload": sequences.test_workload();
      "r2_blocking": sequences.test_r2_blocking();
      "r3_link_drop": sequences.test_r3_link_drop();
      "r4_resets": sequences.test_r4_resets();
      "r6_timer": sequences.test_r6_timer();
      "r7_slot_end": sequences.test_r7_slot_end();
      "r8_torn_slot": sequences.test_r8_torn_slot();
      "c1_headers": sequences.test_c1_headers();
      "c3_stale_timecode": sequences.test_c3_stale_timecode();
      "routing": sequences.test_routing();
      "random": sequences.test_random();
      "upsets": sequences.test_upsets();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        sequences.finish_bench();
      end
    endcase
  end

  // WATCHDOG
  initial begin
    forever begin
      #(10_000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
        sequences.finish_bench();
      end
    end
  end

endmodule
