import json
from itertools import combinations
from pathlib import Path

import pytest

from model.rsw_model import (
    CONNECTING, EEP, EOP, ERROR_RESET, PORTS, READY, RUN, STARTED,
    RoutingSwitch, case_outcome, decode_word, encode_word, play_case, route_word,
)

CASES = sorted((Path(__file__).resolve().parents[1] / "cases").glob("*.json"))


def running_switch(ports=PORTS, fcts=7, grade=100):
    switch = RoutingSwitch(grade=grade)
    for port in ports:
        switch.set_link_state(port, RUN)
        switch.fct(port, fcts)
    return switch


def send_within_credit(switch, port, chars):
    """Sends characters from the far end of the link while it holds credit, and returns how many went."""
    sent = 0
    for char in chars:
        if switch.inputs[port].far_credit == 0:
            break
        switch.receive(port, char)
        sent += 1
    return sent


def port_errors(switch, port):
    word = switch.read_register(0x108 + 0x10 * (port - 1))
    return [word >> shift & 0xFF for shift in (0, 8, 16, 24)]


# ROUTING

def test_logical_address_is_kept():
    """Headers 32 to 255 read the routing table and stay in the packet."""
    switch = running_switch()
    switch.write_route(40, route_word([3]))
    switch.send_packet(1, [40, 0x11, 0x22, EOP])
    switch.run()
    assert switch.stream(3) == [40, 0x11, 0x22, EOP]
    assert switch.discards(1) == 0


def test_path_address_is_stripped():
    """Headers 1 to 8 select that port and only the first is stripped."""
    switch = running_switch()
    switch.send_packet(1, [3, 2, 7, 0x55, EOP])
    switch.run()
    assert switch.stream(3) == [2, 7, 0x55, EOP]


def test_invalid_headers_are_discarded():
    """Headers 0 and 9 to 31 are invalid, and each packet is discarded and counted."""
    switch = running_switch()
    for address in range(32):
        switch.write_route(address, route_word([4]))
    switch.write_route(40, route_word([3]))
    for header in (0, 9, 31):
        switch.send_packet(2, [header, 0x10, EOP])
    switch.send_packet(2, [40, 0x20, EOP])
    switch.run()
    assert switch.stream(3) == [40, 0x20, EOP]
    assert port_errors(switch, 2)[0] == 3
    assert all(switch.stream(port) == [] for port in PORTS if port != 3)


def test_empty_group_is_discarded():
    """A table word with an empty group discards its packet."""
    switch = running_switch()
    switch.write_route(50, route_word([]))
    switch.send_packet(1, [50, 1, EOP])
    switch.run()
    assert switch.discards(1) == 1
    assert all(switch.stream(port) == [] for port in PORTS)


def test_parity_error_is_discarded():
    """Bit 9 must make bits 9 to 0 even; bits 15 to 10 are ignored."""
    switch = running_switch()
    switch.write_route(60, route_word([4]) ^ 1 << 9)
    switch.write_route(61, route_word([4]) | 0xFC00)
    switch.send_packet(1, [60, 1, EOP])
    switch.send_packet(1, [61, 2, EOP])
    switch.run()
    assert switch.stream(4) == [61, 2, EOP]
    assert switch.discards(1) == 1


def test_no_port_in_run_is_discarded():
    """A packet whose group has no port in Run is discarded and counted."""
    switch = running_switch(ports=(1, 2, 3))
    switch.write_route(70, route_word([4, 5]))
    switch.send_packet(1, [70, 1, 2, EOP])
    switch.send_packet(1, [6, 3, EOP])
    switch.run()
    assert switch.discards(1) == 2
    assert all(switch.stream(port) == [] for port in PORTS)


def test_stripped_header_before_end_marker_is_discarded():
    """A path header followed directly by an end marker leaves no empty packet."""
    switch = running_switch()
    switch.send_packet(1, [3, EOP])
    switch.send_packet(1, [3, EEP])
    switch.send_packet(1, [3, 0x42, EOP])
    switch.run()
    assert switch.stream(3) == [0x42, EOP]
    assert switch.discards(1) == 2


def test_empty_packet_is_discarded():
    """An end marker in the header position is an empty packet and is counted."""
    switch = running_switch()
    switch.send_packet(1, [4, 1, EOP])
    switch.send_packet(1, [EOP])
    switch.send_packet(1, [4, 2, EOP])
    switch.run()
    assert switch.stream(4) == [1, EOP, 2, EOP]
    assert switch.discards(1) == 1


