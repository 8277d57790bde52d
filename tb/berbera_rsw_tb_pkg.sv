package berbera_rsw_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // CHARACTERS
  localparam int EOP = 'h100;
  localparam int EEP = 'h101;

  typedef enum int {
    CHAR_NULL,
    CHAR_FCT,
    CHAR_DATA,
    CHAR_EOP,
    CHAR_EEP,
    CHAR_TIMECODE
  } char_kind_t;

  // LINK STATES
  localparam int ERROR_RESET = 0;
  localparam int ERROR_WAIT  = 1;
  localparam int READY       = 2;
  localparam int STARTED     = 3;
  localparam int CONNECTING  = 4;
  localparam int RUN         = 5;

  // START RATE
  // Until Run the link signals at 10 +/- 1 Mbit/s (SpaceWire standard overview, Data Signalling Rate).
  localparam real START_BIT_MIN_NS = 1000.0 / 11.0;
  localparam real START_BIT_MAX_NS = 1000.0 / 9.0;

  // ERROR REPORTING
  int error_count;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60)
      $display("%t ERROR %s", $realtime, message);
    if (error_count == 60)
      $display("%t ERROR further errors are counted but not printed", $realtime);
  endfunction

  function automatic bit is_end_marker(int character);
    return character == EOP || character == EEP;
  endfunction

  function automatic string char_name(int character);
    if (character == EOP)
      return "EOP";
    if (character == EEP)
      return "EEP";
    return $sformatf("%02h", character & 'hff);
  endfunction

  function automatic string chars_text(int characters[$]);
    string text = "";
    foreach (characters[i]) begin
      if (i == 12) begin
        text = {text, $sformatf(" ... (%0d)", characters.size())};
        break;
      end
      text = {text, (i == 0) ? "" : " ", char_name(characters[i])};
    end
    return text;
  endfunction

  // PACKET RECORD
  class Packet;
    int id;
    int source;                 // input port 1..8
    int sent[$];                // characters into the input, end marker last
    int expected[$];            // N-characters expected on the output, end marker excluded
    int end_marker;
    int allowed;                // bit j-1 set when output j may carry it
    bit may_truncate;           // a prefix closed by EEP or by a link drop is accepted
    bit may_discard;
    bit must_discard;
    bit entered;                // some character reached the switch
    bit delivered;
    bit truncated;
    int delivered_length;
    int output_port;
    realtime sent_time;         // end marker handed to the switch
    realtime start_time;        // first character on the output
    realtime end_time;

    function string describe();
      return $sformatf("packet %0d from input %0d (%s)", id, source, chars_text(sent));
    endfunction
  endclass

  // ONE CHARACTER TOWARDS THE SWITCH
  class Delivery;
    int kind;                   // 1 FCT, 2 N-character
    int character;
    Packet owner;
    int counts_for;             // output whose queued traffic it adds to, 0 for none
    int due;
    bit forced;

    function new(int kind_value, int character_value, Packet owner_packet, int output_port);
      kind = kind_value;
      character = character_value;
      owner = owner_packet;
      counts_for = output_port;
    endfunction
  endclass

  // QUEUES PER PORT
  // Each port keeps its queues inside an object. Verilator 5.046 corrupts queues
  // that are elements of an unpacked array when they are indexed by a variable.
  class DeliveryQueue;
    Delivery items[$];

    function void push(Delivery item);
      items.push_back(item);
    endfunction

    function Delivery pop();
      Delivery item = items.pop_front();
      return item;
    endfunction

    function Delivery front();
      return items[0];
    endfunction

    function Delivery at(int index);
      return items[index];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class PacketList;
    Packet items[$];

    function void push(Packet packet);
      items.push_back(packet);
    endfunction

    function Packet at(int index);
      return items[index];
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  class CharList;
    int items[$];

    function void push(int character);
      items.push_back(character);
    endfunction

    function int at(int index);
      return items[index];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class TimecodeQueue;
    int values[$];
    realtime times[$];
    bit optional[$];

    function void push(int value, realtime at, bit may_be_missing);
      values.push_back(value);
      times.push_back(at);
      optional.push_back(may_be_missing);
    endfunction

    function int front_value();
      return values[0];
    endfunction

    function realtime front_time();
      return times[0];
    endfunction

    function bit front_optional();
      return optional[0];
    endfunction

    function void drop();
      void'(values.pop_front());
      void'(times.pop_front());
      void'(optional.pop_front());
    endfunction

    function int size();
      return values.size();
    endfunction

    function void clear();
      values.delete();
      times.delete();
      optional.delete();
    endfunction
  endclass

  // DATA-STROBE DECODER
  class DsDecoder;
    int port;
    bit armed;
    bit last_d;
    bit last_s;
    bit have_transition;
    int interval;
    int expected_period;
    int settle_bits;
    int run_bits_checked;
    int start_bits_checked;     // in clk_tx cycles
    int start_bits_timed;       // in time on the pins
    bit start_rate;             // below Run the bit period is also judged in time
    bit have_edge;
    realtime last_edge;
    realtime first_start_bit;
    longint edges;
    int word;
    int bit_count;
    bit previous_xor;
    int first_state;
    bit escape;
    char_kind_t kind;
    int value;
    int char_bits;

    function new(int port_number);
      port = port_number;
      armed = 0;
    endfunction

    function void arm(int start_period);
      armed = 1;
      last_d = 0;
      last_s = 0;
      have_transition = 0;
      interval = 0;
      expected_period = start_period;
      settle_bits = 0;
      start_rate = 1;
      have_edge = 0;
      first_start_bit = 0.0;
      word = 0;
      bit_count = 0;
      previous_xor = 0;
      first_state = 0;
      escape = 0;
    endfunction

    function void disarm();
      armed = 0;
    endfunction

    // A new bit period may begin at any transition, so the rate is checked only
    // after settle_bits transitions once the caller announces a change.
    function void set_period(int period, int settle);
      expected_period = period;
      settle_bits = settle;
    endfunction

    function void enter_run(int period);
      start_rate = 0;
      set_period(period, 40);
    endfunction

    // Every bit starts with exactly one edge on D or S, so the time between two edges is one bit.
    function void pin_edge(realtime now);
      realtime length;

      if (!armed)
        return;
      edges++;
      if (!start_rate)
        return;
      length = now - last_edge;
      if (have_edge) begin
        start_bits_timed++;
        if (length < START_BIT_MIN_NS || length > START_BIT_MAX_NS)
          fail($sformatf("port %0d: start bit of %0.3f ns (%0.2f Mbit/s), outside 10 +/- 1 Mbit/s",
                         port, length, 1000.0 / length));
        if (first_start_bit == 0.0)
          first_start_bit = length;
        else if (length > first_start_bit + 0.001 || length < first_start_bit - 0.001)
          fail($sformatf("port %0d: start bit of %0.3f ns after one of %0.3f ns", port, length, first_start_bit));
      end
      have_edge = 1;
      last_edge = now;
    endfunction

    function bit sample(bit d, bit s);
      bit changed;
      int length;
      bit parity;
      bit flag;
      int code;

      if (!armed)
        return 0;
      if (d != last_d && s != last_s)
        fail($sformatf("port %0d: D and S changed in the same clk_tx cycle", port));
      changed = (d != last_d) || (s != last_s);
      last_d = d;
      last_s = s;
      if (!changed) begin
        interval++;
        return 0;
      end

      // bit period
      if (have_transition) begin
        if (settle_bits > 0)
          settle_bits--;
        else begin
          if (start_rate)
            start_bits_checked++;
          else
            run_bits_checked++;
          if (interval != expected_period)
            fail($sformatf("port %0d: %s bit period of %0d clk_tx cycles, expected %0d", port,
                           start_rate ? "start" : "Run", interval, expected_period));
        end
      end
      have_transition = 1;
      interval = 1;

      // character assembly
      word |= int'(d) << bit_count;
      bit_count++;
      if (bit_count < 2)
        return 0;
      length = word[1] ? 4 : 10;
      if (bit_count < length)
        return 0;

      parity = word[0];
      flag = word[1];
      if ((parity ^ flag ^ previous_xor) != 1'b1)
        fail($sformatf("port %0d: parity error (character bits %b)", port, word[9:0]));
      if (flag) begin
        code = int'(word[3:2]);
        previous_xor = word[2] ^ word[3];
      end
      else begin
        code = int'(word[9:2]);
        previous_xor = ^word[9:2];
      end
      word = 0;
      bit_count = 0;

      // nothing may come before the first NULL
      if (first_state == 0 && !(flag && code == 3))
        fail($sformatf("port %0d: first character after reset is not the start of a NULL", port));
      else if (first_state == 1 && !(flag && code == 0))
        fail($sformatf("port %0d: first ESC after reset is not part of a NULL", port));
      if (first_state < 2)
        first_state++;

      if (escape) begin
        escape = 0;
        if (flag && code == 0) begin
          kind = CHAR_NULL;
          value = 0;
          char_bits = 8;
          return 1;
        end
        if (!flag) begin
          kind = CHAR_TIMECODE;
          value = code;
          char_bits = 14;
          return 1;
        end
        fail($sformatf("port %0d: escape error (ESC followed by control code %0d)", port, code));
        return 0;
      end

      if (!flag) begin
        kind = CHAR_DATA;
        value = code;
        char_bits = 10;
        return 1;
      end

      // the two control bits go out as FCT 00, EOP 01, EEP 10, ESC 11, first bit in bit 2
      case (code)
        0: begin
          kind = CHAR_FCT;
          value = 0;
          char_bits = 4;
          return 1;
        end
        2: begin
          kind = CHAR_EOP;
          value = EOP;
          char_bits = 4;
          return 1;
        end
        1: begin
          kind = CHAR_EEP;
          value = EEP;
          char_bits = 4;
          return 1;
        end
        default: begin
          escape = 1;
          return 0;
        end
      endcase
    endfunction
  endclass

  // SCOREBOARD
  class Scoreboard;
    Packet packets[$];
    PacketList by_source[9];
    CharList receiving[9];
    realtime receive_start[9];
    int next_id;

    function new();
      for (int port = 0; port < 9; port++) begin
        by_source[port] = new();
        receiving[port] = new();
      end
    endfunction

    function Packet add(int source, int sent[$], int allowed, bit path_header);
      Packet packet = new();
      packet.id = next_id++;
      packet.source = source;
      packet.sent = sent;
      packet.end_marker = sent[$];
      packet.allowed = allowed;
      packet.expected = sent[(path_header ? 1 : 0) : $ - 1];
      packets.push_back(packet);
      by_source[source].push(packet);
      return packet;
    endfunction

    function bit prefix_of(int received[$], int expected[$]);
      if (received.size() > expected.size())
        return 0;
      foreach (received[i])
        if (received[i] != expected[i])
          return 0;
      return 1;
    endfunction

    function bit overtakes(Packet packet, int port);
      for (int k = 0; k < by_source[packet.source].size(); k++) begin
        Packet earlier = by_source[packet.source].at(k);
        if (earlier == packet)
          return 0;
        if (!earlier.delivered && !earlier.may_discard && !earlier.must_discard
            && earlier.allowed == (1 << (port - 1)))
          return 1;
      end
      return 0;
    endfunction

    // marker is EOP, EEP or 0 for a link that dropped under the packet
    function Packet complete(int port, int marker, realtime now);
      int received[$];
      Packet found = null;
      bit truncated = 0;

      for (int k = 0; k < receiving[port].size(); k++)
        received.push_back(receiving[port].at(k));
      receiving[port].clear();
      if (received.size() == 0) begin
        if (marker != 0)
          fail($sformatf("output %0d: empty packet (%s alone)", port, char_name(marker)));
        return null;
      end

      // identical packets from different inputs: take one that overtakes nothing
      foreach (packets[k]) begin
        Packet packet = packets[k];
        if (packet.delivered || packet.must_discard || !packet.allowed[port - 1])
          continue;
        if (marker == packet.end_marker && received.size() == packet.expected.size()
            && prefix_of(received, packet.expected)) begin
          if (found == null)
            found = packet;
          if (!overtakes(packet, port)) begin
            found = packet;
            break;
          end
        end
      end
      if (found == null) begin
        foreach (packets[k]) begin
          Packet packet = packets[k];
          if (packet.delivered || packet.must_discard || !packet.allowed[port - 1] || !packet.may_truncate)
            continue;
          if (marker == EOP)
            continue;
          if (prefix_of(received, packet.expected)) begin
            found = packet;
            truncated = 1;
            break;
          end
        end
      end
      if (found == null) begin
        fail($sformatf("output %0d: unexpected packet %s %s", port, chars_text(received),
                       marker == 0 ? "cut by link drop" : char_name(marker)));
        return null;
      end

      // order per input-output pair
      for (int k = 0; k < by_source[found.source].size(); k++) begin
        Packet earlier = by_source[found.source].at(k);
        if (earlier == found)
          break;
        if (!earlier.delivered && !earlier.may_discard && !earlier.must_discard
            && earlier.allowed == (1 << (port - 1)))
          fail($sformatf("output %0d: %s overtook %s", port, found.describe(), earlier.describe()));
        if (earlier.delivered && earlier.output_port == port && earlier.id > found.id)
          fail($sformatf("output %0d: %s out of order", port, found.describe()));
      end

      found.delivered = 1;
      found.truncated = truncated;
      found.delivered_length = received.size();
      found.output_port = port;
      found.start_time = receive_start[port];
      found.end_time = now;
      return found;
    endfunction

    function void receive(int port, int character, realtime now);
      if (receiving[port].size() == 0)
        receive_start[port] = now;
      receiving[port].push(character);
    endfunction

    function int outstanding();
      int count = 0;
      foreach (packets[k])
        if (!packets[k].delivered && !packets[k].may_discard && !packets[k].must_discard)
          count++;
      return count;
    endfunction

    function void mark_outstanding(int source, int output_port, bit discard, bit truncate);
      foreach (packets[k]) begin
        Packet packet = packets[k];
        if (packet.delivered)
          continue;
        if (source != 0 && packet.source != source)
          continue;
        if (output_port != 0 && !packet.allowed[output_port - 1])
          continue;
        if (discard)
          packet.may_discard = 1;
        if (truncate)
          packet.may_truncate = 1;
      end
    endfunction

    function void final_check();
      int missing = 0;
      foreach (packets[k]) begin
        Packet packet = packets[k];
        if (!packet.delivered && !packet.may_discard && !packet.must_discard) begin
          missing++;
          if (missing <= 10)
            fail($sformatf("%s never left the switch", packet.describe()));
        end
      end
      if (missing > 10)
        fail($sformatf("%0d packets in all never left the switch", missing));
      for (int port = 1; port <= 8; port++)
        if (receiving[port].size() != 0)
          fail($sformatf("output %0d: a packet of %0d characters left unfinished", port, receiving[port].size()));
    endfunction
  endclass

endpackage
