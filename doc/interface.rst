Brayer-TE interface
===================

``brayer_te`` has one work-entry port with an event return, a 256-bit AXI4
read master, a 256-bit AXI4 write master, four link slices with a 64-bit
segment port each way, a power handshake with the package regulator, and test
ports. Every functional port is synchronous to ``clk`` and registered inside
the block. The TAP runs on ``tck``. This document gives what is seen at the
ports and in the registers, and the outcome wherever two requests meet on one
address or resource.

Handshakes
----------

Every valid/ready interface follows the AXI rule: a valid, once high, stays
high with its payload unchanged until the cycle in which ready is high, and no
valid depends on the ready of the same interface. The link ports and the
work-entry and event ports follow the same rule. A transfer happens in a cycle
in which both are high at the rising edge of ``clk``.

Every ready and valid output (and ``wq_space``) is forced low from the moment
``rst_n`` falls until the core logic behind it leaves reset, and while MBIST
holds the functional logic in reset. The ready and valid outputs of links 2 and
3 are also low while the strip is not powered. No transfer therefore completes
while the logic behind a port is in reset. ``rst_n`` is ARESETn of both AXI
masters.

Ports
-----

The budget is the external delay, as a maximum input delay or output delay,
against ``clk`` (or ``tck``). In scan_shift every port has 4 ns. Inputs are
driven by BUFx4_ASAP7_75t_L and outputs load 10 fF.

.. list-table:: Clock, reset and power
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.111 ns (10 ns in scan_shift)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - core reset, low active; released through ``reset_sync``
   * - ``pwr_sw_good``
     - in
     - 1
     - asynchronous
     -
     - VDD_SW is up; synchronized by two flops
   * - ``pwr_sw_ready``
     - out
     - 1
     - ``clk``
     - 444 ps
     - high while the strip is isolated and VDD_SW may be switched off

.. list-table:: Work entries and events
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``wq_valid``
     - in
     - 1
     - ``clk``
     - 500 ps
     - work entry offered
   * - ``wq_entry``
     - in
     - 128
     - ``clk``
     - 500 ps
     - work entry
   * - ``wq_ready``
     - out
     - 1
     - ``clk``
     - 500 ps
     - entry taken when high with ``wq_valid``
   * - ``wq_space``
     - out
     - 4
     - ``clk``
     - 500 ps
     - bit N: link N's queue can take one more send
   * - ``wq_evt_valid``
     - out
     - 1
     - ``clk``
     - 500 ps
     - event offered
   * - ``wq_evt_data``
     - out
     - 32
     - ``clk``
     - 500 ps
     - event word
   * - ``wq_evt_ready``
     - in
     - 1
     - ``clk``
     - 500 ps
     - event taken

