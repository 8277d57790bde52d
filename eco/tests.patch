diff -ruN a/tests/cases/reset_run_16.json b/tests/cases/reset_run_16.json
--- a/tests/cases/reset_run_16.json
+++ b/tests/cases/reset_run_16.json
@@ -0,0 +1,93 @@
+{
+  "rule": "Control for W2: the front-end of port 3 drops the link 16 cycles after link3_disable rises, too soon for a request to be made, so both releases leave the far end with the granted credit.",
+  "links": [1, 2, 3, 4, 5, 6, 7, 8],
+  "events": [
+    ["fct", 1, 7],
+    ["fct", 2, 7],
+    ["fct", 3, 7],
+    ["fct", 4, 7],
+    ["fct", 5, 7],
+    ["fct", 6, 7],
+    ["fct", 7, 7],
+    ["fct", 8, 7],
+    ["receive", 1, [2, 16, "EOP"]],
+    ["receive", 2, [3, 32, "EOP"]],
+    ["receive", 3, [4, 48, "EOP"]],
+    ["receive", 4, [5, 64, "EOP"]],
+    ["receive", 5, [6, 80, "EOP"]],
+    ["receive", 6, [7, 96, "EOP"]],
+    ["receive", 7, [8, 112, "EOP"]],
+    ["receive", 8, [1, 128, "EOP"]],
+    ["run"],
+    ["receive", 2, [3, 34]],
+    ["receive", 3, [4, 50]],
+    ["run"],
+    ["transmit_reset", true],
+    ["link", 1, "ErrorReset"],
+    ["link", 2, "ErrorReset"],
+    ["link", 4, "ErrorReset"],
+    ["link", 5, "ErrorReset"],
+    ["link", 6, "ErrorReset"],
+    ["link", 7, "ErrorReset"],
+    ["link", 8, "ErrorReset"],
+    ["receive", 3, [52]],
+    ["run"],
+    ["link", 3, "ErrorReset"],
+    ["transmit_reset", false],
+    ["link", 1, "Connecting"],
+    ["link", 2, "Connecting"],
+    ["link", 3, "Connecting"],
+    ["link", 4, "Connecting"],
+    ["link", 5, "Connecting"],
+    ["link", 6, "Connecting"],
+    ["link", 7, "Connecting"],
+    ["link", 8, "Connecting"],
+    ["link", 1, "Run"],
+    ["link", 2, "Run"],
+    ["link", 3, "Run"],
+    ["link", 4, "Run"],
+    ["link", 5, "Run"],
+    ["link", 6, "Run"],
+    ["link", 7, "Run"],
+    ["link", 8, "Run"],
+    ["fct", 1, 7],
+    ["fct", 2, 7],
+    ["fct", 3, 7],
+    ["fct", 4, 7],
+    ["fct", 5, 7],
+    ["fct", 6, 7],
+    ["fct", 7, 7],
+    ["fct", 8, 7],
+    ["receive", 1, [2, 24, "EOP"]],
+    ["receive", 2, [3, 40, "EOP"]],
+    ["receive", 3, [4, 56, "EOP"]],
+    ["receive", 4, [5, 72, "EOP"]],
+    ["receive", 5, [6, 88, "EOP"]],
+    ["receive", 6, [7, 104, "EOP"]],
+    ["receive", 7, [8, 120, "EOP"]],
+    ["receive", 8, [1, 136, "EOP"]],
+    ["run"]
+  ],
+  "expect": {
+    "outputs": {
+      "1": [128, "EOP", 136, "EOP"],
+      "2": [16, "EOP", 24, "EOP"],
+      "3": [32, "EOP", 34, 40, "EOP"],
+      "4": [48, "EOP", 50, 56, "EOP"],
+      "5": [64, "EOP", 72, "EOP"],
+      "6": [80, "EOP", 88, "EOP"],
+      "7": [96, "EOP", 104, "EOP"],
+      "8": [112, "EOP", 120, "EOP"]
+    },
+    "granted": {"3": 53},
+    "fcts_sent": {"3": 7},
+    "far_end_credit": {"1": 53, "2": 53, "3": 53, "4": 53, "5": 53, "6": 53, "7": 53, "8": 53},
+    "far_end_credit_peak": {"1": 56, "2": 56, "3": 56, "4": 56, "5": 56, "6": 56, "7": 56, "8": 56}
+  },
+  "expect_release_1_0": {
+    "fcts_sent": {"3": 7},
+    "far_end_credit": {"3": 53},
+    "far_end_credit_peak": {"3": 56}
+  },
+  "reset_test": {"port": 3, "transmit_reset_cycles": 400, "run_delay_cycles": 16}
+}
diff -ruN a/tests/cases/reset_run_past_end.json b/tests/cases/reset_run_past_end.json
--- a/tests/cases/reset_run_past_end.json
+++ b/tests/cases/reset_run_past_end.json
@@ -0,0 +1,95 @@
+{
+  "rule": "The front-end of port 6 keeps the link in Run through a clk_tx reset and leaves it 1024 cycles after link6_disable rises, after the reset has ended. Until it leaves, the granted credit stays above the far end's by 8 for every request dropped in the reset. After reconnection the two agree again.",
+  "links": [1, 2, 3, 4, 5, 6, 7, 8],
+  "events": [
+    ["fct", 1, 7],
+    ["fct", 2, 7],
+    ["fct", 3, 7],
+    ["fct", 4, 7],
+    ["fct", 5, 7],
+    ["fct", 6, 7],
+    ["fct", 7, 7],
+    ["fct", 8, 7],
+    ["receive", 1, [2, 16, "EOP"]],
+    ["receive", 2, [3, 32, "EOP"]],
+    ["receive", 3, [4, 48, "EOP"]],
+    ["receive", 4, [5, 64, "EOP"]],
+    ["receive", 5, [6, 80, "EOP"]],
+    ["receive", 6, [7, 96, "EOP"]],
+    ["receive", 7, [8, 112, "EOP"]],
+    ["receive", 8, [1, 128, "EOP"]],
+    ["run"],
+    ["receive", 5, [6, 82]],
+    ["receive", 6, [7, 98]],
+    ["run"],
+    ["transmit_reset", true],
+    ["link", 1, "ErrorReset"],
+    ["link", 2, "ErrorReset"],
+    ["link", 3, "ErrorReset"],
+    ["link", 4, "ErrorReset"],
+    ["link", 5, "ErrorReset"],
+    ["link", 7, "ErrorReset"],
+    ["link", 8, "ErrorReset"],
+    ["receive", 6, [100, 101, 102, 103, 104, 105, 106, 107, 108, 109]],
+    ["run"],
+    ["transmit_reset", false],
+    ["link", 1, "Connecting"],
+    ["link", 2, "Connecting"],
+    ["link", 3, "Connecting"],
+    ["link", 4, "Connecting"],
+    ["link", 5, "Connecting"],
+    ["link", 7, "Connecting"],
+    ["link", 8, "Connecting"],
+    ["link", 1, "Run"],
+    ["link", 2, "Run"],
+    ["link", 3, "Run"],
+    ["link", 4, "Run"],
+    ["link", 5, "Run"],
+    ["link", 7, "Run"],
+    ["link", 8, "Run"],
+    ["fct", 1, 7],
+    ["fct", 2, 7],
+    ["fct", 3, 7],
+    ["fct", 4, 7],
+    ["fct", 5, 7],
+    ["fct", 7, 7],
+    ["fct", 8, 7],
+    ["receive", 6, [110, 111, 112, 113, 114, 115, 116, 117, 118, 119, 120, 121]],
+    ["run"],
+    ["link", 6, "ErrorReset"],
+    ["link", 6, "Connecting"],
+    ["link", 6, "Run"],
+    ["fct", 6, 7],
+    ["receive", 1, [2, 24, "EOP"]],
+    ["receive", 2, [3, 40, "EOP"]],
+    ["receive", 3, [4, 56, "EOP"]],
+    ["receive", 4, [5, 72, "EOP"]],
+    ["receive", 5, [6, 88, "EOP"]],
+    ["receive", 6, [7, 104, "EOP"]],
+    ["receive", 7, [8, 120, "EOP"]],
+    ["receive", 8, [1, 136, "EOP"]],
+    ["run"]
+  ],
+  "expect": {
+    "outputs": {
+      "1": [128, "EOP", 136, "EOP"],
+      "2": [16, "EOP", 24, "EOP"],
+      "3": [32, "EOP", 40, "EOP"],
+      "4": [48, "EOP", 56, "EOP"],
+      "5": [64, "EOP", 72, "EOP"],
+      "6": [80, "EOP", 82, 88, "EOP"],
+      "7": [96, "EOP", 98, 104, "EOP"],
+      "8": [112, "EOP", 120, "EOP"]
+    },
+    "granted": {"6": 53},
+    "fcts_sent": {"6": 7},
+    "far_end_credit": {"1": 53, "2": 53, "3": 53, "4": 53, "5": 53, "6": 53, "7": 53, "8": 53},
+    "far_end_credit_peak": {"1": 56, "2": 56, "3": 56, "4": 56, "5": 56, "6": 56, "7": 56, "8": 56}
+  },
+  "expect_release_1_0": {
+    "fcts_sent": {"6": 7},
+    "far_end_credit": {"6": 53},
+    "far_end_credit_peak": {"6": 56}
+  },
+  "reset_test": {"port": 6, "transmit_reset_cycles": 400, "run_delay_cycles": 1024}
+}
diff -ruN a/tests/cases/reset_w2_run_1024.json b/tests/cases/reset_w2_run_1024.json
--- a/tests/cases/reset_w2_run_1024.json
+++ b/tests/cases/reset_w2_run_1024.json
@@ -0,0 +1,93 @@
+{
+  "rule": "W2: as with 128 cycles, but the front-end of port 3 stays in Run for 1024 cycles of a longer clk_tx reset and spends all its credit meanwhile. After reconnection the far end never holds more than 56 credits.",
+  "links": [1, 2, 3, 4, 5, 6, 7, 8],
+  "events": [
+    ["fct", 1, 7],
+    ["fct", 2, 7],
+    ["fct", 3, 7],
+    ["fct", 4, 7],
+    ["fct", 5, 7],
+    ["fct", 6, 7],
+    ["fct", 7, 7],
+    ["fct", 8, 7],
+    ["receive", 1, [2, 16, "EOP"]],
+    ["receive", 2, [3, 32, "EOP"]],
+    ["receive", 3, [4, 48, "EOP"]],
+    ["receive", 4, [5, 64, "EOP"]],
+    ["receive", 5, [6, 80, "EOP"]],
+    ["receive", 6, [7, 96, "EOP"]],
+    ["receive", 7, [8, 112, "EOP"]],
+    ["receive", 8, [1, 128, "EOP"]],
+    ["run"],
+    ["receive", 2, [3, 34]],
+    ["receive", 3, [4, 50]],
+    ["run"],
+    ["transmit_reset", true],
+    ["link", 1, "ErrorReset"],
+    ["link", 2, "ErrorReset"],
+    ["link", 4, "ErrorReset"],
+    ["link", 5, "ErrorReset"],
+    ["link", 6, "ErrorReset"],
+    ["link", 7, "ErrorReset"],
+    ["link", 8, "ErrorReset"],
+    ["receive", 3, [52, 53, 54, 55, 56, 57, 58, 59, 60, 61, 62, 63, 64, 65, 66, 67, 68, 69, 70, 71, 72, 73, 74, 75, 76, 77, 78, 79, 80, 81, 82, 83, 84, 85, 86, 87, 88, 89, 90, 91, 92, 93, 94, 95, 96, 97, 98, 99, 100, 101, 102]],
+    ["run"],
+    ["link", 3, "ErrorReset"],
+    ["transmit_reset", false],
+    ["link", 1, "Connecting"],
+    ["link", 2, "Connecting"],
+    ["link", 3, "Connecting"],
+    ["link", 4, "Connecting"],
+    ["link", 5, "Connecting"],
+    ["link", 6, "Connecting"],
+    ["link", 7, "Connecting"],
+    ["link", 8, "Connecting"],
+    ["link", 1, "Run"],
+    ["link", 2, "Run"],
+    ["link", 3, "Run"],
+    ["link", 4, "Run"],
+    ["link", 5, "Run"],
+    ["link", 6, "Run"],
+    ["link", 7, "Run"],
+    ["link", 8, "Run"],
+    ["fct", 1, 7],
+    ["fct", 2, 7],
+    ["fct", 3, 7],
+    ["fct", 4, 7],
+    ["fct", 5, 7],
+    ["fct", 6, 7],
+    ["fct", 7, 7],
+    ["fct", 8, 7],
+    ["receive", 1, [2, 24, "EOP"]],
+    ["receive", 2, [3, 40, "EOP"]],
+    ["receive", 3, [4, 56, "EOP"]],
+    ["receive", 4, [5, 72, "EOP"]],
+    ["receive", 5, [6, 88, "EOP"]],
+    ["receive", 6, [7, 104, "EOP"]],
+    ["receive", 7, [8, 120, "EOP"]],
+    ["receive", 8, [1, 136, "EOP"]],
+    ["run"]
+  ],
+  "expect": {
+    "outputs": {
+      "1": [128, "EOP", 136, "EOP"],
+      "2": [16, "EOP", 24, "EOP"],
+      "3": [32, "EOP", 34, 40, "EOP"],
+      "4": [48, "EOP", 50, 56, "EOP"],
+      "5": [64, "EOP", 72, "EOP"],
+      "6": [80, "EOP", 88, "EOP"],
+      "7": [96, "EOP", 104, "EOP"],
+      "8": [112, "EOP", 120, "EOP"]
+    },
+    "granted": {"3": 53},
+    "fcts_sent": {"3": 7},
+    "far_end_credit": {"1": 53, "2": 53, "3": 53, "4": 53, "5": 53, "6": 53, "7": 53, "8": 53},
+    "far_end_credit_peak": {"1": 56, "2": 56, "3": 56, "4": 56, "5": 56, "6": 56, "7": 56, "8": 56}
+  },
+  "expect_release_1_0": {
+    "fcts_sent": {"3": 14},
+    "far_end_credit": {"3": 109},
+    "far_end_credit_peak": {"3": 112}
+  },
+  "reset_test": {"port": 3, "transmit_reset_cycles": 1400, "run_delay_cycles": 1024}
+}
diff -ruN a/tests/cases/reset_w2_run_128.json b/tests/cases/reset_w2_run_128.json
--- a/tests/cases/reset_w2_run_128.json
+++ b/tests/cases/reset_w2_run_128.json
@@ -0,0 +1,93 @@
+{
+  "rule": "W2: a clk_tx reset reaches port 3 in mid-traffic, and its front-end keeps the link in Run for 128 cycles after link3_disable rises, sending within its credit, before it drops to ErrorReset. After reconnection the far end never holds more than 56 credits, and the seven other ports, dropped at once, carry whole packets again.",
+  "links": [1, 2, 3, 4, 5, 6, 7, 8],
+  "events": [
+    ["fct", 1, 7],
+    ["fct", 2, 7],
+    ["fct", 3, 7],
+    ["fct", 4, 7],
+    ["fct", 5, 7],
+    ["fct", 6, 7],
+    ["fct", 7, 7],
+    ["fct", 8, 7],
+    ["receive", 1, [2, 16, "EOP"]],
+    ["receive", 2, [3, 32, "EOP"]],
+    ["receive", 3, [4, 48, "EOP"]],
+    ["receive", 4, [5, 64, "EOP"]],
+    ["receive", 5, [6, 80, "EOP"]],
+    ["receive", 6, [7, 96, "EOP"]],
+    ["receive", 7, [8, 112, "EOP"]],
+    ["receive", 8, [1, 128, "EOP"]],
+    ["run"],
+    ["receive", 2, [3, 34]],
+    ["receive", 3, [4, 50]],
+    ["run"],
+    ["transmit_reset", true],
+    ["link", 1, "ErrorReset"],
+    ["link", 2, "ErrorReset"],
+    ["link", 4, "ErrorReset"],
+    ["link", 5, "ErrorReset"],
+    ["link", 6, "ErrorReset"],
+    ["link", 7, "ErrorReset"],
+    ["link", 8, "ErrorReset"],
+    ["receive", 3, [52, 53, 54, 55, 56, 57, 58, 59, 60, 61]],
+    ["run"],
+    ["link", 3, "ErrorReset"],
+    ["transmit_reset", false],
+    ["link", 1, "Connecting"],
+    ["link", 2, "Connecting"],
+    ["link", 3, "Connecting"],
+    ["link", 4, "Connecting"],
+    ["link", 5, "Connecting"],
+    ["link", 6, "Connecting"],
+    ["link", 7, "Connecting"],
+    ["link", 8, "Connecting"],
+    ["link", 1, "Run"],
+    ["link", 2, "Run"],
+    ["link", 3, "Run"],
+    ["link", 4, "Run"],
+    ["link", 5, "Run"],
+    ["link", 6, "Run"],
+    ["link", 7, "Run"],
+    ["link", 8, "Run"],
+    ["fct", 1, 7],
+    ["fct", 2, 7],
+    ["fct", 3, 7],
+    ["fct", 4, 7],
+    ["fct", 5, 7],
+    ["fct", 6, 7],
+    ["fct", 7, 7],
+    ["fct", 8, 7],
+    ["receive", 1, [2, 24, "EOP"]],
+    ["receive", 2, [3, 40, "EOP"]],
+    ["receive", 3, [4, 56, "EOP"]],
+    ["receive", 4, [5, 72, "EOP"]],
+    ["receive", 5, [6, 88, "EOP"]],
+    ["receive", 6, [7, 104, "EOP"]],
+    ["receive", 7, [8, 120, "EOP"]],
+    ["receive", 8, [1, 136, "EOP"]],
+    ["run"]
+  ],
+  "expect": {
+    "outputs": {
+      "1": [128, "EOP", 136, "EOP"],
+      "2": [16, "EOP", 24, "EOP"],
+      "3": [32, "EOP", 34, 40, "EOP"],
+      "4": [48, "EOP", 50, 56, "EOP"],
+      "5": [64, "EOP", 72, "EOP"],
+      "6": [80, "EOP", 88, "EOP"],
+      "7": [96, "EOP", 104, "EOP"],
+      "8": [112, "EOP", 120, "EOP"]
+    },
+    "granted": {"3": 53},
+    "fcts_sent": {"3": 7},
+    "far_end_credit": {"1": 53, "2": 53, "3": 53, "4": 53, "5": 53, "6": 53, "7": 53, "8": 53},
+    "far_end_credit_peak": {"1": 56, "2": 56, "3": 56, "4": 56, "5": 56, "6": 56, "7": 56, "8": 56}
+  },
+  "expect_release_1_0": {
+    "fcts_sent": {"3": 8},
+    "far_end_credit": {"3": 61},
+    "far_end_credit_peak": {"3": 64}
+  },
+  "reset_test": {"port": 3, "transmit_reset_cycles": 400, "run_delay_cycles": 128}
+}
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -5,11 +5,13 @@
 import pytest
 
 from model.rsw_model import (
-    CONNECTING, EEP, EOP, ERROR_RESET, PORTS, READY, RUN, STARTED,
+    CONNECTING, CREDIT_LIMIT, EEP, EOP, ERROR_RESET, PORTS, READY, RUN, STARTED,
     RoutingSwitch, case_outcome, decode_word, encode_word, play_case, route_word,
 )
 
 CASES = sorted((Path(__file__).resolve().parents[1] / "cases").glob("*.json"))
