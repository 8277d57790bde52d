diff --git a/tests/credit/files.f b/tests/credit/files.f
new file mode 100644
index 0000000..e5b47ca
--- /dev/null
+++ b/tests/credit/files.f
@@ -0,0 +1,4 @@
+-f tests/netlist/models.f
+-f $SIM_BUILD/design.f
+tests/credit/tb_credit.sv
++define+FUNCTIONAL
diff --git a/tests/credit/run.sh b/tests/credit/run.sh
new file mode 100755
index 0000000..23219c1
--- /dev/null
+++ b/tests/credit/run.sh
@@ -0,0 +1,40 @@
+#!/bin/bash
+# usage: tests/credit/run.sh [PLUSARG...]
+set -uo pipefail
+SIM_BUILD=$(realpath -m "${SIM_BUILD:-$(dirname "$0")/../../build/credit_test}")
+cd "$(dirname "$0")/../.."
+source tests/netlist/common.sh
+fail() {
+    echo "CREDIT FAIL: $*"
+    exit 1
+}
+for argument in "$@"; do
+    [[ $argument == +* ]] || fail "$argument is not a plusarg, the run always simulates this copy's RTL"
+done
+
+prepare_rtl_run
+log=$SIM_BUILD/sim.log
+rm -f "$log"
+tools/sim_netlist.sh tests/credit/files.f "$log" "$@"
+status=$?
+[ -f "$log" ] || fail "no simulator log, exit status $status"
+
+# At most five mismatches of each check are printed here, all of them stay in the log.
+grep -E "^(END EDGES|CHECK) " "$log"
+awk '/^MISMATCH/ { name = $0; sub(/:.*/, "", name); if (++seen[name] <= 5) print }' "$log"
+count=$(grep -c "^MISMATCH" "$log")
+[ "$count" -eq 0 ] || echo "($count MISMATCH lines in $log)"
+
+# The testbench's verdict line must agree with the simulator's exit status.
+verdict=$(grep -E "^CREDIT (PASS|FAIL)" "$log" | tail -1)
+if [[ $verdict == "CREDIT PASS"* ]] && [ "$status" -eq 0 ] && [ "$count" -eq 0 ]; then
+    echo "$verdict"
+    exit 0
+elif [[ $verdict == "CREDIT FAIL"* ]]; then
+    echo "$verdict"
+elif [[ $verdict == "CREDIT PASS"* ]]; then
+    echo "CREDIT FAIL: the testbench passed, but the simulator exited with status $status and $count mismatches"
+else
+    echo "CREDIT FAIL: no verdict, simulator exit status $status (see $log)"
+fi
+exit 1
diff --git a/tests/credit/tb_credit.sv b/tests/credit/tb_credit.sv
new file mode 100644
index 0000000..3f4e06b
--- /dev/null
+++ b/tests/credit/tb_credit.sv
@@ -0,0 +1,707 @@
+`timescale 1ns/1ps
+module tb;
+
+  localparam int  HISTORY       = 256;     // clk_sys edges kept per case, from the fall
+  localparam real SECOND_LENGTH = 50.0;    // second rst_tx_n pulse of the E4 cases, ns
+  localparam real HOLD_LENGTH   = 1280.0;  // rst_tx_n pulse of the link drop cases, ns
+  localparam real RUN_LIMIT     = 20.0e6;  // ns
+
+  // CLOCKS AND RESETS
+  logic clk_sys = 1'b0;
+  logic clk_tx = 1'b0;
+  logic rst_sys_n = 1'b0;
+  logic rst_tx_n = 1'b0;
+  wire  sys_rst_n;
+  wire  tx_rst_n;
+  real  tx_offset = 1.0;  // clk_tx rises this long after clk_sys, ns
+
+  always #5 clk_sys = ~clk_sys;
+
+  // Each case sets the offset while both domains are in reset.
+  always @(posedge clk_sys) begin
+    clk_tx <= #(tx_offset) 1'b1;
+    clk_tx <= #(tx_offset + 5.0) 1'b0;
+  end
+
+  rsw_reset_sync u_sys_reset_sync (
+    .clk       (clk_sys),
+    .rst_in_n  (rst_sys_n),
+    .test_mode (1'b0),
+    .rst_out_n (sys_rst_n)
+  );
+
+  rsw_reset_sync u_tx_reset_sync (
+    .clk       (clk_tx),
+    .rst_in_n  (rst_tx_n),
+    .test_mode (1'b0),
+    .rst_out_n (tx_rst_n)
+  );
+
+  // TRANSMITTER
+  logic [2:0] link_state = 3'd0;
+  logic       fct_received = 1'b0;
+  logic       fct_request = 1'b0;
+  logic [5:0] rate_divider = 6'd1;
+  wire  [5:0] credit;
+  wire  [5:0] fifo_free;
+  wire        link_hold;
+  wire        credit_error;
+  wire        fct_drop;
+  wire        link_disable;
+  wire        ds_d;
+  wire        ds_s;
+
+  rsw_tx #(
+    .TX_FIFO_DEPTH (16)
+  ) dut (
+    .clk_sys         (clk_sys),
+    .rst_sys_n       (sys_rst_n),
+    .link_state      (link_state),
+    .fct_received    (fct_received),
+    .fct_request     (fct_request),
+    .char_write      (1'b0),
+    .char_data       (9'd0),
+    .credit          (credit),
+    .fifo_free       (fifo_free),
+    .link_hold       (link_hold),
+    .credit_error    (credit_error),
+    .fct_drop        (fct_drop),
+    .tc_send         (1'b0),
+    .tc_value        (8'd0),
+    .rate_divider    (rate_divider),
+    .disable_request (1'b0),
+    .link_disable    (link_disable),
+    .clk_tx          (clk_tx),
+    .rst_tx_n        (tx_rst_n),
+    .ds_d            (ds_d),
+    .ds_s            (ds_s)
+  );
+
+  // CHECKS
+  string check_names [$];
+  int    check_cases [string];
+  int    check_failures [string];
+  int    mismatches = 0;
+  int    case_count = 0;
+  string case_label;
+  bit    verbose = 1'b0;  // +verbose prints the cases that pass too
+
+  function automatic void add_check(string name);
+    check_names.push_back(name);
+    check_cases[name] = 0;
+    check_failures[name] = 0;
+  endfunction
+
+  function automatic void judge(string name, bit passed, string detail);
+    if (!check_cases.exists(name)) begin
+      add_check(name);
+    end
+    check_cases[name]++;
+    if (!passed) begin
+      check_failures[name]++;
+      mismatches++;
+      $display("MISMATCH %s: %s, %s", name, case_label, detail);
+    end else if (verbose) begin
+      $display("MET %s: %s, %s", name, case_label, detail);
+    end
+  endfunction
+
+  // EDGE NUMBERING
+  // Edges are counted from time 0 (edge n at 10n - 5 ns). Edge 1 of a reset is fall_edge + 1.
+  int      edge_count = 0;
+  int      fall_edge = 0;
+  realtime fall_time = 0;
+  int      end_edge = 0;             // end edge of the last rst_tx_n pulse, 0 until it is known
+  int      tx_edges_after_rise = -1;
+  bit      end_due = 1'b0;
+
+  always @(negedge rst_tx_n) begin
+    fall_edge = edge_count;
+    fall_time = $realtime;
+    end_edge = 0;
+    end_due = 1'b0;
+    tx_edges_after_rise = -1;
+  end
+
+  always @(posedge rst_tx_n) begin
+    tx_edges_after_rise = 0;
+  end
+
+  always @(posedge clk_tx) begin
+    if (tx_edges_after_rise >= 0) begin
+      tx_edges_after_rise++;
+      if (tx_edges_after_rise == 3) begin
+        end_due = 1'b1;
+        tx_edges_after_rise = -1;
+      end
+    end
+  end
+
+  // The clocks keep a fixed phase, so the end edge of a pulse is known before it rises.
+  function automatic int predicted_end(int fall_at, real length);
+    real rise_time;
+    int  first_tx_edge;
+    rise_time = 10.0 * fall_at - 3.0 + length;
+    first_tx_edge = int'($floor((rise_time + 5.0 - tx_offset) / 10.0)) + 1;
+    return first_tx_edge + 3;
+  endfunction
+
+  // SLICE MODEL
+  // link_state stands for the slice's input register. The slice grants 8 credits with each
+  // request while the state is 4 or 5, and in Run a character uses one every fourth cycle.
+  bit   request_plan [int];
+  bit   fct_plan [int];
+  int   state_plan [int];
+  int   front_state = 0;
+  bit   auto_grant = 1'b0;
+  int   flow_end = 0;
+  int   granted = 0;
+  int   requests [$];               // edges at which requests were made
+
+  // Values that the transmitter's outputs held after each edge from the fall
+  bit   recording = 1'b0;
+  bit   drop_history [HISTORY];
+  int   credit_history [HISTORY];
+  bit   disable_history [HISTORY];
+
+  always @(negedge sys_rst_n) begin
+    link_state <= 3'd0;
+    fct_request <= 1'b0;
+    granted = 0;
+  end
+
+  always @(posedge clk_sys) begin
+    bit request_now;
+    bit used;
+    int after;
+
+    edge_count++;
+    if (end_due) begin
+      end_edge = edge_count;
+      end_due = 1'b0;
+    end
+
+    after = edge_count - 1 - fall_edge;
+    if (recording && after >= 0 && after < HISTORY) begin
+      drop_history[after] = fct_drop;
+      credit_history[after] = credit;
+      disable_history[after] = link_disable;
+    end
+
+    if (!sys_rst_n) begin
+      link_state <= 3'd0;
+      fct_request <= 1'b0;
+      granted = 0;
+    end else begin
+      if (state_plan.exists(edge_count)) begin
+        front_state = state_plan[edge_count];
+      end
+      request_now = 1'b0;
+      if (link_state == 3'd4 || link_state == 3'd5) begin
+        request_now = auto_grant ? granted <= 48 : request_plan.exists(edge_count);
+        used = auto_grant && edge_count < flow_end && link_state == 3'd5 && edge_count % 4 == 0
+               && granted != 0;
+        granted = granted + (request_now ? 8 : 0) - (used ? 1 : 0);
+      end else begin
+        granted = 0;
+      end
+      if (request_now) begin
+        requests.push_back(edge_count);
+      end
+      fct_request <= request_now;
+      link_state <= 3'(front_state);
+    end
+
+    fct_received <= fct_plan.exists(edge_count + 1);
+  end
+
+  // D/S DECODER
+  // D and S are sampled on the falling clk_tx edge. The decoder restarts while the transmit
+  // logic is in reset or the link is below Started, when the transmitter holds both low.
+  logic [1:0] ds_last = 2'b00;
+  int         bit_count = 0;
+  logic       parity_bit;
+  logic       flag_bit;
+  logic [7:0] character_bits;
+  logic       previous_parity = 1'b0;  // XOR of the last character's data or control bits
+  bit         escape_seen = 1'b0;
+  int         fct_edges [$];
+  realtime    fct_times [$];
+  int         decode_errors = 0;
+  string      first_decode_error = "";
+
+  function automatic void decode_error(string text);
+    decode_errors++;
+    if (decode_errors == 1) begin
+      first_decode_error = $sformatf("%s at %0.1f ns", text, $realtime);
+    end
+  endfunction
+
+  function automatic void end_character();
+    logic [1:0] code;
+    logic       bits_parity;
+    bits_parity = flag_bit ? ^character_bits[1:0] : ^character_bits;
+    if ((parity_bit ^ flag_bit ^ previous_parity) !== 1'b1) begin
+      decode_error("parity error");
+    end
+    previous_parity = bits_parity;
+    bit_count = 0;
+    if (flag_bit) begin
+      code = {character_bits[0], character_bits[1]};
+      case (code)
+        2'b11: begin
+          if (escape_seen) begin
+            decode_error("ESC after ESC");
+          end
+          escape_seen = 1'b1;
+        end
+        2'b00: begin
+          if (escape_seen) begin
+            escape_seen = 1'b0;
+          end else begin
+            fct_edges.push_back(edge_count);
+            fct_times.push_back($realtime);
+          end
+        end
+        default: begin
+          decode_error(escape_seen ? "ESC before an end marker" : "end marker sent, none written");
+          escape_seen = 1'b0;
+        end
+      endcase
+    end else begin
+      decode_error(escape_seen ? "time-code sent, none given" : "data character sent, none written");
+      escape_seen = 1'b0;
+    end
+  endfunction
+
+  function automatic void take_bit(logic value);
+    if (bit_count == 0) begin
+      parity_bit = value;
+    end else if (bit_count == 1) begin
+      flag_bit = value;
+    end else begin
+      character_bits[bit_count-2] = value;
+    end
+    bit_count++;
+    if (bit_count >= 2 && bit_count == (flag_bit ? 4 : 10)) begin
+      end_character();
+    end
+  endfunction
+
+  always @(negedge clk_tx) begin
+    if (!tx_rst_n || link_state < 3'd3) begin
+      bit_count = 0;
+      previous_parity = 1'b0;
+      escape_seen = 1'b0;
+      ds_last = {ds_d, ds_s};
+    end else if ({ds_d, ds_s} !== ds_last) begin
+      if (ds_d !== ds_last[1] && ds_s !== ds_last[0]) begin
+        decode_error("D and S changed together");
+      end
+      ds_last = {ds_d, ds_s};
+      take_bit(ds_d);
+    end
+  end
+
+  // CASE STEPS
+  // Pins change 2 ns after a clk_sys edge, clear of every clk_tx edge at the offsets used.
+  task automatic after_edge(int target);
+    if (edge_count > target) begin
+      judge("testbench timing", 1'b0, $sformatf("edge %0d already passed", target));
+    end
+    while (edge_count < target) begin
+      @(posedge clk_sys);
+      #2;
+    end
+  endtask
+
+  task automatic wait_end();
+    while (end_edge == 0) begin
+      @(posedge clk_sys);
+      #2;
+    end
+  endtask
+
+  task automatic tx_pulse(int fall_at, real length);
+    after_edge(fall_at);
+    rst_tx_n = 1'b0;
+    #(length);
+    rst_tx_n = 1'b1;
+  endtask
+
+  // Both domains are reset, then the link is brought up to Run and left idle.
+  task automatic start_case(real offset, int divider);
+    rst_sys_n = 1'b0;
+    rst_tx_n = 1'b0;
+    recording = 1'b0;
+    auto_grant = 1'b0;
+    flow_end = 0;
+    front_state = 0;
+    request_plan.delete();
+    fct_plan.delete();
+    state_plan.delete();
+    tx_offset = offset;
+    rate_divider = 6'(divider);
+    after_edge(edge_count + 5);
+    rst_tx_n = 1'b1;
+    after_edge(edge_count + 2);
+    rst_sys_n = 1'b1;
+    after_edge(edge_count + 4);
+    front_state = 3;
+    after_edge(edge_count + 3);
+    front_state = 4;
+    after_edge(edge_count + 3);
+    front_state = 5;
+    after_edge(edge_count + 20);
+    requests.delete();
+    fct_edges.delete();
+    fct_times.delete();
+    decode_errors = 0;
+    first_decode_error = "";
+    foreach (drop_history[i]) begin
+      drop_history[i] = 1'b0;
+      credit_history[i] = 0;
+      disable_history[i] = 1'b0;
+    end
+    case_count++;
+  endtask
+
+  // Checks that every case makes
+  task automatic end_case();
+    judge("no FCT sent twice", fct_times.size() <= requests.size(),
+          $sformatf("%0d FCTs sent for %0d requests", fct_times.size(), requests.size()));
+    judge("D/S decoding", decode_errors == 0,
+          decode_errors == 0 ? "no errors" : $sformatf("%0d errors, first %s", decode_errors, first_decode_error));
+  endtask
+
+  function automatic int fcts_after(realtime moment);
+    int count = 0;
+    foreach (fct_times[i]) begin
+      if (fct_times[i] > moment) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic int fcts_from_edge(int edge_number);
+    int count = 0;
+    foreach (fct_edges[i]) begin
+      if (fct_edges[i] >= edge_number) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic int requests_from_edge(int edge_number);
+    int count = 0;
+    foreach (requests[i]) begin
+      if (requests[i] >= edge_number) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // TABLE ROWS
+  // Requests owed at the fall are made at edges -9 to 0, while a divider of 20 keeps every one
+  // of them waiting behind a NULL.
+  task automatic owed_case(real offset, real length);
+    int fall_at;
+    int sent_before;
+    int after;
+    start_case(offset, 20);
+    fall_at = edge_count + 12;
+    for (int k = -9; k <= 0; k += 3) begin
+      request_plan[fall_at + k] = 1'b1;
+    end
+    case_label = $sformatf("clk_tx at +%0.1f ns, %0.0f ns reset, requests at edges -9, -6, -3 and 0",
+                           offset, length);
+    after_edge(fall_at);
+    rst_tx_n = 1'b0;
+    rate_divider = 6'd1;
+    #(length);
+    rst_tx_n = 1'b1;
+    wait_end();
+    after_edge(end_edge + 80);
+    sent_before = fct_times.size() - fcts_after(fall_time);
+    after = fcts_after(fall_time);
+    judge("row owed at the fall", requests.size() - sent_before >= 1 && after == 0,
+          $sformatf("%0d requests, %0d FCTs sent before the fall and %0d after it",
+                    requests.size(), sent_before, after));
+    end_case();
+  endtask
+
+  // One request made at edge k and one FCT received at edge k
+  task automatic edge_case(real offset, real length, int k, output int end_number);
+    int    fall_at;
+    int    sent;
+    int    drops;
+    int    first_bad;
+    bit    expect_sent;
+    bit    passed;
+    string row;
+    start_case(offset, 1);
+    fall_at = edge_count + 2;
+    request_plan[fall_at + k] = 1'b1;
+    fct_plan[fall_at + k] = 1'b1;
+    recording = 1'b1;
+    tx_pulse(fall_at, length);
+    wait_end();
+    end_number = end_edge - fall_at;
+    case_label = $sformatf("clk_tx at +%0.1f ns, %0.0f ns reset, end edge %0d, request and FCT at edge %0d",
+                           offset, length, end_number, k);
+    after_edge((end_edge > fall_at + k ? end_edge : fall_at + k) + 60);
+    recording = 1'b0;
+
+    sent = fcts_after(fall_time);
+    expect_sent = k > end_number;
+    if (k > end_number) row = "row made after the end edge";
+    else if (k == 1) row = "row made at edge 1";
+    else if (k <= 3) row = "row made at edge 2 or 3";
+    else row = "row made from edge 4 up to the end edge";
+    judge(row, sent == int'(expect_sent), $sformatf("%0d FCTs sent, %0d expected", sent, expect_sent));
+
+    drops = 0;
+    foreach (drop_history[i]) begin
+      drops += drop_history[i];
+    end
+    if (k == 1) begin
+      passed = drops == 0 && credit_history[1] == 0 && credit_history[2] == 8 && credit_history[3] == 0;
+      judge("FCT received at edge 1 added to the credit", passed,
+            $sformatf("credit %0d, %0d and %0d after edges 1 to 3, %0d drops",
+                      credit_history[1], credit_history[2], credit_history[3], drops));
+    end else if (k <= end_number) begin
+      first_bad = -1;
+      foreach (credit_history[i]) begin
+        if (credit_history[i] != 0 && first_bad < 0) begin
+          first_bad = i;
+        end
+      end
+      judge("FCTs received from edge 2 to the end edge dropped", drops == 1 && first_bad < 0,
+            first_bad < 0 ? $sformatf("%0d drops, credit stayed 0", drops)
+                          : $sformatf("%0d drops, credit %0d after edge %0d", drops, credit_history[first_bad],
+                                      first_bad));
+    end else begin
+      passed = drops == 0 && credit_history[k] == 0 && credit_history[k+1] == 8;
+      judge("FCT received after the end edge added to the credit", passed,
+            $sformatf("credit %0d and %0d after edges %0d and %0d, %0d drops",
+                      credit_history[k], credit_history[k+1], k, k + 1, drops));
+    end
+
+    // link_disable rises at edge 3 and falls at the third edge after the third clk_tx edge
+    first_bad = -1;
+    for (int i = 0; i <= end_number + 10; i++) begin
+      if (disable_history[i] != (i >= 3 && i <= end_number + 1) && first_bad < 0) begin
+        first_bad = i;
+      end
+    end
+    judge("link_disable high from edge 3 to the end edge + 1", first_bad < 0,
+          first_bad < 0 ? "as specified"
+                        : $sformatf("link_disable %0d after edge %0d", disable_history[first_bad], first_bad));
+    end_case();
+  endtask
+
+  // LINK DROPS
+  // The link stays in Run through a 1280 ns reset with characters flowing, falls to 0 at edge
+  // drop_at and comes back to Connecting at edge back_at (Run 20 edges later). The FCTs after
+  // the return must be the requests made since then, less any made up to the end edge.
+  task automatic drop_case(real offset, string name, int drop_at, int back_at, bit back_from_end);
+    int fall_at;
+    int predicted;
+    int back_edge;
+    int expected;
+    int sent;
+    start_case(offset, 1);
+    auto_grant = 1'b1;
+    flow_end = 1 << 30;
+    after_edge(edge_count + 100);
+    fall_at = edge_count + 2;
+    predicted = predicted_end(fall_at, HOLD_LENGTH);
+    back_edge = back_from_end ? predicted + back_at : fall_at + back_at;
+    state_plan[fall_at + drop_at] = 0;
+    state_plan[back_edge] = 4;
+    state_plan[back_edge + 20] = 5;
+    flow_end = back_edge;
+    tx_pulse(fall_at, HOLD_LENGTH);
+    wait_end();
+    after_edge(back_edge + 300);
+    case_label = $sformatf("clk_tx at +%0.1f ns, end edge %0d, drop at edge %0d, return at edge %0d",
+                           offset, end_edge - fall_at, drop_at, back_edge - fall_at);
+    sent = fcts_from_edge(back_edge);
+    expected = requests_from_edge(end_edge + 1 > back_edge ? end_edge + 1 : back_edge);
+    if (back_edge > end_edge) begin
+      judge(name, sent == 7 && expected == 7,
+            $sformatf("%0d FCTs after the return for %0d requests", sent, expected));
+    end else begin
+      judge(name, sent == expected,
+            $sformatf("%0d FCTs after the return, %0d requests since the return and after the end edge",
+                      sent, expected));
+    end
+    end_case();
+  endtask
+
+  // rst_sys_n pulses for 200 ns, 300 ns into the reset, while the front-end holds Run.
+  task automatic system_reset_case(real offset);
+    int fall_at;
+    int expected;
+    int sent;
+    start_case(offset, 1);
+    auto_grant = 1'b1;
+    flow_end = 1 << 30;
+    after_edge(edge_count + 100);
+    fall_at = edge_count + 2;
+    flow_end = predicted_end(fall_at, HOLD_LENGTH) + 40;
+    fork
+      tx_pulse(fall_at, HOLD_LENGTH);
+      begin
+        after_edge(fall_at + 30);
+        rst_sys_n = 1'b0;
+        #200;
+        rst_sys_n = 1'b1;
+      end
+    join
+    wait_end();
+    after_edge(end_edge + 300);
+    case_label = $sformatf("clk_tx at +%0.1f ns, end edge %0d, rst_sys_n low from edge 30 to 50",
+                           offset, end_edge - fall_at);
+    sent = fcts_after(fall_time);
+    expected = requests_from_edge(end_edge + 1);
+    judge("E1 rst_sys_n pulse in the reset", sent == expected,
+          $sformatf("%0d FCTs after the fall, %0d requests after the end edge", sent, expected));
+    end_case();
+  endtask
+
+  // SECOND RESET
+  // Three requests follow the end edge of a 1000 ns reset, and a 50 ns reset falls 2 ns after
+  // the end edge + gap.
+  task automatic second_reset_case(real offset, int gap);
+    int      fall_at;
+    int      first_end;
+    int      predicted;
+    int      made;
+    int      sent;
+    int      after_second;
+    realtime second_fall;
+    start_case(offset, 1);
+    fall_at = edge_count + 2;
+    predicted = predicted_end(fall_at, 1000.0);
+    for (int i = 1; i <= 3; i++) begin
+      request_plan[predicted + i] = 1'b1;
+    end
+    tx_pulse(fall_at, 1000.0);
+    wait_end();
+    first_end = end_edge;
+    tx_pulse(first_end + gap, SECOND_LENGTH);
+    second_fall = fall_time;
+    wait_end();
+    after_edge(end_edge + 100);
+    case_label = $sformatf("clk_tx at +%0.1f ns, first end edge %0d, second fall after end edge + %0d",
+                           offset, first_end - fall_at, gap);
+    made = requests_from_edge(first_end + 1);
+    sent = fct_times.size();
+    after_second = fcts_after(second_fall);
+    if (gap <= 4) begin
+      judge("E4 second fall up to edge 4 continues the hold", made == 3 && sent == 3,
+            $sformatf("%0d FCTs sent (%0d after the second fall) for %0d requests after the end edge",
+                      sent, after_second, made));
+    end else begin
+      judge("E4 second fall from edge 5 clears", made == 3 && after_second == 0,
+            $sformatf("%0d FCTs sent after the second fall, %0d before it, for %0d requests after the end edge",
+                      after_second, sent - after_second, made));
+    end
+    end_case();
+  endtask
+
+  // SEQUENCE
+  real phases [$] = '{1.0, 4.5, 8.0};
+  real lengths [4] = '{1.0, 15.0, 100.0, 1280.0};
+
+  initial begin
+    real phase;
+    int  end_number;
+    int  ends [4];
+    int  drops [$];
+
+    if ($value$plusargs("tx_phase=%f", phase)) begin
+      phases = '{phase};
+    end
+    verbose = $test$plusargs("verbose");
+    add_check("row owed at the fall");
+    add_check("row made at edge 1");
+    add_check("row made at edge 2 or 3");
+    add_check("row made from edge 4 up to the end edge");
+    add_check("row made after the end edge");
+    add_check("W2 link drop in the reset, 7 FCTs after the return");
+    add_check("E1 return before the end edge");
+    add_check("E1 rst_sys_n pulse in the reset");
+    add_check("E4 second fall up to edge 4 continues the hold");
+    add_check("E4 second fall from edge 5 clears");
+    add_check("no FCT sent twice");
+    add_check("FCT received at edge 1 added to the credit");
+    add_check("FCTs received from edge 2 to the end edge dropped");
+    add_check("FCT received after the end edge added to the credit");
+    add_check("link_disable high from edge 3 to the end edge + 1");
+    add_check("D/S decoding");
+
+    foreach (phases[p]) begin
+      foreach (lengths[l]) begin
+        owed_case(phases[p], lengths[l]);
+        for (int k = 1; k < HISTORY - 70; k++) begin
+          edge_case(phases[p], lengths[l], k, end_number);
+          if (k >= end_number + 2) begin
+            break;
+          end
+        end
+        ends[l] = end_number;
+      end
+      $display("END EDGES clk_tx at +%0.1f ns: %0d, %0d, %0d and %0d for resets of %0.0f, %0.0f, %0.0f and %0.0f ns",
+               phases[p], ends[0], ends[1], ends[2], ends[3],
+               lengths[0], lengths[1], lengths[2], lengths[3]);
+
+      drops = '{3, 64, 128};
+      for (int d = ends[3] - 4; d <= ends[3] + 8; d++) begin
+        if (d != 128) begin
+          drops.push_back(d);
+        end
+      end
+      foreach (drops[i]) begin
+        drop_case(phases[p], "W2 link drop in the reset, 7 FCTs after the return", drops[i], 70, 1'b1);
+      end
+      drop_case(phases[p], "E1 return before the end edge", 64, 100, 1'b0);
+      drop_case(phases[p], "E1 return before the end edge", 64, -3, 1'b1);
+      drop_case(phases[p], "E1 return before the end edge", 64, -1, 1'b1);
+      system_reset_case(phases[p]);
+      for (int gap = 3; gap <= 10; gap++) begin
+        second_reset_case(phases[p], gap);
+      end
+    end
+
+    foreach (check_names[i]) begin
+      $display("CHECK %s: %0d cases, %0d mismatches", check_names[i], check_cases[check_names[i]],
+               check_failures[check_names[i]]);
+      if (check_cases[check_names[i]] == 0) begin
+        mismatches++;
+        $display("MISMATCH %s: no case ran", check_names[i]);
+      end
+    end
+    if (mismatches == 0) begin
+      $display("CREDIT PASS: %0d cases at %0d clk_tx phases, every check met", case_count, phases.size());
+    end else begin
+      $display("CREDIT FAIL: %0d mismatches in %0d cases", mismatches, case_count);
+      $error("credit test failed");
+    end
+    $finish;
+  end
+
+  // A stuck case ends the run.
+  initial begin
+    #(RUN_LIMIT);
+    $display("MISMATCH the run did not finish within %0.0f ms", RUN_LIMIT / 1.0e6);
+    $display("CREDIT FAIL: time-out after %0d cases", case_count);
+    $error("credit test failed");
+    $finish;
+  end
+
+endmodule
