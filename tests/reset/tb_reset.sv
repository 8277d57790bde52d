`timescale 1ns/1ps
module tb;

  import berbera_rsw_tb_pkg::*;

  `include "dut.svh"

  localparam real SYS_PERIOD      = `SYS_PERIOD;
  localparam real SYS_HALF_PERIOD = SYS_PERIOD / 2;
  localparam real TX_HALF_PERIOD  = 0.503 * SYS_PERIOD;  // asynchronous, so each pin falls at another clk_tx phase
  localparam real TX_OFFSET       = 0.31 * SYS_PERIOD;
  localparam int  HOLD_CYCLES     = 400;   // clk_sys cycles that a reset pin stays low
  localparam int  READY_CYCLES    = 4;     // clk_cfg cycles from the release to AXI ready
  localparam int  LINK_CYCLES     = int'(30_000.0 / SYS_PERIOD);  // 30 us to a NULL in Started and to an FCT in Connecting

  // GRADE
  // The design description gives this as a define, and a missing one stops the build.
  localparam int  START_DIVIDER   = `GRADE_START_DIVIDER;  // clk_tx cycles a bit until Run

  // CLOCKS
  initial begin
    clk_sys = 1'b0;
    forever #(SYS_HALF_PERIOD) clk_sys = ~clk_sys;
  end

  initial begin
    clk_cfg = 1'b0;
    forever begin
      @(posedge clk_sys);
      clk_cfg = ~clk_cfg;
    end
  end

  initial begin
    clk_tx = 1'b0;
    #(TX_OFFSET);
    forever #(TX_HALF_PERIOD) clk_tx = ~clk_tx;
  end

  // OUTPUT GROUPS
  wire [7:0] link_start = {link8_start, link7_start, link6_start, link5_start,
                           link4_start, link3_start, link2_start, link1_start};
  wire [7:0] link_autostart = {link8_autostart, link7_autostart, link6_autostart, link5_autostart,
                               link4_autostart, link3_autostart, link2_autostart, link1_autostart};
  wire [7:0] link_disable = {link8_disable, link7_disable, link6_disable, link5_disable,
                             link4_disable, link3_disable, link2_disable, link1_disable};
  wire [7:0] link_credit_error = {link8_credit_error, link7_credit_error, link6_credit_error, link5_credit_error,
                                  link4_credit_error, link3_credit_error, link2_credit_error, link1_credit_error};
  wire [7:0] ds_d = {ds8_d, ds7_d, ds6_d, ds5_d, ds4_d, ds3_d, ds2_d, ds1_d};
  wire [7:0] ds_s = {ds8_s, ds7_s, ds6_s, ds5_s, ds4_s, ds3_s, ds2_s, ds1_s};

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS          = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS     = 12'h004;
  localparam logic [11:0] TIMER_LIMIT_ADDRESS = 12'h008;
  localparam logic [11:0] TIME_ADDRESS        = 12'h00c;
  localparam logic [11:0] TC_ERRORS_ADDRESS   = 12'h010;
  localparam logic [31:0] ID_VALUE            = `EXPECTED_ID;   // from the design description

  function automatic logic [11:0] port_status(int p);
    return 12'h104 + 12'(16 * (p - 1));
  endfunction

  function automatic logic [11:0] port_dropped(int p);
    return 12'h10c + 12'(16 * (p - 1));
  endfunction

  // PORTS BEHIND EACH RESET
  // Each pin falls this long after a clk_cfg edge, in the first or the second clk_sys cycle of it
  // and 0.13 periods before clk_sys falls.
  localparam real FALL_OFFSET [3] = '{0.37 * SYS_PERIOD, 1.37 * SYS_PERIOD, 1.37 * SYS_PERIOD};

  // A row holds one group of ports behind one reset pin. The group is held from the given
  // number of edges of the counting clock after the pin falls (0 is at once) up to and
  // including the second edge of the releasing clock after the pin rises, the edge at which
  // that logic leaves reset. Inputs of a dropped_counted group are dropped and counted in
  // PORT_DROPPED, the others are ignored.
  typedef enum int {PIN_SYS, PIN_TX, PIN_CFG} pin_t;
  typedef enum int {CLOCK_SYS, CLOCK_TX, CLOCK_CFG} clock_t;
  typedef enum int {
    AXI_REQUEST,      // s_axi_awready, s_axi_wready, s_axi_arready low
    AXI_RESPONSE,     // s_axi_bvalid, s_axi_rvalid low, responses lost
    RX_CHARACTER,     // rx{p}_char with rx{p}_valid refused
    RX_FCT,           // rx{p}_fct refused
    TIME_CODE_IN,     // tc_in_tick refused, tc_out_tick low
    LINK_CONTROL,     // link{p}_disable high, link{p}_credit_error low
    DATA_STROBE       // ds{p}_d, ds{p}_s low
  } group_t;

  typedef struct {
    pin_t   pin;
    group_t group;
    clock_t count_clock;
    int     from_edges;
    clock_t release_clock;
    bit     dropped_counted;
  } hold_rule_t;

  // rst_sys_n reaches the AXI ready signals through u_sys_cfg_reset_sync on clk_cfg. The clk_tx
  // side sees rst_sys_n through the level synchronizer and then clears its D/S register. The
  // clk_sys side sees rst_tx_n through a synchronizer, which link{p}_disable shows three or four
  // clk_sys edges after the fall. An FCT is refused from the second edge.
  localparam int RULE_COUNT = 11;
  hold_rule_t rules [RULE_COUNT] = '{
    '{PIN_CFG, AXI_REQUEST,  CLOCK_CFG, 0, CLOCK_CFG, 1'b0},
    '{PIN_CFG, AXI_RESPONSE, CLOCK_CFG, 0, CLOCK_CFG, 1'b0},
    '{PIN_SYS, AXI_REQUEST,  CLOCK_CFG, 0, CLOCK_CFG, 1'b0},
    '{PIN_SYS, RX_CHARACTER, CLOCK_SYS, 0, CLOCK_SYS, 1'b0},
    '{PIN_SYS, RX_FCT,       CLOCK_SYS, 0, CLOCK_SYS, 1'b0},
    '{PIN_SYS, TIME_CODE_IN, CLOCK_SYS, 0, CLOCK_SYS, 1'b0},
    '{PIN_SYS, LINK_CONTROL, CLOCK_SYS, 0, CLOCK_SYS, 1'b0},
    '{PIN_SYS, DATA_STROBE,  CLOCK_TX,  3, CLOCK_SYS, 1'b0},
    '{PIN_TX,  RX_FCT,       CLOCK_SYS, 1, CLOCK_TX,  1'b1},
    '{PIN_TX,  LINK_CONTROL, CLOCK_SYS, 4, CLOCK_TX,  1'b0},
    '{PIN_TX,  DATA_STROBE,  CLOCK_TX,  0, CLOCK_TX,  1'b0}
  };

  function automatic int rule_of(pin_t pin, group_t group);
    for (int i = 0; i < RULE_COUNT; i++)
      if (rules[i].pin == pin && rules[i].group == group)
        return i;
    return -1;
  endfunction

  function automatic bit behind(pin_t pin, group_t group);
    return rule_of(pin, group) >= 0;
  endfunction

  function automatic string pin_name(int pin);
    case (pin)
      PIN_SYS: return "rst_sys_n";
      PIN_TX:  return "rst_tx_n";
      default: return "rst_cfg_n";
    endcase
  endfunction

  function automatic string clock_name(int clock);
    case (clock)
      CLOCK_SYS: return "clk_sys";
      CLOCK_TX:  return "clk_tx";
      default:   return "clk_cfg";
    endcase
  endfunction

  // FAILURES
  int mismatches;

  function automatic void miss(string text);
    mismatches++;
    if (mismatches <= 30)
      $display("MISMATCH %s (%0.3f ns)", text, $realtime);
  endfunction

  // The monitor counts start bits in clk_tx cycles, which a netlist and figures of the same wrong
  // grade would agree on. A start divider that does not fit the clock period therefore fails here.
  initial
    if (START_DIVIDER * SYS_PERIOD < START_BIT_MIN_NS || START_DIVIDER * SYS_PERIOD > START_BIT_MAX_NS)
      miss($sformatf("GRADE_START_DIVIDER %0d at %0.3f ns gives %0.2f Mbit/s, outside 10 +/- 1 Mbit/s",
                     START_DIVIDER, SYS_PERIOD, 1000.0 / (START_DIVIDER * SYS_PERIOD)));

  // RESET WINDOW
  // Edge times are kept per clock and compared with the current time, so the edges of
  // clk_sys and clk_cfg that fall together are judged alike whatever order they run in.
  int      active_pin = -1;
  bit      pin_risen;
  realtime fall_time;
  realtime rise_time;
  realtime fall_edge [3][1:8];
  realtime rise_edge [3][1:8];
  int      fall_edges [3];
  int      rise_edges [3];
  int      held_samples [3];

  function automatic bit rule_holds(hold_rule_t rule);
    if (rule.pin != active_pin || $realtime <= fall_time)
      return 0;
    if (rule.from_edges > 0) begin
      if (fall_edges[rule.count_clock] < rule.from_edges)
        return 0;
      if (fall_edge[rule.count_clock][rule.from_edges] >= $realtime)
        return 0;
    end
    if (pin_risen && rise_edges[rule.release_clock] >= 2 && rise_edge[rule.release_clock][2] < $realtime)
      return 0;
    return 1;
  endfunction

  function automatic void check_group(group_t group, string where);
    string held = $sformatf("%s while %s is held", where, pin_name(active_pin));
    case (group)
      AXI_REQUEST:
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
          miss($sformatf("AXI ready aw %b w %b ar %b at %s", s_axi_awready, s_axi_wready, s_axi_arready, held));
      AXI_RESPONSE:
        if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
          miss($sformatf("AXI bvalid %b rvalid %b at %s", s_axi_bvalid, s_axi_rvalid, held));
      TIME_CODE_IN:
        if (tc_out_tick !== 1'b0)
          miss($sformatf("tc_out_tick %b at %s", tc_out_tick, held));
      LINK_CONTROL:
        if (link_disable !== 8'hff || link_credit_error !== 8'h00)
          miss($sformatf("link_disable %b, link_credit_error %b at %s", link_disable, link_credit_error, held));
      DATA_STROBE:
        if (ds_d !== 8'h00 || ds_s !== 8'h00)
          miss($sformatf("D %b S %b at %s", ds_d, ds_s, held));
      default: ;
    endcase
  endfunction

  function automatic void check_held(string where);
    bit sampled = 0;
    for (int i = 0; i < RULE_COUNT; i++) begin
      if (rule_holds(rules[i])) begin
        check_group(rules[i].group, where);
        sampled = 1;
      end
    end
    if (sampled)
      held_samples[active_pin]++;
  endfunction

  function automatic void on_edge(clock_t clock);
    string where;
    if (active_pin < 0)
      return;
    if (!pin_risen)
      where = $sformatf("%s edge %0d after the fall", clock_name(clock), fall_edges[clock] + 1);
    else
      where = $sformatf("%s edge %0d after the rise", clock_name(clock), rise_edges[clock] + 1);
    check_held(where);
    if (!pin_risen) begin
      fall_edges[clock]++;
      if (fall_edges[clock] <= 8)
        fall_edge[clock][fall_edges[clock]] = $realtime;
    end
    else begin
      rise_edges[clock]++;
      if (rise_edges[clock] <= 8)
        rise_edge[clock][rise_edges[clock]] = $realtime;
    end
  endfunction

  always @(posedge clk_sys) on_edge(CLOCK_SYS);
  always @(posedge clk_tx) on_edge(CLOCK_TX);
  always @(posedge clk_cfg) on_edge(CLOCK_CFG);

  function automatic void set_pin(pin_t pin, logic value);
    case (pin)
      PIN_SYS: rst_sys_n = value;
      PIN_TX:  rst_tx_n = value;
      default: rst_cfg_n = value;
    endcase
  endfunction

  function automatic void drop_pin(pin_t pin);
    active_pin = pin;
    pin_risen = 0;
    fall_time = $realtime;
    fall_edges = '{0, 0, 0};
    rise_edges = '{0, 0, 0};
    set_pin(pin, 1'b0);
  endfunction

  function automatic void raise_pin(pin_t pin);
    pin_risen = 1;
    rise_time = $realtime;
    set_pin(pin, 1'b1);
  endfunction

  // AXI MASTER
  // Valid stays up until the handshake, and bready and rready are always high. A request is
  // raised on a falling edge of clk_cfg, or at the fall of a reset pin, never on a rising edge,
  // where the netlist and the RTL would take the race differently.
  bit          aw_pending;
  bit          w_pending;
  bit          ar_pending;
  bit          b_owed;
  bit          r_owed;
  int          cfg_edges;
  int          aw_edge;
  int          w_edge;
  int          ar_edge;
  realtime     b_time;
  logic [1:0]  b_resp;
  logic [1:0]  r_resp;
  logic [31:0] r_data;

  always @(posedge clk_cfg) begin
    cfg_edges++;
    if (aw_pending && s_axi_awready === 1'b1) begin
      aw_pending = 0;
      aw_edge = cfg_edges;
    end
    if (w_pending && s_axi_wready === 1'b1) begin
      w_pending = 0;
      w_edge = cfg_edges;
    end
    if (ar_pending && s_axi_arready === 1'b1) begin
      ar_pending = 0;
      ar_edge = cfg_edges;
    end
    if (s_axi_bvalid === 1'b1) begin
      if (!b_owed)
        miss("AXI write response with no write outstanding");
      b_owed = 0;
      b_time = $realtime;
      b_resp = s_axi_bresp;
    end
    if (s_axi_rvalid === 1'b1) begin
      if (!r_owed)
        miss("AXI read data with no read outstanding");
      r_owed = 0;
      r_resp = s_axi_rresp;
      r_data = s_axi_rdata;
    end
    #1;
    s_axi_awvalid = aw_pending;
    s_axi_wvalid = w_pending;
    s_axi_arvalid = ar_pending;
  end

  function automatic void request_write(logic [11:0] address, logic [31:0] data);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    aw_pending = 1;
    w_pending = 1;
    b_owed = 1;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
  endfunction

  function automatic void request_read(logic [11:0] address);
    s_axi_araddr = address;
    ar_pending = 1;
    r_owed = 1;
    s_axi_arvalid = 1'b1;
  endfunction

  function automatic void abandon_axi();
    aw_pending = 0;
    w_pending = 0;
    ar_pending = 0;
    b_owed = 0;
    r_owed = 0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endfunction

  task automatic await_handshakes(string what, int limit = 200);
    int cycles = 0;
    while (aw_pending || w_pending || ar_pending) begin
      @(posedge clk_cfg);
      #2;
      if (++cycles > limit) begin
        miss($sformatf("%s: no AXI handshake within %0d clk_cfg cycles", what, limit));
        abandon_axi();
        return;
      end
    end
  endtask

  task automatic await_axi(string what, int limit = 200);
    int cycles = 0;
    while (aw_pending || w_pending || ar_pending || b_owed || r_owed) begin
      @(posedge clk_cfg);
      #2;
      if (++cycles > limit) begin
        miss($sformatf("%s: no AXI answer within %0d clk_cfg cycles", what, limit));
        abandon_axi();
        return;
      end
    end
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    @(negedge clk_cfg);
    request_read(address);
    await_axi($sformatf("read of %03h", address));
    if (r_resp !== 2'b00)
      miss($sformatf("read of %03h answered with rresp %b", address, r_resp));
    data = r_data;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(negedge clk_cfg);
    request_write(address, data);
    await_axi($sformatf("write of %03h", address));
    if (b_resp !== 2'b00)
      miss($sformatf("write of %03h answered with bresp %b", address, b_resp));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== expected)
      miss($sformatf("%s reads %h, expected %h", what, data & mask, expected));
  endtask

  // BACKGROUND ACCESSES
  bit          background_on;
  bit          background_busy;
  int          write_count;
  logic [31:0] timer_value;

  function automatic logic [31:0] next_timer_value();
    write_count++;
    return 32'h40_0000 | 32'(write_count);
  endfunction

  initial begin
    logic [31:0] data;
    logic [31:0] value;
    forever begin
      wait (background_on);
      background_busy = 1;
      value = next_timer_value();
      @(negedge clk_cfg);
      request_write(TIMER_LIMIT_ADDRESS, value);
      request_read(ID_ADDRESS);
      await_axi("background write and read");
      if (r_data !== ID_VALUE)
        miss($sformatf("ID reads %h beside a write", r_data));
      timer_value = value;
      axi_read(TIMER_LIMIT_ADDRESS, data);
      if (data !== value)
        miss($sformatf("TIMER_LIMIT reads %h after writing %h", data, value));
      background_busy = 0;
      repeat (3) @(posedge clk_cfg);
    end
  end

  task automatic pause_background();
    background_on = 0;
    wait (!background_busy);
  endtask

  // FRONT-END AND FAR END
  // Each port runs a short link state machine, drops the link while link{p}_disable is high,
  // sends FCTs for every eight N-chars it decodes from D/S and sends packets by path address to
  // the next port within the credit it was granted. A port under hold_state keeps its link state
  // through a reset, so that only the reset refuses its inputs, but sends no characters then. A
  // front-end would have dropped that link, and a slice that takes characters on it while
  // rst_tx_n is low requests FCTs that the next connection of the link then sends.
  typedef enum int {TRAFFIC, FLOOD, RELEASE} stimulus_t;

  DsDecoder  decoder [1:8];
  int        link_state [1:8];
  int        state_timer [1:8];
  bit        hold_state [1:8];
  bit        saw_null [1:8];
  bit        saw_fct [1:8];
  int        credit_granted [1:8];
  int        fct_owed [1:8];
  int        nchars_since_fct [1:8];
  int        nchars_out [1:8];
  realtime   last_nchar [1:8];
  int        packet_position [1:8];
  int        packet_length [1:8];
  int        packet_count [1:8];
  int        gap [1:8];
  bit        fct_policy_on = 1;
  stimulus_t stimulus = TRAFFIC;
  int        release_cycles;
  int        flood_cycle;
  bit        fct_strobe;
  int        fct_strobe_from;
  int        fct_strobed [1:8];
  int        tc_request = -1;
  int        time_counter;

  function automatic void set_port_inputs(int p, logic [8:0] character, logic valid, logic fct, int state);
    case (p)
      1: begin rx1_char = character; rx1_valid = valid; rx1_fct = fct; rx1_state = 3'(state); end
      2: begin rx2_char = character; rx2_valid = valid; rx2_fct = fct; rx2_state = 3'(state); end
      3: begin rx3_char = character; rx3_valid = valid; rx3_fct = fct; rx3_state = 3'(state); end
      4: begin rx4_char = character; rx4_valid = valid; rx4_fct = fct; rx4_state = 3'(state); end
      5: begin rx5_char = character; rx5_valid = valid; rx5_fct = fct; rx5_state = 3'(state); end
      6: begin rx6_char = character; rx6_valid = valid; rx6_fct = fct; rx6_state = 3'(state); end
      7: begin rx7_char = character; rx7_valid = valid; rx7_fct = fct; rx7_state = 3'(state); end
      default: begin rx8_char = character; rx8_valid = valid; rx8_fct = fct; rx8_state = 3'(state); end
    endcase
  endfunction

  function automatic void link_down(int p);
    link_state[p] = ERROR_RESET;
    state_timer[p] = 0;
    decoder[p].disarm();
    credit_granted[p] = 0;
    fct_owed[p] = 0;
    nchars_since_fct[p] = 0;
    packet_position[p] = 0;
  endfunction

  function automatic void link_step(int p);
    if (link_disable[p - 1] !== 1'b0 && !hold_state[p]) begin
      if (link_state[p] != ERROR_RESET || decoder[p].armed)
        link_down(p);
      state_timer[p] = 0;
      return;
    end
    state_timer[p]++;
    case (link_state[p])
      ERROR_RESET, ERROR_WAIT:
        if (state_timer[p] >= 16) begin
          link_state[p]++;
          state_timer[p] = 0;
        end
      READY:
        if (link_autostart[p - 1] === 1'b1 || link_start[p - 1] === 1'b1) begin
          link_state[p] = STARTED;
          state_timer[p] = 0;
          saw_null[p] = 0;
          saw_fct[p] = 0;
          decoder[p].arm(START_DIVIDER);
        end
      STARTED:
        if (saw_null[p]) begin
          link_state[p] = CONNECTING;
          state_timer[p] = 0;
          fct_owed[p] = 7;
        end
        else if (state_timer[p] > LINK_CYCLES) begin
          miss($sformatf("port %0d sent no NULL within %0d clk_sys cycles of Started", p, LINK_CYCLES));
          link_down(p);
        end
      CONNECTING:
        if (saw_fct[p]) begin
          link_state[p] = RUN;
          state_timer[p] = 0;
          decoder[p].set_period(1, 40);
        end
        else if (state_timer[p] > LINK_CYCLES) begin
          miss($sformatf("port %0d sent no FCT within %0d clk_sys cycles of Connecting", p, LINK_CYCLES));
          link_down(p);
        end
      default: ;
    endcase
  endfunction

  // Input p sends to output p+1 (8 to 1), so every output has one source.
  function automatic logic [8:0] next_character(int p);
    logic [8:0] character;
    if (packet_position[p] == 0) begin
      packet_length[p] = 6 + (packet_count[p] % 7);
      character = 9'(p % 8 + 1);
    end
    else if (packet_position[p] == packet_length[p] - 1)
      character = 9'(EOP);
    else
      character = 9'((p * 16 + packet_position[p] + packet_count[p]) & 'hff);
    packet_position[p]++;
    if (packet_position[p] == packet_length[p]) begin
      packet_position[p] = 0;
      packet_count[p]++;
    end
    return character;
  endfunction

  function automatic void drive_port(int p, int next_edge);
    logic [8:0] character = '0;
    logic       valid = 1'b0;
    logic       fct = 1'b0;

    case (stimulus)
      FLOOD: begin
        character = 9'h041;
        valid = 1'b1;
        fct = (flood_cycle % 3 == 0);
      end
      RELEASE: begin
        character = 9'h042;
        valid = 1'b1;
        fct = 1'b1;
      end
      default: begin
        if (gap[p] > 0)
          gap[p]--;
        else if (link_state[p] == RUN && credit_granted[p] > 0 && !hold_state[p]) begin
          character = next_character(p);
          valid = 1'b1;
          credit_granted[p]--;
          gap[p] = 11;
        end
        if (fct_policy_on && fct_owed[p] > 0 && link_state[p] >= CONNECTING) begin
          fct = 1'b1;
          fct_owed[p]--;
        end
      end
    endcase

    if (fct_strobe && next_edge > fct_strobe_from && next_edge % 2 == 1) begin
      fct = 1'b1;
      fct_strobed[p]++;
    end
    set_port_inputs(p, character, valid, fct, link_state[p]);
  endfunction

  always @(negedge clk_sys) begin
    int next_edge;
    next_edge = (active_pin >= 0 && !pin_risen) ? fall_edges[CLOCK_SYS] + 1 : 0;
    for (int p = 1; p <= 8; p++) begin
      link_step(p);
      drive_port(p, next_edge);
    end

    tc_in_tick = 1'b0;
    case (stimulus)
      FLOOD:
        if (flood_cycle % 16 == 0) begin
          tc_in_tick = 1'b1;
          tc_in_time = 8'((flood_cycle / 16) % 64 + 1);
        end
      RELEASE: begin
        tc_in_tick = 1'b1;
        tc_in_time = 8'h01;
      end
      default:
        if (tc_request >= 0) begin
          tc_in_tick = 1'b1;
          tc_in_time = 8'(tc_request);
          tc_request = -1;
        end
    endcase

    flood_cycle++;
    if (stimulus == RELEASE && --release_cycles == 0)
      stimulus = TRAFFIC;
  end

  // DATA-STROBE MONITOR
  always @(negedge clk_tx) begin
    for (int p = 1; p <= 8; p++) begin
      if (decoder[p] != null && decoder[p].armed && decoder[p].sample(ds_d[p - 1], ds_s[p - 1])) begin
        case (decoder[p].kind)
          CHAR_NULL: saw_null[p] = 1;
          CHAR_FCT: begin
            saw_fct[p] = 1;
            credit_granted[p] += 8;
            if (credit_granted[p] > 56)
              miss($sformatf("port %0d granted %0d credits", p, credit_granted[p]));
          end
          CHAR_DATA, CHAR_EOP, CHAR_EEP: begin
            nchars_out[p]++;
            last_nchar[p] = $realtime;
            if (++nchars_since_fct[p] == 8) begin
              nchars_since_fct[p] = 0;
              fct_owed[p]++;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // The far end keeps to its credit, so a credit error is a miss at any time.
  always @(posedge clk_sys)
    if (rst_sys_n === 1'b1 && link_credit_error !== 8'h00)
      miss($sformatf("link_credit_error %b", link_credit_error));

  // TRAFFIC CHECKS
  task automatic wait_links_up(string what, int limit = 20000);
    int cycles = 0;
    bit all_up;
    do begin
      @(posedge clk_sys);
      all_up = 1;
      for (int p = 1; p <= 8; p++)
        if (link_state[p] != RUN)
          all_up = 0;
      if (++cycles > limit) begin
        miss($sformatf("%s: links not all in Run after %0d cycles", what, limit));
        return;
      end
    end while (!all_up);
  endtask

  task automatic wait_traffic(string what, int count, int limit = 20000);
    int start [1:8];
    int cycles = 0;
    bit done;
    for (int p = 1; p <= 8; p++)
      start[p] = nchars_out[p];
    do begin
      @(posedge clk_sys);
      done = 1;
      for (int p = 1; p <= 8; p++)
        if (nchars_out[p] - start[p] < count)
          done = 0;
      if (++cycles > limit) begin
        for (int p = 1; p <= 8; p++)
          if (nchars_out[p] - start[p] < count)
            miss($sformatf("%s: output %0d carried %0d N-chars in %0d cycles", what, p,
                           nchars_out[p] - start[p], limit));
        return;
      end
    end while (!done);
  endtask

  function automatic void check_flowing(string what);
    for (int p = 1; p <= 8; p++)
      if ($realtime - last_nchar[p] > 100 * SYS_PERIOD)
        miss($sformatf("%s: output %0d idle for %0.0f ns", what, p, $realtime - last_nchar[p]));
  endfunction

  // Edge n counts from the cycle in which tc_in_tick is sampled.
  task automatic send_time_code(int value, string what);
    @(posedge clk_sys);
    #1;
    tc_request = value;
    @(negedge clk_sys);
    @(posedge clk_sys);
    #1;
    if (tc_out_tick !== 1'b0)
      miss($sformatf("%s: tc_out_tick %b at edge 1", what, tc_out_tick));
    @(posedge clk_sys);
    #1;
    if (tc_out_tick !== 1'b1 || tc_out_time !== 8'(value))
      miss($sformatf("%s: tc_out_tick %b tc_out_time %h at edge 2, expected 1 and %h", what,
                     tc_out_tick, tc_out_time, 8'(value)));
    @(posedge clk_sys);
    #1;
    if (tc_out_tick !== 1'b0)
      miss($sformatf("%s: tc_out_tick %b at edge 3", what, tc_out_tick));
    time_counter = value;
  endtask

  // RESET EPISODE
  int episodes_done;

  task automatic reset_episode(pin_t pin);
    string       name = pin_name(pin);
    logic [31:0] old_value;
    logic [31:0] in_flight_value;
    logic [31:0] presented_value;
    logic [31:0] expected;
    logic [31:0] data;
    int          dropped_before [1:8];
    int          nchars_at_fall [1:8];
    int          cfg_edge_at_rise;
    bit          lose_responses = behind(pin, AXI_RESPONSE);
    bit          refuse_axi = behind(pin, AXI_REQUEST);
    bit          links_drop = behind(pin, LINK_CONTROL);
    bit          refuse_input = behind(pin, RX_CHARACTER);
    int          fct_rule = rule_of(pin, RX_FCT);
    bit          count_fcts = fct_rule >= 0 && rules[fct_rule].dropped_counted;
    bit          done_during;
    int          held_cycles;

    $display("%0.3f ns: %s alone", $realtime, name);
    pause_background();
    old_value = timer_value;
    if (count_fcts)
      for (int p = 1; p <= 8; p++) begin
        axi_read(port_dropped(p), data);
        dropped_before[p] = data[15:0];
      end
    check_flowing($sformatf("before %s falls", name));

    // ACCESSES IN FLIGHT
    // The slave is idle 4 edges after a response, so a channel left free is open at the fall.
    in_flight_value = next_timer_value();
    repeat (6) @(posedge clk_cfg);
    @(negedge clk_cfg);
    request_write(TIMER_LIMIT_ADDRESS, in_flight_value);
    if (!refuse_axi)
      request_read(ID_ADDRESS);
    await_handshakes($sformatf("accesses before %s falls", name));
    @(posedge clk_cfg);
    #(FALL_OFFSET[pin]);
    if (refuse_axi && s_axi_arready !== 1'b1)
      miss($sformatf("s_axi_arready %b just before %s falls, the read channel should be open", s_axi_arready, name));

    // FALL
    drop_pin(pin);
    for (int p = 1; p <= 8; p++)
      nchars_at_fall[p] = nchars_out[p];
    // Ports 5 to 8 stay in Run while the pin is low, so the reset alone must refuse them.
    if (links_drop) begin
      fct_policy_on = 0;
      for (int p = 1; p <= 8; p++) begin
        decoder[p].disarm();
        fct_owed[p] = 0;
        hold_state[p] = (p >= 5);
      end
    end
    if (refuse_axi) begin
      if (lose_responses) begin
        b_owed = 0;
        r_owed = 0;
        presented_value = next_timer_value();
        request_write(TIMER_LIMIT_ADDRESS, presented_value);
      end
      request_read(TIMER_LIMIT_ADDRESS);
    end
    if (refuse_input)
      stimulus = FLOOD;
    if (count_fcts) begin
      fct_strobe_from = rules[fct_rule].from_edges;
      fct_strobed = '{default: 0};
      fct_strobe = 1;
    end
    // The netlist's flop models give 50 ps each, and a reset passes two flops to a port.
    #0.5;
    check_held("0.5 ns after the fall");

    // WHILE HELD
    done_during = 0;
    fork
      begin
        if (!refuse_axi) begin
          await_axi($sformatf("accesses in flight as %s falls", name));
          if (b_resp !== 2'b00 || r_resp !== 2'b00 || r_data !== ID_VALUE)
            miss($sformatf("accesses in flight as %s fell: bresp %b rresp %b ID %h", name, b_resp, r_resp, r_data));
          timer_value = in_flight_value;
          if (count_fcts) begin
            repeat (8) @(posedge clk_sys);
            for (int p = 1; p <= 8; p++)
              expect_register(port_status(p), 32'h0000_3f00, 32'h0,
                              $sformatf("PORT_STATUS(%0d) credit while %s is held", p, name));
          end
        end
        if (!behind(pin, TIME_CODE_IN))
          send_time_code(time_counter + 1, $sformatf("time-code while %s is held", name));
        done_during = 1;
      end
      begin
        held_cycles = 0;
        while (held_cycles < HOLD_CYCLES || !done_during) begin
          @(posedge clk_sys);
          #1;
          held_cycles++;
          if (!links_drop && link_disable !== 8'h00)
            miss($sformatf("link_disable %b while %s is held", link_disable, name));
        end
      end
    join
    if (!behind(pin, RX_CHARACTER) && !behind(pin, DATA_STROBE))
      for (int p = 1; p <= 8; p++)
        if (nchars_out[p] == nchars_at_fall[p])
          miss($sformatf("output %0d carried nothing while %s was held", p, name));

    // RISE
    @(posedge clk_sys);
    #1;
    fct_strobe = 0;
    if (refuse_input) begin
      stimulus = RELEASE;
      release_cycles = 3;
    end
    @(negedge clk_sys);
    #(0.13 * SYS_PERIOD);
    raise_pin(pin);
    cfg_edge_at_rise = cfg_edges;
    hold_state = '{default: 0};

    // The time-codes at release edges 1 and 2 find the domain in reset, the one at edge 3 is
    // the first after it and is forwarded at edge 4.
    if (behind(pin, TIME_CODE_IN)) begin
      for (int edge_number = 1; edge_number <= 5; edge_number++) begin
        @(posedge clk_sys);
        #1;
        if (edge_number == 4) begin
          if (tc_out_tick !== 1'b1 || tc_out_time !== 8'h01)
            miss($sformatf("tc_out_tick %b tc_out_time %h after release edge 4 of %s, expected 1 and 01",
                           tc_out_tick, tc_out_time, name));
        end
        else if (tc_out_tick !== 1'b0)
          miss($sformatf("tc_out_tick %b after release edge %0d of %s", tc_out_tick, edge_number, name));
      end
      time_counter = 1;
    end
    repeat (8) @(posedge clk_cfg);
    #1;
    active_pin = -1;

    // FIRST ACCESSES
    if (refuse_axi) begin
      await_axi($sformatf("accesses presented while %s was held", name));
      if (lose_responses && aw_edge - cfg_edge_at_rise > READY_CYCLES + 1)
        miss($sformatf("write address taken at clk_cfg edge %0d after %s rose", aw_edge - cfg_edge_at_rise, name));
      if (lose_responses && w_edge - cfg_edge_at_rise > READY_CYCLES + 1)
        miss($sformatf("write data taken at clk_cfg edge %0d after %s rose", w_edge - cfg_edge_at_rise, name));
      if (ar_edge - cfg_edge_at_rise > READY_CYCLES + 1)
        miss($sformatf("read address taken at clk_cfg edge %0d after %s rose", ar_edge - cfg_edge_at_rise, name));
      if (b_resp !== 2'b00 || r_resp !== 2'b00)
        miss($sformatf("responses after %s: bresp %b rresp %b", name, b_resp, r_resp));
      $display("%0.3f ns: %s rose, first read address taken at clk_cfg edge %0d, read gave %h%s", $realtime,
               name, ar_edge - cfg_edge_at_rise, r_data,
               lose_responses ? $sformatf(", write taken at edge %0d", aw_edge - cfg_edge_at_rise)
                              : (b_time < rise_time ? ", write answered in reset" : ", write answered after reset"));

      if (lose_responses) begin
        // The write is carried out first unless the read address was taken earlier, and then
        // the write lost in the reset may or may not have been carried out.
        if (ar_edge >= aw_edge) begin
          if (r_data !== presented_value)
            miss($sformatf("TIMER_LIMIT read beside the first write after %s gave %h, expected %h",
                           name, r_data, presented_value));
        end
        else if (r_data !== old_value && r_data !== in_flight_value)
          miss($sformatf("TIMER_LIMIT read before the first write after %s gave %h", name, r_data));
        expected = presented_value;
      end
      else begin
        // A write answered while the pin was low was carried out before the reset and cleared
        // by it. One answered later was carried out after it, against the reset values.
        expected = (b_time < rise_time) ? 32'h0 : in_flight_value;
        if (r_data !== expected)
          miss($sformatf("TIMER_LIMIT read presented during %s gave %h, expected %h (write answered %s the rise)",
                         name, r_data, expected, (b_time < rise_time) ? "before" : "after"));
      end
      expect_register(TIMER_LIMIT_ADDRESS, 32'hffff_ffff, expected, $sformatf("TIMER_LIMIT after %s", name));
      timer_value = expected;
    end
    else
      expect_register(TIMER_LIMIT_ADDRESS, 32'hffff_ffff, timer_value, $sformatf("TIMER_LIMIT after %s", name));

    // REFUSED INPUTS
    if (refuse_input) begin
      expect_register(CONTROL_ADDRESS, 32'hffff_ffff, 32'h0, $sformatf("CONTROL after %s", name));
      expect_register(TIME_ADDRESS, 32'hffff_ffff, 32'h101, $sformatf("TIME after %s", name));
      expect_register(TC_ERRORS_ADDRESS, 32'hffff_ffff, 32'h0, $sformatf("TC_ERRORS after %s", name));
      // the character and the FCT of the first cycle after the reset, with the link at ErrorReset
      for (int p = 1; p <= 8; p++)
        expect_register(port_dropped(p), 32'h0000_ffff, 32'd2,
                        $sformatf("PORT_DROPPED(%0d) after %s", p, name));
    end
    if (count_fcts) begin
      $display("%0.3f ns: %0d to %0d FCTs per port sent from clk_sys edge %0d after %s fell", $realtime,
               fct_strobed.min()[0], fct_strobed.max()[0], rules[fct_rule].from_edges + 1, name);
      for (int p = 1; p <= 8; p++)
        expect_register(port_dropped(p), 32'h0000_ffff, 32'(dropped_before[p] + fct_strobed[p]),
                        $sformatf("PORT_DROPPED(%0d) after %0d FCTs in %s", p, fct_strobed[p], name));
    end

    // TRAFFIC AGAIN
    fct_policy_on = 1;
    background_on = 1;
    wait_links_up($sformatf("after %s", name));
    wait_traffic($sformatf("after %s", name), 24);
    episodes_done++;
  endtask

  // A stuck handshake or link ends the run.
  initial begin
    #300us;
    miss("the run did not finish within 300 us");
    $display("RESET FAIL: %0d mismatches, %0d data-strobe errors", mismatches, error_count);
    $error("reset test failed");
    $finish;
  end

  // SEQUENCE
  initial begin
    int total;
    drive_idle_inputs();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    rst_sys_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_cfg_n = 1'b0;
    for (int p = 1; p <= 8; p++) begin
      decoder[p] = new(p);
      link_state[p] = ERROR_RESET;
      gap[p] = p;
    end

    #(10.2 * SYS_PERIOD) rst_tx_n = 1'b1;
    #(2.13 * SYS_PERIOD) rst_sys_n = 1'b1;
    #(1.71 * SYS_PERIOD) rst_cfg_n = 1'b1;
    expect_register(ID_ADDRESS, 32'hffff_ffff, ID_VALUE, "ID");

    // Every time-code loads a slot word, so the words of the times used here are written, which
    // keeps the unknown SRAM contents out of a netlist run.
    for (int slot = 0; slot < 4; slot++) begin
      axi_write(12'h800 + 12'(8 * slot), 32'hffff_ffff);
      axi_write(12'h804 + 12'(8 * slot), 32'hffff_ffff);
    end

    wait_links_up("after power-up");
    background_on = 1;
    wait_traffic("after power-up", 24);

    reset_episode(PIN_CFG);
    reset_episode(PIN_SYS);
    reset_episode(PIN_TX);
    pause_background();

    total = 0;
    for (int p = 1; p <= 8; p++)
      total += nchars_out[p];
    if (mismatches == 0 && error_count == 0 && episodes_done == 3) begin
      $display("RESET PASS: %0d, %0d and %0d edge samples held in the cfg, sys and tx resets, %0d N-chars forwarded, %0d AXI writes",
               held_samples[PIN_CFG], held_samples[PIN_SYS], held_samples[PIN_TX], total, write_count);
    end
    else begin
      $display("RESET FAIL: %0d mismatches, %0d data-strobe errors", mismatches, error_count);
      $error("reset test failed");
    end
    $finish;
  end

endmodule
