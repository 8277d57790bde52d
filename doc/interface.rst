Berbera-RSW ports and registers
===============================

The block meets the port front-end on the south edge with eight receiver interfaces, eight sets of
link controls and eight data-strobe pairs. Time-codes, AXI4-Lite, clocks, resets and test pins
come in on the west edge. This document gives what is seen at every port and register, with the
outcome, or a statement that the order is free, wherever two requests meet on one address or
resource. The behaviour behind the ports is given in the Berbera-RSW specification. Releases 1.0
and 1.1 run at 100 MHz. The 125 MHz grade, in trial and not released, has the same ports and
registers, and the figures in which it differs are given in section Speed grades.

Ports
-----

In the names below p runs from 1 to 8. Every port is registered at the block boundary.

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 10 11 36

   * - Port
     - Dir
     - Width
     - Clock
     - Value in reset
     - Meaning
   * - ``clk_sys``
     - in
     - 1
     -
     -
     - system clock, 100 MHz, or 125 MHz in the 125 MHz grade
   * - ``clk_tx``
     - in
     - 1
     -
     -
     - transmit clock, 100 MHz, or 125 MHz in the 125 MHz grade, asynchronous to ``clk_sys``
   * - ``clk_cfg``
     - in
     - 1
     -
     -
     - configuration clock, 50 MHz, or 62.5 MHz in the 125 MHz grade, ``clk_sys`` divided by two,
       edge-aligned
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - test clock, 25 MHz, shift only
   * - ``rst_sys_n``, ``rst_tx_n``, ``rst_cfg_n``
     - in
     - 1
     - async
     -
     - resets, active low, asserted asynchronously
   * - ``rx{p}_char``
     - in
     - 9
     - ``clk_sys``
     -
     - received character, bit 8 the control flag, 0x100 EOP, 0x101 EEP
   * - ``rx{p}_valid``
     - in
     - 1
     - ``clk_sys``
     -
     - one character this cycle
   * - ``rx{p}_fct``
     - in
     - 1
     - ``clk_sys``
     -
     - an FCT came from the far end of link p this cycle, and it may be high in consecutive
       cycles, one FCT a cycle
   * - ``rx{p}_state``
     - in
     - 3
     - ``clk_sys``
     -
     - link state: 0 ErrorReset, 1 ErrorWait, 2 Ready, 3 Started, 4 Connecting, 5 Run
   * - ``link{p}_start``
     - out
     - 1
     - ``clk_sys``
     - 0
     - ``PORT_CONTROL(p)`` bit 0
   * - ``link{p}_autostart``
     - out
     - 1
     - ``clk_sys``
     - 1
     - ``PORT_CONTROL(p)`` bit 1
   * - ``link{p}_disable``
     - out
     - 1
     - ``clk_sys``
     - 1
     - ``PORT_CONTROL(p)`` bit 2, or either domain of port p in reset
   * - ``link{p}_credit_error``
     - out
     - 1
     - ``clk_sys``
     - 0
     - one-cycle pulse, an FCT would have taken the transmit credit above 56
   * - ``ds{p}_d``, ``ds{p}_s``
     - out
     - 1
     - ``clk_tx``
     - 0
     - data-strobe pair
   * - ``tc_in_tick``
     - in
     - 1
     - ``clk_sys``
     -
     - one-cycle pulse, a time-code comes in
   * - ``tc_in_time``
     - in
     - 8
     - ``clk_sys``
     -
     - bits 7:6 control flags, bits 5:0 time
   * - ``tc_out_tick``
     - out
     - 1
     - ``clk_sys``
     - 0
     - one-cycle pulse, a valid time-code is forwarded
   * - ``tc_out_time``
     - out
     - 8
     - ``clk_sys``
     - 0
     - value of the last forwarded time-code, held
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - both
     -
     - ``clk_cfg``
     - ready and valid 0
     - AXI4-Lite slave, 12-bit byte address, 32-bit data
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     -
     - test controls
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - 0
     - chain outputs