+RESET_CASES = [path for path in CASES if "reset_test" in json.loads(path.read_text())]
+W2_CASES = [path for path in RESET_CASES if path.stem.startswith("reset_w2_")]
 
 
 def running_switch(ports=PORTS, fcts=7):
@@ -434,6 +436,56 @@
     assert port_errors(switch, 4)[3] == 1
 
 
+def test_release_must_be_known():
+    """The model takes release 1.0 or 1.1, and 1.1 by default."""
+    assert RoutingSwitch().release == "1.1"
+    with pytest.raises(ValueError):
+        RoutingSwitch("1.2")
+
+
+# TRANSMIT RESET
+
+def test_fcts_received_in_transmit_reset_are_dropped():
+    """An FCT during a clk_tx reset is dropped and counted, and the transmit credit is cleared."""
+    switch = running_switch(ports=(2,))
+    switch.set_transmit_reset(True)
+    assert switch.outputs[2].credit == 0
+    switch.fct(2, 2)
+    assert switch.outputs[2].credit == 0
+    assert switch.read_register(0x11C) == 2
+    switch.set_transmit_reset(False)
+    switch.fct(2)
+    assert switch.outputs[2].credit == 8
+
+
+@pytest.mark.parametrize("release, sent", [("1.0", 2), ("1.1", 0)])
+def test_requests_in_transmit_reset(release, sent):
+    """Requests made in a clk_tx reset are sent once the port is released in 1.0 and dropped in 1.1."""
+    switch = RoutingSwitch(release)
+    switch.set_link_state(1, RUN)
+    switch.set_transmit_reset(True)
+    switch.send_packet(1, [7] * 16)
+    assert switch.inputs[1].fct_requests == 9
+    switch.set_link_state(1, ERROR_RESET)
+    switch.set_transmit_reset(False)
+    switch.send_packet(1, [EOP])
+    switch.set_link_state(1, CONNECTING)
+    assert switch.inputs[1].granted == 56
+    assert switch.inputs[1].fcts_sent == 7 + sent
+    assert switch.inputs[1].far_credit == 56 + 8 * sent
+
+
+def test_requests_after_the_reset_are_sent():
+    """A request made after the end of the reset, with the link in Run throughout, is sent at once."""
+    switch = RoutingSwitch()
+    switch.set_link_state(1, RUN)
+    switch.set_transmit_reset(True)
+    switch.set_transmit_reset(False)
+    switch.send_packet(1, [7] * 8)
+    assert switch.inputs[1].fcts_sent == 8
+    assert switch.inputs[1].far_credit == switch.inputs[1].granted == 56
+
+
 def test_fct_requests_follow_free_places():
     """Granted credit rises by 8 while free places less granted credit reach 8, up to 56."""
     switch = RoutingSwitch()