def test_group_adaptive_pick():
    """The pick takes the lowest-numbered port of the group that is in Run, permitted and free."""
    switch = running_switch(ports=(1, 2, 3, 4, 6))
    switch.write_route(80, route_word([3, 5, 6]))
    switch.send_packet(1, [80, 0xA1])
    switch.run()
    switch.send_packet(2, [80, 0xB1, EOP])
    switch.run()
    switch.send_packet(1, [EOP])
    switch.run()
    switch.send_packet(4, [80, 0xC1, EOP])
    switch.run()
    assert switch.stream(3) == [80, 0xA1, EOP, 80, 0xC1, EOP]
    assert switch.stream(6) == [80, 0xB1, EOP]
    assert switch.stream(5) == []


# ARBITRATION

def test_priority_goes_before_round_robin():
    """High-priority requests win an output over low-priority ones."""
    switch = running_switch()
    switch.write_route(90, route_word([5]))
    switch.write_route(91, route_word([5], priority=True))
    switch.send_packet(1, [90, 1, EOP])
    switch.send_packet(2, [91, 2, EOP])
    switch.run()
    assert switch.stream(5) == [91, 2, EOP, 90, 1, EOP]


def test_round_robin_starts_after_last_grant():
    """Equal requests are granted in round-robin order from the input after the last grant."""
    switch = running_switch()
    switch.write_route(90, route_word([5]))
    switch.send_packet(2, [90, 2, EOP])
    switch.run()
    switch.send_packet(1, [90, 1, EOP])
    switch.send_packet(3, [90, 3, EOP])
    switch.run()
    assert switch.stream(5) == [90, 2, EOP, 90, 3, EOP, 90, 1, EOP]


def test_wormhole_keeps_packets_whole():
    """An output stays with its packet until the end marker has passed."""
    switch = running_switch()
    switch.send_packet(1, [6, 0x10, 0x11])
    switch.run()
    switch.send_packet(2, [6, 0x20, EOP])
    switch.run()
    assert switch.stream(6) == [0x10, 0x11]
    switch.send_packet(1, [0x12, EOP])
    switch.run()
    assert switch.stream(6) == [0x10, 0x11, 0x12, EOP, 0x20, EOP]


# SLOTS AND TIMERS

def pair(input_port, output_port):
    return 1 << 8 * (input_port - 1) + output_port - 1


def test_waiting_pick_does_not_block_other_inputs():
    """A packet waiting for its slot holds no other input's pick."""
    switch = running_switch()
    switch.write_slot(1, pair(2, 5))
    switch.set_slot_enable(True)
    switch.time_code(1)
    switch.send_packet(1, [3, 0x10, EOP])
    switch.send_packet(2, [5, 0x20, EOP])
    switch.run()
    assert switch.stream(5) == [0x20, EOP]
    assert switch.stream(3) == []
    switch.write_slot(2, pair(1, 3))
    switch.time_code(2)
    switch.run()
    assert switch.stream(3) == [0x10, EOP]


def test_permission_is_zero_until_first_time_code():
    """With slot_enable set, nothing is permitted until a time-code loads a slot word."""
    switch = running_switch()
    switch.write_slot(1, pair(1, 3))
    switch.set_slot_enable(True)
    switch.send_packet(1, [3, 0x10, EOP])
    switch.run()
    assert switch.stream(3) == []
    switch.time_code(1)
    switch.run()
    assert switch.stream(3) == [0x10, EOP]


def test_new_slot_ends_connection_with_eep():
    """A slot word that no longer permits a pair ends its packet with an EEP."""
    switch = running_switch()
    switch.write_slot(1, pair(1, 3))
    switch.write_slot(2, pair(2, 3))
    switch.set_slot_enable(True)
    switch.time_code(1)
    switch.send_packet(1, [3, 0x10, 0x11])
    switch.send_packet(2, [3, 0x20, EOP])
    switch.run()
    switch.time_code(2)
    switch.send_packet(1, [0x12, EOP])
    switch.send_packet(1, [3, 0x13, EOP])
    switch.run()
    assert switch.stream(3) == [0x10, 0x11, EEP, 0x20, EOP]
    assert switch.discards(1) == 0


def test_slot_enable_zero_permits_every_pair():
    """With slot_enable clear, slot words neither hold a pick nor end a connection."""
    switch = running_switch()
    switch.send_packet(1, [3, 0x10])
    switch.run()
    switch.time_code(1)
    switch.send_packet(1, [0x11, EOP])
    switch.run()
    assert switch.stream(3) == [0x10, 0x11, EOP]
    assert switch.discards(1) == 0


