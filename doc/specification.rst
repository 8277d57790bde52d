Berbera-RSW specification
=========================

Berbera-RSW is the routing switch of an eight-port SpaceWire-D router, built as one flat block
(``berbera_rsw``) on IHP SG13G2 at 100 MHz. Characters arrive from the port front-end on
``clk_sys`` and wait in one receive buffer per port. Each packet is then routed by its path or
logical address, passes an 8x8 wormhole crossbar when the current time slot permits its
input-output pair, and leaves through one of eight transmitters on ``clk_tx`` as a data-strobe
pair. Registers are reached over AXI4-Lite on ``clk_cfg``. The 125 MHz grade, in trial and not
released, is release 1.1 with ``clk_sys`` and ``clk_tx`` at 125 MHz (section Speed grades).
Release 1.6, the deep-buffer derivative, has receive buffers of 4096 words read in two cycles
(section Deep-buffer derivative in release 1.6).

The synthesized netlist has about 28,100 cells and ten SRAM macros (section Size). The ports and
registers are specified in the interface specification, and the block's pins, clocks, power and test
protocol for chip integration in the integration notes. This document gives the behaviour, the
pipeline, the memories, clocks and resets, the speed grades, and the floorplan and clocking with
their main sizes and margins. The character set, FCT credit, routing table, group-adaptive routing
and time-codes follow the SpaceWire standard overview (sections Character Level, Flow Control,
Routing Table, Group Adaptive Routing and Time-codes) and the SpaceWire Router ASIC slides (sections
Routing Table, Priority and Time-Code Port). What is given here is the exact rule for this block.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - Unit
     - Module
     - Count
     - Job
   * - Port slice
     - ``rsw_slice``
     - 8
     - input stage and queue, SEC-DED encode, write and read scheduling of its 1024x16 buffer,
       SEC-DED decode, three-word head queue, header detection, FCT requests
   * - Route unit
     - ``rsw_route``
     - 1
     - path address decode, logical lookup in the 256x16 routing table (one lookup a cycle),
       route and request registers, eight picks a cycle
   * - Slot scheduler
     - ``rsw_scheduler``
     - 1
     - time counter, time-code check and broadcast, slot table read, permission matrix, eight
       transaction timers
   * - Crossbar
     - ``rsw_crossbar``, ``rsw_arbiter``
     - 1, 8
     - per-output priority and round-robin arbiter, wormhole connection, connection cuts, owed
       EEP, 8:1 character select, transmit FIFO write
   * - Transmitter
     - ``rsw_tx``, ``rsw_tx_fifo``
     - 8
     - credit count, asynchronous FIFO, NULL, FCT and time-code insertion, rate enable,
       data-strobe encoder
   * - Registers
     - ``rsw_regs``, ``rsw_axi_slave``
     - 1, 1
     - register file on ``clk_sys``, AXI4-Lite slave on ``clk_cfg``
   * - Clock controllers
     - ``rsw_occ``
     - 2
     - ``u_occ_sys`` and ``u_occ_tx``, two at-speed pulses per capture window

``rsw_switch`` holds the eight slices, the route unit, the scheduler and the crossbar, and is
the ``clk_sys`` datapath. Its transmit FIFO write ports (``tx_write``, ``tx_char``) are the
reference point for the switching latency, the output rate and the reference model.

Characters and packets
----------------------

A character is nine bits. Bit 8 is the control flag. Data characters carry their byte in bits
7:0, and the two control characters that travel in packets are EOP (0x100) and EEP (0x101).
These three kinds are the N-chars. FCTs, NULLs and time-codes are made and consumed by the link
ends and never enter a buffer.

A packet is a header, its cargo and an end marker (EOP or EEP). The header is the first
character after an end marker, after reset or after a link restart. Headers are decoded as
follows:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header
     - Meaning
   * - 0, 9 to 31
     - invalid, the packet is discarded
   * - 1 to 8
     - path address of that port, low priority, the header is stripped
   * - 32 to 255
     - logical address, routed by table word ``ROUTE(a)``, the header stays in the packet
   * - EOP or EEP
     - an empty packet, the end marker is discarded

Only the first header character is used, so a path-addressed packet keeps its later path
characters for the next router. A table word holds the output group in bits 7:0 (bit j-1 for
port j), the priority in bit 8 (1 is high) and parity in bit 9, chosen so that bits 9:0 hold an
even number of ones. Bits 15:10 are stored and ignored. Table words 0 to 31 can be written and
read but are never used by the datapath.

Normal operation
----------------

Receive side
~~~~~~~~~~~~

Each slice registers ``rx{p}_char``, ``rx{p}_valid`` and ``rx{p}_state`` in its input register, and
the transmitter of the port registers ``rx{p}_fct``. A character is stored when ``rx{p}_valid`` is
high and ``rx{p}_state`` is Run in the same cycle. At most one character comes per cycle and, at the
grade's top link rate (100 Mbit/s at 100 MHz), about one every ten cycles, but two can come on
consecutive cycles, so a four-entry input queue sits ahead of the buffer.

Each slice serves its buffer SRAM on a fixed two-cycle schedule of one write slot and one read
slot. A free-running phase bit is 0 in the first cycle after the ``clk_sys`` reset ends and
toggles every cycle. Odd ports write at the edges that end a cycle in which the bit is 1, and
even ports at the edges that end a cycle in which it is 0, so the two buffers of a strip take
opposite phases. In a write cycle the oldest queued character is written, or, with the queue
empty, the character in the input register is written straight away. In the other cycle the next
buffered word is read, provided that fewer than three words have been read and not yet left the
head. The read word goes into the read-data register at the SRAM pins, and in the next cycle
it is decoded into the head queue, which holds three words. Entry 0 of the head queue is the head
of the slice. One word leaves each buffer every two cycles at most.

Buffer words are written as follows:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Contents
   * - 8:0
     - the character
   * - 12:9
     - Hamming check bits c3..c0
   * - 13
     - overall parity, chosen so that bits 13:0 hold an even number of ones
   * - 15:14
     - written as zero, not checked

The code is a SEC-DED code on Hamming positions 1 to 13. Data bits d0 to d8 take positions 3, 5,
6, 7, 9, 10, 11, 12 and 13, and check bit ck is the XOR of the data bits whose position has bit
k set:

* c0 = d0 ^ d1 ^ d3 ^ d4 ^ d6 ^ d8
* c1 = d0 ^ d2 ^ d3 ^ d5 ^ d6
* c2 = d1 ^ d2 ^ d3 ^ d7 ^ d8
* c3 = d4 ^ d5 ^ d6 ^ d7 ^ d8

On a read, the syndrome is the recomputed check bits XOR the stored ones and the overall check is
the XOR of bits 13:0. A zero syndrome with an even overall check is a clean word. An odd overall
check with a syndrome of 0 to 13 is a single-bit error, corrected by inverting the data bit at
that position and counted in ``PORT_ERRORS`` bits 15:8. A syndrome of 0 then points at the
overall parity bit and one of 1, 2, 4 or 8 at a check bit, so the character is already right.
Every other combination is uncorrectable and is handled as described under
`Uncorrectable words`_.

FCT requests follow the free places of the slice. The granted credit is the number of N-chars
that the far end may still send. It is cleared while the link is below Connecting. Each
character that comes with ``rx{p}_valid`` while the link is Connecting or Run uses one, whether
it is stored or dropped, and the count does not go below zero. In every cycle in which the free
places less the granted credit are 8 or more, the granted credit is 48 or less and the link is
Connecting or Run, the slice requests one FCT from its transmitter (``fct_request``) and adds 8
to the granted credit. Free places are the 1024 buffer words less every word held in the slice,
counting the input queue, the read pipeline and the head queue. A header that waits at the head
for an output therefore keeps its place. The granted credit never exceeds 56 or the free places,
so a far end that keeps to its credit cannot overflow the buffer. A link entering Connecting
gets its 56 credits as seven requests in seven consecutive cycles.

A character that is in the input register in a cycle without a write slot while four are
queued is lost, and so is one that finds the slice holding 1024 words. Neither happens while the
front-end keeps to its rates (interface specification, Receiver interface) and to the granted
credit, so a loss means a faulty front-end or a far end beyond its credit. Losing one can merge
two packets or turn a cargo character into a header. Releases 1.0 to 1.4 do not count such a
character, and release 1.5 counts it in ``PORT_DROPPED`` (section Dropped characters in release
1.5).

A run of characters on consecutive cycles into an empty queue is taken up to its eighth
character. Then the ninth is lost if the first was in the input register in a cycle without a
write slot, and otherwise the tenth, and after that every second character is lost while the run
lasts. A run of 2m characters (m of 4 or more) therefore loses m-4 of them on either phase.

Header lookup and the route register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice marks a character in its input register as a header when the last character it stored
was an end marker (an EEP written to close a packet included), or when it is the first since
reset. An end marker in this position is an empty packet and is marked as well. A marked
character that is stored goes into the slice's arrival register with its 10-bit buffer address.
In the next cycle it asks the route unit for a lookup, provided that the slice's route register
is free and no earlier arrival lookup of the slice is still in flight.

The route unit serves one lookup a cycle. Lookups from the head (see below) go before arrival
lookups. Among requests of one kind the slices are served in round-robin order, starting from
the slice after the one served last, with one pointer for both kinds. An arrival lookup that is
not served in its cycle is dropped, and its header is looked up when it reaches the head. Path
and invalid headers and end markers are decoded without the table, and logical headers read it,
but every lookup passes the same pipeline. The result of an arrival lookup is stored in the
slice's route register with the header's buffer address as its tag. The register counts as full
from the cycle in which the lookup is served until it is cleared.

The head of a slice is entry 0 of its head queue. A header at the head uses the route register
when the tag equals the head's buffer address. When the tag differs and an arrival lookup of the
slice is in flight, the header waits for that result. Otherwise the header is looked up again
from the decoded character at the head, and the pick waits for the result. A head lookup loads
the slice's request register directly and never touches the route register, so a result held
there for a later header stays for that header. The route register is cleared in the cycle after
the head shows its tagged address, whether that word is used as a header or passed over while a
packet is discarded. A result that lands after its header has already left the head must not be
stored. Every packet therefore follows its own header, however many headers the buffer holds.

Picks and arbitration
~~~~~~~~~~~~~~~~~~~~~

The request register of each input holds the group and priority of its head packet. A path
address gives the group of its one port and low priority. Every cycle, eight picks run side by
side, one for each input whose head packet has a route and no connection and whose pick
register is empty. A header that uses the route register picks from it in the same cycle. A
pick takes the lowest-numbered port of its group that is in Run, permitted for this input in the
current slot and free, and loads the pick register. An output is free when it has no connection
and no EEP owed, and its link is not held (below Connecting, or a domain of its port in reset).

Each output has its own arbiter, which reads the pick registers in the next cycle. When the
output is free it grants one of the inputs that picked it, high priority before low, and among
requests of equal priority in round-robin order, starting from the input after the one it
granted last (from input 1 after reset). One pointer serves both priorities and moves with every
grant. The grant register holds the connection. An input that
lost picks again in the cycle after the arbitration, so its pick register is loaded every second
cycle while it waits, and it may then take another free port of its group. A waiting packet
therefore never holds up another input.