.. list-table:: AXI4 read master
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - ``clk``
     - 555 ps out, 610 ps in
     - AR handshake
   * - ``axi_araddr``
     - out
     - 48
     - ``clk``
     - 555 ps
     - byte address, 32-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - ``clk``
     - 555 ps
     - beats - 1, at most 15; a burst never crosses 4 KB
   * - ``axi_arsize``
     - out
     - 3
     - ``clk``
     - 555 ps
     - always 3'b101 (32 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - ``clk``
     - 555 ps
     - always INCR (2'b01)
   * - ``axi_arid``
     - out
     - 2
     - ``clk``
     - 555 ps
     - link number
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - ``clk``
     - 610 ps in, 555 ps out
     - R handshake; ``axi_rready`` is high outside reset
   * - ``axi_rdata``
     - in
     - 256
     - ``clk``
     - 610 ps
     - read data
   * - ``axi_rresp``
     - in
     - 2
     - ``clk``
     - 610 ps
     - OKAY, or an error (SLVERR, DECERR) that marks the beat
   * - ``axi_rlast``, ``axi_rid``
     - in
     - 1, 2
     - ``clk``
     - 610 ps
     - last beat; link number

.. list-table:: AXI4 write master
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - ``clk``
     - 555 ps out, 610 ps in
     - AW handshake
   * - ``axi_awaddr``
     - out
     - 48
     - ``clk``
     - 555 ps
     - byte address, 32-byte aligned
   * - ``axi_awlen``, ``axi_awsize``, ``axi_awburst``
     - out
     - 8, 3, 2
     - ``clk``
     - 555 ps
     - always 0, 3'b101, INCR: single-beat bursts
   * - ``axi_awid``
     - out
     - 2
     - ``clk``
     - 555 ps
     - link number
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - ``clk``
     - 555 ps out, 610 ps in
     - W handshake; offered in the same cycle as its AW
   * - ``axi_wdata``, ``axi_wstrb``
     - out
     - 256, 32
     - ``clk``
     - 555 ps
     - data; strobes in whole 8-byte lanes, lanes not written are zero
   * - ``axi_wlast``
     - out
     - 1
     - ``clk``
     - 555 ps
     - always 1 with ``axi_wvalid``
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - ``clk``
     - 610 ps in, 555 ps out
     - B handshake; ``axi_bready`` is high outside reset
   * - ``axi_bresp``, ``axi_bid``
     - in
     - 2, 2
     - ``clk``
     - 610 ps
     - response; link number

.. list-table:: Link N, N = 0 to 3
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``linkN_rx_valid``, ``linkN_rx_ready``
     - in, out
     - 1, 1
     - ``clk``
     - 445 ps
     - word from the UniPro stack
   * - ``linkN_rx_data``
     - in
     - 64
     - ``clk``
     - 445 ps
     - segment word, header first
   * - ``linkN_rx_first``, ``linkN_rx_last``
     - in
     - 1, 1
     - ``clk``
     - 445 ps
     - header word; final word (both on a credit-only segment)
   * - ``linkN_tx_valid``, ``linkN_tx_ready``
     - out, in
     - 1, 1
     - ``clk``
     - 445 ps
     - word to the UniPro stack
   * - ``linkN_tx_data``
     - out
     - 64
     - ``clk``
     - 445 ps
     - segment word, header first
   * - ``linkN_tx_first``, ``linkN_tx_last``
     - out
     - 1, 1
     - ``clk``
     - 445 ps
     - header word; final word

The ports of links 2 and 3 are on VDD_SW with UniPro stacks 2 and 3.

.. list-table:: Test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``tck``
     - in
     - 1
     -
     -
     - TAP clock, 40 ns, asynchronous to ``clk``
   * - ``trst_n``
     - in
     - 1
     - asynchronous
     -
     - TAP reset, low active; needs ``tck`` edges
   * - ``tms``, ``tdi``
     - in
     - 1, 1
     - ``tck`` rising
     - 16 ns
     - TAP inputs
   * - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - 16 ns
     - TAP output, low outside Shift-IR and Shift-DR
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - ``clk``
     - 4 ns (scan_shift)
     - shift enable; test mode (bypasses reset synchronizers, forces the
       strip clock gate on)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk``
     - 4 ns (scan_shift)
     - chains 0 to 5 always-on, 6 link 2, 7 link 3

Work entry
----------

.. list-table:: ``wq_entry``
   :header-rows: 1

   * - Bits
     - Field
   * - [127:126]
     - opcode: 2'b01 send, 2'b10 receive
   * - [125:118]
     - queue pair
   * - [117:113]
     - segment payload words of a send, 1 to 31; ignored on a receive
   * - [112:97]
     - length in 64-bit words, 1 to 65535
   * - [96:48]
     - reserved, ignored
   * - [47:0]
     - buffer byte address, [4:0] = 0

A send reads ``length`` words from the address and sends them on the queue
pair's connection as segments of ``segment payload words``, the last one
shorter when the length is not a multiple. A receive posts one buffer of
``length`` words at the address to the queue pair's connection.

An entry is refused with an event and no other effect, in this order:
BAD_ENTRY for opcode 2'b00 or 2'b11, length 0, segment words 0 on a send, or
an address not 32-byte aligned; UNMAPPED when the queue pair's route is not
valid; LINK_OFF for a send whose link is off. A receive entry whose connection
already has an open buffer is refused with RECV_BUSY. A send on CPort 0 of
link 0 is sent without credit and numbered by the configuration sequence.

``wq_ready`` is low only while the entry in the push stage is a send whose link
queue is full or a receive whose post is not yet granted, and in the cycle
after a configuration read of a route met the lookup of an entry, if the
accept stage then holds an entry (see Requests that meet). ``wq_space[N]`` is
high only when link N's queue can take one more send even if every entry
inside the ingress is a send for link N. A host that offers a send for link N
only while ``wq_space[N]`` is high never holds ``wq_ready`` low for a full
queue, so receive entries and entries for other links always get through.
``wq_space[3:2]`` is 0 while links 2 and 3 are isolated, and ``wq_space`` is 0
in reset and in the first cycle after it. A host that ignores ``wq_space`` is
served correctly, but its sends can hold ``wq_ready`` low until their queue
frees a slot or, for links 2 and 3, until a rail failure isolates the strip
(see Requests that meet).

Event word
----------

Events leave on ``wq_evt_*`` in the order the event queue took them. The
queue holds eight. When it is full, each new event is dropped and counted in
EVENT_DROPS, whatever its source, so a host that stops taking events loses
events but never stalls the engine.

.. list-table:: ``wq_evt_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [31:28]
     - code
   * - [27:20]
     - queue pair or connection ``{link, cport}``, as given below
   * - [19:0]
     - detail

.. list-table:: Event codes
   :header-rows: 1

   * - Code
     - Name
     - [27:20]
     - Detail
     - Raised
   * - 1
     - BAD_ENTRY
     - queue pair
     - opcode
     - entry malformed
   * - 2
     - UNMAPPED
     - queue pair
     - 0
     - route not valid
   * - 3
     - LINK_OFF
     - queue pair
     - link
     - send for a link that is off
   * - 4
     - RECV_BUSY
     - connection
     - 0
     - receive entry for an open buffer
   * - 5
     - SEND_DONE
     - connection
     - 0
     - last word of a send has left
   * - 6
     - RECV_DONE
     - connection
     - 0
     - B response of the beat that ends a buffer
   * - 7
     - SEQ_ERROR
     - connection
     - received sequence number
     - received segment out of sequence, skipped
   * - 8
     - CREDIT_ERROR
     - connection
     - segment words
     - received segment beyond credit or with no open buffer, skipped
   * - 9
     - READ_ERROR
     - connection
     - 0
     - a read of a send had an error response (before its SEND_DONE), or a
       received segment carried the error bit
   * - 10
     - WRITE_ERROR
     - connection
     - 0
     - error response to a write
   * - 11
     - ABORTED
     - connection
     - words of the send not sent
     - send ended by the drain timeout
   * - 12
     - TRUNCATED
     - link in [21:20]
     - 0
     - received segment cut or malformed, skipped

Segment header
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:58]
     - CPort
   * - [57:42]
     - sequence number, wraps at 16 bits
   * - [41:37]
     - payload words, 0 to 31; 0 is a credit-only segment
   * - [36:21]
     - credit return: words of receive buffer newly granted to the peer
   * - [20]
     - error: the payload is not valid (read error at the sender)
   * - [19:0]
     - reserved, sent 0, ignored on receive

