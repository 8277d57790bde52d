from collections import deque
from dataclasses import dataclass

EOP = 0x100
EEP = 0x101

ERROR_RESET = 0
ERROR_WAIT = 1
READY = 2
STARTED = 3
CONNECTING = 4
RUN = 5

STATE_NAMES = ("ErrorReset", "ErrorWait", "Ready", "Started", "Connecting", "Run")

PORTS = range(1, 9)
CREDIT_LIMIT = 56

# Releases 1.2 to 1.4 have release 1.1's function. Release 1.5 is release 1.4 with metal-only ECO 1,
# which counts the characters lost in Run and reads revision 0x02. Release 1.6, the deep-buffer
# derivative, is release 1.5's function with 4096-place buffers and revision 0x10.
RELEASES = ("1.0", "1.1", "1.5", "1.6")
BUFFER_WORDS = {"1.0": 1024, "1.1": 1024, "1.5": 1024, "1.6": 4096}
IDENTIFICATION = {"1.0": 0x52535701, "1.1": 0x52535701, "1.5": 0x52535702, "1.6": 0x52535710}


# SPEED GRADES

@dataclass(frozen=True)
class Grade:
    clock_ns: float             # clk_sys and clk_tx period
    start_divider: int          # clk_tx cycles a bit until Run
    divider_max: int
    timer_unit_cycles: int      # clk_sys cycles a TIMER_LIMIT unit


GRADES = {
    100: Grade(clock_ns=10.0, start_divider=10, divider_max=50, timer_unit_cycles=16),
    125: Grade(clock_ns=8.0, start_divider=12, divider_max=62, timer_unit_cycles=20),
}


def is_end_marker(char):
    return char in (EOP, EEP)


# SEC-DED CODE

DATA_POSITIONS = (3, 5, 6, 7, 9, 10, 11, 12, 13)


def check_bits(char):
    checks = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if char >> bit & 1:
            checks ^= position
    return checks


def encode_word(char):
    word = char | check_bits(char) << 9
    overall = bin(word).count("1") & 1
    return word | overall << 13


def decode_word(word):
    char = word & 0x1FF
    syndrome = check_bits(char) ^ (word >> 9 & 0xF)
    overall = bin(word & 0x3FFF).count("1") & 1
    if syndrome == 0 and overall == 0:
        return char, "clean"
    if overall == 0 or syndrome > 13:
        return None, "uncorrectable"
    if syndrome in DATA_POSITIONS:
        char ^= 1 << DATA_POSITIONS.index(syndrome)
    return char, "corrected"


# ROUTING TABLE WORDS

def route_word(ports, priority=False):
    group = 0
    for port in ports:
        group |= 1 << (port - 1)
    word = group | int(priority) << 8
    parity = bin(word).count("1") & 1
    return word | parity << 9


@dataclass
class Route:
    kind: str                   # path, logical, or the reason for a discard
    group: int = 0
    priority: bool = False


def decode_header(char, table):
    if is_end_marker(char) or char == 0 or 9 <= char <= 31:
        return Route("invalid")
    if char <= 8:
        return Route("path", 1 << (char - 1))
    word = table[char]
    if bin(word & 0x3FF).count("1") & 1:
        return Route("parity")
    if word & 0xFF == 0:
        return Route("empty")
    return Route("logical", word & 0xFF, bool(word >> 8 & 1))


class InputSlice:
    def __init__(self, port):
        self.port = port
        self.words = deque()            # [address, word] pairs not yet taken at the head
        self.write_address = 0
        self.header_next = True
        self.route_register = None      # (tag, Route)
        self.state = "header"
        self.request = None
        self.first_char = None          # logical header not yet forwarded
        self.stripped = False
        self.output = None
        self.sent = False
        self.timer_on = False           # limit was not zero at the grant
        self.limit = 0                  # TIMER_LIMIT taken at the grant
        self.elapsed = 0                # clk_sys cycles since the grant edge
        self.granted = 0
        self.fct_requests = 0
        self.fcts_owed = 0              # requests counted in the crossing, not yet sent
        self.fcts_sent = 0              # since the link last reached Connecting
        self.far_credit = 0             # credit that the far end holds
        self.far_credit_peak = 0
        self.held = True                # FCT crossing held by the link state or a transmit reset
        self.discarded = 0
        self.corrected = 0
        self.uncorrectable = 0
        self.credit_errors = 0
        self.dropped = 0


class OutputColumn:
    def __init__(self, port):
        self.port = port
        self.stream = []
        self.credit = 0
        self.owner = None
        self.eep_owed = False
        self.last_grant = 8