A grant connects the input to the output until the packet's end marker has been written into the
transmit FIFO. The output is free again in the cycle in which ``tx_write`` shows the end marker.

Crossbar and transmit FIFO writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The head of a connected input is selected onto its output's FIFO write port (``tx_write``,
``tx_char``, both registered), one character every two cycles at most. A logical header is
written as the first character of its packet, and a path header has left the head before the
pick. A character is written only while the transmitter's credit (``tx_credit``) and its free
FIFO entries (``tx_fifo_free``) both exceed the number of writes that the output made in the
current cycle and the two cycles before. Both counts come from ``rsw_tx`` registered and lag the
switch's own writes by up to two cycles, so they are never overrun. The last credit or free
entry is used up to two cycles later than it could be, which slows an output only while its
credit or free entries are down to one. Every N-char written uses one credit.

Transmitters
~~~~~~~~~~~~

The transmit credit is counted on the ``clk_sys`` side. Each FCT received (``rx{p}_fct``) adds 8.
If that would take the credit above 56, the credit is set to 56, ``link{p}_credit_error``
pulses for one cycle and ``PORT_ERRORS`` bits 31:24 count it. The credit is cleared while the
link is below Connecting or either domain of the port is in reset. An FCT received while the link
is below Connecting is dropped and counted in ``PORT_DROPPED``.

The FIFO holds exactly ``TX_FIFO_DEPTH`` characters (16, or 8 or 32). It is written on ``clk_sys``
and read on ``clk_tx``, and its pointers cross in Gray code. An entry holds still from its write
until the read pointer has passed it, and the encoder loads the head entry straight from the FIFO,
with no register between them. FCT requests cross as a Gray-coded count. A
time-code crosses as a toggle, and the transmitter reads its value from the held ``clk_sys``
register (``time_code_held``) when it starts to send it. While the link is below Connecting, or
either domain of the port is in reset, the FIFO and the FCT count are held empty as in reset. From
release 1.1 an FCT request made while the ``clk_tx`` reset is seen on ``clk_sys`` is not counted,
because the count is cleared only once in each hold. Release 1.0 counted the requests made from
the fourth ``clk_sys`` edge after ``rst_tx_n`` falls and sent them once the port was released, on
top of the credit granted after reconnection. Both
sides are cleared in a fixed order by a request and acknowledge handshake, and the port is released
only after the link state has risen again and the handshake has returned, so for a few cycles after
the link reaches Connecting the FIFO still reports no free entry.

The read side sends, in this order of priority, a time-code, an FCT that is owed, an N-char from
the FIFO, and otherwise a NULL. What it may send follows the link state:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Link state
     - Transmitter
   * - ErrorReset, ErrorWait, Ready
     - D and S held low, encoder reset
   * - Started
     - NULLs only
   * - Connecting
     - NULLs and FCTs
   * - Run
     - time-codes, FCTs, N-chars and NULLs

The link state reaches ``clk_tx`` as three level bits (Started or above, Connecting or above, Run),
read so that a change caught half way never allows more than the lower state. Nothing is sent before
the first NULL. The bit period is the grade's start period until Run and the programmed divider of
``PORT_CONTROL`` in Run, both in ``clk_tx`` cycles. At 100 MHz these are ten cycles (10 Mbit/s) and
1 to 50 cycles (100 to 2 Mbit/s), and section Speed grades gives the 125 MHz grade's. A divider of 0
acts as 1 and one above the grade's top (50 at 100 MHz) acts as the top. The divider crosses to
``clk_tx`` by a handshake that repeats without end, and a new value or a change to or from Run takes
effect at the next bit, which may fall inside a character. The encoding on D and S is the standard
one: the parity bit, the data-control flag, then the data bits LSB first. Parity is odd over the
previous character's data or control bits and this character's parity and flag bits, and the first
parity bit after the encoder is reset takes the previous character as empty. A NULL is ESC followed
by FCT, and a time-code is ESC followed by a data character that holds it.

Time-codes and slots
~~~~~~~~~~~~~~~~~~~~

A time-code comes in on ``tc_in_tick`` with ``tc_in_time`` (flags in bits 7:6, time in 5:0). It
is valid when its time is one more than the time counter, modulo 64. A valid time-code is passed
to ``tc_out_tick`` and ``tc_out_time``, and with its flags to every transmitter whose
``rx{p}_state`` was Run in the ``tc_in_tick`` cycle. An invalid one is counted in ``TC_ERRORS``
and goes nowhere. Any time-code sets the time counter to its time, is recorded in ``TIME``, and
loads the slot word of that time into the permission matrix. The counter is 0 after reset, so
the first valid time-code has time 1.

A slot word has bit 8(i-1)+(j-1) set when input i may send to output j. With
``CONTROL.slot_enable`` = 0 every pair is permitted and slot words end no connection. With
``slot_enable`` = 1 the permission matrix is the word loaded at the last time-code, all zero
after reset until the first time-code. Slot words are loaded at every time-code whatever
``slot_enable`` is. The matrix in use is checked in every cycle, by the picks and by every open
connection. Setting ``slot_enable`` therefore applies the word of the current slot at once, and a
connection that this word does not permit ends as under `Connection ends`_. While
``slot_enable`` is 1, picks are held from a time-code until its word is loaded, and no grant is
given in that time.

A transmitter holds at most one time-code and reads its value from ``time_code_held`` only as it
starts to send it. Time-codes must therefore come at least 13 us apart, which covers a character
in progress and a whole time-code at the lowest rate and the crossing. At 100 MHz this is 1,300
``clk_sys`` cycles against 24 bit periods of 50 cycles, and at 125 MHz 1,625 cycles against 24 bit
periods of 62 cycles. With closer time-codes a transmitter may send either of them, neither, or a
value that mixes the two.

Pipeline and latency
--------------------

Cycle 0 is the ``clk_sys`` cycle in which ``rx{p}_valid`` is high with the header. Edge n is
the rising edge that ends cycle n-1, so the input register takes the header at edge 1. The
latency is the number of the edge at which ``tx_write`` first shows the packet's first forwarded
character at the FIFO write port of ``rsw_switch``. It is counted with the output idle, the pair
permitted, credit and FIFO space available, a drained slice, and no contention. Contention here
includes a lookup of another slice served at the routing table in the header's cycle 2, which
drops the header's arrival lookup, and a time-code that holds the header's pick or grant.
Latencies and rates in this section are in ``clk_sys`` cycles and hold in both grades, and section
Speed grades gives the main ones in ns.

A header has two paths through the slice, which meet at the pick. The route path is the same on
both write-slot phases. The character path depends on whether the header's cycle 1 is a write
cycle of its port, in which case the header is written at edge 2 straight from the input
register, or not, in which case it waits one cycle in the queue and is written at edge 3.

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - Edge
     - Route path
     - Character path, written at edge 2
     - Character path, written at edge 3
   * - 1
     - input register, header marked
     - input register
     - input register
   * - 2
     - arrival register with the buffer address
     - SRAM write
     - input queue
   * - 3
     - routing-table address register (lookup served in cycle 2)
     - SRAM read
     - SRAM write
   * - 4
     - routing-table read
     - read-data register at the SRAM pins
     - SRAM read
   * - 5
     - table data register at the SRAM pins
     - head queue entry 0 (decoded)
     - read-data register at the SRAM pins
   * - 6
     - route register, tagged
     -
     - head queue entry 0 (decoded)
   * - 7
     - pick register (route register used in cycle 6)
     -
     -
   * - 8
     - grant register
     -
     -
   * - 9
     - ``tx_write`` with the header
     -
     -

The route register at edge 6 is the later of the two paths on both phases, so an idle slice
takes nine cycles on odd and even ports alike. The pick of cycle 6 also loads the request
register and sends the forward command to the slice, which is not on the path.

The worst case without contention is an end marker one cycle ahead of the header, because the
end marker then takes the write slot that the header would have used. With the end marker's
``rx{p}_valid`` in cycle -1, counting the phases by the edges on which the port writes:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Edge
     - Writes on even edges
     - Writes on odd edges
   * - 0
     - end marker in the input register
     - end marker in the input register
   * - 1
     - header in the input register, end marker queued
     - header in the input register, end marker written
   * - 2
     - end marker written, header queued, arrival register
     - header queued, arrival register
   * - 3
     - end marker read
     - header written
   * - 4
     - header written
     - header read
   * - 5
     - header read
     - header read-data register
   * - 6
     - header read-data register, route register
     - header in head queue entry 0, route register
   * - 7
     - header in head queue entry 0
     - pick register
   * - 8
     - pick register
     - grant register
   * - 9
     - grant register
     - ``tx_write``
   * - 10
     - ``tx_write``
     -

The result is 10 cycles on even write edges and 9 on odd ones, against the 12 allowed. The end
marker leaves the head before the header arrives there, whether it ends a forwarded packet or a
discarded one. Characters queued ahead of the end marker add two cycles each, because the buffer
takes one write every two cycles, so the figures hold for a slice that was drained before the end
marker. Two cycles are left for a repeater register that the distance from an upper strip to the
south band may need. If one is added, every figure here grows by one.

For a path-addressed packet the header is stripped, and the count starts from the later of the
header and the first cargo character. The header's route register at edge 6 sends the strip
command at edge 7, the header leaves the head at edge 8 and the cargo character picks from the
request register in cycle 8:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - First cargo character
     - From the header
     - From the cargo
   * - in cycle 1
     - 11
     - 10
   * - in cycle 2
     - 11
     - 9
   * - in cycle 3 or later
     -
     - 8 or 9

A cargo character that comes three or more cycles after the header reaches the head on its own
character path (edge 5 or 6 after its ``rx{p}_valid``) and picks in that cycle, so it takes 8
cycles when it is written straight from the input register and 9 when it waits in the queue.

A header that finds no result for itself in the route register is looked up from the head.
With the header in head queue entry 0 at edge h, the stages are:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - h+1
     - head lookup request register
   * - h+2
     - routing-table address register (head lookups are served first)
   * - h+3
     - routing-table read
   * - h+4
     - table data register
   * - h+5
     - request register, forward command
   * - h+6
     - slice in the forward state
   * - h+7
     - pick register
   * - h+8
     - grant register
   * - h+9
     - ``tx_write``

This happens to a header that arrived while the route register held an earlier header's result,
or whose arrival lookup was dropped because another slice was served at the table in the same
cycle, and it is contention. An idle slice that loses the table takes 14 or 15 cycles in this
way, and each further head lookup served ahead of it adds one.

The output rate is one character every two ``clk_sys`` cycles on each output, set by the read
slot. In release 1.6 an output that resumes after waiting may leave three cycles once between two
characters. A core-level test measures the latency on both write-slot phases, on an odd and an even
port, and the rate at ``tx_write``.