@@ -654,3 +706,53 @@
     case = json.loads(path.read_text())
     switch = play_case(case)
     assert case_outcome(switch, case["expect"]) == case["expect"]
+
+
+@pytest.mark.parametrize("path", RESET_CASES, ids=[path.stem for path in RESET_CASES])
+def test_reset_case_credit(path):
+    """After a clk_tx reset every far end holds the granted credit and never more than 56."""
+    switch = play_case(json.loads(path.read_text()))
+    for port in PORTS:
+        assert switch.inputs[port].far_credit_peak <= CREDIT_LIMIT
+        assert switch.inputs[port].far_credit == switch.inputs[port].granted
+
+
+@pytest.mark.parametrize("path", RESET_CASES, ids=[path.stem for path in RESET_CASES])
+def test_reset_case_in_release_1_0(path):
+    """Release 1.0's mode gives the outcome that each reset case records for it."""
+    case = json.loads(path.read_text())
+    switch = play_case(case, release="1.0")
+    assert case_outcome(switch, case["expect_release_1_0"]) == case["expect_release_1_0"]
+
+
+@pytest.mark.parametrize("path", W2_CASES, ids=[path.stem for path in W2_CASES])
+def test_w2_release_1_0_exceeds_credit_limit(path):
+    """W2: a front-end late in leaving Run gets more than 56 credits in release 1.0, never in 1.1."""
+    case = json.loads(path.read_text())
+    port = case["reset_test"]["port"]
+    assert play_case(case).inputs[port].far_credit_peak <= CREDIT_LIMIT
+    assert play_case(case, release="1.0").inputs[port].far_credit_peak > CREDIT_LIMIT
+
+
+def test_w2_cases_are_present():
+    """Both W2 delays have a case file."""
+    assert [path.stem for path in W2_CASES] == ["reset_w2_run_1024", "reset_w2_run_128"]
+
+
+@pytest.mark.parametrize("release", ["1.0", "1.1"])
+def test_run_past_the_reset_keeps_granted_above_held(release):
+    """A link kept in Run through the reset leaves the granted credit above the far end's by 8 for
+    each request dropped in 1.1, and equal in 1.0, until the link falls below Connecting."""
+    case = json.loads(next(path for path in RESET_CASES if path.stem == "reset_run_past_end").read_text())
+    port = case["reset_test"]["port"]
+    events = case["events"]
+
+    def requests_until(event):
+        switch = play_case(dict(case, events=events[:events.index(event)]), release)
+        return switch.inputs[port].fct_requests
+
+    in_reset = requests_until(["transmit_reset", False]) - requests_until(["transmit_reset", True])
+    assert in_reset > 0
+    switch = play_case(dict(case, events=events[:events.index(["link", port, "ErrorReset"])]), release)
+    slice_ = switch.inputs[port]
+    assert slice_.granted - slice_.far_credit == (8 * in_reset if release == "1.1" else 0)
diff -ruN a/tests/reset/run.sh b/tests/reset/run.sh
--- a/tests/reset/run.sh
+++ b/tests/reset/run.sh
@@ -16,4 +16,36 @@
     prepare_netlist_run "$design"
 fi
 tools/sim_netlist.sh tests/reset/files.f "$SIM_BUILD/sim.log"