class RoutingSwitch:
    def __init__(self, release="1.1", grade=100):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release}")
        if grade not in GRADES:
            raise ValueError(f"unknown grade {grade}")

        # The 125 MHz grade is built only on release 1.1's function
        if grade != 100 and release != "1.1":
            raise ValueError(f"the {grade} MHz grade has release 1.1's function")
        self.release = release
        self.buffer_words = BUFFER_WORDS[release]
        self.counts_lost = release in ("1.5", "1.6")
        self.identification = IDENTIFICATION[release]
        self.grade = grade
        self.figures = GRADES[grade]
        self.transmit_reset = False
        self.inputs = {port: InputSlice(port) for port in PORTS}
        self.outputs = {port: OutputColumn(port) for port in PORTS}
        self.link_state = {port: ERROR_RESET for port in PORTS}
        self.port_control = {port: 0x102 for port in PORTS}

        # SRAM contents are undefined after reset, and the model starts them at zero
        self.route_table = [0] * 256
        self.slot_table = [0] * 64
        self.slot_staging = 0

        self.slot_enable = False
        self.timer_limit = 0
        self.permission = 0
        self.time_counter = 0
        self.last_time_code = 0
        self.time_code_seen = False
        self.time_code_errors = 0
        self.time_codes_out = []
        self.time_codes_sent = {port: [] for port in PORTS}

    # LINK EVENTS

    def set_link_state(self, port, state):
        old = self.link_state[port]
        self.link_state[port] = state
        slice_ = self.inputs[port]
        column = self.outputs[port]

        if old == RUN and state != RUN and not slice_.header_next:
            self._store(slice_, EEP)

        if state < CONNECTING:
            if column.owner is not None:
                owner = self.inputs[column.owner]
                if owner.output == port:
                    self._cut(owner, eep=False)
                column.owner = None
                column.eep_owed = False
            column.credit = 0
            slice_.granted = 0
            slice_.far_credit = 0
            slice_.fcts_sent = 0
        self._update_hold(port)
        self._grant_credit()

    # The model has no clocks, so a transmit reset runs from the crossing's clear up to the end
    # edge, and requests made at edges 2 and 3 count as later ones.
    def set_transmit_reset(self, active):
        self.transmit_reset = active
        if active:
            for column in self.outputs.values():
                column.credit = 0
        for port in PORTS:
            self._update_hold(port)
        self._grant_credit()

    def receive(self, port, char):
        slice_ = self.inputs[port]
        state = self.link_state[port]
        if state >= CONNECTING:
            slice_.granted = max(slice_.granted - 1, 0)
            slice_.far_credit -= 1

        # Outside Run a character is counted. In a full buffer it is lost, and counted only from
        # release 1.5.
        if state != RUN:
            slice_.dropped += 1
        elif self._held(slice_) < self.buffer_words:
            self._store(slice_, char)
        elif self.counts_lost:
            slice_.dropped += 1
        self._grant_credit()

    def send_packet(self, port, chars):
        for char in chars:
            self.receive(port, char)

    def fct(self, port, count=1):
        for _ in range(count):
            if self.link_state[port] < CONNECTING or self.transmit_reset:
                self.inputs[port].dropped += 1
                continue
            column = self.outputs[port]
            if column.credit + 8 > CREDIT_LIMIT:
                column.credit = CREDIT_LIMIT
                self.inputs[port].credit_errors += 1
            else:
                column.credit += 8

    def inject_error(self, port, address, mask):
        for entry in self.inputs[port].words:
            if entry[0] == address:
                entry[1] ^= mask
                return
        raise ValueError(f"word {address} of port {port} is not in the buffer")

    # TIME-CODES AND TIMERS

    def time_code(self, value):
        time = value & 0x3F
        valid = time == (self.time_counter + 1) % 64
        self.time_counter = time
        self.last_time_code = value & 0xFF
        self.time_code_seen = True

        if valid:
            self.time_codes_out.append(value & 0xFF)
            for port in PORTS:
                if self.link_state[port] == RUN:
                    self.time_codes_sent[port].append(value & 0xFF)
        else:
            self.time_code_errors += 1

        self.permission = self.slot_table[time]
        self._end_unpermitted()

    def expire_timer(self, port):
        slice_ = self.inputs[port]
        if slice_.timer_on and slice_.output is not None:
            self._cut(slice_, eep=True)

    # With the grant register loaded at edge G, the cut falls at edge G + unit x limit + 2, and an
    # end marker written at that edge still ends its packet normally.
    def elapse(self, cycles):
        for slice_ in self.inputs.values():
            if not slice_.timer_on or slice_.output is None:
                continue
            slice_.elapsed += cycles
            if slice_.elapsed > self.figures.timer_unit_cycles * slice_.limit + 2:
                self._cut(slice_, eep=True)

    @property
    def timer_unit_ns(self):
        return self.figures.timer_unit_cycles * self.figures.clock_ns

    def _end_unpermitted(self):
        if not self.slot_enable:
            return
        for slice_ in self.inputs.values():
            if slice_.output is not None and not self._permitted(slice_.port, slice_.output):
                self._cut(slice_, eep=True)

    # BIT RATE

    def divider(self, port):
        field = self.port_control[port] >> 8 & 0x3F
        return min(max(field, 1), self.figures.divider_max)

    def bit_period(self, port):
        state = self.link_state[port]
        if state < STARTED:
            return None
        if state < RUN:
            return self.figures.start_divider
        return self.divider(port)

    def bit_rate(self, port):
        period = self.bit_period(port)
        if period is None:
            return 0.0
        return 1000.0 / (period * self.figures.clock_ns)

    # REGISTERS

    def read_register(self, address):
        address &= 0xFFC
        if address == 0x000:
            return self.identification
        if address == 0x004:
            return int(self.slot_enable)
        if address == 0x008:
            return self.timer_limit
        if address == 0x00C:
            return self.last_time_code | int(self.time_code_seen) << 8
        if address == 0x010:
            return min(self.time_code_errors, 255)

        if 0x100 <= address < 0x180:
            port = (address - 0x100) // 16 + 1
            slice_ = self.inputs[port]
            field = address & 0xF
            if field == 0x0:
                return self.port_control[port]
            if field == 0x4:
                return self.link_state[port] | self.outputs[port].credit << 8 | slice_.granted << 16
            if field == 0x8:
                counts = (slice_.discarded, slice_.corrected, slice_.uncorrectable, slice_.credit_errors)
                return sum(min(count, 255) << 8 * index for index, count in enumerate(counts))
            return min(slice_.dropped, 0xFFFF)

        if 0x400 <= address < 0x800:
            return self.route_table[(address - 0x400) // 4]
        if 0x800 <= address < 0xA00:
            word = self.slot_table[(address - 0x800) // 8]
            return word >> 32 if address & 4 else word & 0xFFFFFFFF
        return 0

    def write_register(self, address, data, strobe=0xF):
        if strobe == 0:
            return
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == 0x004:
            self.slot_enable = bool(data & 1)
            self._end_unpermitted()
        elif address == 0x008:
            self.timer_limit = data & 0xFFFFFF
        elif address == 0x010:
            self.time_code_errors = 0

        elif 0x100 <= address < 0x180:
            port = (address - 0x100) // 16 + 1
            slice_ = self.inputs[port]
            field = address & 0xF
            if field == 0x0:
                self.port_control[port] = data & 0x3F07
            elif field == 0x8:
                slice_.discarded = slice_.corrected = slice_.uncorrectable = slice_.credit_errors = 0
            elif field == 0xC:
                slice_.dropped = 0

        elif 0x400 <= address < 0x800:
            self.route_table[(address - 0x400) // 4] = data & 0xFFFF
        elif 0x800 <= address < 0xA00:
            slot = (address - 0x800) // 8
            if address & 4:
                self.slot_table[slot] = data << 32 | self.slot_staging
            else:
                self.slot_staging = data

    def write_route(self, address, word):
        self.write_register(0x400 + 4 * address, word)

    def write_slot(self, slot, word):
        self.write_register(0x800 + 8 * slot, word & 0xFFFFFFFF)
        self.write_register(0x804 + 8 * slot, word >> 32)

    def set_slot_enable(self, enable):
        self.write_register(0x004, int(enable))

    # RESULTS

    def stream(self, port):
        return list(self.outputs[port].stream)

    def discards(self, port):
        return self.inputs[port].discarded

    # SWITCHING

    def run(self):
        while True:
            moved = False
            for slice_ in self.inputs.values():
                moved |= self._advance_head(slice_)
            moved |= self._arbitrate()
            for slice_ in self.inputs.values():
                moved |= self._forward(slice_)
            for column in self.outputs.values():
                moved |= self._pay_eep(column)
            self._grant_credit()
            if not moved:
                return

    def _held(self, slice_):
        return len(slice_.words) + (slice_.first_char is not None)

    def _store(self, slice_, char):
        address = slice_.write_address
        if slice_.header_next and slice_.route_register is None:
            slice_.route_register = (address, decode_header(char, self.route_table))
        slice_.header_next = is_end_marker(char)
        slice_.words.append([address, encode_word(char)])
        slice_.write_address = (address + 1) % self.buffer_words

    def _peek(self, slice_):
        return decode_word(slice_.words[0][1])[0]

    def _take(self, slice_):
        address, word = slice_.words.popleft()
        if slice_.route_register and slice_.route_register[0] == address:
            slice_.route_register = None
        char, status = decode_word(word)
        if status == "corrected":
            slice_.corrected += 1
        elif status == "uncorrectable":
            slice_.uncorrectable += 1
        return char

    def _advance_head(self, slice_):
        moved = False
        while slice_.words and slice_.state in ("header", "discard"):
            moved = True
            if slice_.state == "discard":
                char = self._take(slice_)
                if char is not None and is_end_marker(char):
                    slice_.state = "header"
            else:
                self._start_packet(slice_)
        return moved

    def _start_packet(self, slice_):
        address = slice_.words[0][0]
        held = slice_.route_register
        char = self._take(slice_)
        if char is None:
            slice_.discarded += 1
            slice_.state = "discard"
            return
        if is_end_marker(char):
            slice_.discarded += 1
            return

        # A head lookup leaves the route register to the later header it belongs to
        if held is not None and held[0] == address:
            route = held[1]
        else:
            route = decode_header(char, self.route_table)

        if route.kind not in ("path", "logical"):
            slice_.discarded += 1
            slice_.state = "discard"
            return
        slice_.request = route
        slice_.first_char = char if route.kind == "logical" else None
        slice_.stripped = route.kind == "path"
        slice_.state = "request"

    def _run_mask(self):
        return sum(1 << (port - 1) for port in PORTS if self.link_state[port] == RUN)

    def _permitted(self, input_port, output_port):
        if not self.slot_enable:
            return True
        return bool(self.permission >> (8 * (input_port - 1) + output_port - 1) & 1)

    def _arbitrate(self):
        moved = False
        for slice_ in self.inputs.values():
            if slice_.state == "request" and not slice_.request.group & self._run_mask():
                slice_.discarded += 1
                slice_.state = "discard"
                slice_.request = None
                slice_.first_char = None
                moved = True

        # Losers pick again before any winner's packet moves, as they do in the next cycle
        while True:
            contenders = {port: [] for port in PORTS}
            for slice_ in self.inputs.values():
                if slice_.state == "request":
                    port = self._pick(slice_)
                    if port is not None:
                        contenders[port].append(slice_)
            if not any(contenders.values()):
                return moved
            for port, waiting in contenders.items():
                if waiting:
                    self._grant(self.outputs[port], waiting)
            moved = True

    def _pick(self, slice_):
        running = slice_.request.group & self._run_mask()
        for port in PORTS:
            if running >> (port - 1) & 1 and self.outputs[port].owner is None \
                    and self._permitted(slice_.port, port):
                return port
        return None

    def _grant(self, column, waiting):
        high = [slice_ for slice_ in waiting if slice_.request.priority]
        pool = high or waiting
        winner = min(pool, key=lambda slice_: (slice_.port - column.last_grant - 1) % 8)
        column.owner = winner.port
        column.last_grant = winner.port
        winner.output = column.port
        winner.sent = False
        winner.timer_on = self.timer_limit != 0
        winner.limit = self.timer_limit
        winner.elapsed = 0
        winner.state = "forward"

    def _forward(self, slice_):
        if slice_.state != "forward":
            return False
        column = self.outputs[slice_.output]
        moved = False
        while True:
            if slice_.first_char is not None:
                if column.credit == 0:
                    break
                self._write(column, slice_.first_char)
                slice_.first_char = None
                slice_.sent = True
                moved = True
                continue
            if not slice_.words:
                break

            # Words that write nothing are taken without credit
            char = self._peek(slice_)
            silent = not slice_.sent and (char is None or slice_.stripped and is_end_marker(char))
            if column.credit == 0 and not silent:
                break
            moved = True
            char = self._take(slice_)

            if char is None:
                if slice_.sent:
                    self._write(column, EEP)
                else:
                    slice_.discarded += 1
                self._release(slice_)
                slice_.state = "discard"
                break
            if silent:
                slice_.discarded += 1
                self._release(slice_)
                slice_.state = "header"
                break
            self._write(column, char)
            slice_.sent = True
            if is_end_marker(char):
                self._release(slice_)
                slice_.state = "header"
                break
        return moved

    def _write(self, column, char):
        column.stream.append(char)
        column.credit -= 1

    def _release(self, slice_):
        self.outputs[slice_.output].owner = None
        slice_.output = None
        slice_.request = None
        slice_.stripped = False
        slice_.sent = False

    def _cut(self, slice_, eep):
        column = self.outputs[slice_.output]
        if eep and slice_.sent:
            column.eep_owed = True
        else:
            column.owner = None
        slice_.output = None
        slice_.request = None
        slice_.first_char = None
        slice_.stripped = False
        slice_.sent = False
        slice_.state = "discard"

    def _pay_eep(self, column):
        if not column.eep_owed or column.credit == 0:
            return False
        self._write(column, EEP)
        column.eep_owed = False
        column.owner = None
        return True

    # FCT REQUESTS
    # Release 1.0 counted the requests made in a transmit reset after the crossing's one clear,
    # and sent them once the port was released, on top of the credit granted after reconnection.
    def _grant_credit(self):
        for port in PORTS:
            slice_ = self.inputs[port]
            if self.link_state[port] < CONNECTING:
                continue
            free = self.buffer_words - self._held(slice_)
            while free - slice_.granted >= 8 and slice_.granted <= 48:
                slice_.granted += 8
                slice_.fct_requests += 1
                if self.release == "1.0" or not self.transmit_reset:
                    slice_.fcts_owed += 1
            self._send_fcts(slice_)

    def _update_hold(self, port):
        slice_ = self.inputs[port]
        hold = self.transmit_reset or self.link_state[port] < CONNECTING
        if hold and not slice_.held:
            slice_.fcts_owed = 0
        slice_.held = hold
        self._send_fcts(slice_)

    def _send_fcts(self, slice_):
        if slice_.held or slice_.fcts_owed == 0:
            return
        slice_.fcts_sent += slice_.fcts_owed
        slice_.far_credit += 8 * slice_.fcts_owed
        slice_.far_credit_peak = max(slice_.far_credit_peak, slice_.far_credit)
        slice_.fcts_owed = 0


# CASE FILES

def parse_char(value):
    if isinstance(value, str):
        return {"EOP": EOP, "EEP": EEP}[value]
    return value


def show_char(char):
    return {EOP: "EOP", EEP: "EEP"}.get(char, char)


def parse_state(value):
    return STATE_NAMES.index(value) if isinstance(value, str) else value


def play_case(case, release="1.1", grade=100):
    switch = RoutingSwitch(release, grade)
    for port in case.get("links", []):
        switch.set_link_state(port, RUN)
    for address, entry in case.get("routes", {}).items():
        word = entry if isinstance(entry, int) else route_word(entry["ports"], entry.get("priority", False))
        switch.write_route(int(address), word)
    for slot, word in case.get("slots", {}).items():
        switch.write_slot(int(slot), int(word, 16))
    switch.set_slot_enable(case.get("slot_enable", False))
    switch.write_register(0x008, case.get("timer_limit", 0))

    for event in case["events"]:
        kind, arguments = event[0], event[1:]
        if kind == "receive":
            switch.send_packet(arguments[0], [parse_char(char) for char in arguments[1]])
        elif kind == "fct":
            switch.fct(arguments[0], arguments[1])
        elif kind == "link":
            switch.set_link_state(arguments[0], parse_state(arguments[1]))
        elif kind == "transmit_reset":
            switch.set_transmit_reset(arguments[0])
        elif kind == "time_code":
            switch.time_code(arguments[0])
        elif kind == "expire_timer":
            switch.expire_timer(arguments[0])
        elif kind == "error":
            switch.inject_error(*arguments)
        elif kind == "run":
            switch.run()
        else:
            raise ValueError(f"unknown event {kind}")
    switch.run()
    return switch


def case_outcome(switch, expect):
    outcome = {}
    if "outputs" in expect:
        outcome["outputs"] = {port: [show_char(char) for char in switch.stream(int(port))]
                              for port in expect["outputs"]}
    if "discarded" in expect:
        outcome["discarded"] = {port: switch.discards(int(port)) for port in expect["discarded"]}
    if "uncorrectable" in expect:
        outcome["uncorrectable"] = {port: switch.inputs[int(port)].uncorrectable
                                    for port in expect["uncorrectable"]}
    if "time_codes_out" in expect:
        outcome["time_codes_out"] = list(switch.time_codes_out)
    if "time_codes_sent" in expect:
        outcome["time_codes_sent"] = {port: list(switch.time_codes_sent[int(port)])
                                      for port in expect["time_codes_sent"]}
    for key, field in (("granted", "granted"), ("fcts_sent", "fcts_sent"), ("far_end_credit", "far_credit"),
                       ("far_end_credit_peak", "far_credit_peak")):
        if key in expect:
            outcome[key] = {port: getattr(switch.inputs[int(port)], field) for port in expect[key]}
    return outcome