A time-code moves through the scheduler as follows, counted from the cycle of ``tc_in_tick``:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 1
     - time-code input register, picks held from cycle 1 while ``slot_enable`` is 1
   * - 2
     - time counter and ``TIME``, ``tc_out_tick`` and ``tc_out_time``, transmitter send pulses
       (``tc_send``), invalid-code pulse, slot-table address register
   * - 3
     - slot-table read, ``TC_ERRORS`` count
   * - 4
     - slot read-data register at the SRAM pins
   * - 5
     - permission matrix loaded

No pick register is loaded at edges 2 to 5, and no grant is given at edges 2 to 5. A pick made
in cycle 5 uses the new word, and a connection that the new word does not permit is cut in
cycle 5, so it ends at edge 6.

Special cases
-------------

Discards
~~~~~~~~

A packet is discarded at the head of its input, up to and including its end marker, and counted
once in ``PORT_ERRORS`` bits 7:0 of its input, in these cases:

* its header is invalid (0, 9 to 31) or the table word fails parity or holds an empty group
* no port of its group is in Run (this is checked in every cycle in which the packet picks, so a
  packet that waits for a busy port is discarded if that port's link drops)
* it is path-addressed and the character after the header is an end marker, which would be an
  empty packet on the next link (this is decided at the head before any pick)
* its header, or the first character behind a stripped header, was read with an uncorrectable
  error

An end marker in the header position is an empty packet and is discarded and counted the same
way. A packet that waits for a port that is in Run but busy or not permitted is not discarded,
however long it waits.

Words are also dropped at the head in two cases that do not count in bits 7:0. These are the rest
of a packet whose connection was cut (see below), and the words that follow an uncorrectable word
in mid-packet up to the next end marker, which the count of uncorrectable words records instead.

Connection ends
~~~~~~~~~~~~~~~

A connection ends before its end marker in three cases, all decided in the output column so that
an end marker that has already been written is never followed by an EEP:

* the input's transaction timer expires
* the permission matrix in use does not permit the pair (``slot_enable`` = 1), after a time-code
  has loaded a new word or when ``slot_enable`` is set
* the output port is held, because its link is below Connecting or either domain of the port is
  in reset

The column checks the first two cases in every cycle of the connection. In a cycle in which the
head shows the end marker and it can be written, the packet ends normally and no EEP follows.
Otherwise the connection is cut at the next edge and the input discards the rest of its packet.
If anything of the packet was written, the output stays allocated with an EEP owed. The EEP is
written with the next credit ahead of any other character, and only then is the output freed. If
nothing was written, no EEP is owed and the output is free at once. In the third case the output
is freed with no EEP (the link is down), an EEP still owed is dropped, and the input discards the
rest of its packet. A cut connection is not counted as a discarded packet.

The transaction timer of an input takes the value of ``TIMER_LIMIT`` at the grant, and a later
write changes only later connections. A limit of 0 turns that connection's timer off. The timer
has its own prescaler, which starts with the connection and counts the limit down once every unit
of 160 ns, u = 16 ``clk_sys`` cycles at 100 MHz and u = 20 at 125 MHz. With a limit L and the grant
register loaded at edge G, the expiry is seen in cycle G+uL+1 and the connection is cut at edge
G+uL+2. An end marker written at that edge or earlier ends the packet normally. The timer stops
when the connection ends. A setting therefore keeps its time in both grades. For example, a limit
of 688 allows 110.08 us, so a 1,000-character packet that arrives at 100 Mbit/s, which takes
100 us, ends normally at either grade (design review, G3).

Links that leave Run
~~~~~~~~~~~~~~~~~~~~

Characters that come with ``rx{p}_valid`` while the registered link state is not Run are dropped
and counted in ``PORT_DROPPED``. If the link leaves Run while a packet is partly stored (the last
stored character was not an end marker), the slice writes an EEP into its buffer to close it. The
packet is then forwarded with the EEP at its end, like any other, and the next character stored
after the link returns to Run is a header. When the slice has no room, the EEP waits until it has.
A character that arrives in Run while the EEP still waits is dropped and counted in
``PORT_DROPPED`` as well.

On the output side a link that falls below Connecting ends its connection as above. While the
link is below Connecting the transmit credit and granted credit are cleared and the FIFO and FCT
count are held as in reset, so both ends restart their credit at zero and no character bought
with old credit is sent after reconnection. A link that left Run for Connecting would keep its
connection, but the SpaceWire state machine leaves Run only to ErrorReset.

Headers while the route register is full
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While a packet at the head waits (for credit, say), later headers may arrive in any number. Only
a header that finds the route register free is looked up on arrival. The others are looked up at
the head, and the tag makes sure that no result is used by the wrong header. With outputs 3 and 4
out of credit and packets P1 to P4 on input 1, P1 holds output 3, P2's result fills the route
register with P2's tag, and P3 waits in the buffer without a lookup. When P1 ends, P2 uses the
route register and waits for output 4, and P4, arriving now, finds the register free and is
looked up on arrival. When P2 ends, P3 is looked up at the head, and P4's result stays in the
route register until P4 reaches the head and uses it.

Uncorrectable words
~~~~~~~~~~~~~~~~~~~

A word read with an uncorrectable error is counted in ``PORT_ERRORS`` bits 23:16 and stands in
the head queue as an EEP. If a packet is being forwarded, the EEP ends it on its output. The
slice then discards every word up to and including the next end marker that is not itself
uncorrectable. An uncorrectable word is never taken as an end marker. A double error on a header,
or on the first character behind a stripped header, therefore discards its packet, which is
counted in bits 7:0. A double error on an end marker ends its packet with an EEP and discards the
following packet as well, without a count in bits 7:0, and a result tagged for that packet's
header is cleared as the head passes it, so every later packet still follows its own header.

Time-codes and links
~~~~~~~~~~~~~~~~~~~~

A time-code is passed to transmitter p only while link p is in Run. While the link is not in Run,
the transmitter discards a time-code that is waiting to be sent and its time-code crossing is
held as in reset. A time-code left pending when a link drops is therefore never sent after the
link restarts.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 25 35 20 20

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_slice[1..8].u_buffer``
     - ``RM_IHPSG13_1P_1024x16_c2_bm_bist``
     - 236.8 x 336.46
     - receive buffer
   * - ``u_route.u_table``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.8 x 118.78
     - routing table
   * - ``u_scheduler.u_slots``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - slot table

Each macro sits behind a wrapper (``rsw_sram_1024x16``, ``rsw_sram_256x16``,
``rsw_sram_64x64``) with the ports clock, enable, write, address, write data and read data. BIST
inputs are tied inactive, ``A_DLY`` is tied to 1, every bit-mask input is tied to 1 and the read
enable is the enable without the write. The macro area is 716,006 um2 (eight buffers of
79,673.7 um2, the table at 28,127.1 um2 and the slot table at 50,489.1 um2).

At the slow corner (1.08 V, 125 C) a 1024x16 gives its data 7.1 to 7.4 ns after its clock edge,
depending on the clock slew and the load. The budget for the read path, in ns, is:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - 100 MHz
     - 125 MHz grade
   * - clock period
     - 10.0
     - 8.0
   * - setup uncertainty
     - -0.30
     - -0.30
   * - access time with 5% derate (7.42 x 1.05)
     - -7.79
     - -7.79
   * - setup of the capturing flop
     - -0.19
     - -0.19
   * - left for wire, skew and the capturing clock
     - 1.72
     - -0.28

About 1.7 ns is too little for logic, so every SRAM output goes straight into a register placed
at its pins (read-data register, table data register, slot read-data register), and nothing else
is done in that cycle. The read margin was not measured on its own, but no path in func or
capture has less than 1.852 ns of setup slack at the slow corner (run 8, sign-off), so every read
path keeps at least that. The address and control hold time is up to 0.87 ns at the slow corner,
so each SRAM input needs about one delay cell, placed in the pin channel or beside the strip.
Hold is therefore repaired with a 0.1 ns margin after the clock trees and again on the routed
wires, where run 8 added 514 hold buffers.

At the 125 MHz grade's 8 ns the same estimate falls 0.28 ns short. The grade's read timing is
given with its layout, which this document does not describe.

The routing table and the slot table are shared between the datapath and AXI. The datapath
always wins a cycle (a lookup, or a time-code's slot read), and an AXI read or write uses the
next cycle that the datapath leaves free. A time-code's read and an AXI commit of the same slot
word therefore never mix, and a time-code loads the whole old word or the whole new one.
SLOT_LOW writes go to a staging register, and SLOT_HIGH writes both halves in one SRAM write.

The SRAM contents are undefined after power-up and are not cleared by any reset. Software must
write every routing-table word it uses and every slot word before setting ``slot_enable``.

Every register that drives a pin of the routing table or the slot table changes only at a rising
edge of ``clk_sys``, in reset too, because a pin that moved between edges would fall inside the
macro's setup and hold window (up to 0.97 ns of setup and 1.38 ns of hold in the 256x16's
slow-corner Liberty) and could write a word that no access names. The enable and write registers (``table_enable``,
``table_write``, ``slot_pin_enable``, ``slot_pin_write``) and the write data (``access_data`` and
the slot staging register) are cleared synchronously, at the first edge in reset. The address
registers (``table_address``, ``slot_pin_address``) have no reset and take the address of the
cleared lookup. This holds from releases 1.1.1, 1.2.1, 1.3.1, 1.5.1 and 1.6.1 on (section Reset
fix 1). In releases 1.0 to 1.6 these registers are cleared asynchronously.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 11 32 9 10 10 28

   * - Clock
     - Source
     - Period, 100 MHz
     - Period, 125 MHz grade
     - Setup unc.
     - Sinks
   * - ``clk_sys``
     - pad, through ``u_occ_sys``
     - 10 ns
     - 8 ns
     - 0.3 ns
     - slices, route unit, scheduler, crossbar, FIFO write sides, registers, all ten SRAMs
   * - ``clk_tx``
     - separate oscillator pad, asynchronous to ``clk_sys``, through ``u_occ_tx``
     - 10 ns
     - 8 ns
     - 0.3 ns
     - transmitter read sides, serializers, D and S flops
   * - ``clk_cfg``
     - ``clk_sys`` divided by two outside the block, edge-aligned, through ``u_cfg_clock_mux``
     - 20 ns
     - 16 ns
     - 0.6 ns
     - AXI4-Lite slave
   * - ``scan_clk``
     - test pad
     - 40 ns
     - 40 ns
     - 0.3 ns
     - every scan flop in shift, the AXI slave in shift and capture

Hold uncertainty is 50 ps on every clock. Setup is timed at the slow corner and hold at the slow and
fast corners. Paths between ``clk_cfg`` and ``clk_sys`` are single-cycle paths of one ``clk_sys``
period, but the logic treats the two as unrelated and crosses between them by handshake. Every
crossing ends in a two-flop synchronizer or in data that a synchronized signal qualifies:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Direction
     - Signal
     - Crossing
   * - ``clk_sys`` to ``clk_tx``
     - transmit FIFO write pointer
     - Gray count, synchronizer
   * - ``clk_sys`` to ``clk_tx``
     - transmit FIFO entries
     - held still from their write until the read pointer has passed them, loaded straight into
       the encoder
   * - ``clk_tx`` to ``clk_sys``
     - transmit FIFO read pointer
     - Gray count, synchronizer
   * - ``clk_sys`` to ``clk_tx``
     - FCT requests
     - 4-bit Gray count, synchronizer
   * - ``clk_sys`` to ``clk_tx``
     - time-code
     - toggle through a synchronizer, value held in ``time_code_held`` and read by the encoder
       as the time-code starts
   * - ``clk_sys`` to ``clk_tx``
     - link state
     - three level bits through a synchronizer, read as a thermometer
   * - ``clk_sys`` to ``clk_tx``
     - transmit divider
     - value held, toggle handshake repeated without end
   * - both ways
     - hold of the FIFO and FCT count, hold of the time-code crossing
     - request and acknowledge, each through a synchronizer
   * - ``clk_tx`` to ``clk_sys``
     - ``clk_tx`` reset
     - level through a synchronizer that resets to 1
   * - ``clk_cfg`` to ``clk_sys``
     - AXI access
     - four-phase request through a synchronizer, fields held
   * - ``clk_sys`` to ``clk_cfg``
     - acknowledge and response, ``clk_sys`` out of reset, ``busy`` of the register file
       (``u_regs.busy`` into ``u_axi.u_busy_sync``)
     - levels through synchronizers, response data held
   * - ``rst_sys_n`` to ``clk_cfg``
     - ``clk_sys`` reset, for the AXI ready signals
     - asserted asynchronously, released through a second two-flop synchronizer on ``clk_cfg``
       (``u_sys_cfg_reset_sync``)

Each domain has its own reset pin, asserted asynchronously and released through a two-flop
synchronizer in its domain. The domain leaves reset at the second rising edge of its clock after
the pin rises. ``rst_sys_n`` is also released through a second synchronizer on ``clk_cfg``
(``u_sys_cfg_reset_sync``), which holds the AXI ready signals low while the ``clk_sys`` logic is in
reset. In ``test_mode`` the synchronizers are bypassed and the pin drives the reset. The
registers, SRAM contents aside, take the reset values of the register map.

A reset of ``clk_sys`` alone (``rst_sys_n``):

* empties every slice (the buffers' pointers return to zero), clears every route register,
  request register, pick register, connection, owed EEP and timer, restarts the arbiters at
  input 1, and sets the time counter and permission matrix to zero
* returns every register and the slot staging register to its reset value, while the routing
  table and slot table keep their contents. The registers at the tables' pins take their reset
  values at the first ``clk_sys`` edge in reset (section Memories), so ``clk_sys`` must run while
  ``rst_sys_n`` is low
* holds ``link{p}_disable`` high for every port during the reset and for a few cycles after it
  (interface specification, Link controls), so the front-end drops every link to ErrorReset and
  both ends restart their credit at zero
* resets every transmit FIFO as a whole: the ``clk_tx`` side sees the reset through a
  synchronizer and holds its read pointer at zero, and because the link state then reads
  ErrorReset, D and S are held low
* ignores receiver characters and FCTs and ``tc_in_tick`` while in reset, and keeps the AXI ready
  signals low
* gives one response to an AXI access that is in progress when ``rst_sys_n`` falls, and carries
  it out before the reset, after it against the reset values, or, for a write, both, which is
  free. A read returns its register's value either way, because the response register
  (``response_data``) has no reset and keeps the data of the access that it answers. A
  ``SLOT_HIGH`` write carried out after the reset commits the reset staging register (zero) as
  its low half, so software writes every slot word again after a ``clk_sys`` reset, before it sets
  ``slot_enable``. In releases 1.0 to 1.6 the response register is cleared by the reset, and a
  read whose acknowledge is crossing to ``clk_cfg`` as the reset falls returns 0

A reset of ``clk_tx`` alone (``rst_tx_n``):

* sets every D and S output low at once and resets the encoders, rate counters, read pointers and
  the ``clk_tx`` halves of the FCT and time-code crossings
* is seen in ``clk_sys`` through a synchronizer. A flag is set as the pin falls and cleared at
  the first ``clk_tx`` edge after the domain leaves reset, and ``link{p}_disable`` follows it
  for every port (interface specification, Link controls)
* while it is seen, clears the transmit credit, holds the FIFO write pointers at zero, ends every
  connection with no EEP and discards every pending time-code. FCTs received then are dropped and
  counted in ``PORT_DROPPED``
* leaves the slices, buffers, route unit, scheduler and registers as they are, so buffered
  packets continue, and those whose group has no port in Run are discarded

A reset of ``clk_cfg`` alone (``rst_cfg_n``) resets the AXI slave only. An access in progress
is carried out whole or not at all, which is free, and its response is lost. After the reset the
slave starts a new access only once the ``clk_sys`` side has finished the old one (a
routing-table access may still be waiting for its SRAM cycle) and the handshake has returned to
idle.

No port accepts a transfer while the logic behind it is in reset. Receiver characters and FCTs,
time-codes and AXI transfers are refused as above, and the D and S outputs stay low. The AXI ready
signals are low while either the ``clk_cfg`` or the ``clk_sys`` logic is in reset (interface
specification, AXI4-Lite). In ``test_mode`` the ready signals ignore ``rst_sys_n``
(``axi_sys_rst_n`` in ``berbera_rsw``), because the tester drives the reset pins and the slave
shifts with the chains. An access presented in the first cycle after a reset ends is served
normally once its ready rises. A character presented then finds the link state at ErrorReset (the
front-end's link was dropped) and is dropped and counted.

Speed grades
------------

The block is built in two speed grades. The 100 MHz grade is the one released as 1.0 and 1.1.
The 125 MHz grade, in trial and not released, has release 1.1's function, ports, pin places,
outline and macro places, and runs ``clk_sys`` and ``clk_tx`` at 125 MHz and ``clk_cfg`` at
62.5 MHz. Each grade takes its figures from its own grade package (rtl/rsw_grade_100.sv or
rtl/rsw_grade_125.sv, both named ``rsw_grade``), which the grade's design description selects.

What the neighbouring blocks fix stays in ns in both grades: the setup and hold uncertainties, the
corners, the insertion and skew caps, the D and S launch offset and the port budgets (integration
notes, sections Clocks and Port budgets). Figures in cycles, such as the switching latency and the
output rate, stay in cycles and take less time at 125 MHz. The transaction timer's unit keeps its
time, so a ``TIMER_LIMIT`` setting gives the same limit in both grades.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 100 MHz (releases 1.0, 1.1)
     - 125 MHz grade (in trial)
   * - bit period until Run
     - 10 ``clk_tx`` cycles, 10 Mbit/s
     - 12 ``clk_tx`` cycles, 10.42 Mbit/s
   * - divider in Run, ``PORT_CONTROL`` bits 13:8, 0 acting as 1
     - 1 to 50, and 51 to 63 act as 50
     - 1 to 62, and 63 acts as 62
   * - bit rate in Run with divider d
     - 100/d Mbit/s, 2 to 100 Mbit/s
     - 125/d Mbit/s, 2.02 to 125 Mbit/s
   * - ``TIMER_LIMIT`` unit
     - 16 ``clk_sys`` cycles, 160 ns
     - 20 ``clk_sys`` cycles, 160 ns
   * - timer limits, ``TIMER_LIMIT`` 1 to 16,777,215
     - 160 ns to 2.68 s
     - 160 ns to 2.68 s
   * - time-codes apart, at least
     - 1,300 ``clk_sys`` cycles, 13 us
     - 1,625 ``clk_sys`` cycles, 13 us
   * - switching latency allowed, 12 ``clk_sys`` cycles
     - 120 ns
     - 96 ns
   * - switching latency of an idle slice (9 cycles) and worst case without contention (10)
     - 90 and 100 ns
     - 72 and 80 ns
   * - output rate, one character every two ``clk_sys`` cycles
     - 20 ns a character
     - 16 ns a character
   * - sustained workload, every link at divider 1
     - 100 Mbit/s
     - 125 Mbit/s

Both start rates lie within the standard's 10 +/- 1 Mbit/s (SpaceWire standard overview, Data
Signalling Rate). The 125 MHz grade has no divider that gives 100 Mbit/s, because divider 1 gives
125 Mbit/s and divider 2 gives 62.5 Mbit/s, so a system that needs exactly 100 Mbit/s uses the
100 MHz grade (integration notes, section 125 MHz grade).

The floorplan and clocking figures below, and every figure that names a run, are those of the
100 MHz grade, except in section Floorplan and clocks of the 125 MHz grade.

Modes and clock controllers
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Mode
     - ``test_mode``, ``scan_en``
     - Clocks
   * - func
     - 0, 0
     - functional clocks pass both controllers, ``u_cfg_clock_mux`` passes ``clk_cfg``
   * - shift
     - 1, 1
     - every scan flop is clocked by ``scan_clk`` through the controllers' muxes and
       ``u_cfg_clock_mux``
   * - capture
     - 1, 0
     - each controller passes exactly two functional pulses, the AXI slave stays on ``scan_clk``,
       which the tester holds low

Each controller contains a clock gate (``rsw_clock_gate`` around ``sg13g2_slgcp_1``) and a clock
mux (``rsw_clock_mux`` around ``sg13g2_mux2_2``). In capture it synchronizes the fall of
``scan_en`` into its free-running functional clock with two flops, then opens the gate for exactly
two cycles and keeps it closed until ``scan_en`` rises again. The mux select follows ``scan_en``
directly, so the switch is free of glitches only while both mux inputs are low when ``scan_en``
changes. The capture window and ``scan_clk`` are therefore bound by the test protocol (integration
notes, section Test protocol). The controller's own flops run on the free functional clock and are
not scanned.

``clk_cfg`` keeps running in test because ``clk_sys`` must run for the controllers, so
``u_cfg_clock_mux`` selects ``scan_clk`` on ``test_mode`` alone, a static select. The AXI slave
shifts with the chains and holds its state through the capture window. Paths between it and
``clk_sys`` cross domains in capture and are not captured, and neither are paths between
``clk_sys`` and ``clk_tx``. The ``clk_cfg`` clock and the AXI budgets apply in func only.

Every flop except the controllers' and the reset synchronizers' first stages is a scan flop.
There are 16 chains of at most 400 flops, and no chain mixes clock domains, so no lockup latch is
needed. The first stage of every other synchronizer is stitched straight into its own second
stage, so no chain ends on one. Within a domain the flops are taken in a serpentine across the
die and cut into chains of equal length. The transmit FIFO storage is written on ``clk_sys`` and
counts there. The chains were stitched as follows in run 12, as in every run since run 8, and the
clock figures count the same flops on each tree, with the unscanned first stages of the reset synchronizers added
(one on ``clk_sys``, one on ``clk_tx`` and two on ``clk_cfg``):

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Chain
     - Domain
     - Flops
     - Ports
   * - 0
     - ``clk_cfg``
     - 147
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1 to 13
     - ``clk_sys``
     - 393 each
     - ``scan_in[1]`` to ``scan_in[13]``, ``scan_out[1]`` to ``scan_out[13]``
   * - 14
     - ``clk_tx``
     - 345
     - ``scan_in[14]``, ``scan_out[14]``
   * - 15
     - ``clk_tx``
     - 344
     - ``scan_in[15]``, ``scan_out[15]``

``scan_en`` reaches the scan flops through a tree of eight-way ``sg13g2_buf_4`` branches, five
levels deep, in chain order. The margin is small. ``clk_sys`` has room for 91 more flops in its
13 chains and ``clk_tx`` for 111 in its two, so 92 more ``clk_sys`` flops would need a
seventeenth chain. The plan's estimate of about 4,500 flops was exceeded, mainly by the register
file's counters, the tagged route registers and the crossing handshakes. The transmitter's
redundant registers (a prefetch register beside the encoder and a ``clk_tx`` copy of the
time-code value) were removed so that ``clk_tx``, which had 833 scan flops before, fits two
chains and 16 chains suffice.

Clock gating in release 1.3
---------------------------

Release 1.3 is release 1.1's function at 100 MHz with most ``clk_sys`` register banks behind
clock gates, to cut the power of the sustained workload. Each gated bank is clocked through one
``rsw_clock_gate`` (the library's latch-based gate with scan enable, ``sg13g2_slgcp_1``) and loads
on every edge of its gated clock, so the enable mux in front of each of its flops is gone. The
switch is ``CLOCK_GATING`` in the grade package, 0 in rtl/rsw_grade_100.sv and
rtl/rsw_grade_125.sv and 1 in rtl/rsw_grade_lp.sv, which holds the 100 MHz figures. Every unit keeps
both forms under ``if (rsw_grade::CLOCK_GATING)`` generate branches, and the ungated branch is the
code of releases 1.0 to 1.2. Releases 1.0, 1.1 and 1.2 therefore keep the gates off, and their
synthesized netlists must stay byte-equal to the released ones. Registers are declared outside the
branches, so every flop keeps its name.

A bank qualifies with 8 or more flops on one enable that is high in fewer than half of the
workload's cycles (one character per link every ten ``clk_sys`` cycles). On the workload's
activity at sign-off (run 34), every gate's enable is high in at most 14.4% of the cycles (the
slices' head entries), and half of them in under 0.55%. These are not gated:

* the transaction timers, the FCT and Gray counts, synchronizers, the clock controllers, reset
  synchronizers and the D/S flops
* every ``clk_tx`` register, and the AXI4-Lite slave on ``clk_cfg``
* registers that load in every cycle and have no enable, such as the input, arrival and buffer read
  registers of the slices, the route unit's pipeline and picks, and ``slot_data``
* banks of fewer than 8 flops on one enable, such as the arbiters' ``last`` and ``CONTROL``

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 10 34

   * - Unit
     - Bank
     - Gates
     - Flops
     - Enable
   * - ``rsw_tx_fifo``
     - ``storage[e]``, one entry
     - 128
     - 1,152
     - ``write_enable`` with the write pointer at e
   * - ``rsw_tx``
     - ``time_code_held``
     - 8
     - 64
     - ``tc_send``
   * - ``rsw_regs``
     - ``access_write``, ``access_write_enable``, ``access_address``, ``access_data``
     - 1
     - 44
     - ``phase`` IDLE, ``request_synced`` and not ``acknowledge``
   * - ``rsw_regs``
     - ``response_data``
     - 1
     - 32
     - ``phase`` ACCESS without a table access, or TABLE_WAIT with a table done
   * - ``rsw_regs``
     - ``timer_limit``
     - 1
     - 24
     - ``register_write`` to ``TIMER_LIMIT``
   * - ``rsw_regs``
     - ``slot_staging``
     - 1
     - 32
     - ``register_write`` to a ``SLOT_LOW``
   * - ``rsw_regs``
     - ``link_start``, ``link_autostart``, ``disable_request`` and ``rate_divider`` of a port
     - 8
     - 72
     - ``register_write`` to its ``PORT_CONTROL``
   * - ``rsw_regs``
     - ``tc_error_count``
     - 1
     - 8
     - clearing write, or ``tc_error`` below 255
   * - ``rsw_regs``
     - ``discard_count``, ``ecc_corrected_count``, ``ecc_uncorrectable_count`` and
       ``credit_error_count`` of a port, one gate each
     - 32
     - 256
     - ``errors_clear``, or the counter's event below 255
   * - ``rsw_regs``
     - ``dropped_count`` of a port
     - 8
     - 128
     - ``dropped_clear``, ``drop_event`` or ``fct_drop_event``
   * - ``rsw_route``
     - ``route_tag``, ``route_strip``, ``route_discard``, ``route_group``, ``route_priority`` of
       an input
     - 8
     - 168
     - ``arrival_here`` and not ``arrival_passed``
   * - ``rsw_route``
     - ``request_group``, ``request_priority`` of an input
     - 8
     - 72
     - ``result_here`` or ``fast``
   * - ``rsw_scheduler``
     - ``time_count``, ``time_last``, ``time_seen``
     - 1
     - 15
     - ``tick``
   * - ``rsw_scheduler``
     - ``tc_out_time``
     - 1
     - 8
     - ``tc_valid``
   * - ``rsw_scheduler``
     - ``permission``
     - 1
     - 64
     - ``c_tc``
   * - ``rsw_slice``
     - ``queue_char[k]``, one queue entry
     - 32
     - 288
     - ``queue_push`` with ``queue_free`` at k
   * - ``rsw_slice``
     - ``packet_open``, ``after_end``, ``push_address``
     - 8
     - 96
     - ``push``
   * - ``rsw_slice``
     - ``stored``
     - 8
     - 88
     - ``push`` or ``pop``, not both
   * - ``rsw_slice``
     - ``write_pointer``
     - 8
     - 80
     - ``write_now``
   * - ``rsw_slice``
     - ``read_pointer``
     - 8
     - 80
     - ``read_now``
   * - ``rsw_slice``
     - ``entry_valid[k]``, ``entry_char[k]``, ``entry_corrupt[k]``, one head entry
     - 24
     - 264
     - ``pop`` or ``insert[k]``
   * - ``rsw_slice``
     - ``head_address``
     - 8
     - 80
     - ``pop``
   * - ``rsw_crossbar``
     - ``owner`` of an output
     - 8
     - 64
     - a grant while the output is not held, owes no EEP and is not active
   * - ``rsw_crossbar``
     - ``char_out`` of an output
     - 8
     - 72
     - not held, and an owed EEP with ``ready``, or ``finish`` or ``forward``
   * - Total
     -
     - 320
     - 3,251
     -

The counts are those of the synthesized netlist of release 1.3 (``make lp-synth``), which holds
5,959 flops like release 1.1. 871 flops still load through an enable mux, against 3,970 in release
1.1, and no flop behind a gate has one. ``dropped_count`` and the head entries had no enable in the
RTL. The first changes only on a clear or an event and the second only on a pop or an insert, so
those open their gates. A register with a synchronous clear and an enable opens its gate on
either, so the clear still loads.

Each gate's test enable is ``scan_en``, so every flop clocks in shift. In capture ``scan_en`` is
low and the functional enables gate the two capture pulses as in function, so a bank whose enable
is low in the captured state keeps its value. The gates' latches are not scan cells, and the
chains hold the same flops as in release 1.1.

Each gate is also open while the ``clk_sys`` reset is asserted. The flops have asynchronous resets
and need no clock for them in silicon. A two-state simulation can start with the reset
synchronizer's output already low, with no falling edge, and a bank behind a closed gate then
keeps its start-up values. The testbench failed in this way on the first gated RTL
(``link_autostart`` and the dividers read 0 after reset), and passes with the gates open in reset.
The reset synchronizer's output therefore also reaches every gate's enable, and the layout must
time that path as a clock-gating setup check, besides the recovery checks at the flops.

``tc_out_time``, ``link_start`` and ``link_autostart`` drive ports and are behind gates. Their
clock arrival counts in the mean arrival of the port registers, which must stay within 0.15 ns of
release 1.1's at the slow corner and 0.1 ns at the fast one in every mode.

Clock tree of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

The library's gate has one drive strength, so a gate never drives flops. It stands two cells
above them, where a buffer that feeds leaves stands, and drives leaf buffers (size 4) of its own
bank, each for up to 8 flops placed beside them. The free ``clk_sys`` flops and the SRAM clock
pins get leaves and feeders (size 4) of the same kind, so every ``clk_sys`` sink lies two cells
below the tree. The tree builder then balances the tree above to a stand-in flop at each gate and
feeder, whose clock net the gate or feeder takes afterwards. A bank whose flops spread over more
than 120 um (half the perimeter of their box) gets a copy of its gate for each part, on the same
enable and test enable, because one weak gate would drive long wires. The layout of run 35 holds
474 gates, 320 of the RTL and 154 copies, with 672 gated leaves, and 234 free leaves under 118
free feeders. The tree's buffers above the gates stay at the tree builder's sizes, because taking
them a size down moved the port registers' mean arrival by more than 0.1 ns. ``clk_tx`` and
``clk_cfg`` are built as in release 1.0.

Revision cells in release 1.4
-----------------------------

Release 1.4, the compact derivative, has release 1.3's function, and ``ID`` reads the same value.
Its low byte, the revision, comes from eight tie cells in ``rsw_revision`` instead of a constant
in the read logic. Each bit's cell (``u_tie``) drives the read mux, and a tie cell of the other
polarity (``u_other``) stands beside it with its output open. A metal-only ECO can then give a
later revision its own ``ID`` by moving the read wire of a bit from ``u_tie`` to ``u_other``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Revision bit
     - ``u_tie``
     - ``u_other``
   * - 0
     - ``sg13g2_tiehi``
     - ``sg13g2_tielo``
   * - 1 to 7
     - ``sg13g2_tielo``
     - ``sg13g2_tiehi``

The switch is ``REVISION_CELLS`` in the grade package, 1 only in rtl/rsw_grade_compact.sv. With it
at 0, ``rsw_regs`` reads the constant as before, and releases 1.0 to 1.3 synthesize byte-equal to
the released netlists (``make release-netlists``). Both cells of every bit carry ``keep``, because
synthesis drops a cell whose output nothing reads. The synthesized netlist names them
``u_regs.g_revision.u_revision.g_bit[K].g_pair.u_tie`` and ``...g_pair.u_other`` for bit K, and
each ``u_tie`` reaches only ``u_regs.response_data[K]``. The layout must keep all sixteen cells
and place each pair beside the register read logic.

``make compact-equivalence-13`` proves the synthesized netlist equal to release 1.3's function,
the same RTL with rtl/rsw_grade_lp.sv and without ``rsw_revision``. On a copy of the netlist with
bit 1's read wire moved to its ``u_other``, the check found a difference at ``s_axi_rdata[1]`` and
the reset test read 0x5253_5703.

Dropped characters in release 1.5
---------------------------------

Release 1.5 is release 1.4 with its first metal-only ECO, wired from spare cells on release 1.4's
final layout. Its slices count every character that they do not store, and ``ID`` reads
0x5253_5702, with the read wires of revision bits 0 and 1 moved to their ``u_other`` cells. The
loss itself, the granted credit, the framing of packets and every other register are as in
release 1.4.

A character with ``rx{p}_valid`` in cycle 0 is in the input register in cycle 1, where it is
stored if the registered state is Run, no closing EEP is owed and the slice has room (a write
slot or fewer than four queued, and fewer than 1024 words held). Otherwise it is dropped, and
the slice registers its drop event at edge 2:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Character in the input register
     - Releases 1.0 to 1.4
     - Release 1.5
   * - state not Run
     - dropped and counted
     - dropped and counted
   * - Run, closing EEP owed
     - dropped and counted
     - dropped and counted
   * - Run, no write slot and four queued
     - lost, not counted
     - lost and counted
   * - Run, 1024 words held
     - lost, not counted
     - lost and counted

The event is one bit, so a character that meets more than one of these conditions counts once.
``PORT_DROPPED(p)`` adds it at edge 3. An FCT dropped with ``rx{p}_fct`` in cycle 0 (below
Connecting, or in a ``clk_tx`` reset as the interface specification gives) is added at edge 3 as
well, so a character and an FCT dropped in one cycle add 2 at one edge. In Run an FCT is dropped
only in a ``clk_tx`` reset, so a lost character meets a dropped FCT only at a front-end that holds
Run while ``link{p}_disable`` is high. A clearing write takes effect at one ``clk_sys`` edge, at
which the field is loaded with the drops added at that edge (0, 1 or 2). Drops added at earlier
edges are cleared, and those added later count on from that value.

Deep-buffer derivative in release 1.6
-------------------------------------

Release 1.6 gives each port a receive buffer of 4096 words, so that a packet of up to 4,000 data
characters is taken whole from its link while its output waits. Everything else is release 1.5's
function at 100 MHz, with release 1.3's gated banks, release 1.4's spare and revision cells and
release 1.5's count of characters lost in Run. The grade package rtl/rsw_grade_deep.sv sets
``BUFFER_DEPTH`` to 4096 and ``TWO_CYCLE_READ`` to 1. Every other package keeps 1024 places and
the one-cycle read, so releases 1.0 to 1.5 are built as before.

``ID`` reads 0x5253_5710. The revision byte 0x10 comes from release 1.4's revision cells (section
Revision cells in release 1.4), built from the package's ``ID_REVISION``, so bit 4's ``u_tie`` is
an ``sg13g2_tiehi`` and every other bit's is an ``sg13g2_tielo``. A later metal-only ECO can move
the revision as release 1.5 did.

Buffer, widths and credit
~~~~~~~~~~~~~~~~~~~~~~~~~

``u_slice[1..8].u_buffer`` is ``RM_IHPSG13_1P_4096x16_c3_bm_bist`` (416.64 x 618.3 um,
257,608.5 um2) behind the wrapper ``rsw_sram_4096x16``, and the word is release 1.0's (section
Receive side). The wrapper has the ports and ties of ``rsw_sram_1024x16`` and a ``test_mode``
input, which holds ``A_MEN`` low, and with it ``A_WEN`` and ``A_REN``. In scan shift and capture
the buffers are therefore out of access and ``A_DOUT`` does not change. The macro area becomes
2,139,484 um2.

The slice's addresses and counts grow with the depth:

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Register
     - Releases 1.0 to 1.5
     - Release 1.6
   * - write pointer, read pointer, push address, head address, arrival address
     - 10 bits
     - 12 bits
   * - words held (``stored``)
     - 11 bits
     - 13 bits
   * - route unit's tags (route register and lookup pipeline)
     - 10 bits
     - 12 bits

Every rule that names 1024 names 4096 in release 1.6. The slice requests an FCT while the granted
credit is 48 or less and the words held plus the granted credit are at most 4088, and a character
that finds 4096 words held is refused and counted in ``PORT_DROPPED(p)`` as in release 1.5. The
granted credit still never exceeds 56.

Because the slice stops granting credit with fewer than eight places free, a far end that keeps to
its credit can send 4089 to 4096 characters into a buffer whose output is held. A whole packet of
up to 4,089 characters, header and end marker included, is therefore always taken. A packet of
4,098 characters (a header, 4,096 data characters and an end marker) leaves 2 to 9 of them on the
link until its output is released.

Two-cycle read
~~~~~~~~~~~~~~

At the slow corner a 4096x16 gives its data 8.89 to 9.03 ns after its clock edge, depending on
the clock slew and the load, so a read does not fit one cycle. In ns:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - One cycle
     - Two cycles
   * - clock period
     - 10.0
     - 20.0
   * - setup uncertainty
     - -0.30
     - -0.30
   * - access time with 5% derate (9.03 x 1.05)
     - -9.48
     - -9.48
   * - setup of the read register
     - -0.31
     - -0.31
   * - left for wire, skew and the capturing clock
     - -0.09
     - 9.91

An early buffer clock cannot pay for the shortfall inside the 0.6 ns skew cap, so none is used
and the slice reads in two cycles. A read is issued in a read slot at edge r, with ``A_MEN`` and ``A_REN`` high. The
next cycle is the write slot, where ``A_REN`` is low, so the macro holds ``A_DOUT`` whether a
character is written or not. A flop (``read_held``) enables the read register only in the cycle
before edge r+2, so the register takes ``A_DOUT`` at edge r+2, and the decoded word enters the head
queue at edge r+3. Every word therefore reaches the head one cycle later than in release 1.5. The
word held between the two edges counts among the three words read and not yet left the head, and
one word still leaves the buffer every two cycles.

In func the paths from ``A_DOUT`` to the read registers are a multicycle path of two, with hold at
the launch edge. Two assertions back it in simulation. The testbench's model of the buffer SRAM,
compiled with ``GRADE_TWO_CYCLE_READ``, fails on any access with ``A_REN`` high in the cycle after
a read, and ``rsw_slice`` fails when its read register is enabled at any edge but the second after
a read with no read between. In capture these paths are not timed, because ``test_mode`` holds the
buffers out of access, and in shift they meet the 40 ns period.

Latency in release 1.6
~~~~~~~~~~~~~~~~~~~~~~

The route path is release 1.5's, and the character path is one stage longer. For the header of an
idle slice, counted as in section Pipeline and latency:

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - Edge
     - Route path
     - Character path, written at edge 2
     - Character path, written at edge 3
   * - 1
     - input register, header marked
     - input register
     - input register
   * - 2
     - arrival register with the buffer address
     - SRAM write
     - input queue
   * - 3
     - routing-table address register (lookup served in cycle 2)
     - SRAM read
     - SRAM write
   * - 4
     - routing-table read
     - write slot, ``A_DOUT`` held
     - SRAM read
   * - 5
     - table data register at the SRAM pins
     - read register
     - write slot, ``A_DOUT`` held
   * - 6
     - route register, tagged
     - head queue entry 0 (decoded)
     - read register
   * - 7
     -
     - pick register
     - head queue entry 0 (decoded)
   * - 8
     -
     - grant register
     - pick register
   * - 9
     -
     - ``tx_write`` with the header
     - grant register
   * - 10
     -
     -
     - ``tx_write`` with the header

The route register at edge 6 is still the later path when the header is written at edge 2, which
gives 9 cycles as before. Written at edge 3, the header reaches the head at edge 7 and takes 10
cycles. Behind an end marker, with the end marker's ``rx{p}_valid`` in cycle -1:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Edge
     - Writes on even edges
     - Writes on odd edges
   * - 0
     - end marker in the input register
     - end marker in the input register
   * - 1
     - header in the input register, end marker queued
     - header in the input register, end marker written
   * - 2
     - end marker written, header queued, arrival register
     - header queued, arrival register
   * - 3
     - end marker read
     - header written
   * - 4
     - header written
     - header read
   * - 5
     - header read
     - write slot, ``A_DOUT`` held
   * - 6
     - write slot, ``A_DOUT`` held, route register
     - header read register, route register
   * - 7
     - header read register
     - header in head queue entry 0
   * - 8
     - header in head queue entry 0
     - pick register
   * - 9
     - pick register
     - grant register
   * - 10
     - grant register
     - ``tx_write``
   * - 11
     - ``tx_write``
     -

The worst cases are 10 cycles at an idle slice and 11 behind an end marker, one more than release
1.5's 9 and 10, against the 12 allowed. That leaves one cycle for a repeater register, and the
crossbar budget below needs none.

For a path-addressed packet the header reaches the head at edge 6 or 7, sends the strip command
at edge 7 or 8 and leaves the head at edge 8 or 9. The count again starts from the later of the
header and the first cargo character:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - First cargo character
     - From the header
     - From the cargo
   * - in cycle 1
     - 11 or 12
     - 10 or 11
   * - in cycle 2
     - 11 or 12
     - 9 or 10
   * - in cycle 3 or later
     -
     - 9 or 10

From cycle 2 on, the cargo character reaches the head on its own character path (edge 6 or 7
after its ``rx{p}_valid``) no earlier than the header leaves. A header looked up from the head
still writes at edge h+9, so an idle slice that loses the table takes 15 or 16 cycles.

Crossbar cycle
~~~~~~~~~~~~~~

The character buses run up to about 2.4 mm along the south band, between the columns of ports 1
and 8, and an upper slice's decoded character first comes about 700 um down its channel. The
cycle from a slice's head register (the SEC-DED decode register, head queue entry 0) through the
crossbar select into the transmit FIFO write register carries both legs.

We assume 0.56 ns for each mm of wire. That is the flow's own estimate of a signal wire
(2.07 ohm/um and 0.173 fF/um, with the capacitance times 1.12 at the slow corner as sign-off takes
it), repeated by ``sg13g2_buf_8`` every 600 um, the spacing that gives the least delay per mm with
that buffer in the slow library (stages of 0.34 ns with 0.22 ns slews). The east-west tracks are
Metal3 and Metal5, whose own figures give 0.52 and 0.24 ns/mm, so the assumption errs on the slow
side. At the slow corner, in ns:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Item
     - 100 MHz
   * - clock period
     - 10.00
   * - setup uncertainty
     - -0.30
   * - head register, clock to output (``sg13g2_dfrbp_1`` at 20 fF)
     - -0.55
   * - select, end marker and load enable, about seven gates of 0.25 ns
     - -1.75
   * - wire, 2.4 mm along the band and 0.7 mm down a channel at 0.56 ns/mm
     - -1.74
   * - 5% derate on the data path
     - -0.20
   * - setup of the write register's clock gate (``sg13g2_slgcp_1``)
     - -0.20
   * - that gate clocked one leaf buffer ahead of the registers
     - -0.30
   * - left for skew and detours
     - 4.96

The same select also makes the take pulse, which runs back from the output column to the input's
take register in the crossbar. With that register beside its slice the path crosses the band
twice, about 6.2 mm in all, and keeps about 3.3 ns at the same figures. The crossbar therefore
needs no repeater register. These figures are estimates made before the first layout run.

On the routed layout of release 1.6 (run 65) the character cycle keeps 3.25 to 5.03 ns at the
slow corner, as estimated, but the take path keeps only 0.61 ns and is the block's worst path,
because the select's gates spread along the band and the take crosses it through them.

Floorplan budget
~~~~~~~~~~~~~~~~

The derivative has its own outline, sized at a starting utilization of 55% by release 1.0's
measure (section Core size):

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Item
     - Figure
     - Basis
   * - standard cells with scan flops, spare and revision cells, release 1.4's 544,197 and
       5,770 um2 and about 8,000 um2 for the wider registers
     - about 558,000 um2
     - estimate
   * - macros, eight 4096x16 buffers and the two tables
     - 2,139,484 um2
     - macro views
   * - core at 55%, (558,000 + 2,139,484) / 0.55
     - about 4,904,000 um2
     - estimate
   * - core at 3:2
     - about 2,712 x 1,808 um
     - estimate
   * - die, with the margins of release 1.0 (10.08 um east and west, 11.34 um north and south)
     - about 2,732 x 1,831 um, 5,003,000 um2
     - estimate
   * - die range of the configuration's goal, 56% to 54% on this estimate
     - 4,915,000 to 5,095,000 um2
     - limits

The buffers stand unturned with their pins south, two to a strip with the 50 um pin channel
between them, in four strips above the port pairs (1, 2), (3, 4), (5, 6) and (7, 8). A strip is
2 x 618.3 + 50 + four 10 um halos = 1,327 um tall and 416.64 um wide, which leaves five channels
of about 209 um across the core, 193 um clear of the halos. Turned buffers, 618.3 um wide, would
leave no channel in the width. The south band holds the eight port columns of about 339 um, and
release 1.4's largest column (30,709 um2) needs about 193 um of it at 47%. The routing and slot
tables stand against the north edge, 118.78 um tall with a 10 um halo, with the route unit and
scheduler beneath them, and the registers and AXI slave are placed near the west pins. Band,
strips and tables take about 1,649 um of the 1,808 um core height. Like the table above, these
are estimates made before the first layout run.

Scan chains and power
~~~~~~~~~~~~~~~~~~~~~

Scan keeps 16 chains of one domain each. Release 1.4's thirteen ``clk_sys`` chains hold 393 flops
each (5,109). The wider registers add 96 flops in the slices and 22 in the route unit, and the
two-cycle read adds ``read_held`` in each slice, about 5,235 flops or 403 a chain. The derivative's
chains may therefore hold up to 420 flops (``scan_chain_limit`` in flow/grade_deep.tcl), and its
layout check takes the same limit. A load then takes up to 16.8 us at 25 MHz.

The configuration's power goal is at most 26.0 mW in the sustained workload.

Reset fix 1
-----------

Releases 1.1.1, 1.2.1, 1.3.1, 1.5.1 and 1.6.1 are releases 1.1, 1.2, 1.3, 1.5 and 1.6 with the
registers at the tables' pins changed only at ``clk_sys`` edges and the response register held
through a ``clk_sys`` reset (sections Memories and Clocks and resets). Each is built from its
release's copy of the RTL with the patch rtl/sys_reset.patch and laid out anew by its release's
flow, in the same outline, with the same pins and figures. Release 1.1.1's ``clk_sys`` tree is
delayed by 0.20 ns at its controller's output, so that its port registers' clock arrival stays
within 0.15 ns (slow corner) and 0.1 ns (fast corner) of release 1.1's, as release 1.3.1's does.
Nothing else changes, and ``ID`` reads as in the release that each one fixes.

.. list-table::
   :header-rows: 1
   :widths: 15 15 40 30

   * - Release
     - Fixes
     - Block
     - Sign-off configuration
   * - 1.1.1
     - 1.1
     - 100 MHz block
     - ``berbera_rsw_fix1``
   * - 1.2.1
     - 1.2
     - 125 MHz grade
     - ``berbera_rsw_125_fix1``
   * - 1.3.1
     - 1.3
     - clock-gated block
     - ``berbera_rsw_lp_fix1``
   * - 1.5.1
     - 1.5
     - compact derivative with release 1.5's function
     - ``berbera_rsw_compact_fix1``
   * - 1.6.1
     - 1.6
     - deep-buffer derivative
     - ``berbera_rsw_deep_fix1``

Release 1.5.1 is laid out from the start by release 1.4's flow, with its own spare and revision
cells, so it shares no base layers with releases 1.4 and 1.5.

Floorplan and clocking
----------------------

The figures below describe the layout of run 8, and each measured figure names the run and the
step that produced it. Run 12, the sign-off of record, rebuilt that layout from a clean checkout
with decap cells added in the fill stage (2,700 pF in every gap of four sites or more), and every
figure of this section is the same there. Figures that still rest on the architecture plan's
estimates are marked as estimates. Coordinates are in um from the south-west corner of the die.

Size
~~~~

The first synthesis swept the transmit FIFO depth over its three legal values:

.. list-table::
   :header-rows: 1
   :widths: 25 25 30 20

   * - ``TX_FIFO_DEPTH``
     - Instances
     - Standard-cell area (um2)
     - Flops
   * - 8
     - 25,821
     - 451,892
     - 5,450
   * - 16
     - 28,542
     - 501,572
     - 6,090
   * - 32
     - 34,251
     - 598,607
     - 7,306

Depth 16 comes nearest the plan's estimate of 31,000 instances and is the chosen depth, the
default of ``TX_FIFO_DEPTH``. After the later RTL fixes and the removal of the transmitter's
redundant registers, the synthesized netlist has 28,056 cells (run 8, sign-off).

Core size
~~~~~~~~~

The floorplan stage sizes the core from the synthesized netlist. Each flop counts at the area of
its scan twin (63.5 um2 instead of 49.0 um2), because the swap to scan flops follows the
floorplan. The cells then take 578,946 um2, 5% above the plan's estimate of 550,000 um2.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Item
     - Figure
     - Basis
   * - standard-cell area with scan flops
     - 578,946 um2
     - run 8, floorplan
   * - macro area
     - 716,006 um2
     - macro views
   * - core area at 52% utilization, (578,946 + 716,006) / 0.52
     - 2,490,292 um2
     - run 8, floorplan
   * - core width at 3:2, sqrt(2,490,292 x 1.5) in whole sites of 0.48 um (4027 sites)
     - 1932.96 um
     - run 8, floorplan
   * - core height, two thirds of the width in whole rows of 3.78 um (341 rows)
     - 1288.98 um
     - run 8, floorplan
   * - core area as built
     - 2,491,547 um2
     - run 8, floorplan
   * - die, with 10.08 um (21 sites) east and west and 11.34 um (three rows) north and south
     - 1953.12 x 1311.66 um
     - run 8, floorplan
   * - utilization at the floorplan, cells with scan flops and macros over the core
     - 51.97%
     - run 8, floorplan
   * - utilization, routed
     - 54.5%
     - run 8, sign-off

The floorplan report gives an effective utilization of 48.5%, because it counts the flops before
the swap. The routed figure includes the clock trees, the port buffers and the hold buffers, and
the cells then take 640,715 um2 (run 8, sign-off). Without the macros and their 10 um halos (about
112,700 um2 inside the core), 1.66 mm2 of logic area remains. The cells fill 34.8% of it at the
floorplan and 38.5% routed (run 8), which leaves the channels room for the crossbar's wiring and
the SRAM pin registers.

Strips, bands and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The south band holds eight port columns of 1932.96 / 8 = 241.62 um (run 8, floorplan) in pin order
1 to 8 from west to east. A column was sized for its port's input stage, transmitter and crossbar
output (arbiter and 8:1 select), about 330 flops and 1,600 other cells, or about 37,000 um2 at a
FIFO depth of 16 (estimate). At a local density of 47%, which leaves room for the eight character
buses running east-west along the band, a column of the planned 238.75 um needs
37,000 / 0.47 / 238.75 = 330 um, so the band was set to 330 um. In the depth sweep each further
8 FIFO entries add about 350 instances and 6,100 um2 per port, which at 47% is about 55 um of band
height. The lower SRAMs stand 89 rows (336.42 um) above the core's south edge, which is 330 um
plus their halo rounded down to whole rows. The band therefore keeps 326.42 um of rows below the
halos, more than the 325.8 um that a column of 241.62 um needs at 47%.

The transmitters are not held in their columns. In run 2 each transmitter was given a placement
region of its own column, which packed the band to its top edge. The FIFO writes, transmit
credits and clock leaves then crossed that edge under the lower SRAMs' halos, and global routing
found 9% of the die over capacity. The regions were removed in run 3. A transmitter now lies
where the placer puts it, which can be outside its column and above the band, so the column
area above remains an estimate. Holding the transmitters under their pins would first need more
room along the top of the band.

Four strips of two buffers stand above the port pairs (1, 2), (3, 4), (5, 6) and (7, 8), each
centred on its pair to the nearest site below. All ten SRAMs are placed unrotated (R0), so their
pins face south. Their lower-left corners are (run 8, floorplan):

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - SRAM
     - x of the west edge
     - y of the south edge
   * - buffers of ports 1, 3, 5 and 7
     - 132.96, 616.32, 1099.68, 1582.56
     - 347.76
   * - buffers of ports 2, 4, 6 and 8
     - 132.96, 616.32, 1099.68, 1582.56
     - 740.88
   * - routing table
     - 445.92
     - 1179.36
   * - slot table
     - 722.88
     - 1232.28

A strip is 236.8 um wide, so the channels between strips are 246.56 um wide (246.08 um between the
third and fourth strips) and the edge channels 122.88 um (west) and 123.68 um (east). The lower
SRAM of a strip faces the south band and the upper one the pin channel, which is 56.66 um tall (the
planned 50 um rounded up to whole rows). Within the two 10 um halos the pin channel keeps 36.66 um,
nine whole rows, for the upper SRAM's address, write-data and read-data registers and its hold
buffers, about 45 flops and 27 delay cells (about 3,300 um2 in 8,056 um2 of rows, estimate). Slice
logic fills the channel beside its strip. The strips end at y = 1077.34 um and their halos at
1087.34 um (run 8, floorplan).

The north band runs from the strips' halos to the top of the core at y = 1300.32 um, which is
212.98 um. The routing table and the slot table stand 40.16 um apart, centred as a pair, against
the north edge (rounded down to whole rows). Below the routing table's halo there are 82.02 um of
rows and below the slot table's 134.94 um, for the route unit and the scheduler. These units, the
AXI slave and the registers have no placement region.

Metal5 runs horizontally, so a signal can cross an SRAM only from east to west. The strips block
Metal1 to Metal4, so the character buses of the upper slices run down the channels to the south
band and then along it, and no character path crosses an SRAM.

Clock trees
~~~~~~~~~~~

The clock gate and mux of ``u_occ_sys`` are fixed before placement at the die centre
(976.56, 655.83), which lies in the middle channel. Snapped down to the rows and sites, the gate's
lower-left corner is at (976.32, 653.94), and the mux follows one site east of the gate (run 8,
placement). The ``clk_sys`` pin is at y = 673.26 on the west edge (run 8, floorplan), and the
tree builder buffers the net from the pin to the controller as a trunk. The ``clk_sys`` tree
hangs from the controller's mux and reaches the ten SRAMs and every ``clk_sys`` register. The tree
builder uses ``sg13g2_buf_2`` to ``sg13g2_buf_16`` with ``sg13g2_buf_16`` at the roots, clusters
of at most eight sinks and no non-default wire rule.

``u_occ_tx`` is fixed at the centre of the south band (976.56, 176.34), and its gate's lower-left
corner is at (976.32, 173.88) (run 8, placement). Its mux drives a spine of ``sg13g2_buf_16`` along
the middle of the band: two branches at the centres of ports 1 to 4 and 5 to 8, four at the port
pairs and one tap at the centre of each column. Each ``clk_tx`` flop hangs from the tap of the
column it lies in, and the tree builder makes a subtree under each tap. Because the transmitters
are not held in their columns, a tap serves whichever ``clk_tx`` flops lie in its column rather
than one port's transmitter. These spread unevenly (19 to 242 a tap in run 5), and the columns of
ports 1 and 8 held none. A tap that serves no flop is therefore removed, and each tap that arrives
early is delayed at its root with ``sg13g2_buf_2`` until it is within 50 ps of the latest tap at
the slow corner. This keeps the ``clk_tx`` skew down at the cost of insertion, so ``clk_tx`` has
the least margin below its cap.

``clk_cfg`` is edge-aligned with ``clk_sys`` outside the block, so the short ``clk_cfg`` tree is
delayed at its root, behind ``u_cfg_clock_mux``, with ``sg13g2_buf_2`` until its mean arrival is
within 50 ps of the mean arrival of ``clk_sys`` at the slow corner. Buffers are used rather than
delay cells so that the two trees scale alike at the fast corner.

Every switching port except the clock pins, ``test_mode`` and ``scan_en`` meets a
``sg13g2_buf_4`` of its own, placed before the trees are built, and timing repair leaves the
port nets alone. ``scan_en`` has its own tree and ``test_mode`` is constant in every mode.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - Insertion at the slow corner with 5% derate
     - ``clk_sys``
     - ``clk_tx``
     - Basis
   * - trunk from the pin to the controller
     - 0.5 ns
     - 0.6 ns
     - estimate
   * - clock gate and mux
     - 0.6 ns
     - 0.6 ns
     - estimate
   * - tree or spine to the sinks
     - 1.6 ns
     - 1.1 ns
     - estimate
   * - total
     - 2.7 ns
     - 2.3 ns
     - estimate
   * - latest arrival, routed
     - 2.025 ns
     - 2.386 ns
     - run 8, clock figures
   * - cap
     - 3.0 ns
     - 2.7 ns
     -
   * - margin
     - 0.975 ns
     - 0.314 ns
     - run 8, clock figures
   * - skew, routed
     - 0.106 ns
     - 0.247 ns
     - run 8, clock figures
   * - skew cap
     - 0.6 ns
     - 0.5 ns
     -

``clk_sys`` arrives 0.68 ns earlier than estimated and ``clk_tx`` 0.09 ns later. At the fast
corner the trees arrive at 0.917 ns (``clk_sys``) and 1.065 ns (``clk_tx``), with skews of
0.047 ns and 0.102 ns. Every limit is met in shift and capture as well (run 8, clock
figures).

Registers on port paths must lie within 0.5 ns of their clock's mean arrival, because the port
budgets count from that arrival. The port skew is 0.394 ns (run 8, sign-off). The D and S flops
of one port must launch within 100 ps of each other, and they launch at most 1 ps apart in every
mode at both corners (run 8, clock figures). The ``clk_cfg`` tree must meet the mean arrival of
``clk_sys`` within 0.3 ns, so that the single-cycle paths between them need no large hold
repair. Its mean arrival is 0.092 ns after that of ``clk_sys`` at the slow corner and 0.013 ns
after it at the fast corner (run 8, clock figures).

The power grid, pins and port budgets are given in the integration notes.

Floorplan and clocks of the 125 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade runs the same flow scripts with its own settings (flow/grade_125.tcl) and differs from
the 100 MHz layout in four ways. The figures are those of release 1.2's layout (run 30) and its
sign-off (runs 31 and 32), unless a stage is named.

The floorplan keeps release 1.0's core of 1932.96 x 1288.98 um instead of sizing it from the
netlist, so the outline (1953.12 x 1311.66 um), the rows, the 325 pins and the ten macro places
are release 1.0's. The grade's cells and macros fill 53.0% of that core after detailed placement.
Sized from its own netlist, the core came out 0.48 um wider, and 83 pins and three macros moved
(runs 16 to 20).

Each transmitter is placed in its port's column of the south band, from the core's south edge up
to 260 um, 5 um in from each side of the column. For global placement a region holds the
transmitter's registers and the gates between them, which are found as the gates whose every
register and held gate on their nets (of at most eight pins) belongs to that transmitter, in four
rounds. That gives 1,252 to 1,385 cells a column. Held by their registers alone, the transmitters
were packed against the regions' top edge with their gates just above it, and 1,115 gcell edges
along that edge passed the router's adjusted capacity (run 18). The clock-tree stage removes the
regions before it adds any cell, because the detailed placer keeps every cell that is not a
member out of a region, and the tree's leaves would otherwise stand in the gaps between columns,
up to 290 um from their registers. The ``clk_tx`` insertion is then 2.175 ns against the cap of
2.7 ns, where it was 2.699 ns with the transmitters where the placer put them (run 16).

The eight buffer SRAMs' clock pins lead their read registers. At 8 ns a buffer read has 8.0 ns,
less 0.3 ns of uncertainty, the SRAM's access of about 7.55 ns with 5% derate at the load of one
register, a buffer of about 0.11 ns and the register's setup of 0.31 ns, which is about -0.27 ns
at zero skew. The 5% derate on the two clock branches that differ takes about 0.13 ns more, so the
lead aimed for is 0.5 ns in latest arrivals at the slow corner, which leaves each read about
0.1 ns. After the tree is built and repaired, flow/cts.tcl finds the buffers by their master,
measures the mean clock arrival of the registers that each one's read data reaches, and gives the
buffer's clock pin a branch buffer of its own, placed beside the driver of a net higher in the
``clk_sys`` tree, with an optional delay buffer beside the SRAM. The long wire to the SRAM then
loads the branch buffer, not the trunk above the registers. Of every net above the pin's leaf,
three sizes of branch buffer and the delay buffer or none, it keeps the arrival nearest the target
that is not earlier than the latest ``clk_sys`` register less the 0.6 ns skew cap plus a margin
of 0.06 ns. The tree builder aims at 0.05 ns of skew, against 0.25 ns in the 100 MHz grade,
because the registers' own spread comes out of the same cap.

The SRAM clocks come up to 0.12 ns earlier on extracted wires than placement estimates them, so
the routed ECO stage sizes each branch and delay buffer again on the extracted wires, adding a
delay buffer where no size keeps the pin from the floor, and keeps 0.05 ns inside the cap. A size
changes no wire, so each try is timed exactly. The same stage repairs setup with a margin of
0.05 ns, and then hold.

Every stage of the grade times the corners as sign-off does: the wire capacitance of estimates and
of extraction is the extraction rules' nominal value times 1.12 at the slow corner and 0.88 at the
fast one, and extraction takes the technology LEF's cut resistances. On nominal wires routed logic
across the die had shown +0.054 ns where sign-off found -0.49 ns (run 28).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Run 30, slow corner
     - Clock tree
     - Global route
     - Sign-off
   * - worst setup, func and capture (a buffer read)
     - +0.063 ns
     - +0.110 ns
     - +0.089 ns
   * - worst setup, shift
     - +2.931 ns
     - +3.019 ns
     - +3.483 ns
   * - buffers' lead over their read registers
     - 0.43 to 0.52 ns
     -
     - 0.46 to 0.52 ns
   * - ``clk_sys`` insertion, skew over every sink
     - 2.211, 0.532 ns
     - 2.285, 0.645 ns
     - 2.239, 0.545 ns
   * - ``clk_sys`` skew over registers alone
     - 0.054 ns
     - 0.104 ns
     - 0.114 ns
   * - ``clk_tx`` insertion, skew
     - 2.387, 0.033 ns
     - 2.062, 0.049 ns
     - 2.175, 0.039 ns
   * - worst hold, fast corner
     - +0.100 ns
     - -0.005 ns
     - +0.069 ns

The sign-off column takes setup and hold from sign-off (run 31) and the clock figures and leads
from the project's own routed figures at sign-off's RC corners. The spread of 0.645 ns at global
route is on estimated wires before the routed ECO's trim. The eight buffer reads meet 8 ns at
sign-off with 0.089 to 0.172 ns to spare, so the grade keeps the single-cycle read (design
review, G1 and G2).

Verification
------------

The reference model (model/rsw_model.py) follows this document at character level. It takes the
characters and link states of each port, the routing table, slot words, time-codes and
``slot_enable``, and gives the N-chars written into each transmit FIFO, the discard and error counts
and the forwarded time-codes. It takes the release (1.0, 1.1, 1.5 or 1.6, where 1.1 stands for
releases 1.1 to 1.4, whose function is the same) and the grade (100 or 125, 100 by default, and
releases 1.5 and 1.6 at 100 only), and gives each link's bit period and rate from the grade's
figures. Its buffer holds 1024 words, or 4096 in release 1.6. It does not model
cycle timing, so it settles the order and content of each stream for a given order of events. Where
a group has more than one port, the port a packet takes depends on timing, and the testbench checks
that it is a port of the group that was free, or arranges traffic so that the choice is fixed. Its
tests (tests/model) work cases from this document by hand, and the case files in tests/cases hold
packets, table words and expected streams in JSON.

The model leaves out what only timing decides:

* Every header that finds the route register free is taken as looked up on arrival. The block
  instead looks up at the head a header whose arrival lookup lost the table. The streams differ
  only when the routing table is written while that header is in the slice, where the interface
  leaves the order free.
* A transaction timer expires when the test calls for it, or when the test lets more
  ``clk_sys`` cycles pass after the grant than the limit allows at the grade (uL+2), with the
  limit taken at the grant.
* Characters lost to a run beyond the input queue are not modelled, and characters that find the
  buffer full are, counted in ``PORT_DROPPED`` from release 1.5.

The top-level testbench checks the block against this document at its pins. Its runs and the design
review findings they cover are listed in the design review. The sustained workload
(``+test=workload``) runs all eight links at divider 1 in both directions (100 Mbit/s, or 125 Mbit/s
in the 125 MHz grade) and reports the share of D/S bit periods that carry N-chars, FCTs or
time-codes rather than NULLs while every output has traffic queued, which must be at least 95%.