-finish_run $? "$SIM_BUILD/sim.log" RESET
+status=$?
+failed=0
+(finish_run $status "$SIM_BUILD/sim.log" RESET) || failed=1
+
+# RESET CASES
+# Every case file with a reset_test section runs once more, with the section as plusargs.
+cases=$(python3 - <<'PYTHON'
+import json
+import re
+from pathlib import Path
+
+for path in sorted(Path("tests/cases").glob("*.json")):
+    section = json.loads(path.read_text()).get("reset_test")
+    if section is None:
+        continue
+    words = []
+    for key, value in section.items():
+        if not re.fullmatch(r"[a-z_]+", key) or type(value) is not int:
+            raise SystemExit(f"{path}: reset_test entry {key} must be a whole number")
+        words.append(f"+{key}={value}")
+    print(path.stem, " ".join(words))
+PYTHON
+) || fail "reset cases"
+[ -n "$cases" ] || fail "no case file has a reset_test section"
+
+while read -r name plusargs; do
+    read -ra words <<< "$plusargs"
+    log="$SIM_BUILD/case_$name.log"
+    tools/sim_netlist.sh tests/reset/files.f "$log" "+case=$name" "${words[@]}" < /dev/null
+    status=$?
+    (finish_run $status "$log" RESET) || failed=1
+done <<< "$cases"
+exit $failed
diff -ruN a/tests/reset/tb_reset.sv b/tests/reset/tb_reset.sv
--- a/tests/reset/tb_reset.sv
+++ b/tests/reset/tb_reset.sv
@@ -455,6 +455,25 @@
   int        tc_request = -1;
   int        time_counter;
 
