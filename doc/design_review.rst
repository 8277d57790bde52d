Berbera-RSW design review
=========================

The architecture plan was reviewed against the requirements by working concrete cases through it.
Findings R1 to R10 came from the first review, and C1 to C3 from a second review of the routing
and time-code rules. Every finding has been fixed in the plan and the specification. The table
keeps the failing case, its severity, the fix and the test or run that covers it. Testbench runs
are named by their ``+test=`` argument, and model tests by their name in tests/model.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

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
     - planned
   * - R2
     - Input 3's packet waits for slot 10 in the single pick stage, and input 1's header for an
       idle, permitted port waits behind it for up to an epoch. Retrying through the table instead
       starves AXI and bypasses the arbiters' order.
     - high
     - One request register per input, and eight picks evaluated every cycle against Run,
       permission and free. The table serves new headers only.
     - ``+test=r2_blocking``, model test ``test_waiting_pick_does_not_block_other_inputs``
     - planned
   * - R3
     - An idle link in Run has 56 credits granted and the far end resets. In Connecting the slice
       still counts 56 outstanding, sends no FCT, and the link times out again and again.
       Characters bought with old credit leave the FIFO after reconnection.
     - high
     - Below Connecting the FIFO and FCT count are held as in reset, transmit and granted credit
       are cleared, the output connection ends, and the input closes a partial packet with an
       EEP in its buffer.
     - ``+test=r3_link_drop``, input and output side in mid-packet, then reconnection
     - planned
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
     - planned
   * - R5
     - The cfg clock mux switches on ``scan_en``, which falls asynchronously to the free-running
       ``clk_cfg``. A high ``clk_cfg`` gives a runt edge, and the cfg flops then capture every
       20 ns, a phase-dependent number of times.
     - high
     - The mux selects ``scan_clk`` on ``test_mode`` alone, and the tester holds ``scan_clk`` low
       in capture. Paths between the cfg and sys domains are not captured, with a written reason,
       and the ``clk_cfg`` limits apply in func only.
     - capture-mode netlist simulation (two pulses per controller, no cfg edge in the window),
       sign-off in capture
     - planned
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
     - planned
   * - R7
     - Input 2 is granted output 3 10 us before time-code 10, and slot 10 belongs to input 1.
       Permission is tested only at the pick, so input 2 keeps output 3 for most of slot 10. A
       pick in the three cycles before the new word loads also uses the old word.
     - high
     - A new slot word ends every connection it no longer permits, as a timer expiry does, and
       picks are held from the time-code until the word is loaded.
     - ``+test=r7_slot_end``, model test ``test_new_slot_ends_connection_with_eep``
     - planned
   * - R8
     - Software moves output 3 in slot 12 from input 2 to input 6 with two 32-bit writes. A
       time-code 12 between them loads both permissions, or neither.
     - medium
     - The low half goes to a staging register and the high half commits all 64 bits in one SRAM
       write. The interface specification states the order.
     - ``+test=r8_torn_slot``, model test ``test_slot_word_commits_whole``
     - planned
   * - R9
     - 4,500 scan flops at 63.5 um2 take 286,000 um2, which leaves 6 um2 for each of 26,500
       other cells, less than a two-input NAND. About 550,000 um2 is realistic, so the 52%
       outline is about 1910 x 1275 um, not 1840 x 1230.
     - medium
     - The outline is derived from both figures, and the south band is sized from its columns'
       contents at the chosen FIFO depth.
     - first synthesis area report, floorplan run
     - planned
   * - R10
     - With a FIFO depth of 24, the Gray pointer wraps from code 47 to 0 and changes three bits,
       so a synchronizer can read a pointer 16 or 48 away.
     - medium
     - Depths are 8, 16 or 32, and the RTL rejects any other at elaboration.
     - elaboration check, seen to fail once at depth 24
     - planned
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
     - planned
   * - C2
     - A double-bit error in an end marker hides the end of the packet from the read side, while
       the input side has already looked up the next header. With results matched to headers
       only by their order, every later packet on that input leaves on another packet's route.
     - high
     - An uncorrectable word is replaced by an EEP, and the slice discards through the next end
       marker. Results are tagged as in C1, so a result whose header was discarded is cleared.
     - model tests ``test_c2_uncorrectable_end_marker_shifts_no_route``,
       ``test_c2_uncorrectable_word_in_mid_packet`` and
       ``test_c2_uncorrectable_header_discards_packet``, case ``c2_uncorrectable_end_marker``,
       ``+test=c2_ecc``
     - planned
   * - C3
     - A time-code is pending in transmitter 4 when link 4 drops, and it is sent after the link
       restarts. The far end sets its counter from the stale time-code, loads the wrong slot, and
       then rejects the next real time-code as invalid.
     - medium
     - While a port's link is not in Run its pending time-code is discarded and its time-code
       crossing is held as in reset. Time-codes are passed to a transmitter only while its link
       is in Run.
     - model test ``test_time_codes_go_only_to_ports_in_run``, ``+test=c3_stale_timecode``
     - planned

The budget review also recomputed the ``clk_sys`` insertion at about 2.7 ns against the cap of
3.0 ns, because a clock gate and a mux take 0.55 to 0.65 ns. This is a risk rather than a fault,
and the specification's clock-tree section says so.