``first`` is high on the header word and ``last`` on the final word, both on
the header of a credit-only segment. After a core reset the receiver drops
words until one with ``first``. A ``first`` before the expected ``last``, an
early ``last``, or a final word without ``last`` ends the cut segment, which
is skipped with TRUNCATED. The engine sends a segment without ``last`` on its
final word when a read error arrives on a beat of the segment after its
header has left without the error bit. A core reset in the
middle of a sent segment leaves it cut, and the next segment starts with
``first``. The credit rules are given in the Brayer-TE specification,
Segments, sequence numbers and credit.

Credit-only segments
~~~~~~~~~~~~~~~~~~~~

A link returns owed credit in the header of its next data segment on the
connection, or in a credit-only segment when no data segment can carry it
(Brayer-TE specification, Segments, sequence numbers and credit, rule 6).
While the link sends data segments of other connections back to back, the
credit-only segment keeps the spacing of that rule once the credit is owed,
and leaves behind the answered segments that already wait for the port. A
credit-only segment is one header word with ``first`` and ``last``, payload
words 0 and error bit 0. Its credit return is the whole credit owed on its
connection and is never 0, since a request made on stale owed flags is
answered with credit 0 and dropped inside the link. Its sequence number is not
used and is not checked on receive. No credit-only segment is sent on CPort 0
of link 0, nor by links 2 and 3 while drain-then-isolate stops their credit
grants. Otherwise owed credit never waits for data: a link with no data
segment to carry it sends it in credit-only segments as long as its port
takes words.