The AXI4-Lite ports are ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr[11:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``
and ``s_axi_rready``. The module header lists the clocks, the resets, then each interface in the
order of this table. Each transmit FIFO holds exactly ``TX_FIFO_DEPTH`` characters (16 by default).
Its encoder takes each character straight from the FIFO one bit period before the character's first
bit, so the FIFO and the encoder hold up to ``TX_FIFO_DEPTH`` + 1 characters. The depth must be 8,
16 or 32, and any other value stops elaboration.

Speed grades
~~~~~~~~~~~~

Figures given in clock cycles hold in cycles in both grades, so they take less time at 125 MHz.
The transaction timer's unit keeps its time instead, so a ``TIMER_LIMIT`` setting gives the same
limit in both grades. The clock uncertainties and the port budgets are the same in ns in both
grades (Berbera-RSW integration notes, sections Clocks and Port budgets). The table gives every
figure of this document that differs between the grades, and the main cycle counts in ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 100 MHz (releases 1.0, 1.1)
     - 125 MHz grade (in trial)
   * - ``clk_sys`` and ``clk_tx``
     - 100 MHz, 10 ns
     - 125 MHz, 8 ns
   * - ``clk_cfg``
     - 50 MHz, 20 ns
     - 62.5 MHz, 16 ns
   * - ``scan_clk``
     - 25 MHz, 40 ns
     - 25 MHz, 40 ns
   * - D and S bit period until Run
     - 10 ``clk_tx`` cycles, 10 Mbit/s
     - 12 ``clk_tx`` cycles, 10.42 Mbit/s
   * - ``PORT_CONTROL(p)`` bits 13:8, divider in Run, 0 acting as 1
     - 1 to 50, and 51 to 63 act as 50
     - 1 to 62, and 63 acts as 62
   * - bit rate in Run with divider d
     - 100/d Mbit/s, 2 to 100 Mbit/s
     - 125/d Mbit/s, 2.02 to 125 Mbit/s
   * - ``TIMER_LIMIT`` unit u
     - 16 ``clk_sys`` cycles, 160 ns
     - 20 ``clk_sys`` cycles, 160 ns
   * - timer limits, ``TIMER_LIMIT`` 1 to 16,777,215
     - 160 ns to 2.68 s
     - 160 ns to 2.68 s
   * - time-codes apart, at least
     - 1,300 ``clk_sys`` cycles, 13 us
     - 1,625 ``clk_sys`` cycles, 13 us
   * - receiver characters without loss, at most 4 + n/2 in n ``clk_sys`` cycles
     - 4 + n/2 in 10n ns
     - 4 + n/2 in 8n ns
   * - ``tc_out_tick`` after ``tc_in_tick``, two ``clk_sys`` cycles
     - 20 ns
     - 16 ns
   * - AXI response after the start, 5 ``clk_cfg`` edges for a register and 7 for the tables
     - 100 and 140 ns
     - 80 and 112 ns
   * - AXI ready signals after the later reset rises, four ``clk_cfg`` cycles at most
     - 80 ns
     - 64 ns

Some bit rates in Run:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Divider
     - 100 MHz, Mbit/s
     - 125 MHz grade, Mbit/s
   * - 1
     - 100
     - 125
   * - 2
     - 50
     - 62.5
   * - 5
     - 20
     - 25
   * - 10
     - 10
     - 12.5
   * - 12
     - 8.33
     - 10.42
   * - 13
     - 7.69
     - 9.62
   * - 50
     - 2
     - 2.5
   * - 62
     - 2 (acts as 50)
     - 2.02

The 125 MHz grade has no divider for 100 Mbit/s, and the ``ID`` register reads the same in both
grades, so software must be told the grade to choose its dividers (Berbera-RSW integration notes,
section 125 MHz grade).

Clock gating in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 runs at 100 MHz with the ports, pins and registers of release 1.1, and most of its
``clk_sys`` register banks are clock gated (Berbera-RSW specification, section Clock gating in
release 1.3). No value seen at a port or in a register changes. Releases 1.0 to 1.2 keep the gates
off.

``scan_en`` is the test enable of every gate as well as the controllers' input. While it is high,
every flop clocks, so shift is as in release 1.1. While it is low, in function and in capture, a
gated bank loads only under its functional enable. The gates' latches are not scan cells, and the
chains hold the same flops.

The registers and ports behind gates:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Register or port
     - Bank
     - Gate opens on
   * - ``TIMER_LIMIT``
     - ``timer_limit``
     - a write to it
   * - ``PORT_CONTROL(p)``, ``link{p}_start``, ``link{p}_autostart``
     - ``link_start``, ``link_autostart``, ``disable_request``, ``rate_divider`` of the port
     - a write to ``PORT_CONTROL(p)``
   * - ``SLOT_LOW(s)`` staging
     - ``slot_staging``
     - a write to any ``SLOT_LOW``
   * - ``TC_ERRORS``
     - ``tc_error_count``
     - a write to it, or an invalid time-code below 255
   * - ``PORT_ERRORS(p)``
     - each of its four counters
     - a write to it, or that field's event below 255
   * - ``PORT_DROPPED(p)``
     - ``dropped_count`` of the port
     - a write to it, or a character or FCT dropped
   * - ``TIME``
     - ``time_count``, ``time_last``, ``time_seen``
     - ``tc_in_tick``, as seen by the input register
   * - ``tc_out_time``
     - ``tc_out_time``
     - a valid time-code

``CONTROL``, ``PORT_STATUS(p)``, the event outputs, ``tc_out_tick`` and every other port register
are not gated.

Receiver interface
~~~~~~~~~~~~~~~~~~

A character is taken when ``rx{p}_valid`` is high and ``rx{p}_state`` is 5 (Run) in the same cycle.
At most one character comes per cycle, and characters may come on consecutive cycles. No character
is lost while every n consecutive cycles bring at most 4 + n/2 characters (n/2 rounded down), which
a run of up to eight into an empty queue meets, and a longer run may lose characters. A character
with ``rx{p}_valid`` in any other state is dropped and counted in ``PORT_DROPPED(p)``, and so is a
character that arrives in Run while the EEP closing a dropped link's packet still waits for buffer
room. Every character with ``rx{p}_valid`` while ``rx{p}_state`` is 4 or 5 uses one granted credit
(``PORT_STATUS`` bits 21:16), down to zero, even when it is dropped. The front-end must send no more
N-chars than the credit granted in FCTs. Releases 1.0 to 1.4 count a character lost to a longer run
or to a full buffer nowhere. Releases 1.5 and 1.6 count it in ``PORT_DROPPED(p)``, once and at the
same edge as a character received outside Run (Berbera-RSW specification, section Dropped characters
in release 1.5).

An ``rx{p}_fct`` pulse adds 8 to the transmit credit of port p while ``rx{p}_state`` is 4 or 5 in
the same cycle, and the credit shows it two cycles later. An FCT that comes while the state is
below 4 is dropped and counted in ``PORT_DROPPED(p)``. So is an FCT during a ``clk_tx`` reset,
which ``clk_sys`` sees through a synchronizer: from the second ``clk_sys`` edge after
``rst_tx_n`` falls up to the first ``clk_sys`` edge after the third ``clk_tx`` edge after
``rst_tx_n`` rises (the ``clk_tx`` domain leaves reset at the second), each one edge later if the
synchronizer settles late. An FCT at the first
edge after the fall is still added to the credit, which the reset clears one edge later.

When ``rx{p}_state`` leaves 5 while a packet is partly received, the packet is closed with an EEP
and the next character stored in Run is a header. The front-end is expected to follow the
SpaceWire link state machine, in which Run is left only to ErrorReset.

Buffer depth by release
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6, the deep-buffer derivative, has 4096 places in each receive buffer, and every earlier
release has 1024. The slice grants credit only while at least eight places are free, so a far end
that keeps to its credit always gets a whole packet of up to seven places less than the depth into
a buffer whose output waits. A packet is counted from its header to its end marker, both included.

.. list-table::
   :header-rows: 1
   :widths: 14 34 16 18 18

   * - Release
     - Block
     - Buffer places
     - Whole packet taken, up to
     - ``ID``
   * - 1.0
     - first release
     - 1024
     - 1,017 characters
     - 0x5253_5701
   * - 1.1
     - functional ECO 1
     - 1024
     - 1,017 characters
     - 0x5253_5701
   * - 1.2
     - 125 MHz grade
     - 1024
     - 1,017 characters
     - 0x5253_5701
   * - 1.3
     - clock-gated block
     - 1024
     - 1,017 characters
     - 0x5253_5701
   * - 1.4
     - compact derivative
     - 1024
     - 1,017 characters
     - 0x5253_5701
   * - 1.5
     - metal-only ECO 1 on release 1.4
     - 1024
     - 1,017 characters
     - 0x5253_5702
   * - 1.6
     - deep-buffer derivative
     - 4096
     - 4,089 characters
     - 0x5253_5710
   * - 1.1.1
     - release 1.1 with reset fix 1
     - 1024
     - 1,017 characters
     - 0x5253_5701
   * - 1.2.1
     - release 1.2 with reset fix 1
     - 1024
     - 1,017 characters
     - 0x5253_5701
   * - 1.3.1
     - release 1.3 with reset fix 1
     - 1024
     - 1,017 characters
     - 0x5253_5701
   * - 1.5.1
     - release 1.5 with reset fix 1
     - 1024
     - 1,017 characters
     - 0x5253_5702
   * - 1.6.1
     - release 1.6 with reset fix 1
     - 4096
     - 4,089 characters
     - 0x5253_5710

Software and the payload should therefore keep packets for a release 1.6 port to 4,089
characters, which a packet of up to 4,000 data characters meets with room to spare. A longer
packet is still forwarded whole, but while its output waits the characters beyond the buffer stay
on the link and hold up the source. In release 1.6 ``PORT_DROPPED(p)`` counts a character that
finds 4096 words held, as release 1.5 counts one that finds 1024.

Link controls
~~~~~~~~~~~~~

``link{p}_start`` and ``link{p}_autostart`` follow ``PORT_CONTROL(p)``. ``link{p}_disable`` is
high while ``PORT_CONTROL(p)`` bit 2 is set (one cycle after the register changes) or either
the ``clk_sys`` or the ``clk_tx`` logic of port p is in reset. After a ``clk_sys`` reset it stays
high until the third ``clk_sys`` edge after the domain leaves reset, the fifth after
``rst_sys_n`` rises. A ``clk_tx`` reset reaches it through a synchronizer, three ``clk_sys``
edges (four if the synchronizer settles late) after ``rst_tx_n`` falls and after the third
``clk_tx`` edge after ``rst_tx_n`` rises. The front-end drops the link to
ErrorReset while it is high. ``link{p}_credit_error`` pulses for one cycle for every FCT that
would take the transmit credit above 56, two cycles after its ``rx{p}_fct`` pulse.

Receive credit across a transmit reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice of port p grants receive credit while ``rx{p}_state`` is 4 or 5. Each grant raises
``PORT_STATUS(p)`` bits 21:16 by 8 and is an FCT request, which the transmitter of port p sends as
one FCT. The granted credit is cleared when the state falls below 4. The transmitter sends nothing
during a ``clk_tx`` reset, and the requests around one are handled as in the table below. Edges
are ``clk_sys`` edges. Edge 1 is the first after ``rst_tx_n`` falls, and the end edge is the first
after the third ``clk_tx`` edge after ``rst_tx_n`` rises, as for FCTs received. Each is one edge
later if its synchronizer settles late. A request made at an edge raises the granted credit
at that edge.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - FCT requests
     - Release 1.0
     - Release 1.1 on
   * - owed at the fall, or made at edge 1
     - cleared at edge 5, never sent
     - cleared at edge 5, never sent
   * - made at edge 2 or 3
     - counted, cleared at edge 5, never sent
     - dropped, never sent
   * - made from edge 4 up to the end edge
     - counted, sent once the port is released
     - dropped, never sent
   * - made after the end edge
     - counted, sent once the port is released
     - counted, sent once the port is released

From release 1.1 the requests are dropped at the same edges as the FCTs received (edge 2 up to the
end edge). The port is released a few edges after the later of the end edge and the edge at which
``rx{p}_state`` reaches 4 or 5 again. From release 1.1, when the link falls below Connecting
during or after the reset and comes back after the end edge, the FCTs sent once it is back in
Connecting are exactly those of the requests made since it came back. The far end then never holds
more than 56 credits after reconnection, however long the front-end keeps the link in Run during
or after the reset. In release 1.0, a front-end that kept the link in Run past edge 4 and left it
before the end edge had the requests of that time sent on top of the credit granted anew (60
credits were seen with a delay of 128 cycles).

A front-end that keeps the link in Connecting or Run through the whole reset leaves the granted
credit above the credit that the far end holds, by 8 for each request cleared or dropped, until
the link next falls below Connecting. So does a link that comes back to Connecting before the end
edge, or one kept up while ``rst_sys_n`` pulses during the ``clk_tx`` reset, since the slice then
grants anew while requests are dropped. If the slice has granted 56, no FCT is sent at all, and the
far end waits in Connecting until its timeout restarts the link. A ``rst_tx_n`` fall up to four
edges after the end edge of the previous reset, while the port is still held, continues that hold.
The requests made after the first end edge and up to edge 1 of the second reset are then sent once
the port is released instead of cleared, and those from edge 2 of the second reset on are dropped
as the table gives. The front-end is required to drop the link while
``link{p}_disable`` is high, and from release 1.1 the delay with which it does so has no effect on
the credit after reconnection. The transmit credit and the FCTs received are handled in both
releases as the receiver interface above states.

Data-strobe outputs
~~~~~~~~~~~~~~~~~~~

Each pair carries the standard SpaceWire encoding (SpaceWire standard overview, sections Data
Encoding, Data Characters and Control Characters). The transmitter sends, in this order of
priority, a time-code, an owed FCT, an N-char with credit, and otherwise a NULL, as the link
state allows:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - ``rx{p}_state``
     - D and S
   * - 0, 1, 2
     - both low
   * - 3 (Started)
     - NULLs
   * - 4 (Connecting)
     - NULLs and FCTs
   * - 5 (Run)
     - time-codes, FCTs, N-chars and NULLs

D and S are low at most two ``clk_sys`` cycles and four ``clk_tx`` cycles after ``rx{p}_state``
falls below Started. The first character after leaving ErrorReset, ErrorWait or Ready is a NULL,
whose parity bit takes the previous character as empty. The bit period is the grade's start
period until Run (10 ``clk_tx`` cycles, 10 Mbit/s, at 100 MHz), and ``PORT_CONTROL(p)`` bits 13:8
cycles in Run (0 acts as 1, above the grade's top acts as the top, section Speed grades). A new
divider, or the change of rate on entering or leaving Run, takes effect at the next bit, which
may fall inside a character. Each FCT request of the slice (granted credit up by 8) gives exactly
one FCT on the link while the link stays in Connecting or Run, unless a ``clk_tx`` reset clears or
drops it as given above. The D and S flops of a port launch
within 100 ps of each other.

Time-codes
~~~~~~~~~~

A ``tc_in_tick`` pulse with ``tc_in_time`` is a time-code. It is valid when bits 5:0 are one more
than the time counter, modulo 64. The counter is 0 after reset. For a valid time-code,
``tc_out_tick`` pulses two cycles after ``tc_in_tick`` (at edge 2 counted from the tick's cycle),
``tc_out_time`` takes the value with its flags and holds it, and the time-code is sent on every link
whose ``rx{p}_state`` is 5 in the ``tc_in_tick`` cycle. From one ``clk_sys`` cycle and four
``clk_tx`` cycles after edge 2, the time-code is the next character that the encoder of such a link
takes. An invalid time-code changes neither output and is counted in ``TC_ERRORS``. Every time-code,
valid or not, sets the counter to its time, is recorded in ``TIME`` and loads slot word ``time``
into the permission matrix. A transmitter reads the value from its held ``clk_sys`` register
(``time_code_held``) when it starts to send the time-code, so time-codes must come at least 13 us
apart (1,300 ``clk_sys`` cycles at 100 MHz, 1,625 at 125 MHz). With closer time-codes a link may
send either of them, neither, or a value that mixes the two.

AXI4-Lite
~~~~~~~~~

* Each channel holds one transaction at a time. The slave accepts a new write address and data
  only after the previous write's response has been taken, and a new read address only after the
  previous read data has been taken. Write address and data may come in either order. A read
  address can be taken while a write is in progress, and a write address while a read is.
* Accesses are carried out one at a time, in the order of their address handshakes. A read whose
  address is taken after a write's address waits for that write, including its data, and a write
  and a read whose addresses are taken in the same cycle are carried out write first. A master
  must therefore not hold back write data until a later read has been answered.
* ``s_axi_bresp`` and ``s_axi_rresp`` are always OKAY (0), also for an unmapped address, which
  reads 0 and drops writes.
* A write with ``s_axi_wstrb`` = 0 writes nothing and clears nothing. Any other strobe writes the
  whole word.
* Address bits 1:0 are ignored.
* A write arrives with the later of its address and data handshakes and a read with its address
  handshake. An access starts at the ``clk_cfg`` edge after it arrives, or at the edge after the
  slave is idle again if that is later. Its response (``s_axi_bvalid`` or ``s_axi_rvalid``) rises
  5 edges after it starts for a register, including ``SLOT_LOW`` writes, and 7 edges after it
  starts for ``ROUTE`` reads and writes, ``SLOT_LOW`` and ``SLOT_HIGH`` reads and ``SLOT_HIGH``
  writes. A write with ``s_axi_wstrb`` = 0 is answered 5 edges after it starts, whatever its
  address. Each ``clk_sys`` cycle that the datapath takes for itself (a lookup served, or a
  time-code's slot read) delays a table access by one ``clk_sys`` cycle. A register write takes
  effect at the fourth ``clk_sys`` edge after the access starts, and a read returns the registers as
  they stand after the third. The slave is idle again 4 edges after the response rises, or sooner
  when a ``clk_sys`` reset has cleared the access.
* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low while either the ``clk_cfg``
  or the ``clk_sys`` logic is in reset, and rise within four ``clk_cfg`` cycles after the later of
  ``rst_cfg_n`` and ``rst_sys_n`` rises. ``rst_sys_n`` reaches them through its own synchronizer
  on ``clk_cfg``, so they fall as soon as the pin does. In ``test_mode`` they ignore
  ``rst_sys_n``, because the tester drives the reset pins and the slave shifts with the chains.

Registers
---------

Registers live on ``clk_sys`` and are reached through the AXI slave. Bits not listed read 0 and
ignore writes. Counters saturate at their largest value. A write to a clearing register clears
every field, and an event in the same cycle as the clearing write is counted after the clear, so
the field then reads 1 (2 in ``PORT_DROPPED`` when a character and an FCT are dropped in that
cycle). ``PORT_DROPPED(p)`` and the credit-error count (``PORT_ERRORS(p)`` bits 31:24) add an
event at edge 3 counted from the cycle of its ``rx{p}_valid`` or ``rx{p}_fct``, in every release.

.. list-table::
   :header-rows: 1
   :widths: 20 20 14 16 30

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5253_5701, 0x5253_5702 in releases 1.5 and 1.5.1, 0x5253_5710 in releases 1.6 and 1.6.1
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - slot enable
   * - 0x008
     - ``TIMER_LIMIT``
     - RW
     - 0
     - transaction timer limit
   * - 0x00C
     - ``TIME``
     - RO
     - 0
     - last time-code received
   * - 0x010
     - ``TC_ERRORS``
     - RW, any write clears
     - 0
     - invalid time-codes
   * - 0x100 + 0x10(p-1)
     - ``PORT_CONTROL(p)``
     - RW
     - 0x0000_0102
     - link controls and transmit divider
   * - 0x104 + 0x10(p-1)
     - ``PORT_STATUS(p)``
     - RO
     - 0
     - link state and credits
   * - 0x108 + 0x10(p-1)
     - ``PORT_ERRORS(p)``
     - RW, any write clears
     - 0
     - error counts
   * - 0x10C + 0x10(p-1)
     - ``PORT_DROPPED(p)``
     - RW, any write clears
     - 0
     - characters and FCTs dropped
   * - 0x400 + 4a, a = 0 to 255
     - ``ROUTE(a)``
     - RW
     - undefined
     - routing-table word a
   * - 0x800 + 8s, s = 0 to 63
     - ``SLOT_LOW(s)``
     - RW
     - undefined
     - low half of slot word s
   * - 0x804 + 8s
     - ``SLOT_HIGH(s)``
     - RW
     - undefined
     - high half of slot word s

Fields
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Register
     - Bits
     - Field
   * - ``ID``
     - 31:8
     - 0x52_5357, ``RSW`` in ASCII
   * -
     - 7:0
     - revision, 0x01 up to release 1.4, 0x02 in release 1.5 and 0x10 in release 1.6. Releases
       1.4 to 1.6 take it from tie cells that a metal-only ECO can change (Berbera-RSW
       specification, section Revision cells in release 1.4)
   * - ``CONTROL``
     - 0
     - ``slot_enable``: 0 permits every input-output pair and ignores the slot table, 1 takes
       permission from the slot word loaded at the last time-code
   * - ``TIMER_LIMIT``
     - 23:0
     - limit in units u of 160 ns (16 ``clk_sys`` cycles at 100 MHz, 20 at 125 MHz), 0 turns the
       transaction timers off
   * - ``TIME``
     - 7:0
     - last time-code received, valid or not (flags in 7:6, time in 5:0)
   * -
     - 8
     - set by the first time-code after reset
   * - ``TC_ERRORS``
     - 7:0
     - time-codes whose time was not one more than the counter
   * - ``PORT_CONTROL(p)``
     - 0
     - ``start``, drives ``link{p}_start``
   * -
     - 1
     - ``autostart``, drives ``link{p}_autostart``
   * -
     - 2
     - ``disable``, drives ``link{p}_disable``
   * -
     - 13:8
     - transmit divider in Run, bit period in ``clk_tx`` cycles (1 to 50 at 100 MHz and 1 to 62 at
       125 MHz, 0 acts as 1, above the top acts as the top)
   * - ``PORT_STATUS(p)``
     - 2:0
     - link state, ``rx{p}_state`` as registered
   * -
     - 13:8
     - transmit credit, 0 to 56
   * -
     - 21:16
     - granted receive credit, 0 to 56
   * - ``PORT_ERRORS(p)``
     - 7:0
     - packets discarded at input p
   * -
     - 15:8
     - corrected buffer words
   * -
     - 23:16
     - uncorrectable buffer words
   * -
     - 31:24
     - credit errors
   * - ``PORT_DROPPED(p)``
     - 15:0
     - characters received outside Run or while a closing EEP waits for buffer room, and from
       release 1.5 also those lost in Run for want of room, each counted once, and FCTs received
       below Connecting or while the ``clk_tx`` logic of the port is in reset
   * - ``ROUTE(a)``
     - 7:0
     - output group, bit j-1 for port j
   * -
     - 8
     - priority, 1 is high
   * -
     - 9
     - parity, set so that bits 9:0 hold an even number of ones
   * -
     - 15:10
     - stored and ignored
   * - ``SLOT_LOW(s)``
     - 31:0
     - write: into the staging register, no SRAM write; read: bits 31:0 of slot word s
   * - ``SLOT_HIGH(s)``
     - 31:0
     - write: bits 63:32 of slot word s, written with the staging register as bits 31:0 in one
       SRAM write; read: bits 63:32 of slot word s

Slot word bit 8(i-1)+(j-1) set means input i may send to output j. Routing-table words 0 to 31
are stored but never used by the datapath. Reads of ``ROUTE`` and ``SLOT`` return the SRAM
contents, which are undefined until written. A packet is discarded and counted at its input when
its header is invalid, its table word fails parity or has an empty group, no port of its group
is in Run, it is a path-addressed packet with nothing after its header, or its header or the
first character behind a stripped header is uncorrectable (Berbera-RSW specification, Discards).
The rest of a packet whose connection was cut, and a packet discarded because an uncorrectable
end marker hid its start, are not counted as discards.

Core boundary
-------------

The ``clk_sys`` datapath ``rsw_switch`` (slices, route unit, scheduler and crossbar) is tested
on its own at the ports below, because the switching latency, the output rate and the SRAM-upset
cases are defined there. Index 0 of each vector is port 1.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Port
     - Direction
     - Meaning
   * - ``scan_en``
     - in
     - test enable of the clock gates in release 1.3, unused with the gates off, and held low by
       the core tests
   * - ``tx_write[7:0]``, ``tx_char[7:0][8:0]``
     - out
     - one N-char written into the transmit FIFO of that output in this cycle; the latency
       reference point
   * - ``tx_credit[7:0][5:0]``, ``tx_fifo_free[7:0][5:0]``
     - in
     - transmit credit and free FIFO entries of each output as the transmitter registers them;
       both may lag the switch's own writes by up to two cycles
   * - ``tx_link_hold[7:0]``
     - in
     - the output's link is below Connecting or its port is in reset
   * - ``discard_event[7:0]``
     - out
     - one-cycle pulse per discarded packet of that input (``PORT_ERRORS`` bits 7:0)
   * - ``ecc_corrected_event[7:0]``, ``ecc_uncorrectable_event[7:0]``
     - out
     - one-cycle pulse per corrected or uncorrectable buffer word of that input
       (``PORT_ERRORS`` bits 15:8 and 23:16)
   * - ``drop_event[7:0]``
     - out
     - one-cycle pulse per character dropped at that input (``PORT_DROPPED``)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Routing-table lookup and AXI access to the routing table
     - The lookup takes the SRAM cycle and the AXI access takes the next cycle that no lookup
       needs. A lookup reads the whole word before or after a write, never a mix. A header that
       arrives after the write's ``s_axi_bvalid`` uses the new word. A header already in the slice
       when the write is made may use the old word or the new one (order free), because it may
       have been looked up on arrival or may be looked up again at the head. A read returns the
       word as it is in the SRAM cycle of the read.
   * - Headers of several inputs in one cycle
     - The routing table serves one lookup a cycle, head lookups first and then in round-robin
       order over the slices. A header whose arrival lookup is not served is looked up when it
       reaches the head of its slice. Its first character reaches the transmit FIFO five or six
       cycles later than it would have, and one cycle more for each head lookup served ahead of
       it.
   * - Time-code and AXI access to the slot table
     - The time-code's read takes the SRAM cycle and the AXI access goes in the next free cycle.
   * - Time-code and an AXI commit (``SLOT_HIGH``) of the same slot word
     - A time-code whose ``tc_in_tick`` comes after the commit's ``s_axi_bvalid`` loads the new
       word. One whose tick comes before the commit arrives loads the old word. In between, it
       loads either word whole (order free), never a mix of halves.
   * - The two halves of a slot word
     - ``SLOT_LOW`` writes only the staging register, and ``SLOT_HIGH`` commits itself with
       whatever the last ``SLOT_LOW`` write left, whatever slot that write named. The staging
       register is shared by all slots, so software writes ``SLOT_LOW(s)`` then ``SLOT_HIGH(s)``
       for one slot at a time. Reads return the SRAM, never the staging register.
   * - Two inputs on one output
     - When both pick the output in the same cycle, a high-priority request wins over a low one,
       and among equals the first input after the one granted last (input 1 after reset) wins.
       The loser picks again in the cycle after the arbitration and may take another free port of
       its group. When they pick in different cycles, the first one holds the output until its end
       marker has been written, and the packets are never interleaved.
   * - Time-code during a lookup
     - The lookup and the slot load use different SRAMs and both complete. While ``slot_enable``
       is 1, no pick register is loaded and no grant is given at edges 2 to 5 counted from the
       ``tc_in_tick`` cycle, the new word is loaded at edge 5, and a pick after that uses it. A
       held pick is loaded at edge 6, or at edge 7 if it was due at edge 5.
   * - Slot load and an end marker
     - A connection that the new word no longer permits ends at edge 6, with an EEP if anything
       of the packet was written, unless its end marker is written at edge 6 or earlier, in which
       case the packet ends normally and no EEP follows.
   * - Setting ``slot_enable`` and an open connection
     - The word of the current slot applies from the cycle after the write. A connection that it
       does not permit ends as after a slot load, and one that it permits goes on.
   * - Timer expiry and an end marker
     - With the grant register loaded at edge G, a limit L and the unit u in ``clk_sys`` cycles,
       an end marker written at edge G+uL+2 or earlier ends the packet normally and no EEP
       follows. Otherwise the connection ends at that edge.
   * - Write and read of one address in the same cycle
     - The write goes first, so the read returns the new value.
   * - Counter clear and a counted event in the same cycle
     - The clear goes first, and the field reads the events of that cycle.
   * - Character and FCT of port p dropped in the same cycle
     - Both are counted, and ``PORT_DROPPED(p)`` rises by 2 at one edge. From release 1.5 the
       character may be one lost in Run for want of room, which meets a dropped FCT only while the
       front-end holds Run through a ``clk_tx`` reset.
   * - FCT received (``rx{p}_fct`` in cycle n) and an N-char written into the transmit FIFO of
       port p in cycle n+1
     - The credit becomes the old credit plus 8 less 1. The FCT is checked against the credit
       at the start of cycle n+1, so with an old credit above 48 it is a credit error and the
       credit becomes 55.
   * - Character with ``rx{p}_valid`` in the cycle ``rx{p}_state`` leaves Run
     - The character is dropped and counted, and an EEP closes a partly received packet.
   * - Read address taken after a write address, write data later
     - The write is carried out first, once its data has come, and then the read.
