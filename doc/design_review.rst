Berbera-RSW design review
=========================

The architecture plan was reviewed against the requirements by working concrete cases through it.
Findings R1 to R10 came from the first review, and C1 to C3 from a second review of the routing and
time-code rules. Every one of them has been fixed in the plan, the specification and the RTL.
Findings D1 to D5 came from a reading of the routed design and its tests, and W1 and W2 from the
top-level reset test. W2 is closed in release 1.1 by functional ECO 1. Findings E1 to E4 come
from a review of the release 1.1 specification change and RTL patch for the receive credit across
a transmit reset. Findings G1 to G5 come from a review of the plan's 125 MHz speed grade for
budgets, modes, limits and the drop-in claim, and P1 to P4 from a review of the power recovery
plan of release 1.3 for function under traffic, modes, resets and budgets. The compact
derivative's review gave its own rows C1 to C3, in a table of their own near the end, and the
review of its first metal-only ECO (release 1.5) gave M1 to M3 after them, and the review of the
deep-buffer derivative plan (release 1.6) gave B1 to B4 at the end. Tests named under tests/ with a patch of eco/ run
on the patched copy that ``make eco-tree`` makes. The table
keeps the failing case, its severity, the fix, the test or run that covers it and its status on
the RTL as it stands. Testbench runs are named by their ``+test=`` argument, and model tests by
their name in tests/model.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 18 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - An end marker reaches the input register one cycle ahead of a header, with write slots on
       even edges. The header is decoded at edge 7 and only then looked up, so its first FIFO
       write falls at edge 13, past the 12 allowed, before any pin-channel register or table
       collision is added.
     - high
     - Every header is looked up on arrival and its result waits in a route register per slice.
       At the head only pick, grant and select remain, which gives 9 cycles at an idle slice and
       10 behind an end marker. Pin-channel registers are the table's own stages, and a table
       collision counts as contention.
     - core-level latency test at ``tx_write``, both write-slot phases on an odd and an even port
       (ports 2 and 3)
     - passes (tests/core latency test, 9 cycles idle, 10 behind an end marker, limit 12)
   * - R2
     - Input 3's packet waits for slot 10 in the single pick stage, and input 1's header for an
       idle, permitted port waits behind it for up to an epoch. Retrying through the table instead
       starves AXI and bypasses the arbiters' order.
     - high
     - One request register per input, and eight picks evaluated every cycle against Run,
       permission and free. The table serves new headers only.
     - ``+test=r2_blocking``, model test ``test_waiting_pick_does_not_block_other_inputs``
     - passes (testbench run r2_blocking)
   * - R3
     - An idle link in Run has 56 credits granted and the far end resets. In Connecting the slice
       still counts 56 outstanding, sends no FCT, and the link times out again and again.
       Characters bought with old credit leave the FIFO after reconnection.
     - high
     - Below Connecting the FIFO and FCT count are held as in reset, transmit and granted credit
       are cleared, the output connection ends, and the input closes a partial packet with an
       EEP in its buffer.
     - ``+test=r3_link_drop``, input and output side in mid-packet, then reconnection
     - passes (testbench run r3_link_drop)
   * - R4
     - ``rst_sys_n`` pulses for 200 ns while port 3 is in Run. The link stays up, characters and
       FCTs are lost, the slice then over-grants credit and our credit restarts at 0 while the far
       end holds 56. ``rst_tx_n`` alone zeroes the sent side of the Gray FCT count, and 37 FCTs
       go out.
     - high
     - ``link{p}_disable`` resets to 1 and stays high while either domain of port p is in reset.
       The FCT-count and time-code crossings reset as a whole.
     - ``+test=r4_resets``, each reset alone in mid-traffic, then an access in the first cycle
       after it ends
     - passes (testbench run r4_resets)
   * - R5
     - The cfg clock mux switches on ``scan_en``, which falls asynchronously to the free-running
       ``clk_cfg``. A high ``clk_cfg`` gives a runt edge, and the cfg flops then capture every
       20 ns, a phase-dependent number of times.
     - high
     - The mux selects ``scan_clk`` on ``test_mode`` alone, and the tester holds ``scan_clk`` low
       in capture. Paths between the cfg and sys domains are not captured, with a written reason,
       and the ``clk_cfg`` limits apply in func only.
     - netlist simulation of the clock controllers (two pulses per window, no cfg clock edge in
       capture), sign-off in capture
     - simulation passes (tests/occ), sign-off passes in capture at both corners (run 9)
   * - R6
     - Output 3's far end stops returning FCTs, the credit reaches 0 and input 1's timer expires.
       Writing the EEP anyway is a credit error, and freeing the output first lets the next
       header run ahead of the EEP. An expiry seen late could put an EEP after an end marker that
       has passed, and an EEP right after a header-only path packet is an empty packet.
     - high
     - Expiry is decided in the output column. The input discards at once, and the output stays
       allocated with an EEP owed, written with the next credit ahead of anything else and only
       then freed. No EEP is owed when nothing was sent. A stripped header followed by an end
       marker is discarded.
     - ``+test=r6_timer`` (FCTs withheld until expiry, and a header-only packet), model tests
       ``test_timer_eep_waits_for_credit`` and
       ``test_stripped_header_before_end_marker_is_discarded``
     - passes (testbench run r6_timer)
   * - R7
     - Input 2 is granted output 3 10 us before time-code 10, and slot 10 belongs to input 1.
       Permission is tested only at the pick, so input 2 keeps output 3 for most of slot 10. A
       pick in the three cycles before the new word loads also uses the old word.
     - high
     - A new slot word ends every connection it no longer permits, as a timer expiry does, and
       picks are held from the time-code until the word is loaded.
     - ``+test=r7_slot_end``, model test ``test_new_slot_ends_connection_with_eep``
     - passes (testbench run r7_slot_end)
   * - R8
     - Software moves output 3 in slot 12 from input 2 to input 6 with two 32-bit writes. A
       time-code 12 between them loads both permissions, or neither.
     - medium
     - The low half goes to a staging register and the high half commits all 64 bits in one SRAM
       write. The interface specification states the order.
     - ``+test=r8_torn_slot``, model test ``test_slot_word_commits_whole``
     - passes (testbench run r8_torn_slot)
   * - R9
     - The plan's estimate of 4,500 scan flops at 63.5 um2 takes 286,000 um2, which leaves 6 um2
       for each of its 26,500 other cells, less than a two-input NAND. The 52% outline of
       1840 x 1230 um is too small.
     - medium
     - The outline was derived from a cell area of about 550,000 um2 (1910 x 1275 um), and the
       floorplan stage now sizes the core from the synthesized netlist. The south band is sized
       from its columns' contents at the chosen FIFO depth.
     - first synthesis (depth sweep), floorplan run
     - done (first synthesis, depth sweep, and floorplan run at 52%)
   * - R10
     - With a FIFO depth of 24, the Gray pointer wraps from code 47 to 0 and changes three bits,
       so a synchronizer can read a pointer 16 or 48 away.
     - medium
     - Depths are 8, 16 or 32, and the RTL rejects any other at elaboration.
     - elaboration check at depths 8, 16, 32 and 24
     - passes (tests/elab, depth 24 rejected)
   * - C1
     - Output 3 has no credit, and input 1 receives short packets P1 to P4 with different
       logical addresses. P1 holds output 3, P2's result fills the route register, and P3 and P4
       arrive and sit in the SRAM. With a single pending register P4 overwrites P3, so P3 leaves
       on P4's route and the packets after it shift.
     - high
     - Results are tagged with the header's buffer address. A header that was not looked up on
       arrival, or whose tag differs, is looked up again from the decoded character at the head,
       and the pick waits for the result.
     - model tests ``test_c1_every_packet_follows_its_own_header`` and
       ``test_c1_result_of_a_later_header_waits_for_it``, case ``c1_route_register``,
       ``+test=c1_headers``
     - passes (testbench run c1_headers)
   * - C2
     - A double-bit error in an end marker hides the end of the packet from the read side, while
       the input side has already looked up the next header. With results matched to headers
       only by their order, every later packet on that input leaves on another packet's route.
     - high
     - An uncorrectable word is replaced by an EEP, and the slice discards through the next end
       marker. Results are tagged as in C1, so a result whose header was discarded is cleared, and
       a result whose header has already left the head is never stored.
     - model tests ``test_c2_uncorrectable_end_marker_shifts_no_route``,
       ``test_c2_uncorrectable_word_in_mid_packet`` and
       ``test_c2_uncorrectable_header_discards_packet``, case ``c2_uncorrectable_end_marker``,
       core-level SEC-DED test
     - passes (tests/core, rsw_switch_ecc_tb.sv)
   * - C3
     - A time-code is pending in transmitter 4 when link 4 drops, and it is sent after the link
       restarts. The far end sets its counter from the stale time-code, loads the wrong slot, and
       then rejects the next real time-code as invalid.
     - medium
     - While a port's link is not in Run its pending time-code is discarded and its time-code
       crossing is held as in reset. Time-codes are passed to a transmitter only while its link
       is in Run.
     - model test ``test_time_codes_go_only_to_ports_in_run``, ``+test=c3_stale_timecode``
     - passes (testbench run c3_stale_timecode)

   * - D1
     - The testbench checked AXI ready low only from the second ``clk_cfg`` edge after a reset pin
       fell, because the simulator's mutant build models the fall of that reset at the next clock
       edge. A ready signal that stays high for one edge in reset would pass.
     - medium
     - A top-level reset test pulls each reset pin low alone in mid-traffic and checks every port
       behind it 0.5 ns after the fall and at every ``clk_cfg``, ``clk_sys`` and ``clk_tx`` edge
       until the logic leaves reset, on the RTL and on the final netlist. The testbench keeps the
       weaker check in its AXI monitor, says why, and checks ready 1 ns after a ``rst_sys_n`` fall
       driven from a module process.
     - tests/reset (``make tests``, and ``make signoff`` on the final netlist), ``+test=r4_resets``
     - passes (tests/reset on the RTL and the final netlist)
   * - D2
     - Six mutants survived the testbench: two that show only in test mode, one that shows only
       as a cycle of latency, one that shows only after an SRAM upset, one that changes no output
       and the reset of the AXI reset synchronizer.
     - medium
     - The idle latency is pinned to 9 cycles by an FCT timed against each input. A capture
       prologue in test mode runs three capture windows. A new run plants single, double and
       triple upsets in the buffer SRAMs through an own model of the 1024x16 macro, and the three
       coverage exclusions that needed an upset are gone. The mutant of ``rsw_regs.sv`` line 143
       loads ``access_data`` in every idle cycle, which changes no output, because the value is
       used only by register writes and table writes that load it again in the cycle that leaves
       idle. It is named as equivalent.
     - ``+test=routing``, ``+test=r4_resets``, ``+test=upsets``, sign-off mutants and gatesim
     - passes (30 of 30 and 19 of 20 caught, the survivor equivalent)
   * - D3
     - The fill stage placed no decap, after a note that decap cells break Metal1 spacing
       (rule M1.b).
     - medium
     - The note was never reproduced in this flow, whose router leaves Metal1 to the cells' pins
       and Via1 landings. The fill stage now puts decap cells into every gap that takes one
       (2,700 pF), and single fill cells close the rest.
     - the kit's Metal1 rules on a trial layout, sign-off DRC and LVS
     - passes (runs/decap.rst)
   * - D4
     - The picture in the README showed mostly routing, so the floorplan could not be read.
     - low
     - A picture of the die with the standard cells coloured by unit and routing hidden.
     - ``make unit-picture``
     - done (runs/floorplan.png)
   * - D5
     - The integration notes gave no rule for the reset pins in shift and capture.
     - medium
     - The tester holds the three reset pins high through every shift and capture. The test-mode
       constraints bound them as asynchronous inputs with no removal check, which matches.
     - integration notes, section Test protocol
     - done
   * - W1
     - An FCT that comes at the first ``clk_sys`` edge after ``rst_tx_n`` falls is taken into the
       credit and then cleared with it, not dropped and counted. The interface specification said
       that an FCT is dropped and counted while the ``clk_tx`` logic is in reset, and the
       specification says so only once the reset is seen through the synchronizer.
     - low
     - The interface specification now gives the edges: an FCT is dropped and counted from the
       second ``clk_sys`` edge after the fall, and one at the first edge is added to the credit,
       which the reset then clears. The RTL is unchanged.
     - tests/reset, FCTs from the second ``clk_sys`` edge (fails when judged from the first)
     - passes (tests/reset on the RTL and the final netlist)
   * - W2
     - A front-end that keeps a link in Run, with characters flowing, for more than 64 cycles
       after ``link{p}_disable`` rises in a ``clk_tx`` reset can be granted more than 56 credits
       after reconnection (60 seen with a delay of 128 cycles). The FCT count crossing is cleared
       once when it is held, while FCT requests go on counting until the link leaves Run.
     - medium
     - Release 1.1 (functional ECO 1, eco/rtl.patch): an FCT request made while ``clk_sys`` sees
       the transmit reset is not counted, so nothing granted during the reset is sent after
       reconnection. No register is added. The 64-cycle figure was not a bound: tests/credit
       saw release 1.0 send 9 FCTs for 7 requests with the link dropped 61 edges after
       ``link{p}_disable`` rose.
     - tests/reset cases ``reset_w2_run_128`` and ``reset_w2_run_1024`` (port 3 in mid-traffic,
       every other port checked), with ``reset_run_past_end`` and ``reset_run_16``, from
       eco/tests.patch; tests/credit W2 rows, from eco/tests_credit.patch
     - closed in release 1.1: passes on the patched RTL and the ECO's final netlist. Release
       1.0's RTL and final netlist fail both W2 cases (63 and 112 credits)
   * - E1
     - The link comes back to Connecting before the end edge, or ``rst_sys_n`` pulses during a
       ``clk_tx`` reset while the front-end holds ``rx{p}_state`` at 5, so that the slice grants
       anew during the reset. Every request up to the end edge is dropped, no FCT is sent once the
       port is released, and ``PORT_STATUS(p)`` bits 21:16 stay at 56 with no further request.
       The far end then waits in Connecting for an FCT and the link restarts after its timeout.
       In a scratch bench with a 1280 ns reset (end edge 131), a drop at edge 64 and a return at
       edge 100 sent 0 FCTs for 7 requests (release 1.0 sent 9), and a return at edge 131 sent
       7. A 200 ns ``rst_sys_n`` pulse 300 ns into the reset sent 0 of 7 (release 1.0 sent 6). The
       interface specification says that the FCTs sent after the return are exactly those of the
       requests made since it came back, which holds only for a return after the end edge.
     - low
     - The interface specification limits that sentence to a return after the end edge and states
       the case above (commit 800926f). A front-end that obeys ``link{p}_disable`` cannot return
       that early, so the RTL stays as patched.
     - tests/credit, checks "E1 return before the end edge" (returns at edge 100 and at the end
       edge less 3 and less 1) and "E1 rst_sys_n pulse in the reset"
     - closed: the patched RTL behaves as the specification now states; release 1.0 fails both
       checks
   * - E2
     - No test of the project covers the patched behaviour. The reset test keeps held links
       silent, so no run checks the edges of the new table or the credit after reconnection.
     - medium
     - Add to the ECO's tests, on the patched RTL and the ECO netlist, a run that keeps port p in
       Run with characters flowing through a 1280 ns ``clk_tx`` reset, drops ``rx{p}_state`` at
       edges 3, 64, 128 and 129 to 140 around the end edge, returns 70 edges after the end edge,
       and expects exactly 7 FCTs on the D/S pair and bits 21:16 at 56. A second run makes one
       request at each edge from 1 to the end edge + 1 with the link held and expects an FCT only
       for the last. Both must fail on release 1.0's RTL.
     - tests/reset W2 cases on the RTL and the ECO's final netlist, and tests/credit, whose rows
       check every edge of the table at four reset lengths and three ``clk_tx`` phases and the
       link dropped at edges 3, 64, 128 and around the end edge
     - closed: 575 cases of tests/credit pass on the patched RTL, and release 1.0 fails 455 of
       them
   * - E3
     - The end edge is given as the first ``clk_sys`` edge after the first ``clk_tx`` edge that
       follows the end of the reset. Read at the pins, the end of the reset is the rise of
       ``rst_tx_n``, which puts the end edge two ``clk_tx`` edges early. The bench measured it as
       the first ``clk_sys`` edge after the third ``clk_tx`` edge after ``rst_tx_n`` rises (edge 3
       for a 1 ns pulse, 13 for 100 ns), and every other edge of the table as written.
     - low
     - The interface specification gives the end edge in pin terms, the first ``clk_sys`` edge
       after the third ``clk_tx`` edge after ``rst_tx_n`` rises, in the new subsection and in the
       paragraphs on FCTs received and on ``link{p}_disable`` (commit 800926f). No RTL change.
     - tests/credit computes the end edge from the pins and checks ``link{p}_disable`` and the
       FCTs received against it; the tests/reset cases check the ``link{p}_disable`` window
     - closed: passes on the patched RTL
   * - E4
     - A second ``rst_tx_n`` fall within four ``clk_sys`` edges after the end edge of the first,
       before the port is released, is taken into the same hold. Requests made after the first end
       edge are then not cleared at edge 5 of the second reset, as the first row of the table
       says, but sent once the port is released. No FCT is sent twice, so the credit is right.
       A fall from the fifth edge on clears them.
     - low
     - The interface specification adds that a reset falling while the port is still held from
       the previous one continues that hold (commit 800926f). No RTL change.
     - tests/credit, checks "E4 continues" (second fall 3 and 4 edges after the end edge) and "E4
       clears" (5 to 10 edges), and "no FCT sent twice" in every case
     - closed: passes on the patched RTL

   * - G1
     - At 8 ns a buffer read, budgeted at the data sheet's worst figures (7.42 ns x 1.05 access,
       about 0.23 ns setup), misses by 0.32 ns at zero skew. Useful skew of 0.4 ns leaves about
       25 ps for the wire once the derate on the clock branches that differ is counted.
     - high
     - The buffers' clock pins tap the ``clk_sys`` tree early by the miss plus that derate, with
       every sink, SRAM clock pins included, inside the 0.6 ns skew cap, and the first clock tree
       decides between this and the two-cycle read. flow/cts.tcl gives each pin a branch buffer
       high in the tree and aims at a lead of 0.5 ns, bounded by the cap, and the routed ECO
       sizes the branch on extracted wires.
     - the grade's clock-tree runs 16 to 22 (``runs/grade125_trial.rst``), and its sign-off, runs
       31 and 32 (``runs/grade125_closure.rst``): the buffer read paths at sign-off's slow corner
       and the project's clock figures over every sink
     - closed: at sign-off every buffer read meets 8 ns with 0.089 to 0.172 ns, the leads are
       0.46 to 0.52 ns and the ``clk_sys`` skew over every sink is 0.545 ns (run 31, and run 32
       from a clean checkout)
   * - G2
     - In the two-cycle fallback, capture's second pulse comes 8 ns after a read of a buffer that
       scan loaded, and under load a write with ``A_REN`` high follows a read and passes the new
       word to ``A_DOUT``, while "the slice reads at most every two cycles" still holds. The
       bench is locked before the fallback could add its check.
     - medium
     - The fallback's property is "no buffer access with ``A_REN`` high in the cycle after a
       read", as a bench assertion that the grade enables, with the buffers held out of access in
       capture. The decision is made at the first clock tree, before the bench is locked.
     - the assertion in the buffer SRAM's model (tb/rsw_buffer_sram_model.sv) behind the define
       ``GRADE_TWO_CYCLE_READ``, seen to fire on an RTL copy that reads in idle write slots
     - closed: the single-cycle read is kept (run 22) and signed off at 125 MHz (runs 31 and 32),
       so no design description sets the define and the latency test keeps 7 and 10 stages
   * - G3
     - A driver sets ``TIMER_LIMIT`` = 688 for 110 us with 16-cycle units. At 125 MHz the same
       setting gives 88 us, and a 1,000-character packet at 100 Mbit/s ends with an EEP after
       about 880 characters.
     - medium
     - The grade package sets the unit to 20 ``clk_sys`` cycles at 125 MHz, 160 ns in both grades.
     - ``+test=r6_timer`` at both grades: with ``TIMER_LIMIT`` 688 a packet ending one unit inside
       passes and one ending three units beyond ends with EEP; model tests
       ``test_g3_timer_limit_keeps_its_time`` and ``test_timer_unit_is_160_ns`` at both grades
     - closed: passes at 100 and 125 MHz; a unit of 16 at 125 MHz fails it
   * - G4
     - Run rates are 125/d Mbit/s, so 100 Mbit/s cannot be set, while the sustained workload was
       defined at 100 Mbit/s.
     - medium
     - The grade's rates are stated as 125/d, 2.02 to 125 Mbit/s, a departure from "2 to 100
       Mbit/s" that the integration notes state. The workload runs every link at divider 1 in
       each grade.
     - ``+test=workload`` at 125 MHz (every link at divider 1, 124.84 Mbit/s, 100% output load),
       the start-rate check in time on the D/S pins in every run, model test
       ``test_g4_rates_of_each_grade``
     - closed as a stated departure
   * - G5
     - Grade values in shared RTL would make release 1.0's build synthesize other logic, and a
       fresh 100 MHz synthesis cannot be identical to release 1.1's netlist, which the ECO edited.
     - medium
     - One grade package per grade, selected by the design description, leaves the 100 MHz
       synthesis byte-for-byte the released one. Release 1.1's function is shown equivalent by
       the equivalence tool, and one bench in tb/ serves both grades.
     - ``make release-netlists`` (release 1.0's and 1.1's synthesis equal, byte for byte, those
       of commits 8a7fb9a and a786e31), ``make grade-equivalence-100`` (the grade's RTL with the
       100 MHz package equal to release 1.1's routed netlist), the bench on releases 1.0 and 1.1
       and on the grade, ``make signoff`` and ``make eco-signoff`` on a fresh clone
     - closed for the trial: both netlists equal and equivalence proved; with the new bench,
       ``make signoff`` and ``make eco-signoff`` on a fresh clone ended SIGNOFF PASS (runs 23
       and 24), and release 1.0's final DEF is byte for byte run 12's

   * - P1
     - A 32-flop bank on the library's one-strength latch gate puts five times an average leaf's
       load on a weaker driver, so its clock comes late with a slow edge. Holding the 0.6 ns skew
       cap would then need a buffer after each gate or delay on the free leaves, and scan chains
       that pass from a free flop into a late bank lose the difference in shift hold.
     - medium
     - Each gate stands two cells above the flops, where a free feeder stands, and drives leaf
       buffers of its own bank placed beside it. The tree is built to stand-in sinks at the gates
       and feeders. A bank spread wider than 120 um gets a copy of its gate for each part. The
       gated tree is measured before the upper tree is made lighter.
     - the project's clock figures over every sink through the gates, in every mode and corner,
       failing on a flop that no tree reaches; shift hold at the fast corner in sign-off
     - closed: the clock figures of runs 36 and 37 (``clk_sys`` 0.199 ns over every sink at the
       slow corner), shift hold +0.112 ns at the fast corner
   * - P2
     - Gates in shared RTL under the 100 MHz package would make ``make signoff`` synthesize the
       gated design, so release 1.0's netlist would change, release 1.1's ECO script would run on a
       database without the cells it edits, and the power goal would sit in release 1.0's
       configuration.
     - high
     - The release has its own configuration ``berbera_rsw_lp`` with a locked limits file, design
       description, build folder and make target. The gates stand behind ``CLOCK_GATING`` in the
       grade package, off in the 100 MHz and 125 MHz packages.
     - ``make release-netlists`` in CI (releases 1.0, 1.1 and 1.2 synthesized byte for byte as
       released); release 1.0's final DEF rebuilt byte for byte after the flow changes
     - closed: CI compares the three netlists; run 37's clone rebuilt the final DEFs of releases
       1.0, 1.1 and 1.2 byte for byte
   * - P3
     - A lighter tree may raise ``clk_sys`` insertion by up to 0.97 ns within the cap. In a chip
       closed against release 1.1, 0.5 ns later takes 0.5 ns of hold from the receiver inputs and
       makes the link outputs 0.5 ns late against their 4.5 ns budget, and the ``clk_cfg``
       alignment breaks.
     - medium
     - The port registers' mean clock arrival stays within 0.15 ns of release 1.1's at the slow
       corner and 0.1 ns at the fast one, in every mode. The lighter tree's steps are undone
       where they move that mean by more than 0.1 ns, ``clk_cfg`` follows the final ``clk_sys``
       mean, and the Liberty and SDC differences are listed.
     - ``make lp-port-arrivals`` against release 1.1's final layout at sign-off's RC corners;
       ``make lp-views-compare``
     - closed: runs 36 and 37, every mean within 0.100 ns (slow) and 0.039 ns (fast) of release
       1.1's; the lighter tree's step was undone at 0.167 ns
   * - P4
     - The plan's buffer sizes were counted over all 1,184 clock buffers but stated for the 226
       upper ones, its bank table covered 3,634 of 3,970 enable flops, and the 26.0 mW goal was
       not set against a count of the banks that qualify.
     - medium
     - The banks are counted from synthesis's enables and the workload's activity on release
       1.1's final layout, with the projected saving, before the goal is worked to.
     - ``scripts/power_banks.py`` on release 1.1's sign-off (run 14) and on the release's;
       sign-off's power goal
     - closed: the bank table of ``runs/lp_release.rst`` (281 banks, 2,723 flops, 23.29 mW
       projected); 21.94 mW at sign-off in runs 36 and 37

The budget review also recomputed the ``clk_sys`` insertion at about 2.7 ns against the cap of
3.0 ns, because a clock gate and a mux take 0.55 to 0.65 ns. This is a risk rather than a fault,
and the specification's clock-tree section says so.

Compact derivative (release 1.4)
--------------------------------

Rows C1 to C3 below come from the review of the compact derivative plan, and are distinct from
the routing review's C1 to C3 in the table above.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 18 16

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
     - Status
   * - C1
     - A metal-only ECO that moves revision bits to their other tie cells makes ``ID`` read
       another value, but the locked testbench compares ``ID`` with 0x5253_5701 under a full
       mask, so the bench and gate-level simulation fail on the ECO's RTL and netlist.
     - high
     - In release 1.4 ``ID`` stays 0x5253_5701 and the locked bench is unchanged. The ECO that
       first changes the revision is a functional change whose testbench takes the revision from
       its design description, with the testbench lock renewed for that job.
     - The locked bench and gate-level simulation on release 1.4; ``make compact-revision-test``
       (each bit's wires moved to its other cell on a netlist copy, ``ID`` read back); the
       revision cells' places and polarities from ``make compact-spares``
     - closed: runs 48 and 49, the locked bench and gatesim passed
       unchanged; the revision test passed on the synthesized and final netlists and failed on a
       netlist with bit 1 already moved
   * - C2
     - A spare scan flop with its clock and scan enable tied is a flop that no tree reaches and a
       scan flop whose enable is not ``scan_en``, so the clock figures and the layout check fail
       on it, and the floorplan check faults a utilization away from 52% and turned tables.
     - medium
     - Both checks take the spare cells out by their name prefix and check them instead (off
       every tree and chain, inputs tied, outputs open). The floorplan stage and check take the
       derivative's own utilization, orientation and committed figures.
     - ``make compact-spares`` (seen to fail on a spare wired into the design), the clock figures
       and layout check in ``make compact-signoff``, ``make compact-floorplan-check``
     - closed: runs 48 and 49, the clock figures, layout check,
       scan flush and spare check passed with 480 spares; the spare check failed on a copy with
       a spare's output wired into the design; starting utilization 65.10%
   * - C3
     - At the narrower columns the south band grows, so release 1.0's stack of band, two buffer
       rows and north tables needs about 1,241 um against 1,138, and the slot table fits no
       channel beside the strips.
     - medium
     - The floorplan budget is computed and committed before the first run, from the column
       contents by instance, and names what pays for the height: the tables stand turned at the
       east side, which holds the band at 330 um.
     - ``runs/compact_release.rst``, Floorplan budget; runs 38 and 39 at global route
     - closed: the budget (commit c311f05) was committed while runs
       38 and 39 ran, before their results were read; run 38 routed globally with free tracks
       everywhere, run 39 left 9% of the die over capacity

Metal-only ECO 1 on the compact derivative (release 1.5)
--------------------------------------------------------

Rows M1 to M3 come from the review of release 1.5, which counts every character lost in Run in
``PORT_DROPPED`` and reads revision 0x02. Its RTL and tests run on the copy that
``make compact-eco-tree`` makes, and release 1.4's on the copy of ``make compact-tree``.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 18 16

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
     - Status
   * - M1
     - Release 1.4's spare and revision checks and the wire-moving test expect each bit's
       ``u_tie`` to have the polarity of that revision bit and to drive the read logic. With
       revision 0x02 they report bits 0 and 1 as wrong, and with 0x01 on the ECO's layout they
       report a ``u_tie`` without a reader.
     - medium
     - Each pair is judged by its driver. Exactly one cell of the pair drives the read logic, its
       polarity is that bit of the revision in the design description, and the other cell's
       output is open.
     - The spare check with the ECO's list of used spares and revision 0x02, and the revision
       test with revision 0x02, in the ECO's sign-off target; ``make compact-eco-check-faults``
       (release 1.4's layout and a copy with bit 1 moved alone must fail)
     - closed: the spare check with the list and revision 0x02 and the revision test passed on
       the ECO's layout and netlist in runs 51 and 52; ``compact-eco-check-faults`` failed each
       faulty copy (release 1.4's layout, bit 1 moved alone, a used spare left tied, an unused one
       wired in) and passed the good ones
   * - M2
     - Other tests still expect release 1.4's values. The reset test compares ``ID`` with
       0x5253_5701 in its background loop and after each reset, the differential run's reference
       compiles the 100 MHz package, whose revision is 0x01, and the model reads 0 in
       ``PORT_DROPPED`` after a character beyond 1024 words and 0x5253_5701 in ``ID``.
     - medium
     - The reset test takes the expected ``ID`` from the bench defines of its design description,
       the differential reference takes the revision of the gated package, and the model takes
       release 1.5 with its count and ``ID``. Releases 1.0 to 1.4 keep their own values.
     - The reset test on the ECO's final netlist (``make compact-eco-reset-test``) and RTL
       (``make compact-eco-tests``); ``make compact-eco-differential``; model tests
       test_character_beyond_1024_words_by_release, test_identification_by_release and
       test_case_file_in_release_1_5
     - closed: the reset test passed on the ECO's final netlist in runs 51 and 52 and on the RTL
       in ``make compact-eco-tests``; the differential run passed for seeds 1 to 3 and in CI; the
       model cases pass
   * - M3
     - The case of a loss in the same cycle as an FCT drop can pass on release 1.4. An FCT is
       dropped below Connecting or while the transmit reset is seen, and below Connecting the
       character is counted as outside Run in both releases, so the case reads 2 on both.
     - low
     - The case holds ``rx{p}_state`` at Run while ``rst_tx_n`` is low, during a run beyond the
       queue, where release 1.4 reads 1 and release 1.5 reads 2. Every case of the count test must
       fail on release 1.4's RTL by itself.
     - The drop count test (tests/drop_count: cases burst, full_buffer, clear and fct_drop),
       ``make compact-eco-count-test`` on the RTL and with ``COUNT_NETLIST`` on a netlist;
       ``make compact-eco-release-count-test``; the sign-off's fault with release 1.4's drop term
     - closed: the test passed on the RTL and on the final netlist in runs 51 and 52, each case
       failed alone on its count on release 1.4's RTL (in CI), and sign-off's fault with release
       1.4's drop term passed in runs 51 and 52

Deep-buffer derivative (release 1.6)
------------------------------------

Rows B1 to B4 come from the review of the deep-buffer derivative plan, which gives each port a
receive buffer of 4096 words read in two cycles and reads ``ID`` 0x5253_5710. Its RTL and tests
run on the copy that ``make deep-tree`` makes, with release 1.5's patches and rtl/deep.patch.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 18 16

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
     - Status
   * - B1
     - A buffer read does not fit one 10 ns cycle. The 4096x16 gives its data about 8.95 ns
       after its clock at the slow corner, and with 5% derate, 0.3 ns of uncertainty, a buffer
       of 0.11 ns at the pin and the read register's 0.31 ns setup the path is 0.12 ns short
       before any skew. Release 1.4's buffer reads had +1.097 ns at placement, and the longer
       access takes about 1.9 ns of it, which leaves about -0.8 ns. A clock lead that recovers
       this breaks the 0.6 ns skew cap, of which release 1.4's registers already use 0.349 ns.
     - high
     - The slice reads in two cycles. The read register takes ``A_DOUT`` at the second edge
       after the read, and the write slot between keeps ``A_REN`` low, so the macro holds its
       output. Func has a multicycle path of two on the buffer outputs, ``test_mode`` holds the
       buffers out of access in shift and capture, and no early buffer clock is used. The
       specification counts the latency again (10 cycles at an idle slice, 11 behind an end
       marker, against 12).
     - The testbench buffer model's assertion under ``GRADE_TWO_CYCLE_READ`` in every function
       check of release 1.6, which must be seen to fire on an RTL copy that reads in the write
       slot. The assertion in ``rsw_slice`` that the read register is enabled only at the
       second edge after a read. The core latency test at 10 and 11 cycles. The buffer read
       paths at sign-off (``make deep-signoff``).
     - closed: both assertions fire on faulty copies (``make deep-assertion-faults``) and the
       model's runs in every function check of release 1.6; the core test sees 10 and 11; the buffer
       reads keep +8.5 ns or more over two cycles in func and are untimed in capture at sign-off
       (run 65, ``make deep-exceptions``)
   * - B2
     - The scan chains overflow. Release 1.4's thirteen ``clk_sys`` chains hold 393 flops each,
       5,109 against a limit of 13 x 400 = 5,200. The slices' wider pointers, addresses and
       counts add 96 flops and the route unit's tags 22, which makes 5,227, so stitching leaves
       flops off the chains or needs a seventeenth scan port.
     - medium
     - The derivative's chains may hold up to 420 flops, in its layout settings and in its
       layout check. The two-cycle read adds one flop per slice, about 5,235 flops or 403 a
       chain.
     - Scan stitching at 420 flops and the layout check on the derivative's layout, and the
       scan flush on its final netlist.
     - closed: 16 chains, the 13 of ``clk_sys`` with 399 to 403 flops, passed stitching, the layout
       check and the scan flush on the final netlist (run 65)
   * - B3
     - The differential run against release 1.5 cannot match exactly. With 1,000 words held and
       24 credits granted, release 1.5 withholds FCTs, since the sum is above its bound of 1016,
       while the derivative still sends them. At the 1,025th character a port's write pointer reads 0 in
       release 1.5 and 1,024 in the derivative, and every character leaves one cycle later.
     - medium
     - The workload keeps every buffer at most 960 words full, so both send the same FCTs. The
       run compares the characters that each output sends, in order, and the registers as
       software reads them, with pointers and addresses on their low ten bits. It does not
       compare cycle by cycle, and it keeps time-codes and timer limits away from packets in
       flight.
     - The differential run on the derivative (``make deep-differential``).
     - closed: seeds 1 to 3 of 200,000 cycles agree (``make deep-differential``, in CI)
   * - B4
     - A packet of 4 KiB does not fit. A header, 4,096 data characters and an end marker make
       4,098 characters, while the buffer has 4,096 places and the credit rule guarantees only
       4,089, so 2 to 9 characters stay on the link and hold up the source. A test of 4,000
       characters never reaches the limit.
     - medium
     - The payload's packets carry up to 4,000 data characters. The specification and the
       interface specification state that whole packets of up to 4,089 characters, header and
       end marker included, are taken, and the tests send 4,089 and 4,098 characters.
     - The 4,089- and 4,098-character cases on the derivative's RTL (``make deep-tests``) and
       on its final netlist (``make deep-netlist-tests``). Model tests
       test_release_1_6_takes_whole_packets_of_4089_characters and
       test_full_buffer_by_release.
     - closed: both cases pass on the RTL (``make deep-tests``, in CI) and the final netlist (run
       65's ``deep_netlist_cases``)

Reset fix 1 (releases 1.1.1 to 1.6.1)
-------------------------------------

Rows F1 and F2 are two faults of a ``clk_sys`` reset alone, found in every release from 1.0 to
1.6. The fix is rtl/sys_reset.patch on each release's copy (specification, section Reset fix 1).

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 18 16

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
     - Status
   * - F1
     - A reset during a table write can write another word. The registers at the pins of the
       routing table (``table_enable``, ``table_write``, ``table_address``, ``access_data``) and
       of the slot table (``slot_pin_enable``, ``slot_pin_write``, ``slot_pin_address``,
       ``access_data``, the staging register) are cleared asynchronously, so their pins move
       when ``rst_sys_n`` falls, inside the macro's setup and hold window of up to 0.97 and
       1.38 ns, and a write then lands on an address that mixes the named one with zero.
     - high
     - The enables and write data clear synchronously, at the first edge in reset, and the
       address registers have no reset and take the cleared lookup's address, so no pin of
       either table changes between ``clk_sys`` edges.
     - The reset sweep (tests/reset_tables) with its pin monitor on both macros, on each fixed
       release's RTL (``make FIX1=1 fix1-reset-tables``) and, as a sign-off fault, on a copy
       without the fix.
     - closed in releases 1.1.1 and 1.3.1 (SIGNOFF PASS, run 78), 1.2.1 (run 75), 1.5.1 (run 73)
       and 1.6.1 (run 77)
   * - F2
     - A read answered across the reset returns 0. The slave takes ``response_data`` when its
       acknowledge synchronizer shows the acknowledge, and the reset clears ``response_data``
       after the acknowledge has entered the synchronizer.
     - high
     - ``response_data`` has no reset (and its gate stays shut in reset in the gated releases),
       so it keeps the data of the access that it answers.
     - The same sweep's reads of ``ID``, a ``ROUTE`` word and ``PORT_CONTROL`` with the reset
       falling at three points of every cycle of the read.
     - closed in releases 1.1.1 and 1.3.1 (SIGNOFF PASS, run 78), 1.2.1 (run 75), 1.5.1 (run 73)
       and 1.6.1 (run 77)