def test_setting_slot_enable_ends_unpermitted_connection():
    """Setting slot_enable applies the current slot word at once, to new picks and to open connections."""
    switch = running_switch()
    switch.write_slot(1, pair(5, 6))
    switch.time_code(1)
    switch.send_packet(1, [3, 0x10])
    switch.send_packet(5, [6, 0x30])
    switch.run()
    switch.set_slot_enable(True)
    switch.send_packet(1, [0x11, EOP])
    switch.send_packet(5, [0x31, EOP])
    switch.send_packet(2, [4, 0x20, EOP])
    switch.run()
    assert switch.stream(3) == [0x10, EEP]
    assert switch.stream(6) == [0x30, 0x31, EOP]
    assert switch.stream(4) == []
    assert switch.discards(1) == 0


def test_timer_eep_waits_for_credit():
    """An EEP owed after a timer expiry takes the next credit before any other character."""
    switch = running_switch()
    switch.write_register(0x008, 100)
    switch.outputs[3].credit = 0
    switch.fct(3, 1)
    switch.send_packet(1, [3] + list(range(12)))
    switch.run()
    assert switch.stream(3) == list(range(8))
    switch.expire_timer(1)
    switch.send_packet(1, [12, EOP])
    switch.send_packet(2, [3, 0x20, EOP])
    switch.run()
    assert switch.stream(3) == list(range(8))
    switch.fct(3, 1)
    switch.run()
    assert switch.stream(3) == list(range(8)) + [EEP, 0x20, EOP]
    assert switch.discards(1) == 0


def test_timer_owes_no_eep_when_nothing_was_sent():
    """A packet cut before any character was sent ends without an EEP."""
    switch = running_switch()
    switch.write_register(0x008, 100)
    switch.outputs[4].credit = 0
    switch.send_packet(1, [4, 0x10, 0x11, EOP])
    switch.run()
    switch.expire_timer(1)
    switch.send_packet(2, [4, 0x20, EOP])
    switch.fct(4, 1)
    switch.run()
    assert switch.stream(4) == [0x20, EOP]
    assert switch.discards(1) == 0


def test_timer_limit_is_taken_at_the_grant():
    """A connection keeps the limit that TIMER_LIMIT held at its grant."""
    switch = running_switch()
    switch.send_packet(1, [4, 0x10])
    switch.run()
    switch.write_register(0x008, 100)
    switch.expire_timer(1)
    switch.send_packet(2, [5, 0x20])
    switch.run()
    switch.write_register(0x008, 0)
    switch.expire_timer(2)
    switch.send_packet(1, [0x11, EOP])
    switch.send_packet(2, [0x21, EOP])
    switch.run()
    assert switch.stream(4) == [0x10, 0x11, EOP]
    assert switch.stream(5) == [0x20, EEP]


def test_timer_limit_zero_turns_timers_off():
    """TIMER_LIMIT = 0 means no transaction timer expires."""
    switch = running_switch()
    switch.send_packet(1, [4, 0x10])
    switch.run()
    switch.expire_timer(1)
    switch.send_packet(1, [0x11, EOP])
    switch.run()
    assert switch.stream(4) == [0x10, 0x11, EOP]


# TIME-CODES

def test_time_code_validity():
    """A time-code is valid when its time is one more than the counter, modulo 64, and any sets the counter."""
    switch = running_switch()
    for value in (1, 3, 4, 63, 0, 0x41):
        switch.time_code(value)
    assert switch.time_codes_out == [1, 4, 0, 0x41]
    assert switch.read_register(0x010) == 2
    assert switch.read_register(0x00C) == 0x141
    switch.write_register(0x010, 0)
    assert switch.read_register(0x010) == 0


def test_time_codes_go_only_to_ports_in_run():
    """C3: time-codes go only to links in Run, and a link restart sends no stale one."""
    switch = running_switch(ports=(1, 2))
    switch.set_link_state(3, CONNECTING)
    switch.time_code(1)
    switch.set_link_state(3, RUN)
    switch.time_code(2)
    assert switch.time_codes_sent[1] == [1, 2]
    assert switch.time_codes_sent[3] == [2]
    assert switch.time_codes_sent[4] == []


# LINKS AND CREDIT

def test_input_link_drop_closes_packet_with_eep():
    """An input link that leaves Run in mid-packet closes the packet with an EEP, and a header follows."""
    switch = running_switch()
    switch.send_packet(1, [5, 0x10, 0x11])
    switch.set_link_state(1, ERROR_RESET)
    switch.run()
    assert switch.stream(5) == [0x10, 0x11, EEP]
    switch.set_link_state(1, RUN)
    switch.send_packet(1, [6, 0x12, EOP])
    switch.run()
    assert switch.stream(6) == [0x12, EOP]


def test_input_link_drop_between_packets_adds_nothing():
    """A link drop after an end marker writes no EEP."""
    switch = running_switch()
    switch.send_packet(1, [5, 0x10, EOP])
    switch.set_link_state(1, ERROR_RESET)
    switch.run()
    assert switch.stream(5) == [0x10, EOP]
    assert switch.discards(1) == 0