Within these rules the timing of credit-only segments is free. No minimum or
maximum gap is specified between two credit-only segments of one link, or
between a credit-only segment and a data segment. A credit-only segment can
leave in the cycle after any other word of the link, and two can leave back to
back, for example when ``linkN_tx_ready`` has been low. The engine waits a few
cycles after each credit-only operation so that its next request sees the
owed flags that the last one cleared, but that wait only saves context
operations and is not part of the interface. A device must take credit-only
segments at any spacing, and the engine takes them from the device at any
spacing in the same way.

Configuration
-------------

Configuration segments arrive on CPort 0 of link 0, with sequence numbers
counted from 0 after reset and no credit. Each payload word is one command.

.. list-table:: Command word
   :header-rows: 1

   * - Bits
     - Field
   * - [63:56]
     - opcode: 8'h01 write, 8'h02 read; other opcodes are ignored
   * - [55:32]
     - register address
   * - [31:0]
     - write data; ignored on a read

Each read returns one word ``{8'h82, address[23:0], data[31:0]}``. The
responses of one configuration segment leave in command order as one CPort 0
segment on link 0 TX, with credit return 0 and the next number of link 0's
CPort 0 transmit sequence, which reset sets to 0. A segment without a read
gets no response. Commands execute one at a time in arrival order, so a read
returns the effect of every earlier write.

The response segment goes between two data segments of link 0. It waits
until every read of the send entries that link 0 has taken from its queue has
arrived and the link's payload buffer of nine 256-bit beats has room for the
response, four words a beat. It then follows the remaining segments of those
entries, unless one of them is refused for credit. The response then leaves
after the segments answered before the refusal, ahead of the refused
segment and those behind it, and link 0 takes no further send entry until
they have left. Reads stop while the buffer is full, so a response waits for
credit only when the beats that hold unsent words of those entries (each entry
starts a new beat) and the beats of the response together number more than
nine.

A segment holds at most 31 commands. The configuring side must keep one
configuration segment outstanding: it sends the next one only after the
response segment of the previous one, and ends a segment with a read (of ID,
for instance) when another must follow. The agent then holds every segment,
one command in execution and up to 30 in its command FIFO. A word that arrives
while 30 commands wait is lost.

A configuring side that keeps this rule never meets the case. If it does not,
the lost word leaves no trace in the engine: no counter or status bit records
it, and writes are not acknowledged. This is a known limitation. The loss can
be found only from the responses, because every read returns exactly one word
that carries its own address, in command order, in one response segment for
each configuration segment that held reads:

- a lost read leaves its response word missing;
- a lost last word of a segment leaves the segment unfinished in the agent,
  so its response segment does not come, or its responses open the response
  segment of the next configuration segment;
- a lost write shows only when the register is read back, directly for
  DRAIN_TIMEOUT, ROUTE and CONTEXT, and through POWER_STATUS for
  POWER_CONTROL.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000000
     - ID
     - RO
     - 32'hB7A7_0001
     - identification
   * - 0x000001
     - POWER_CONTROL
     - WO, reads 0
     -
     - bit 0 = 1 starts drain-then-isolate of links 2 and 3; bit 1 = 1
       starts their power-up
   * - 0x000002
     - POWER_STATUS
     - RO
     - 4'b0001 with the rail down
     - bit 0 strip isolated, bit 1 sequence busy, bit 2 last sequence timed
       out, bit 3 synchronized ``pwr_sw_good``
   * - 0x000003
     - DRAIN_TIMEOUT
     - RW, [15:0]
     - 4096
     - cycles allowed for the drain before the abort. ``power_ctrl``
       compares its count with the register as it stands, so a write during a
       sequence applies at once. An MBIST run resets the register to 4096,
       which then bounds a sequence that the run overlaps.
   * - 0x000010
     - SEQ_ERRORS
     - RO, clear on read
     - 0
     - received segments out of sequence
   * - 0x000011
     - CREDIT_ERRORS
     - RO, clear on read
     - 0
     - received segments beyond credit or with no buffer
   * - 0x000012
     - REFUSED
     - RO, clear on read
     - 0
     - entries refused (BAD_ENTRY, UNMAPPED, LINK_OFF)
   * - 0x000013
     - EVENT_DROPS
     - RO, clear on read
     - 0
     - events lost with a full event queue
   * - 0x000014
     - AXI_ERRORS
     - RO, clear on read
     - 0
     - cycles with a read or write error response
   * - 0x000015
     - ABORTS
     - RO, clear on read
     - 0
     - drain timeouts
   * - 0x000016
     - TRUNCATED
     - RO, clear on read
     - 0
     - received segments cut or malformed
   * - 0x001000 + qp
     - ROUTE
     - RW, [8:0]
     - invalid
     - [8] valid, [7:6] link, [5:0] CPort; link and CPort read 0 while invalid
   * - 0x002000 + 4 conn + f
     - CONTEXT
     - RW, [15:0]
     - 0
     - field f of connection conn: 0 ``tx_seq``, 1 ``tx_credit``, 2 ``rx_seq``,
       3 ``owed``

Counters are 16 bits and saturate. A count in the cycle of its read is kept
for the next read. SEQ_ERRORS, CREDIT_ERRORS and TRUNCATED add one for each
link that counts in a cycle. Reads of other addresses return 0, and writes to them or to
read-only registers are ignored. CONTEXT accesses go through the context
engine's fifth port. The buffer fields of a context (address, remaining, open)
are set only by receive entries and traffic.

Test access port
----------------

The TAP is IEEE 1149.1 with a 4-bit instruction register, which captures
4'b0001. After a TAP reset, and in Test-Logic-Reset, IDCODE is selected. There
is no boundary-scan register.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
   * - 4'b0001
     - IDCODE
     - 32'h1B7A_E001
     - 32
   * - 4'b1000
     - MBIST_CMD
     - MBIST command
     - 16
   * - 4'b1001
     - MBIST_STATUS
     - MBIST status
     - 38
   * - 4'b1111, any other
     - BYPASS
     - bypass
     - 1

.. list-table:: MBIST_CMD
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - macro select, bit n for macro n (read and write)
   * - [12]
     - start: a 1 starts a run with this select (reads 0)
   * - [13]
     - power up the strip first (read and write)
   * - [15:14]
     - reserved, 0

Update-DR loads the command only while MBIST is not busy and otherwise ignores
it. The select and power bits are held from a start until the run is done.

.. list-table:: MBIST_STATUS (loaded at Capture-DR, Update-DR has no effect)
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - fail, bit n for macro n; 0 unless done
   * - [23:12]
     - untested, bit n for macro n; 0 unless done
   * - [24]
     - done: results valid and no run pending
   * - [25]
     - busy: a start not yet acknowledged, or a run in progress
   * - [37:26]
     - reserved, 0

.. list-table:: Macro numbers
   :header-rows: 1

   * - Macro
     - Instance
   * - 0, 1
     - context bank 0, macros A and B
   * - 2, 3
     - context bank 1, macros A and B
   * - 4, 5
     - link 0 window, even and odd
   * - 6, 7
     - link 1 window, even and odd
   * - 8, 9
     - link 2 window, even and odd
   * - 10, 11
     - link 3 window, even and odd

A run holds the functional logic in reset until it ends, so ``rst_n`` must be
applied after MBIST and before traffic. Window macros of links 2 and 3 are
reported untested while the strip is not powered. A run takes about 38,400
``clk`` cycles for all twelve macros.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is as
follows. "Order free" means that either order can be observed and each
request has the effect it would have alone in that order.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two context operations on one connection in consecutive cycles (for
       example a send's segment and a received segment's credit return)
     - applied in grant order; the later one sees the result of the earlier
       one, exactly as if they were far apart
   * - two context operations on one connection in the same cycle, from
       different ports
     - the bank's round robin orders them; order free, each sees the other's
       result in that order
   * - a receive entry and the drain of the same connection
     - the drain writes each accepted segment at the address that its context
       operation returned, so a new buffer never moves words of an earlier
       one. A receive entry is refused with RECV_BUSY while the buffer is open
       in the context; once the last segment of a buffer has been accepted, a
       new buffer may be posted before the drain has written the old one, and
       RECV_DONE of the old buffer may come before or after the post (order
       free). The old buffer's memory belongs to the engine until its
       RECV_DONE.
   * - a held beat and the next segment of its connection
     - the drain holds the trailing partial beat of up to four connections a
       link; the next segment of the same connection whose address continues
       it fills it, and the beat is written once, whole or at the end of the
       buffer. Beats of one connection reach ``axi_aw*`` and ``axi_w*`` in
       address order, but a held beat may be written after beats of other
       connections that arrived later on the link
   * - a held beat and a receive entry or a configuration context write for
       the same connection
     - the held beat is written with its old address and strobes, ahead of
       any beat that the drain closes after the fifth port takes the entry or
       write. No event marks it: RECV_DONE comes only after the B response of
       the beat that ends a buffer, so a buffer that a cut segment ended gets
       none, and its held beat is written without one
   * - a held beat and a quiet link
     - after DRAIN_FLUSH_CYCLES = 16 cycles with no word drained on the link,
       every held beat is written with the lanes it has. If the connection's
       next segment then continues that beat, the rest of it is written as a
       second beat at the same address, with only the new lanes' strobes
   * - a held beat at a reset or an abort
     - discarded, never written, like the words in the window, and so is a
       closed beat that waits in a hold entry for the write master; the buffer
       that it belonged to gets no RECV_DONE, and its words in that beat stay
       unwritten in host memory
   * - a write error on a merged beat
     - one WRITE_ERROR for the beat, which may cover words of two segments of
       the connection
   * - a receive entry for a connection whose buffer is open (busy)
     - refused with RECV_BUSY, the context unchanged; ``wq_ready`` is not
       held, and the next entry is taken in the next cycle
   * - a configuration write to a live context
     - one context operation at the fifth port, ordered with the link's
       operations by grant; operations granted before it use the old value,
       after it the new one. The grant cycle is not visible at the ports, so
       against traffic in flight the order is free. Segments answered before
       the write and not yet sent keep their numbers and credit. A field is
       written safely only while its connection has no send queued and no
       buffer posted.
   * - an entry for a link that is off
     - a send is refused at its lookup with LINK_OFF and never blocks
       ``wq_ready``; a receive entry is posted as usual, since the context is
       always on
   * - a power-down write and a send for link 2 or 3 in the ingress
     - a send looked up before the link is off is pushed and sent in full
       before isolation; one looked up after is refused with LINK_OFF;
       order free within the configuration latency
   * - a rail failure and a send for link 2 or 3 in the ingress
     - a send that waits in the push stage is refused with LINK_OFF in the
       cycle after the synchronized ``pwr_sw_good`` falls, and one in the
       accept stage at its lookup, so the entries behind them are taken.
       Sends already pushed end without an event
   * - a route write and a lookup of the same queue pair
     - the write takes effect at the end of its cycle: a lookup in the same
       cycle uses the old route, and an entry that waits in the accept stage
       is looked up again and uses the new one; entries already pushed or
       posted keep their connection. Against entries offered while the
       configuration segment is executing, the order is free.
   * - two events in one cycle
     - the event queue takes one a cycle, round robin among the four links,
       the write master, refusals and post responses; order between sources
       free. Events of one source keep their order, and every event comes
       after its cause: SEND_DONE after the last word of the send, RECV_DONE
       after the B response, READ_ERROR before the SEND_DONE of its send.
   * - drain beats of several links
     - the write master takes them round robin; order between links free, in
       order within a link
   * - read requests of several links
     - the first read of a send entry on an idle link (no send, read or
       segment of the link in progress) is issued first, the lowest link
       first among several; other reads are issued in round robin. R beats of
       different IDs may interleave in any way that AXI allows
   * - a configuration read of a route and the lookup of an entry in the
       same cycle
     - the lookup goes first, and the read takes the route table in the next
       cycle, which holds an entry then in the accept stage back by one cycle
       (see Work entry for ``wq_ready``). The read returns the route as left
       by every earlier command, since only configuration writes change it
   * - a configuration response and data segments on link 0
     - the response segment goes between two data segments, at the point
       given in Configuration; order against other data segments free
   * - a counter read and a count pulse in the same cycle
     - the read returns the count before the pulse; the pulse counts toward
       the next read
   * - POWER_CONTROL writes during a sequence
     - bit 1 outside the isolated step and bit 0 outside the powered step are
       ignored; bit 0 during the rail wait or reset hold returns to isolated
   * - an MBIST command while MBIST is busy
     - ignored at Update-DR
   * - a POWER_CONTROL write and the start of an MBIST run
     - the configuration agent is held in reset from the first cycle of the
       run, so a write that has executed by that cycle is carried out like any
       other and the sequence it starts goes on during the run. Commands of the
       segment not yet executed are lost with their responses. Which comes
       first is free, since the start crosses from ``tck``
   * - a received credit return and a send refused for credit on the same
       connection
     - the refused send retries after the credit return or after 16 cycles,
       whichever comes first
   * - two connections posted with overlapping buffers
     - both are written; order free between connections