+  // RESET CASES
+  // A case file's reset-test section comes in as plusargs. The front-end of case_port keeps its
+  // link in Run for late_cycles clk_sys cycles after link{p}_disable rises, sending within its
+  // credit, and then drops it to ErrorReset, even when the reset has ended by then.
+  bit        case_mode;
+  string     case_name;
+  int        case_port;
+  int        reset_cycles;
+  int        late_cycles;
+  bit        late_armed;
+  int        late_left = -1;
+  bit        late_done;
+  bit        quiet [1:8];          // the far end starts no new packet
+  bit        disturbed;            // packets started now may be cut or lost
+  int        credit_peak [1:8];    // far-end credit since the link last went down
+  int        credit_given [1:8];   // transmit credit as the far end counts it
+  int        packets_checked;
+  Scoreboard scoreboard = new();
+
   function automatic void set_port_inputs(int p, logic [8:0] character, logic valid, logic fct, int state);
     case (p)
       1: begin rx1_char = character; rx1_valid = valid; rx1_fct = fct; rx1_state = 3'(state); end
@@ -468,17 +487,38 @@
     endcase
   endfunction
 
+  function automatic void close_output(int p);
+    if (case_mode && scoreboard.complete(p, 0, $realtime) != null)
+      packets_checked++;
+  endfunction
+
   function automatic void link_down(int p);
     link_state[p] = ERROR_RESET;
     state_timer[p] = 0;
     decoder[p].disarm();