def test_output_link_drop_ends_connection_without_eep():
    """An output link that leaves Run ends its connection without an EEP, and the input discards the rest."""
    switch = running_switch()
    switch.send_packet(1, [5, 0x10, 0x11])
    switch.run()
    switch.set_link_state(5, ERROR_RESET)
    switch.send_packet(1, [0x12, EOP])
    switch.send_packet(1, [6, 0x13, EOP])
    switch.run()
    assert switch.stream(5) == [0x10, 0x11]
    assert switch.stream(6) == [0x13, EOP]
    assert switch.discards(1) == 0
    assert switch.outputs[5].credit == 0


def test_characters_and_fcts_outside_run_are_dropped():
    """Characters outside Run and FCTs below Connecting are dropped and counted in PORT_DROPPED."""
    switch = RoutingSwitch()
    switch.set_link_state(2, STARTED)
    switch.send_packet(2, [5, 0x10, EOP])
    switch.fct(2)
    assert switch.read_register(0x11C) == 4
    switch.set_link_state(2, CONNECTING)
    switch.fct(2)
    assert switch.read_register(0x114) >> 8 & 0x3F == 8
    switch.write_register(0x11C, 0)
    assert switch.read_register(0x11C) == 0


def test_characters_in_connecting_use_granted_credit():
    """A character received in Connecting is dropped and counted, and still uses one granted credit."""
    switch = RoutingSwitch()
    switch.set_link_state(3, CONNECTING)
    switch.receive(3, 0x10)
    assert switch.inputs[3].granted == 55
    assert switch.read_register(0x12C) == 1
    switch.set_link_state(3, RUN)
    switch.receive(3, 4)
    assert switch.inputs[3].granted == 54


def test_waiting_header_keeps_its_buffer_place():
    """A logical header that waits at the head for an output still counts as a word held in the slice."""
    switch = RoutingSwitch()
    for port in (1, 3):
        switch.set_link_state(port, RUN)
    switch.write_route(40, route_word([3]))
    switch.send_packet(1, [40] + [7] * 1023)
    switch.run()
    assert switch.inputs[1].first_char == 40
    switch.receive(1, 8)
    assert len(switch.inputs[1].words) == 1023
    assert switch.inputs[1].granted == 0


def test_credit_error_holds_credit_at_56():
    """An FCT that would take the credit above 56 leaves it at 56 and is counted."""
    switch = RoutingSwitch()
    switch.set_link_state(4, RUN)
    switch.fct(4, 8)
    assert switch.outputs[4].credit == 56
    assert port_errors(switch, 4)[3] == 1


def test_fct_requests_follow_free_places():
    """Granted credit rises by 8 while free places less granted credit reach 8, up to 56."""
    switch = RoutingSwitch()
    switch.set_link_state(1, CONNECTING)
    assert switch.inputs[1].granted == 56
    assert switch.inputs[1].fct_requests == 7
    switch.set_link_state(1, RUN)
    switch.send_packet(1, [4] + list(range(6)))
    assert switch.inputs[1].granted == 49
    switch.receive(1, 6)
    assert switch.inputs[1].granted == 56
    assert switch.inputs[1].fct_requests == 8
    switch.send_packet(1, [7] * 992)
    assert switch.inputs[1].granted == 24
    switch.send_packet(1, [7] * 24)
    assert switch.inputs[1].granted == 0
    switch.receive(1, 7)
    assert len(switch.inputs[1].words) == 1024
    assert switch.read_register(0x10C) == 0
    switch.set_link_state(1, READY)
    assert switch.read_register(0x104) == READY


@pytest.mark.parametrize("release, dropped", [("1.0", 0), ("1.1", 0), ("1.5", 1)])
def test_character_beyond_1024_words_by_release(release, dropped):
    """A character that finds 1024 words held is lost, and release 1.5 counts it in PORT_DROPPED."""
    switch = RoutingSwitch(release)
    switch.set_link_state(1, RUN)
    switch.send_packet(1, [4] + [7] * 1023)
    assert len(switch.inputs[1].words) == 1024
    assert switch.read_register(0x10C) == 0
    switch.receive(1, 7)
    assert len(switch.inputs[1].words) == 1024
    assert switch.read_register(0x10C) == dropped


def test_release_1_5_counts_each_loss_once():
    """In release 1.5 a character outside Run that also finds the buffer full counts once, and a
    clearing write leaves only later losses."""
    switch = RoutingSwitch("1.5")
    switch.set_link_state(2, RUN)
    switch.send_packet(2, [4] + [7] * 1026)
    assert switch.read_register(0x11C) == 3
    switch.set_link_state(2, ERROR_RESET)
    switch.send_packet(2, [7, 7])
    assert switch.read_register(0x11C) == 5
    switch.write_register(0x11C, 0)
    switch.fct(2)
    assert switch.read_register(0x11C) == 1


@pytest.mark.parametrize("release, depth", [("1.0", 1024), ("1.1", 1024), ("1.5", 1024), ("1.6", 4096)])
def test_full_buffer_by_release(release, depth):
    """Behind an output without credit, a far end that keeps to its credit fills the buffer to between
    depth - 7 and depth words, and the slice grants nothing more."""
    switch = RoutingSwitch(release)
    for port in (1, 3):
        switch.set_link_state(port, RUN)
    switch.write_route(40, route_word([3]))
    sent = send_within_credit(switch, 1, [40] + [7] * depth)
    switch.run()
    assert depth - 7 <= sent <= depth
    assert len(switch.inputs[1].words) + 1 == sent
    assert switch.inputs[1].granted == 0
    assert switch.inputs[1].fct_requests == depth // 8
    assert switch.stream(3) == []


@pytest.mark.parametrize("length, waiting", [(4089, 0), (4098, 2)])
def test_release_1_6_takes_whole_packets_of_4089_characters(length, waiting):
    """In release 1.6 a packet of 4,089 characters is taken whole behind an output without credit,
    and one of 4,098 leaves 2 characters on the link. Both are delivered whole once the output has
    credit."""
    switch = RoutingSwitch("1.6")
    for port in (1, 3):
        switch.set_link_state(port, RUN)
    switch.write_route(40, route_word([3]))
    packet = [40] + [index & 0xFF for index in range(length - 2)] + [EOP]
    sent = send_within_credit(switch, 1, packet)
    switch.run()
    assert length - sent == waiting
    assert switch.stream(3) == []

    for _ in range(100):
        switch.fct(3, (56 - switch.outputs[3].credit) // 8)
        switch.run()
        sent += send_within_credit(switch, 1, packet[sent:])
        switch.run()
    assert switch.stream(3) == packet
    assert switch.read_register(0x10C) == 0


def test_release_1_6_counts_a_character_beyond_4096_words():
    """In release 1.6 the 1025th word is stored, and a character that finds 4096 words held is lost
    and counted in PORT_DROPPED."""
    switch = RoutingSwitch("1.6")
    switch.set_link_state(1, RUN)
    switch.send_packet(1, [4] + [7] * 1024)
    assert len(switch.inputs[1].words) == 1025
    switch.send_packet(1, [7] * 3071)
    assert len(switch.inputs[1].words) == 4096
    assert switch.read_register(0x10C) == 0
    switch.receive(1, 7)
    assert len(switch.inputs[1].words) == 4096
    assert switch.read_register(0x10C) == 1


def test_release_1_6_addresses_wrap_at_4096():
    """Release 1.6 corrects upsets at addresses with bits 10 and 11 set, and its write address wraps
    to 0 after 4095."""
    switch = RoutingSwitch("1.6")
    for port in (1, 3):
        switch.set_link_state(port, RUN)
    switch.write_route(40, route_word([3]))
    packet = [40] + [index & 0xFF for index in range(4094)] + [EOP]
    switch.send_packet(1, packet)
    switch.inject_error(1, 0xC00, 1 << 2)
    switch.inject_error(1, 4095, 1 << 11)
    for _ in range(80):
        switch.fct(3, (56 - switch.outputs[3].credit) // 8)
        switch.run()
    assert switch.stream(3) == packet
    assert port_errors(switch, 1)[:3] == [0, 2, 0]
    assert switch.inputs[1].write_address == 0


# SEC-DED

def test_secded_corrects_one_bit_and_detects_two():
    """The buffer code corrects every single-bit error and detects every double-bit error."""
    for char in range(0x102):
        word = encode_word(char)
        assert word >> 14 == 0
        assert decode_word(word) == (char, "clean")
        for bit in range(14):
            assert decode_word(word ^ 1 << bit) == (char, "corrected")
        for first, second in combinations(range(14), 2):
            assert decode_word(word ^ 1 << first ^ 1 << second)[1] == "uncorrectable"


def test_single_bit_error_is_corrected_and_counted():
    """A word with a single-bit error is forwarded corrected and counted."""
    switch = running_switch()
    switch.send_packet(1, [5, 0x10, 0x11, EOP])
    switch.inject_error(1, 2, 1 << 4)
    switch.inject_error(1, 3, 1 << 11)
    switch.run()
    assert switch.stream(5) == [0x10, 0x11, EOP]
    assert port_errors(switch, 1)[1] == 2


def test_c1_every_packet_follows_its_own_header():
    """C1: headers that arrive while the route register is full are looked up again at the head."""
    switch = running_switch()
    switch.outputs[3].credit = 0
    for address, port in ((40, 3), (41, 4), (42, 5), (43, 6)):
        switch.write_route(address, route_word([port]))
    switch.send_packet(1, [40, 0x01, EOP])
    switch.run()
    switch.send_packet(1, [41, 0x02, EOP])
    switch.send_packet(1, [42, 0x03, EOP])
    switch.send_packet(1, [43, 0x04, EOP])
    switch.run()
    assert switch.inputs[1].route_register[0] == 3
    switch.fct(3, 1)
    switch.run()
    assert switch.stream(3) == [40, 0x01, EOP]
    assert switch.stream(4) == [41, 0x02, EOP]
    assert switch.stream(5) == [42, 0x03, EOP]
    assert switch.stream(6) == [43, 0x04, EOP]
    assert switch.inputs[1].route_register is None


def test_c1_result_of_a_later_header_waits_for_it():
    """C1: a result tagged with a later header's address is not used by an earlier header."""
    switch = running_switch()
    switch.outputs[3].credit = 0
    switch.outputs[4].credit = 0
    for address, port in ((40, 3), (41, 4), (42, 5), (43, 6)):
        switch.write_route(address, route_word([port]))
    switch.send_packet(1, [40, 0x01, EOP])
    switch.run()
    switch.send_packet(1, [41, 0x02, EOP])
    switch.send_packet(1, [42, 0x03, EOP])
    switch.fct(3, 1)
    switch.run()
    switch.send_packet(1, [43, 0x04, EOP])
    assert switch.inputs[1].route_register[0] == 9
    switch.fct(4, 1)
    switch.run()
    assert switch.stream(4) == [41, 0x02, EOP]
    assert switch.stream(5) == [42, 0x03, EOP]
    assert switch.stream(6) == [43, 0x04, EOP]


def test_head_lookup_leaves_later_result_in_route_register():
    """C1: a lookup at the head goes to the waiting packet alone, and the route register keeps a later header's result."""
    switch = running_switch()
    switch.outputs[3].credit = 0
    switch.outputs[4].credit = 0
    for address, port in ((40, 3), (41, 4), (42, 5), (43, 6)):
        switch.write_route(address, route_word([port]))
    switch.send_packet(1, [40, 0x01, EOP])
    switch.run()
    switch.send_packet(1, [41, 0x02, EOP])
    switch.send_packet(1, [42, 0x03, EOP])
    switch.fct(3, 1)
    switch.run()
    switch.send_packet(1, [43, 0x04, EOP])
    switch.write_route(43, route_word([7]))
    switch.fct(4, 1)
    switch.run()
    assert switch.stream(5) == [42, 0x03, EOP]
    assert switch.stream(6) == [43, 0x04, EOP]
    assert switch.stream(7) == []
    assert switch.inputs[1].route_register is None


def test_c2_uncorrectable_first_cargo_discards_counted():
    """C2: a double error on the first character behind a stripped header discards the packet and counts it."""
    switch = running_switch()
    switch.send_packet(1, [6, 0x10, 0x11, EOP])
    switch.send_packet(1, [7, 0x12, EOP])
    switch.inject_error(1, 1, 1 << 3 | 1 << 9)
    switch.run()
    assert switch.stream(6) == []
    assert switch.stream(7) == [0x12, EOP]
    assert port_errors(switch, 1)[:3] == [1, 0, 1]


def test_c2_uncorrectable_end_marker_shifts_no_route():
    """C2: an uncorrectable end marker becomes an EEP and the next packet is discarded, and no route shifts."""
    switch = running_switch()
    switch.outputs[3].credit = 0
    for address, port in ((40, 3), (41, 4), (42, 5)):
        switch.write_route(address, route_word([port]))
    switch.send_packet(1, [40, 0x01, EOP])
    switch.run()
    switch.send_packet(1, [41, 0x02, EOP])
    switch.send_packet(1, [42, 0x03, EOP])
    switch.inject_error(1, 2, 0b11)
    switch.fct(3, 1)
    switch.run()
    assert switch.stream(3) == [40, 0x01, EEP]
    assert switch.stream(4) == []
    assert switch.stream(5) == [42, 0x03, EOP]
    assert port_errors(switch, 1)[:3] == [0, 0, 1]


def test_c2_uncorrectable_word_in_mid_packet():
    """C2: an uncorrectable word after characters were sent ends the packet with an EEP."""
    switch = running_switch()
    switch.send_packet(1, [6, 0x10, 0x11, 0x12, EOP])
    switch.send_packet(1, [6, 0x13, EOP])
    switch.inject_error(1, 2, 1 << 2 | 1 << 12)
    switch.run()
    assert switch.stream(6) == [0x10, EEP, 0x13, EOP]
    assert port_errors(switch, 1)[:3] == [0, 0, 1]


def test_c2_uncorrectable_header_discards_packet():
    """C2: a double error on a header discards its packet and sends nothing."""
    switch = running_switch()
    switch.send_packet(1, [6, 0x10, EOP])
    switch.send_packet(1, [7, 0x11, EOP])
    switch.inject_error(1, 0, 1 << 0 | 1 << 13)
    switch.run()
    assert switch.stream(6) == []
    assert switch.stream(7) == [0x11, EOP]
    assert port_errors(switch, 1)[:3] == [1, 0, 1]


# REGISTERS

def test_register_reset_values():
    """Registers take their reset values, unmapped addresses read zero and a zero strobe writes nothing."""
    switch = RoutingSwitch()
    assert switch.read_register(0x000) == 0x52535701
    assert [switch.read_register(address) for address in (0x004, 0x008, 0x00C, 0x010)] == [0, 0, 0, 0]
    assert all(switch.read_register(0x100 + 0x10 * index) == 0x102 for index in range(8))
    switch.write_register(0x004, 1, strobe=0)
    assert switch.read_register(0x004) == 0
    switch.write_register(0x014, 0xFFFFFFFF)
    assert switch.read_register(0x014) == 0
    switch.write_register(0x130, 0xFFFFFFFF)
    assert switch.read_register(0x130) == 0x3F07
    switch.write_register(0x008, 0xFFFFFFFF)
    assert switch.read_register(0x008) == 0xFFFFFF


@pytest.mark.parametrize("release, identification", [
    ("1.0", 0x52535701), ("1.1", 0x52535701), ("1.5", 0x52535702), ("1.6", 0x52535710),
])
def test_identification_by_release(release, identification):
    """ID reads revision 0x01 up to release 1.4, whose function the model's release 1.1 stands for,
    0x02 in release 1.5 and 0x10 in release 1.6."""
    assert RoutingSwitch(release).read_register(0x000) == identification


def test_slot_word_commits_whole():
    """SLOT_LOW only stages; SLOT_HIGH writes both halves at once, so a time-code loads a whole word."""
    switch = running_switch()
    switch.write_slot(12, pair(2, 3))
    switch.set_slot_enable(True)
    switch.time_code(11)
    switch.write_register(0x800 + 8 * 12, pair(4, 3))
    assert switch.read_register(0x800 + 8 * 12) == pair(2, 3)
    switch.time_code(12)
    assert switch.permission == pair(2, 3)
    switch.write_register(0x804 + 8 * 12, pair(6, 3) >> 32)
    switch.time_code(12)
    assert switch.permission == pair(4, 3) | pair(6, 3)
    switch.write_register(0x800 + 8 * 5, 0xAAAA5555)
    switch.write_register(0x804 + 8 * 6, 0x12345678)
    assert switch.slot_table[6] == 0x12345678AAAA5555


def test_route_word_reads_back_sixteen_bits():
    """ROUTE words keep bits 15 to 0 of the write."""
    switch = RoutingSwitch()
    switch.write_register(0x400 + 4 * 200, 0xFFFF_ABCD)
    assert switch.read_register(0x400 + 4 * 200) == 0xABCD


# SPEED GRADES

@pytest.mark.parametrize("grade, clock_ns, start_period, start_rate", [
    (100, 10.0, 10, 10.0),
    (125, 8.0, 12, 10.42),
])
def test_start_bit_period_by_grade(grade, clock_ns, start_period, start_rate):
    """Until Run a bit lasts the grade's start period, within the standard's 10 +/- 1 Mbit/s."""
    switch = RoutingSwitch(grade=grade)
    switch.set_link_state(1, READY)
    assert switch.bit_period(1) is None
    assert switch.bit_rate(1) == 0.0
    for state in (STARTED, CONNECTING):
        switch.set_link_state(1, state)
        assert switch.bit_period(1) == start_period
        assert switch.bit_rate(1) == pytest.approx(1000 / (start_period * clock_ns))
        assert switch.bit_rate(1) == pytest.approx(start_rate, abs=0.005)
        assert 9.0 <= switch.bit_rate(1) <= 11.0


@pytest.mark.parametrize("grade, clock_ns, top, lowest_rate", [
    (100, 10.0, 50, 2.0),
    (125, 8.0, 62, 2.02),
])
def test_divider_clamp_by_grade(grade, clock_ns, top, lowest_rate):
    """In Run a divider of 0 acts as 1 and one above the grade's top acts as the top."""
    switch = RoutingSwitch(grade=grade)
    switch.set_link_state(2, RUN)
    for field, period in ((0, 1), (1, 1), (top, top), (top + 1, top), (63, top)):
        switch.write_register(0x110, field << 8 | 0x2)
        assert switch.read_register(0x110) >> 8 & 0x3F == field
        assert switch.bit_period(2) == period
        assert switch.bit_rate(2) == pytest.approx(1000 / (period * clock_ns))
    assert switch.bit_rate(2) == pytest.approx(lowest_rate, abs=0.005)


@pytest.mark.parametrize("grade, rates", [(100, (2.0, 100.0)), (125, (2.016, 125.0))])
def test_g4_rates_of_each_grade(grade, rates):
    """G4: the 125 MHz grade runs its links at 125/d Mbit/s, so 100 Mbit/s is not among its rates."""
    switch = RoutingSwitch(grade=grade)
    switch.set_link_state(3, RUN)
    found = set()
    for field in range(64):
        switch.write_register(0x120, field << 8)
        found.add(round(switch.bit_rate(3), 3))
    assert (min(found), max(found)) == rates
    assert (100.0 in found) == (grade == 100)


@pytest.mark.parametrize("grade, unit", [(100, 16), (125, 20)])
def test_timer_unit_is_160_ns(grade, unit):
    """A TIMER_LIMIT unit is 16 or 20 clk_sys cycles, 160 ns in both grades, and the cut falls at edge G+uL+2."""
    switch = running_switch(grade=grade)
    assert switch.timer_unit_ns == pytest.approx(160.0)
    switch.write_register(0x008, 5)
    switch.send_packet(1, [3, 0x10])
    switch.run()
    switch.write_register(0x008, 1)
    switch.elapse(5 * unit + 2)
    switch.send_packet(1, [EOP])
    switch.run()
    switch.send_packet(2, [4, 0x20])
    switch.run()
    switch.elapse(unit + 3)
    switch.send_packet(2, [EOP])
    switch.run()
    assert switch.stream(3) == [0x10, EOP]
    assert switch.stream(4) == [0x20, EEP]
    assert switch.discards(2) == 0


@pytest.mark.parametrize("grade, clock_ns", [(100, 10.0), (125, 8.0)])
def test_g3_timer_limit_keeps_its_time(grade, clock_ns):
    """G3: TIMER_LIMIT = 688 allows 110.08 us in both grades, so a 100 us packet passes."""
    switch = running_switch(grade=grade)
    switch.write_register(0x008, 688)
    for output, duration_ns in ((3, 100_000), (4, 110_000), (5, 110_080 + 3 * 160)):
        switch.send_packet(1, [output, 0x10, 0x11])
        switch.run()
        switch.elapse(round(duration_ns / clock_ns))
        switch.send_packet(1, [0x12, EOP])
        switch.run()
    assert switch.stream(3) == [0x10, 0x11, 0x12, EOP]
    assert switch.stream(4) == [0x10, 0x11, 0x12, EOP]
    assert switch.stream(5) == [0x10, 0x11, EEP]


@pytest.mark.parametrize("grade, rate", [(100, 100.0), (125, 125.0)])
def test_workload_links_at_divider_one(grade, rate):
    """The sustained workload runs every link at divider 1, the reset value, which is the grade's top rate."""
    switch = running_switch(grade=grade)
    for port in PORTS:
        assert switch.read_register(0x100 + 0x10 * (port - 1)) >> 8 & 0x3F == 1
        assert switch.bit_rate(port) == pytest.approx(rate)


def test_grade_defaults_to_100():
    """Without a grade the model is the 100 MHz one, and the 125 MHz grade has release 1.1's function only."""
    assert RoutingSwitch().grade == 100
    assert RoutingSwitch("1.0").grade == 100
    assert play_case({"events": []}).grade == 100
    assert RoutingSwitch("1.1", 125).grade == 125
    with pytest.raises(ValueError):
        RoutingSwitch("1.0", 125)
    with pytest.raises(ValueError):
        RoutingSwitch(grade=150)
    with pytest.raises(ValueError):
        RoutingSwitch("1.5", 125)
    with pytest.raises(ValueError):
        RoutingSwitch("1.6", 125)


# CASE FILES

@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case_file_in_release_1_5(path):
    """Release 1.5 gives every case file's streams and counts, since no case loses a character in Run."""
    case = json.loads(path.read_text())
    switch = play_case(case, release="1.5")
    assert case_outcome(switch, case["expect"]) == case["expect"]


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case_file_in_release_1_6(path):
    """Release 1.6 gives every case file's streams and counts, since no case holds more than 1024 words."""
    case = json.loads(path.read_text())
    switch = play_case(case, release="1.6")
    assert case_outcome(switch, case["expect"]) == case["expect"]


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case_file(path):
    """Every case file in tests/cases gives its expected streams and counts."""
    case = json.loads(path.read_text())
    switch = play_case(case)
    assert case_outcome(switch, case["expect"]) == case["expect"]