+    close_output(p);
     credit_granted[p] = 0;
+    credit_peak[p] = 0;
+    credit_given[p] = 0;
     fct_owed[p] = 0;
     nchars_since_fct[p] = 0;
     packet_position[p] = 0;
   endfunction
 
   function automatic void link_step(int p);
+    if (p == case_port && late_armed) begin
+      if (late_left < 0 && link_disable[p - 1] === 1'b1)
+        late_left = late_cycles;
+      if (late_left > 0) begin
+        late_left--;
+        return;
+      end
+      if (late_left == 0) begin
+        late_armed = 0;
+        late_done = 1;
+        link_down(p);
+      end
+    end
     if (link_disable[p - 1] !== 1'b0 && !hold_state[p]) begin
       if (link_state[p] != ERROR_RESET || decoder[p].armed)
         link_down(p);
@@ -524,12 +564,27 @@
     endcase
   endfunction
 
+  function automatic void note_packet(int p);
+    int     characters[$];
+    Packet  packet;
+    characters.push_back(p % 8 + 1);
+    for (int position = 1; position < packet_length[p] - 1; position++)
+      characters.push_back((p * 16 + position + packet_count[p]) & 'hff);
+    characters.push_back(EOP);
+    packet = scoreboard.add(p, characters, 1 << (p % 8), 1);
+    packet.entered = 1;
+    packet.may_discard = disturbed;
+    packet.may_truncate = disturbed;
+  endfunction
+
   // Input p sends to output p+1 (8 to 1), so every output has one source.
   function automatic logic [8:0] next_character(int p);
     logic [8:0] character;
     if (packet_position[p] == 0) begin
       packet_length[p] = 6 + (packet_count[p] % 7);
       character = 9'(p % 8 + 1);
+      if (case_mode)
+        note_packet(p);
     end
     else if (packet_position[p] == packet_length[p] - 1)
       character = 9'(EOP);
@@ -562,7 +617,8 @@
       default: begin
         if (gap[p] > 0)
           gap[p]--;
-        else if (link_state[p] == RUN && credit_granted[p] > 0 && !hold_state[p]) begin
+        else if (link_state[p] == RUN && credit_granted[p] > 0 && !hold_state[p]
+                 && !(quiet[p] && packet_position[p] == 0)) begin
           character = next_character(p);
           valid = 1'b1;
           credit_granted[p]--;
@@ -571,6 +627,7 @@
         if (fct_policy_on && fct_owed[p] > 0 && link_state[p] >= CONNECTING) begin
           fct = 1'b1;
           fct_owed[p]--;
+          credit_given[p] += 8;
         end
       end
     endcase
@@ -623,11 +680,20 @@
           CHAR_FCT: begin
             saw_fct[p] = 1;
             credit_granted[p] += 8;
+            if (credit_granted[p] > credit_peak[p])
+              credit_peak[p] = credit_granted[p];
             if (credit_granted[p] > 56)
               miss($sformatf("port %0d granted %0d credits", p, credit_granted[p]));
           end
           CHAR_DATA, CHAR_EOP, CHAR_EEP: begin
+            if (case_mode) begin
+              if (decoder[p].kind == CHAR_DATA)
+                scoreboard.receive(p, decoder[p].value, $realtime);
+              else if (scoreboard.complete(p, decoder[p].value, $realtime) != null)
+                packets_checked++;
+            end
             nchars_out[p]++;
+            credit_given[p]--;
             last_nchar[p] = $realtime;
             if (++nchars_since_fct[p] == 8) begin
               nchars_since_fct[p] = 0;
@@ -929,6 +995,175 @@
     episodes_done++;
   endtask
 
+  // LINK CONTROLS IN A CASE
+  // link{p}_disable must be low up to clk_sys edge 2 after rst_tx_n falls, and again from edge 4
+  // after the third clk_tx edge after rst_tx_n rises.
+  bit      case_links_up;
+  bit      case_fallen;
+  int      case_fall_edges;
+  realtime case_rise_time = -1.0;
+  int      case_rise_tx_edges;
+  realtime case_end_time = -1.0;
+  int      case_end_edges;
+  int      disable_low_edge;
+
+  always @(posedge clk_tx)
+    if (case_rise_time >= 0.0 && $realtime > case_rise_time && case_end_time < 0.0)
+      if (++case_rise_tx_edges == 3)
+        case_end_time = $realtime;
+
+  always @(posedge clk_sys) begin
+    if (case_fallen)
+      case_fall_edges++;
+    if (case_end_time >= 0.0 && $realtime > case_end_time)
+      case_end_edges++;
+    #1;
+    if (case_mode && case_links_up && (!case_fallen || case_fall_edges <= 2 || case_end_edges >= 4)) begin
+      if (link_disable !== 8'h00)
+        miss($sformatf("link_disable %b at clk_sys edge %0d after rst_tx_n fell, edge %0d after the end",
+                       link_disable, case_fall_edges, case_end_edges));
+    end
+    if (case_end_edges > 0 && disable_low_edge == 0 && link_disable === 8'h00)
+      disable_low_edge = case_end_edges;
+  end
+
+  task automatic wait_cycles_for(string what, int limit, ref bit condition);
+    int cycles = 0;
+    while (!condition) begin
+      @(posedge clk_sys);
+      if (++cycles > limit) begin
+        miss($sformatf("%s: not within %0d cycles", what, limit));
+        return;
+      end
+    end
+  endtask
+
+  function automatic bit far_ends_idle();
+    for (int p = 1; p <= 8; p++)
+      if (packet_position[p] != 0)
+        return 0;
+    for (int p = 1; p <= 8; p++)
+      if ($realtime - last_nchar[p] < 3000.0)
+        return 0;
+    return 1;
+  endfunction
+
+  // CASE EPISODE
+  int   cases_done;
+  int   end_granted;
+  int   end_held;
+
+  task automatic case_episode();
+    string       port_name = $sformatf("port %0d", case_port);
+    logic [31:0] data;
+    int          cycles;
+    bit          ready;
+    int          granted;
+    int          held;
+
+    // MID-TRAFFIC
+    // The port must have a packet open on its input and one on its output.
+    cycles = 0;
+    do begin
+      @(negedge clk_sys);
+      ready = packet_position[case_port] >= 2 && scoreboard.receiving[case_port].size() > 0;
+      if (++cycles > 4000) begin
+        miss($sformatf("%s never had packets open both ways", port_name));
+        break;
+      end
+    end while (!ready);
+    #(0.22 * SYS_PERIOD);
+
+    // FALL
+    $display("%0.3f ns: rst_tx_n falls, %s in mid-traffic, %0d credits held by its far end", $realtime,
+             port_name, credit_granted[case_port]);
+    drop_pin(PIN_TX);
+    case_fallen = 1;
+    scoreboard.mark_outstanding(0, 0, 1, 1);
+    disturbed = 1;
+    for (int p = 1; p <= 8; p++) begin
+      decoder[p].disarm();
+      close_output(p);
+    end
+    late_left = -1;
+    late_armed = 1;
+    #0.5;
+    check_held("0.5 ns after the fall");
+
+    repeat (reset_cycles) @(posedge clk_sys);
+
+    // RISE
+    @(negedge clk_sys);
+    #(0.13 * SYS_PERIOD);
+    raise_pin(PIN_TX);
+    case_rise_time = $realtime;
+    // A front-end still in Run takes the transmitter's first NULL as a restart.
+    if (!late_done) begin
+      decoder[case_port].arm(START_DIVIDER);
+      decoder[case_port].set_period(1, 40);
+    end
+    repeat (8) @(posedge clk_cfg);
+    #1;
+    active_pin = -1;
+
+    // RUN PAST THE END
+    // The granted credit stays above the far end's by 8 for every request cleared or dropped.
+    if (!late_done) begin
+      repeat (100) @(posedge clk_sys);
+      hold_state[case_port] = 1;
+      repeat (150) @(posedge clk_sys);
+      axi_read(port_status(case_port), data);
+      granted = data[21:16];
+      held = credit_granted[case_port];
+      if (late_done)
+        miss($sformatf("%s left Run before its credit was read", port_name));
+      else begin
+        $display("%0.3f ns: %s still in Run after the reset, %0d credits granted, %0d held by the far end",
+                 $realtime, port_name, granted, held);
+        if (held > granted || (granted - held) % 8 != 0)
+          miss($sformatf("%s in Run after the reset: %0d credits granted, %0d held by the far end",
+                         port_name, granted, held));
+      end
+      hold_state[case_port] = 0;
+    end
+
+    // RECONNECTION
+    wait_cycles_for($sformatf("%s leaving Run", port_name), late_cycles + reset_cycles + 2000, late_done);
+    wait_links_up("after the transmit reset");
+    disturbed = 0;
+    $display("%0.3f ns: links in Run again, link_disable low after clk_sys edge %0d from the end of the reset",
+             $realtime, disable_low_edge);
+    wait_traffic("after the transmit reset", 48);
+
+    // SETTLED CREDIT
+    quiet = '{default: 1};
+    cycles = 0;
+    while (!far_ends_idle()) begin
+      @(posedge clk_sys);
+      if (++cycles > 10000) begin
+        miss("far ends and outputs not idle within 10000 cycles");
+        break;
+      end
+    end
+    for (int p = 1; p <= 8; p++) begin
+      axi_read(port_status(p), data);
+      if (data[21:16] !== 6'(credit_granted[p]))
+        miss($sformatf("port %0d: PORT_STATUS grants %0d credits, the far end holds %0d", p,
+                       data[21:16], credit_granted[p]));
+      if (data[13:8] !== 6'(credit_given[p]))
+        miss($sformatf("port %0d: PORT_STATUS transmit credit %0d, the far end gave %0d", p,
+                       data[13:8], credit_given[p]));
+      if (p == case_port) begin
+        end_granted = data[21:16];
+        end_held = credit_granted[p];
+      end
+    end
+    scoreboard.final_check();
+    if (error_count > 0)
+      miss($sformatf("%0d data-strobe or packet errors (lines with ERROR)", error_count));
+    cases_done++;
+  endtask
+
   // A stuck handshake or link ends the run.
   initial begin
     #300us;
@@ -941,6 +1176,16 @@
   // SEQUENCE
   initial begin
     int total;
+    if ($value$plusargs("case=%s", case_name)) begin
+      case_mode = 1;
+      if (!$value$plusargs("port=%d", case_port) || !$value$plusargs("transmit_reset_cycles=%d", reset_cycles)
+          || !$value$plusargs("run_delay_cycles=%d", late_cycles)
+          || case_port < 1 || case_port > 8 || reset_cycles < 1 || late_cycles < 0) begin
+        $display("RESET FAIL: case %s needs port 1 to 8, transmit_reset_cycles and run_delay_cycles", case_name);
+        $error("reset test failed");
+        $finish;
+      end
+    end
     drive_idle_inputs();
     test_mode = 1'b0;
     scan_en = 1'b0;
@@ -969,6 +1214,21 @@
     end
 
     wait_links_up("after power-up");
+    if (case_mode) begin
+      case_links_up = 1;
+      wait_traffic("after power-up", 24);
+      case_episode();
+      if (mismatches == 0 && error_count == 0 && cases_done == 1)
+        $display("RESET PASS: case %s, port %0d left Run %0d cycles after link%0d_disable rose, at most %0d credits after reconnection, %0d granted and %0d held at the end, %0d packets checked",
+                 case_name, case_port, late_cycles, case_port, credit_peak[case_port], end_granted, end_held,
+                 packets_checked);
+      else begin
+        $display("RESET FAIL: case %s, port %0d at most %0d credits after reconnection, %0d mismatches, %0d data-strobe errors",
+                 case_name, case_port, credit_peak[case_port], mismatches, error_count);
+        $error("reset test failed");
+      end
+      $finish;
+    end
     background_on = 1;
     wait_traffic("after power-up", 24);
 
