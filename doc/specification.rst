Brayer-TE specification
=======================

Brayer-TE is the transport engine of the storage bridge chiplet. It connects
the host die's fabric to up to four UniPro-attached storage devices. The host
posts 128-bit work entries. A send entry becomes a series of segments, each a
64-bit header with a 16-bit sequence number followed by payload read from host
memory through a 256-bit AXI4 read master. A receive entry posts a buffer into
which the engine writes, in order, the payload that the device sends on that
connection, through a common 256-bit AXI4 write master. Each of the four link
slices moves one 64-bit word a cycle in each direction, all four at once.
Configuration arrives in-band on CPort 0 of link 0.

The engine is one flat block, ``brayer_te``, in ASAP7 at 900 MHz, with 12 SRAM
macros and 88,809 cells at synthesis (see Floorplan and clocking, Size). Links
2 and 3 and their four window macros sit on the switched supply VDD_SW in a
fenced strip at the east end of the core, and everything else is always on
(VDD). The ports, field layouts and registers
are given in the Brayer-TE interface. This document gives the
function, the pipelines and the physical plan.

Data flow
---------

Data moves from the south edge, where the link ports are, to the north edge,
where the AXI and work-entry ports are.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Instances
     - Domain
     - Function
   * - ``wq_ingress``
     - 1
     - VDD
     - work-entry port, decode, route lookup, push to the link queues, receive
       posting, event queue
   * - ``route_table``
     - 1
     - VDD
     - queue pair to connection, 256 entries of {valid, link, CPort} in flops
   * - ``ctx_engine``
     - 1
     - VDD
     - 256 connection contexts in two banks, arbitration and the
       read-modify-write pipeline with forwarding
   * - ``axi_read_master``
     - 1
     - VDD
     - AXI4 read master for the four link TX paths
   * - ``axi_write_master``
     - 1
     - VDD
     - AXI4 write master for the four drain paths, RECV_DONE and
       WRITE_ERROR events
   * - ``cfg_agent``
     - 1
     - VDD
     - configuration commands from CPort 0 of link 0, registers and counters
   * - ``power_ctrl``
     - 1
     - VDD
     - drain-then-isolate and power-up sequences of VDD_SW
   * - ``iso_clamp``
     - 2 (``u_link2_clamp``, ``u_link3_clamp``)
     - VDD
     - AND clamps on every VDD_SW output that enters VDD
   * - ``mbist_ctrl``
     - 1
     - VDD
     - March C- test of the 12 macros
   * - ``jtag_tap``
     - 1
     - VDD (``tck``)
     - IEEE 1149.1 TAP with IDCODE, BYPASS and MBIST access
   * - ``cport_link``
     - 4 (``u_link0`` to ``u_link3``)
     - links 0, 1 VDD; links 2, 3 VDD_SW
     - one link slice: ``link_work_queue``, ``link_tx``, ``link_rx``,
       ``rx_window``, ``rx_drain``

The SRAMs, clock gates and synchronizers sit behind wrappers: ``ctx_ram``
(fakeregfile_128x64), ``window_ram`` (fakeram_256x64), ``clock_gate``
(ICGx1_ASAP7_75t_R), ``sync_cell`` (two flops) and ``reset_sync``.

Send
~~~~

A send entry is accepted on ``wq_*`` in cycle 0, its queue pair is looked up
in cycle 1, and it is pushed to its link's queue in cycle 2. An empty queue
passes it straight to ``link_tx``, which forms the first AXI read request and
the context operation of the first segment in the same cycle. The read and the
context operation run in parallel. The read master fetches whole 32-byte beats
into the link's payload buffer, and ``link_tx`` cuts the stream into segments
of the entry's segment length (the last one may be shorter). For each segment
the context engine reserves the sequence number and takes the credit. The
header leaves once the context answer is in and the beat that holds the
segment's first payload word has arrived, and the payload words follow as
their beats arrive. An AXI error on a beat that has arrived when the header
leaves sets the header's error bit. An error on a later beat cuts the
segment, which the receiver skips (see Errors, events and counters).
SEND_DONE is raised when the last word of the entry leaves the link port.

Receive
~~~~~~~

A receive entry is looked up like a send and posted to its connection's
context through the fifth context port (it never enters a link queue). On the
link, ``link_rx`` registers the port, parses each header and asks the context
engine whether the segment is in sequence and within credit. Payload words are
written to the link's reassembly window as they arrive, before the verdict. A
descriptor of each finished segment (connection, words, host address, whether
to deliver) then goes to a flop FIFO beside the window, so the drain needs no
context access. ``rx_drain`` reads the window in arrival order, packs words
into 256-bit beats at their host addresses with byte strobes, and hands the
beats to the write master. It merges the segments of each connection into
whole beats: the trailing partial beat of a segment is held in the drain until
the same connection's next segment fills it, for up to four connections a
link. RECV_DONE follows the write response of the beat that ends a
buffer.

Configuration
~~~~~~~~~~~~~

Link 0 hands segments on CPort 0 to ``cfg_agent`` instead of the write master.
CPort 0 of link 0 keeps its sequence numbers in reset flops and has no credit
accounting, so configuration works in the first cycle after reset. Each
payload word is one command. Writes set routes, context fields, the drain
timeout and power control. Read responses leave on link 0 TX as one CPort 0
segment per configuration segment that held reads.

Connections and contexts
------------------------

A connection is a link and a CPort, numbered ``{link[1:0], cport[5:0]}``, so
there are 256. The route table maps each of the 256 queue pairs that the host
names to a connection, with a valid bit that reset clears. Contexts are indexed
by connection, so the receive path finds a context from its own link number
and the header's CPort, with no reverse map.

The contexts live in two banks. Bank b (``link[0]``) holds the connections of
links b and b + 2, so each bank serves exactly two links whatever queue pairs
the host uses. A bank is two fakeregfile_128x64 macros side by side (A and B),
128 rows of 128 bits, and the row of a connection is ``{link[1], cport}``.

.. list-table:: Context fields
   :header-rows: 1

   * - Macro
     - Bits
     - Field
   * - A
     - [44:0]
     - word address (byte address [47:3]) of the next received word
   * - A
     - [60:45]
     - remaining words of the posted buffer
   * - A
     - [61]
     - buffer open
   * - A
     - [63:62]
     - spare, written 0
   * - B
     - [15:0]
     - ``tx_seq``, next sequence number to send
   * - B
     - [31:16]
     - ``tx_credit``, words the peer can take
   * - B
     - [47:32]
     - ``rx_seq``, next expected sequence number
   * - B
     - [63:48]
     - ``owed``, credit posted and not yet granted to the peer

Each context also has a valid flag in flops, 256 in all, which reset clears.
An operation on an invalid context starts from all fields 0, whatever the
macros hold after power-up or MBIST, and the first write of the row sets the
flag. No sequence number, credit or buffer therefore depends on macro
contents that the engine has not written.

Segments, sequence numbers and credit
-------------------------------------

A segment is one 64-bit header word followed by its payload words. The header
carries the CPort, the sequence number, the payload length in words (0 to
31), the credit return and an error bit, as laid out in the Brayer-TE
interface, Segment header. The segment length counts payload words only, so
an eight-word segment is nine words on the link. ``first`` marks the header
and ``last`` the final word, both on a credit-only segment.

Sequence numbers count data segments per connection and direction, wrap at
16 bits and are compared for equality only. A credit-only segment (payload
length 0) uses no sequence number and is not checked.

Credit is counted in 64-bit words of posted receive buffer. The rules are
these:

#. Posting a buffer of L words opens it (address, remaining = L) and adds L to
   ``owed``, saturating at 65535. A connection holds at most one open buffer,
   and a receive entry for a connection whose buffer is open is refused with
   RECV_BUSY.
#. Every header that the engine sends on a connection, data or credit-only,
   carries the whole ``owed`` as its credit return and sets ``owed`` to 0.
   The credit is taken out of ``owed`` by the segment's context operation,
   not when the header leaves.
#. A received data segment of n words is accepted only if its sequence number
   equals ``rx_seq``, the buffer is open, and ``n + owed <= remaining``
   (remaining less owed is the credit granted to the peer and not yet used).
   An accepted segment advances ``rx_seq``, the address and ``remaining``,
   and closes the buffer when ``remaining`` reaches 0.
#. The TX side sends a segment of n words only if ``tx_credit >= n``, and
   then advances ``tx_seq`` and subtracts n. A refused operation changes
   nothing and is retried when the link receives a credit return, or after 16
   cycles.
#. The credit return of every accepted data segment and of every credit-only
   segment received on the connection is added to ``tx_credit``, saturating.
   A rejected segment changes nothing, its credit return included.
#. A link with owed credit on any connection sends a credit-only segment for
   the lowest such CPort when no data segment can use the context port, and
   after every fourth data segment in a row, so credit never waits for
   traffic. After four data segments in a row the link makes no further data
   operation until the credit-only one, unless the next data segment is on
   that CPort and carries the credit in its own header.
#. CPort 0 of link 0 has no credit accounting in either direction. Its
   headers carry credit return 0.

While drain-then-isolate holds the credit of links 2 and 3 (``credit_stop``),
their data operations leave ``owed`` in place, their headers carry credit
return 0 and they send no credit-only segments.

Units
-----

wq_ingress
~~~~~~~~~~

The ingress is a two-stage pipeline behind a registered port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - port
     - ``wq_valid`` and ``wq_ready`` high: the entry is registered
   * - 1
     - accept
     - decode, route lookup (``route_table`` answers from flops), refusal
       reason
   * - 2
     - push
     - a send is pushed to its link queue when the queue has room; a receive
       is handed to the post port; a refusal becomes an event
   * - 3 on
     - post
     - the post port answers three cycles after its grant; RECV_BUSY becomes
       an event

An entry is refused, in this order, as BAD_ENTRY (opcode 00 or 11, length 0,
segment words 0 on a send, address not 32-byte aligned), UNMAPPED (route not
valid) or LINK_OFF (a send for a link that ``power_ctrl`` has turned off). A
send that waits in the push stage for a full queue is refused with LINK_OFF
as well, in the cycle after its link is seen isolated (POWER_STATUS bit 0),
because an isolated queue never frees a slot. Only a failing rail leaves a
send waiting there at isolation. A refusal never waits, so it never holds
``wq_ready`` low. The cases in which ``wq_ready`` is low are listed in the
Brayer-TE interface, Work entry. The post port has one operation outstanding.

``wq_space[N]`` is registered: in cycle t+1 it is high when ``queue_free[N]``
of cycle t exceeds the number of entries in the two stages in cycle t, plus
one if an entry is accepted in cycle t, whatever their kind or link. A send
offered while the bit is high has at least that many slots ahead of it and can
meet only those entries, so it finds a slot when it reaches the push stage. A
host that offers a send only while its link's bit is high therefore never sees
``wq_ready`` fall for a full queue, and receive entries and entries for other
links always get through. With the queue and both stages empty the rule admits
``WQ_DEPTH`` sends in consecutive cycles. While links 2 and 3 are isolated
their ``queue_free`` is clamped to 0, so ``wq_space[3:2]`` is 0.

``ingress_busy[N]`` is high while the push stage holds a send for link N that
was not refused. The accept stage does not count, because its link is not yet
known. A send that leaves the accept stage while ``link_off[N]`` is high is
refused, so once ``ingress_busy[N]`` has been low with ``link_off[N]`` high, no
send for link N is pushed until ``link_off[N]`` falls. An entry that waits in
the accept stage is decided by the lookup of the cycle in which it moves on.

The event queue holds eight events (seven in a FIFO and one in the port
register). Its seven sources (the four links, the write master, refusals and
post responses) each have a slot for one event, and a round robin grants one
full slot a cycle, except that a new refusal takes the grant when the refusal
slot is still full. No post is made while the post-response slot is full, so
a RECV_BUSY never waits for a slot. An event handed over in cycle t is on
``wq_evt`` in cycle t+2 at the earliest. When it is full,
each new event is dropped and counted (``event_dropped``, EVENT_DROPS), so
no source is held back by a host that stops taking events.

route_table
~~~~~~~~~~~

The route table holds 256 entries of {valid, link, CPort} in flops. Only the
valid bits are reset, and link and CPort read as 0 while an entry is invalid.
One read multiplexer serves the lookups of ``wq_ingress`` and the route reads
of ``cfg_agent``. Its output is combinational from the flops and registered by
the reader. A write from ``cfg_agent`` takes effect at the end of its cycle, so
a lookup in the same cycle sees the old entry and a lookup in the next cycle
the new one.

``wq_ingress`` requests a lookup (``lookup_request``) in every cycle in which
the accept stage holds an entry that the push stage can take. ``cfg_agent``
holds ``read_valid`` until ``read_ready``. The lookup has priority, but a read
that loses once is served in the next cycle, in which the lookup is refused
(``lookup_ready`` low). A read therefore waits at most one cycle, and a lookup
is refused at most once for each read. ``lookup_ready_next`` gives the refusal
a cycle ahead, so that ``wq_ingress`` can hold ``wq_ready`` low for it.

.. list-table:: Use of the read multiplexer
   :header-rows: 1

   * - Requests in cycle t
     - Served in cycle t
     - Cycle t+1
   * - lookup only, or read only
     - the request
     - as requested
   * - lookup and read
     - lookup
     - read served, lookup refused
   * - any, after a read lost in t-1
     - read, lookup refused
     - as requested

ctx_engine
~~~~~~~~~~

Each bank has five request ports: TX and RX of each of its two links, and a
fifth port for receive posting and configuration, which reach the bank of
``conn[6]`` (the link's lowest bit) and take turns when both wait. A requester holds ``req_valid`` and its fields until
``req_ready``, has at most one operation outstanding, and may raise its next
request in the cycle of its response. The response is a one-cycle
``resp_valid`` pulse. The response fields of the two links of a bank come
from one register set and are valid only with that link's ``resp_valid``.

.. list-table:: Operations
   :header-rows: 1

   * - Operation
     - Rule
     - Response
   * - TX segment
     - if ``tx_credit >= words``: ``tx_seq`` + 1, ``tx_credit`` - ``words``,
       ``owed`` to 0 unless ``hold_credit``; otherwise nothing changes
     - ``ok``; ``seq`` = ``tx_seq`` before; ``credit`` = ``owed`` before when
       accepted without ``hold_credit``, else 0
   * - TX credit-only
     - ``owed`` to 0 unless ``hold_credit``
     - ``ok`` = 1; ``credit`` as for a segment
   * - RX credit-only (words 0)
     - ``tx_credit`` + ``credit``, saturating; always accepted
     - status 0
   * - RX data segment
     - sequence check (status 1), then open buffer and
       ``words + owed <= remaining`` without wrap (status 2); if accepted:
       ``tx_credit`` + ``credit`` saturating, ``rx_seq`` + 1, address +
       ``words``, ``remaining`` - ``words``, buffer closes at 0
     - status; ``addr`` before the operation; ``last`` when the segment
       fills the buffer
   * - POST
     - if the buffer is open nothing changes; else address, ``remaining`` =
       length, open, ``owed`` + length saturating
     - status 1 (busy) or 0
   * - configuration write
     - the named field (0 ``tx_seq``, 1 ``tx_credit``, 2 ``rx_seq``,
       3 ``owed``) takes the 16-bit data
     - the field before the write
   * - configuration read
     - nothing changes
     - the field

Each bank grants one request per cycle, round robin over its five ports, with
``req_ready`` in the cycle of the grant. The pipeline never stalls, so a
request valid in cycle t is granted by cycle t + 4, and a post or
configuration request by cycle t + 9 (the other of the two may go first once).
Operations on one connection take effect in grant order, whatever their port.

.. list-table:: Pipeline of an operation granted in cycle t
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - t
     - A
     - arbitration and ``req_ready``; grant and operands registered
   * - t+1
     - R
     - registered row at the macro read port; row compared with stages U and
       W; valid flag read; the macro takes the row at the end of the cycle
   * - t+2
     - U
     - macro data; the forwarding mux picks the input; checks and new context
       formed; response fields registered
   * - t+3
     - W
     - ``resp_valid``; write decision completed; row, valid flag and owed flag
       written at the end of the cycle
   * - t+4
     - X
     - the written context held for forwarding

The response comes exactly three cycles after the grant. Two older operations
can change a row after the macro has read it: the one granted a cycle earlier
writes a cycle after the read, and the one granted two cycles earlier writes at
the same edge as the read, when the macro returns the old word. Stage U
therefore takes its input from the newest of W and X that matches the row and
was written, else the macro data when the context is valid, else zeros. An
operation that is refused or changes nothing (a failed segment, a rejected RX
segment, a busy POST, a read) is not written and is passed over by forwarding.

Stage U is the design's critical loop: 1111 ps less 33 ps setup uncertainty
and a 240 ps macro read (218 ps typical plus 10%) leaves 838 ps for the
forwarding mux, the update and the flop setup. The sums in U are 8 bits wide.
Each 16-bit result leaves U as its low byte, its upper byte and the upper byte
with the carry or borrow, and W picks one from flops. The room check is
completed in W, before the row is written. The address is the one field longer
than 16 bits. Its bits [23:8] are settled in W like the upper bytes, and its
bits [44:24] may be forwarded one increment behind when the address has just
crossed a multiple of 2^24 words, with a flag that U passes on. This is safe
because a buffer holds fewer than 65536 words and so crosses such a boundary at
most once, and a POST clears the flag. The macro, stage X and ``rx_resp_addr``
always receive the full address.

Each connection has an owed flag in flops, written with the row. ``owed_any[N]``
and ``owed_cport[N]`` (lowest CPort of link N with owed credit) are registered
and reflect every operation granted five or more cycles earlier. A credit-only
request made on an older value is answered with credit 0, which the link
drops.

A reset of one cycle clears the valid and owed flags, the stage valid bits,
the arbiters and the owed outputs. Operations in flight are dropped without a
response.

axi_read_master
~~~~~~~~~~~~~~~

The read master takes one request a cycle from the four links, as an INCR
burst of 1 to 16 beats (``arlen`` at most 15) that never crosses a 4 KB page,
with ``arid`` = link. The AR channel has a port register and one skid entry,
so ``rd_req_ready`` does not depend on ``axi_arready``. A request granted in
cycle c is on AR in cycle c+1 when the port register is free.

A link's first request after its ``tx_idle`` was high is the first read of a
send entry on an idle link. The master keeps a flag for each link, set by
``tx_idle`` and cleared by the link's next grant, and grants flagged requests
ahead of the others, the lowest link first. The remaining requests are granted
in round robin, and a flagged grant leaves the round robin's order unchanged.
``tx_idle`` of links 2 and 3 comes through the clamps and reads 0 (busy) while
the strip is isolated.

While ``axi_arready`` is high the skid entry stays empty, and a first request
is granted in the cycle it is raised. Another flagged request cannot be waiting
then, because ``wq_ingress`` pushes one entry a cycle and an idle link takes
its entry in the push cycle, so two first requests are never raised in one
cycle. Any other request waits for at most three round robin grants and at
most one flagged grant of each other link, since a link is flagged again only
after its reads have returned and its segments have left, at least eight
cycles after its previous grant. It is therefore granted at most six cycles
after it is raised. R beats
are registered at the port and routed to their link by ``rid`` with no
backpressure (``rready`` is high outside reset), which is why a link requests
only what its payload buffer can take. ``read_busy[N]`` is high from a grant
to the last beat of link N's bursts. An error response sets ``rd_beat_err``
for that beat and pulses ``axi_error``.

axi_write_master
~~~~~~~~~~~~~~~~

The write master takes drain beats from the four links, registered again on
arrival (``wr_ready[N]`` is high while link N's input register is empty, one
beat in two cycles, which a drain never exceeds), and sends each as a
single-beat burst, AW and W loaded together and each held until its own
handshake, with ``awid`` = link and ``wlast`` = 1. It picks in round robin
among links that have a tracking entry (eight per link) and room in its
32-entry event queue, where every beat holds one entry from its AW to its response
and a buffer-end beat two. The master therefore never loses an event, and with
the host taking events it keeps one beat a cycle while B returns within 24
cycles of the W handshake. ``bready`` is high outside reset. A response is
matched to the oldest beat of its ID. An error response raises WRITE_ERROR,
and the response of a beat marked ``buffer_end`` raises RECV_DONE after it.
``write_busy[N]`` is high while link N's input register holds a beat or a beat
of link N waits for its response.

cfg_agent
~~~~~~~~~

Command words arrive on ``cfg_rx_*`` at most one a cycle with no
backpressure. They are registered, decoded and pushed into a 30-entry command
FIFO, from which one command at a time moves into execution. Configuration
words pass through link 0's window and drain in arrival order, so a segment's
commands execute only after the drain has taken every data word received ahead
of it on link 0. The configuring
side keeps one configuration segment outstanding: it sends the next only after
the response segment of the previous one, and ends a segment with a read when
another must follow. Every segment therefore finds the agent idle, and its
first command moves into execution as its second word is pushed. A segment
holds at most 31 commands, so at most 30 wait in the FIFO. Fewer entries would
not do, because the first command may be unable to finish before the last word
arrives (a context access, or a read while the response port is held). A word
that arrives while 30 commands wait is lost.

Commands execute one at a time in arrival order, so a read returns the effect
of every earlier write. A register read returns the value of the cycle in
which the command starts, and a route write is in the table at the end of the
next cycle. A context access waits for the fifth port's response, after a
write as well as a read. A route read waits for the route table (one cycle at
most, see route_table) and registers its result, so it takes two or three
cycles. Each read gives
one response word, held until the next read or the end of the segment shows
whether it is the last, and the words of one segment leave as one response
segment on ``cfg_tx_*``, at most one every second cycle. A segment without a
read gets no response. ``link_tx`` of link 0 collects the words up to
``cfg_tx_last``, because the header carries the length, and sends them as one
CPort 0 segment between data segments, at the point given in the Brayer-TE
interface, Configuration.

The counters are 16 bits, stop at 0xFFFF and clear when read. A pulse in the
cycle of the read is counted after the clear. SEQ_ERRORS, CREDIT_ERRORS and
TRUNCATED add one for each link that pulses in a cycle. AXI_ERRORS counts
cycles with an ``axi_error`` pulse of either master, so a read error and a
write error in one cycle count once.

cport_link
~~~~~~~~~~

The link slice registers its UniPro ports in both directions and registers
the drain beat before the write master.

.. list-table:: Storage of one link
   :header-rows: 1

   * - Store
     - Size
     - Held in
   * - link queue
     - ``WQ_DEPTH`` entries of 70 bits
     - flops
   * - entries in flight in ``link_tx``
     - 4
     - flops
   * - payload buffer
     - 9 beats of 256 bits
     - flops
   * - answered segments
     - 2
     - flops
   * - transmit port stage
     - 2 words
     - flops
   * - header and end queues of ``link_rx``
     - 4 and 8 entries
     - flops
   * - reassembly window
     - 512 words
     - two 256x64 macros
   * - segment descriptors
     - 4
     - flops
   * - drain
     - one beat under assembly, four held, one offered
     - flops

``link_work_queue`` holds send entries in order, ``WQ_DEPTH`` deep. The
parameter of ``brayer_te`` may be 2 to 8 and is 2 (see Floorplan and clocking,
Size). An entry pushed into an empty queue reaches ``link_tx`` in the same
cycle. ``queue_free`` counts the free slots
after this cycle's pops, without this cycle's push.

``link_tx`` takes an entry when its read requester is free, no entry waits
for the segment generator, and fewer than four entries are in flight. On link
0 it also waits while a configuration response is collected, and while a
response that passed a waiting segment still holds its slots (see below). An
entry taken while the generator still cuts the entry ahead waits in a
one-entry register, so its reads start before the last segment of that entry
has left. The read requester reads the send buffer as a stream of whole beats
into nine payload slots. A request covers at most the free slots, the rest of
the entry and the rest of the 4 KB page, and is made when two slots are free
or the rest fits. While another link has reads in flight (``others_reading``,
a register in the read master), a request covers at most two beats, so that
no link holds the R channel for more than two cycles.

The header of a data segment leaves once its context answer is in and the
beat that holds its first payload word has arrived, possibly in the same
cycle. Each payload word waits for its own beat, and a cycle in which that
beat has not arrived leaves ``tx_valid`` low inside the segment. The header's
error bit is set when a beat of the segment that has arrived by then carries
an error. If a later beat of the segment carries an error and the bit is 0,
the segment is sent in full with ``last`` low on its final word, and the
receiver skips it as cut. Segments on CPort 0 of link 0 still wait for every
beat they span, and the nine slots hold a 31-word one at word offset 2 or 3.
The generator
makes one context operation per segment, one at a time. A refused
operation is retried after a credit return on the link or after 16 cycles, and
later segments wait behind it. Answered segments wait in a two-entry queue.
Headers and payload pass through a two-word port stage, the only logic that
uses ``tx_ready`` in the cycle it arrives. The last word of an entry carries a
mark through the stage, and SEND_DONE (after READ_ERROR if a read of the entry
failed) enters the link's event queue at the edge where that word is taken.
Room for both events is reserved when the word enters the stage, because the
stack can hold ``tx_ready`` low for any time.

On link 0 a configuration response is collected into the payload slots behind
the beats of the entries taken, once all their reads have arrived, and
normally enters the answered queue after their last segment. When a data
operation is refused for credit, the response enters the answered queue ahead
of it and is sent from its own slots. The read pointer moves to the response
and back to the waiting segment, and steps over the response's slots once the
beats before them have been sent. The slots stay reserved until then, and no
entry is taken, so that a further response is collected next to the first and
can pass the same segment.

``link_rx`` registers ``rx_valid``, ``rx_first``, ``rx_last`` and ``rx_data``
with the value of ``rx_ready`` in that cycle and takes a word only where both
were high. ``rx_ready`` is a flop, high only while the window has room for
three more words and the header and end queues for three more entries, since
three words can be on their way when it falls. A word with ``first`` is a
header. Its record goes to the RX context port, through the header queue when
the port is busy. A segment is whole when ``last`` comes with its final word.
When its verdict and its end are both known, a descriptor is pushed that
either delivers the segment or makes the drain skip it. Credit-only segments
need only the context operation. CPort 0 segments of link 0 are checked
against the configuration sequence flop and delivered whole to ``cfg_rx_*``,
or not at all. A cut CPort 0 segment whose header was in sequence advances the
configuration sequence, and none of its commands execute. After reset, and
after a malformed segment, words are dropped until one with ``first``.

``rx_window`` is a ring of 512 words. Word k is in the even or the odd macro
(bit 0 of k) at row k[8:1]. The receive path writes one word a cycle and
alternates between the macros, and the drain reads the other macro in the same
cycle. When the drain needs the macro being written it waits one cycle, after
which the two run in step, so both move one word a cycle. Space is counted
from the drain's read pointer, and a skipped segment frees its words at once.

``rx_drain`` reads delivered words in window order, takes each word's
connection and address from the head descriptor, and places it in lane
``address[1:0]`` of the beat at ``address[44:2]``. A word joins the open beat
only at its next lane, for the same connection and beat address. The open
beat closes when lane 3 is filled, when its last word ends the buffer, or when
the next word does not continue it and it cannot be held. Lanes that a beat
does not cover are zero and their strobes low.

When the next word does not continue a partial open beat of another
connection, the beat is held in a free entry of the link's HOLD_ENTRIES = 4
hold entries. When the first word of a segment continues a held beat of its
connection (same beat address, next lane), that beat becomes the open beat
again in the same cycle and the word joins it, so the drain keeps one word a
cycle across changes of connection. A held beat of the segment's connection
that the word does not continue (an address gap after a cut segment) is
closed and written ahead of the new beat, and an open beat that the next
word of its own connection does not continue is written, not held. The entry
that a restore frees is not used again in that cycle, so with all four
entries in use a beat that would be held is written instead, and a fifth
interleaved connection on a link loses the merge (see Throughput).

A held beat is also closed

- in the cycle after the fifth context port grants a receive entry or a
  configuration context write for its connection;
- in every cycle in which ``rx_close`` is high (links 2 and 3, from step 3 of
  drain-then-isolate on), when no partial beat is held either;
- when no word has been drained on the link for DRAIN_FLUSH_CYCLES = 16
  cycles, which closes the open beat too, so that a link that goes quiet has
  its data in memory.

Closed beats are written one at a time in the order in which they closed, and
of beats that close in the same cycle the held ones go first. A closed beat
that must leave the open register while the write master is busy waits in a
free entry, so the drain keeps one word a cycle through bursts of beats, for
example when four links start a round at lane 3 together and ask 1.2 beats a
cycle of the W channel for a while. For this an entry holds all four lanes.
While ``abort`` is high, and at a reset of the link, every entry is cleared
and nothing in it is written, closed beats included, like the words still in
the window (see Drain-then-isolate).

power_ctrl and iso_clamp
~~~~~~~~~~~~~~~~~~~~~~~~

``power_ctrl`` runs the sequences described under Power domains. Every output
of ``u_link2`` and ``u_link3`` that enters always-on logic passes through an
``iso_clamp`` at the top level, one AND2x2_ASAP7_75t_R for each bit, with the
link output ANDed with the inverse of its clamp enable. A closed clamp gives 0.
The enable has 16 copies, ``iso_enable[7:0]`` for link 2 and
``iso_enable[15:8]`` for link 3, each serving about 61 consecutive bits, so
that no net reaches all 978 clamps along the 168 um channel.
Each link has 489 clamped bits (queue space 4, TX context request 14, RX
context request 44, read request 48, drain beat 339, event 33, idle status 2,
counter pulses 3, MBIST 2), 978 clamps in all. The link ports of links 2 and 3
go to UniPro stacks on VDD_SW and need no clamp. Their ready, valid, first
and last bits pass through ``u_link2_port_gate`` and ``u_link3_port_gate``,
four AND cells each in the strip, which hold them low in reset or while the
strip is not powered. First and last are gated too, because the strip's
registers are not reset while its clock is stopped.

mbist_ctrl and jtag_tap
~~~~~~~~~~~~~~~~~~~~~~~

``mbist_ctrl`` tests the selected macros one at a time, in ascending macro
number, with March C- and solid data: up (w0), up (r0, w1), up (r1, w0),
down (r0, w1), down (r1, w0), up (r0). A read takes an address cycle and a
compare cycle, and a write never shares a cycle with a compare, so each
address costs 15 cycles: 1,920 cycles for a context macro, 3,840 for a window
macro and about 38,400 (43 us) for all twelve. A run holds the functional
logic in reset from the cycle its command is taken until it ends;
``power_ctrl`` is exempt. If the command asks to power the strip first and it
is not powered, the power-up sequence runs, and the run waits for it for at
most 2^20 cycles. A window macro of links 2 or 3 is skipped and reported
untested while the strip is not powered. With the strip powered, its clock
runs and its clamps are open during MBIST, with its functional logic in reset.
Results are kept through the core reset and cleared by a new command or by
``rst_n`` and ``trst_n`` together. ``rst_n`` must be applied after MBIST
before traffic.

``jtag_tap`` is an IEEE 1149.1 controller on ``tck`` with a 4-bit instruction
register and the instructions and registers given in the Brayer-TE interface.
There is no boundary-scan register. ``tdo`` changes on the falling edge of
``tck`` and is driven low outside the shift states. ``tms`` and ``tdi`` are
each taken on the rising edge by a flop with no logic in front of it, and the
controller state and the shift registers are decoded from these flops and
from registers that hold their values before that edge. A simulator that
evaluates the logic between a pin and a flop only at the clock edge then sees
the same TAP in the RTL and in the netlist.

The request toggle (``tck`` to ``clk``) and acknowledge toggle (``clk`` to
``tck``) cross through ``sync_cell`` instances with the command bundle held
stable while it crosses, and the fail and untested bits settle at least one
``clk`` cycle before ``results_valid``. While its own domain is in reset, each
toggle register loads the synchronized toggle that it is compared with, and it
loads 0 when it also sees the other domain in reset. A reset of either domain
alone therefore neither creates nor loses a toggle edge.

Errors, events and counters
---------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Context
     - Data
     - Event, counter
   * - malformed entry
     - untouched
     - none
     - BAD_ENTRY; REFUSED
   * - unmapped queue pair
     - untouched
     - none
     - UNMAPPED; REFUSED
   * - send for a link that is off
     - untouched
     - none
     - LINK_OFF; REFUSED
   * - receive entry for an open buffer
     - unchanged
     - none
     - RECV_BUSY
   * - received segment out of sequence
     - unchanged
     - skipped
     - SEQ_ERROR with the received number; SEQ_ERRORS
   * - received segment beyond credit or with no open buffer
     - unchanged
     - skipped
     - CREDIT_ERROR with its length; CREDIT_ERRORS
   * - cut segment (``first`` before its final word, ``last`` early or
       missing), malformed header
     - updated if it was accepted
     - skipped
     - TRUNCATED with the link; TRUNCATED
   * - AXI read error on a send, on a beat that has arrived when the
       segment's header leaves
     - updated
     - sent with the header error bit
     - READ_ERROR, then SEND_DONE; AXI_ERRORS
   * - AXI read error on a send, on a later beat of a segment whose header
       left without the error bit
     - updated
     - sent in full with ``last`` low on the final word, so the receiver skips
       it as cut
     - READ_ERROR, then SEND_DONE; AXI_ERRORS
   * - AXI write error
     - updated
     - written
     - WRITE_ERROR; AXI_ERRORS
   * - send aborted by the drain timeout
     - segments answered and not sent stay counted
     - not sent
     - ABORTED with the remaining words; ABORTS (once per sequence)
   * - event queue full
     -
     -
     - event lost; EVENT_DROPS

A received segment whose header has the error bit set is delivered like any
other, and READ_ERROR is raised for its connection. A segment whose final
word comes without ``last`` is cut. The receiver accepted its header, so its
``rx_seq`` has moved on exactly as the sender's ``tx_seq`` did, and the
sender's next segment is in sequence. An accepted segment that
is later cut has moved the sequence number and the buffer address on, and its
place in the buffer stays unwritten. If it ended the buffer, no RECV_DONE
follows.

Power domains and sequences
---------------------------

VDD_SW feeds ``u_link2``, ``u_link3``, their four window macros and the two
port gates. Both domains share VSS. The package regulator switches VDD_SW, so
the block has no power switch, and the power intent is written in UPF with one
isolation strategy for each copy of the clamp enable, describing the clamps
already in the RTL, and with the link 2 and 3 ports exempt from isolation.

``power_ctrl`` starts isolated: clamps closed, strip clock stopped, switched
reset asserted, ``pwr_sw_ready`` high and links 2 and 3 off at the lookup. It
is reset by the core reset only, not by MBIST. Each of the 16 copies of the
clamp enable is

``iso_enable[n] = isolation register n | !rst_n | !pwr_sw_good (synchronized)``

so the clamps are closed before the first clock edge after power-on, during
any core reset, and whenever the synchronized ``pwr_sw_good`` is low. The 16
isolation registers load the isolation bit of the next state together with
the state register and are set by the reset of ``power_ctrl``.
``power_ctrl`` acts on its own state and always-on signals only. The idle
signals of links 2 and 3 (``tx_idle``, ``rx_idle``) come through the clamps,
where a closed clamp reads 0 (busy), so a clamped input can only hold a step
and never end it.

Power-up
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Clamps
     - Strip clock
     - Switched reset
     - ``pwr_sw_ready``
     - Leaves when
   * - isolated
     - closed
     - stopped
     - asserted
     - 1
     - POWER_CONTROL bit 1 is written, or MBIST asks for power
   * - wait for the rail
     - closed
     - stopped
     - asserted
     - 0
     - synchronized ``pwr_sw_good`` high, seen low first after a signalled
       power-down; a power-down write returns to isolated
   * - reset hold
     - closed
     - running
     - asserted
     - 0
     - 8 cycles have passed and links 2 and 3 have no read outstanding
   * - reset release
     - closed
     - running
     - released
     - 0
     - the next cycle
   * - powered
     - open
     - running
     - released
     - 0
     - POWER_CONTROL bit 0 is written

If the synchronized ``pwr_sw_good`` falls in the reset hold or the reset
release, the strip returns to isolated through the last three steps of a
power-down, and ``pwr_sw_ready`` rises. A power-down is signalled whenever
``pwr_sw_ready`` rises from one of these steps. The regulator must then hold
``pwr_sw_good`` low for at least three ``clk`` cycles before raising it again.
A low pulse that the synchronizer does not see leaves the next power-up in the
rail wait. The reset state does not count as a
signalled power-down, so a product that keeps VDD_SW on can power the strip up
directly after ``rst_n``. After ``rst_n`` alone following a power-down, a rail
that is still falling can be taken as good. The clamps then close again as
soon as the synchronized ``pwr_sw_good`` falls and the strip returns to
isolated, so only the power-up is lost, and POWER_STATUS shows it. The reset
hold waits for outstanding reads of links 2 and 3 because read beats are routed
by link number and a beat of a read made before the power-down must not
reach the new link.

Drain-then-isolate
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Sends
     - Credit grants
     - ``rx_ready``
     - Leaves when (held 4 cycles)
   * - 1 ingress
     - refused (LINK_OFF)
     - normal
     - open
     - ``ingress_busy[3:2]`` is 0
   * - 2 sends
     - refused
     - stopped
     - open
     - ``tx_idle[3:2]`` is 1 and ``read_busy[3:2]`` is 0
   * - 3 receive
     - refused
     - stopped
     - closed at a segment boundary
     - ``rx_idle[3:2]`` is 1, ``write_busy[3:2]`` is 0 and links 2 and 3
       hold no event
   * - 4 clamp
     - refused
     - stopped
     - closed
     - the clamps close; next cycle
   * - 5 clock
     - refused
     - stopped
     - closed
     - the strip clock stops; next cycle
   * - 6 reset
     - refused
     - stopped
     - closed
     - the switched reset is asserted; ``pwr_sw_ready`` rises

Each step ends only after its idle inputs have held for four cycles, so that
an entry or request in transit between two units is seen. Receive entries are
accepted throughout. ``rx_ready`` stays open while queued sends still need the
credit returns that arrive in received headers, and closes only when the link
has no send left (Brayer-TE design review, S4). ``tx_idle`` means the queue,
``link_tx``, the port stage and the context port are empty and no read is
outstanding. ``rx_idle`` means the port closed at a segment boundary and the
header queue, window, descriptors and drain are empty. While closing,
``link_rx`` takes a word only every other cycle, so that each ``last`` is seen
before the next ``rx_ready`` is decided. Step 3 and the abort step wait for
the events of links 2 and 3 (``evt_valid`` low) because an event still held in
a link is lost at isolation, so a host that stops taking events holds either
step until its timeout.

DRAIN_TIMEOUT (reset value 4096 cycles) bounds steps 1 to 3, counted from the
write that starts the sequence. On expiry ``power_ctrl`` raises ``abort[3:2]``
and the abort step begins. The links stop passing words to the port stage,
leave a half-sent segment cut, raise ABORTED for each entry in flight and each
queued entry, and absorb outstanding read beats. ABORTED counts a word as sent
only if it left the port stage before the cycle in which the event is raised.
A word still held there, even one that the stack takes in that cycle or
later, counts as not sent. An entry whose last word is still in the port stage counts as in flight: it raises ABORTED with the one or
two words of it still held there, and no SEND_DONE follows even if the stack
takes them before isolation. ``abort`` stays high until ``ingress_busy[3:2]``
has been 0 for four cycles, so that a send waiting in the push stage of
``wq_ingress`` still reaches its link queue and is aborted there. It then
falls, because a link keeps ``tx_idle`` low until ``abort`` has fallen and its
own abort has finished. The abort step ends as soon as ``tx_idle[3:2]`` is 1,
``read_busy[3:2]`` is 0 and links 2 and 3 hold no event, all held for four
cycles after ``abort`` has fallen. Once a further DRAIN_TIMEOUT cycles have
passed, it ends without ``tx_idle`` and ``read_busy`` as soon as links 2 and 3
have held no event for four cycles after ``abort`` has fallen. A link's abort
walk raises an event in every cycle in which its event queue has room, so
this shows that both walks are done, and every ABORTED event has left the
strip before isolation whatever the value of DRAIN_TIMEOUT. ``tx_idle`` cannot
show it, because a stack that holds ``tx_ready`` low keeps ``tx_idle`` low.
The sequence then goes on at step 4. ``rx_ready`` is closed while ``abort`` is
high. Afterwards it opens only to finish a segment in progress, as in step 3.
Words still in the windows of links 2 and 3 are lost, and so are beats held in
their drains, which are discarded when ``abort`` rises. A beat that a drain
handed to ``axi_write_master`` before the clamps closed is still written,
after isolation if the master is busy, since the master is always on. A
buffer that loses words this way gets no RECV_DONE. A received segment that has not reached the
drain when the strip isolates is lost with the window, and its SEQ_ERROR,
CREDIT_ERROR or TRUNCATED and its count may be missing. POWER_STATUS bit 2 is
raised and stays set until the next sequence
starts, and ABORTS counts one. After a power-down that timed out, the contexts
of links 2 and 3 count segments that were answered but never sent, so
``tx_seq``, ``tx_credit``, ``rx_seq`` and ``owed`` of every connection of
those links must be rewritten by configuration before traffic resumes.
After a timeout or a rail failure, an open buffer of links 2 and 3 stays open
with the address and remaining count that its accepted segments left, lost
words included. Configuration can neither read nor close it, so it closes only
when the peer fills it, or when ``rst_n`` or an MBIST run clears the contexts.

If the synchronized ``pwr_sw_good`` falls while the strip is powered or being
drained, the clamps close at once and the sequence jumps to step 4. Sends in
the queues of links 2 and 3 or in flight there end without an event, and a
send that waits in the push stage of ``wq_ingress`` is refused with LINK_OFF
(see wq_ingress). A write of POWER_CONTROL that does not apply to the current
step is ignored (bit 1 outside the isolated step, bit 0 outside the powered
step), except that bit 0 during the rail wait or the reset hold returns to
isolated.

MBIST neither resets ``power_ctrl`` nor gates the POWER_CONTROL writes that
reach it, and a sequence that is under way when a run starts goes on during
the run. A POWER_CONTROL write that meets the start of a run is covered in the
Brayer-TE interface, Requests that meet. A window macro of links 2 and 3 is
tested if the strip is powered when its turn comes, and is reported untested
if it is not, or if the strip loses power during its test. A power-down during
a run finds links 2 and 3 in reset with ``tx_idle`` low, so the strip is
isolated only after the drain timeout and a further DRAIN_TIMEOUT cycles in
the abort step. The core reset that must follow MBIST returns ``power_ctrl``
to isolated in every case.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Loads
   * - ``clk``
     - 1.111 ns (900 MHz); 10 ns in scan_shift
     - all always-on logic, the twelve macros and the strip clock gate
   * - ``strip_clk``
     - as ``clk``
     - ``u_link2`` and ``u_link3`` with their window macros
   * - ``tck``
     - 40 ns (25 MHz), asynchronous to ``clk``; 10 ns in scan_shift, with the
       edges of ``clk``
     - ``jtag_tap`` and its synchronizers

``strip_clk`` is the output of ``u_strip_clock_gate``, placed on the always-on
side of the strip boundary, with its enable from ``power_ctrl`` and its test
enable on ``test_mode``. A change of the enable takes effect at the second
rising edge after the enable register changes. Every flop takes the rising
edge, except the ``tdo`` flop, which takes the falling edge of ``tck``.

Every flop uses a synchronous, active-high reset. The only asynchronous flops
are the two stages of each ``reset_sync``, which assert their output as soon as
the reset pin falls and release it on the second rising edge after the pin
rises. In ``test_mode`` the synchronizer is bypassed so that scan controls the
reset. Each unit on ``clk`` takes its reset from a register of its own at the
top level (the functional reset for the functional units, the strip reset for
links 2 and 3, the core reset for ``power_ctrl``), so a unit enters and leaves
reset one edge after the signal that the table below names. The copies keep
every unit's reset net short. The low level of ``rst_n`` also acts at once
through gates at the top level: every ready and valid output, and ``wq_space``, is ANDed with ``rst_n``
and with the inverse of the functional reset, so no handshake completes while
the logic behind a port is in reset. The ready and valid outputs of links 2
and 3 are also ANDed with the strip state. The clamp enable and
``pwr_sw_ready`` are forced high by ``rst_n`` low in the same way.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Source
     - Clears
     - Minimum length
   * - core reset
     - ``rst_n`` through ``u_core_reset_sync``
     - every unit on ``clk``, ``power_ctrl`` and ``mbist_ctrl``; ARESETn of
       both AXI masters
     - ``rst_n`` low across 4 rising edges of ``clk``, with ``clk`` running
   * - functional reset
     - core reset or ``mbist_active``
     - every functional unit
     - as long as MBIST runs
   * - strip reset
     - functional reset or the switched reset of ``power_ctrl``
     - ``u_link2``, ``u_link3``
     - 8 edges of ``strip_clk``, timed by ``power_ctrl``
   * - TAP reset
     - ``trst_n`` through ``u_tap_reset_sync``
     - ``jtag_tap``
     - ``trst_n`` low across 4 rising edges of ``tck``, with ``tck`` running
   * - power-on
     - ``rst_n`` and ``trst_n`` together
     - both toggles load 0, MBIST results cleared
     - both low across 4 rising edges of ``tck`` (160 ns), both clocks running

Each unit on ``clk`` needs one reset edge. Four edges cover the two-flop
synchronizers on ``clk`` (``pwr_sw_good``, the MBIST request toggle, the TAP
reset), which need two edges to hold valid values, and the acknowledge toggle,
which needs a third to load. ``reset_sync`` adds two edges after the release,
and the units' reset copies one more. The context pipeline, the link
pipelines and the AXI port registers are cleared by the second edge, after
their reset copy has loaded, and the top-level gates hold every handshake off
from the moment ``rst_n`` falls. The same reasoning on ``tck`` gives four
edges for ``trst_n``. The strip reset must be at least three cycles, the
context response latency, so that a response to an operation that a link
made before its reset never reaches it after the reset (found by the
context pipeline model); ``power_ctrl`` holds it for eight.

.. list-table:: Each reset alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Handshake outputs fall, clamps close and ``pwr_sw_ready`` rises at
       once. On the next edge the reset copies load, and on the edge after
       every unit on ``clk`` is reset and ``power_ctrl`` returns to its
       isolated state. Routes, contexts and
       CPort 0 sequence numbers restart invalid or 0. An MBIST run in
       progress stops and its unfinished macros are reported untested;
       results are kept. The acknowledge toggle follows the request toggle,
       so no run starts after the release. The TAP is not affected.
   * - ``trst_n`` alone
     - The TAP goes to Test-Logic-Reset with IDCODE selected and the MBIST
       command register cleared. The request toggle follows the acknowledge
       toggle, so no run starts. A run in progress goes on.
   * - both together
     - As each alone; both toggles load 0 and the MBIST results are cleared.
   * - strip reset
     - ``u_link2`` and ``u_link3`` only, from isolation until the power-up
       sequence releases it.
   * - MBIST
     - Every functional unit is held in reset until the run ends. ``rst_n``
       must still be applied after MBIST before traffic.

After a core reset the link ports behave as follows. ``link_rx`` drops words
until one with ``first``, so the rest of a cut segment is never taken for a
header, and a configuration segment in the first cycle after reset is
accepted. ``link_tx`` leaves a half-sent segment cut, and its next segment
starts with ``first``. Requests, answers and beats in flight in the read
master, the context engine and the write master are lost, and the window,
descriptors and payload buffers restart empty. The AXI masters are reset by
the same reset as their ARESETn, so no burst spans a reset from the block's
side.

An MBIST command that reaches ``clk`` while the core is in reset is
acknowledged without running, and the status then reads done with every
selected macro untested. The TAP needs ``tck`` edges to reset: with ``trst_n``
low and ``tck`` stopped the TAP holds no defined state, and ``mbist_ctrl``
ignores its toggle while it sees the TAP in reset.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Timed
   * - func
     - 0
     - 0
     - all units at 900 MHz; the clamps follow ``power_ctrl``
   * - func_sw_off
     - 0
     - 0
     - as func with the clamps' data arcs disabled; always-on logic only
   * - scan_shift
     - 1
     - 1
     - shift at 100 MHz on ``clk`` and ``tck`` together; strip clock gate
       forced on, reset synchronizers bypassed
   * - mbist
     - 0
     - 0
     - ``mbist_ctrl`` and the macro test paths at 900 MHz, functional logic
       in reset

The flow stitches eight scan chains, 0 to 5 in the always-on logic, 6 in
link 2 and 7 in link 3, so no chain crosses the strip boundary. Chains 6 and
7 leave the strip through ``u_scan_clamp``, two clamps in the channel whose
enable is ``iso_enable[0]`` held low by ``test_mode``, so that a chain's last
flop reaches ``scan_out[7:6]`` only through a clamp. The clock
gates that synthesis inserts take ``scan_en`` on their test enable, so every
flop shifts. The scan_shift constraints leave ``scan_en`` free rather than
holding it at 1, because a timer passes no edge through a clock gate whose
test enable is held at 1. Shift and capture paths are then both timed at the
shift period. func_sw_off closes the clamps by disabling their data arcs,
not by holding their enable, for the same reason: constants from the clamps
would stop always-on clock gates and leave their registers untimed.

Crossings between ``clk`` and ``tck`` use ``sync_cell`` instances at the top
level for ``start_toggle``, ``done_toggle``, ``results_valid``,
``mbist_active`` and each domain's reset as seen by the other, and
``pwr_sw_good`` crosses into ``clk`` through ``u_pwr_good_sync``. The MBIST
select and power bits are held from the ``tck`` edge of the request toggle and
taken at least two ``clk`` edges later. The held data must reach its capturing
flops within one period of the capturing clock, which the constraints give as
a maximum delay.

Protocol models
---------------

The link protocol and the context pipeline were model-checked in Murphi
(``model/murphi``, run by ``make model`` with the rumur checker, outside CI).
Both models run at the smallest size at which requests collide. Every check
of both models was seen to fail on a model with one rule taken out or one
step broken, so none passes for want of reach.

.. list-table:: Runs
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (4 threads)
     - Result
   * - ``link_protocol.m``
     - 2,758,437
     - 12,599,988
     - about 30 s
     - no error, liveness holds
   * - ``context_pipeline.m``
     - 261,888
     - 4,070,474
     - about 10 s
     - no error

Link protocol model
~~~~~~~~~~~~~~~~~~~

One connection of one link: the engine's link slice (ingress stages, link
queue, ``link_tx`` with its read and its reserved segment, context fields,
``link_rx``, window, drain, ``power_ctrl``) against a device that keeps the
same rules, joined by two word queues (the UniPro stacks) of two words each.
Each side sends three payload words in segments of one or two words, the
device's buffer and the credit counts are two words, and the window holds two
words. Words and headers move one at a time with ``first`` and ``last``, and a
word that a state does not expect (payload where a header is due, a header
inside a segment, ``last`` on the wrong word, a sequence or credit error
between two correct ends) is an error. Sequence numbers are two bits and start
at 3 and 2, so both directions wrap within the exchange. Two bits are enough
because the check compares for equality only and at most three data segments
of one direction are in flight (two in the word queue and one reserved), so a
lost, repeated or extra segment changes the number.

The model checks that no word is lost, repeated or reordered in either
direction, that credit never goes negative, that the credit and sequence
numbers held by each end always equal what the other end granted or sent,
that isolation never cuts a segment and leaves no accepted word behind, that
with a healthy device every accepted send leaves before isolation with no
abort, and that the exchange always ends: every word delivered without a
power-down, isolation with one (liveness). A device that stops returning credit
during the drain exercises the timeout.

It leaves out the bank pipeline (context operations are atomic here), the AXI
timing and write responses (the drain writes at once and a read is one event
per entry), resets and cut segments, the configuration CPort, the flush timer,
the four-cycle hold of the idle inputs, faulty devices other than one that
stops returning credit, and more than one connection. Words already in the
UniPro stack at isolation are delivered by it.

Context pipeline model
~~~~~~~~~~~~~~~~~~~~~~

One bank, one step per clock cycle, with the stages A, R, U, W and X, the
round robin arbiter, the valid flags, the macro with its read-during-write
behaviour, and forwarding from W and X only. Requesters are TX and RX of
link 0 (one connection, row 0) and of link 2 (one connection, row 1) and the
post and configuration port, which reaches both rows. Each requester may
request in any cycle in which it is allowed to, including the cycle of its own
response, and the outcome of each operation (written or refused) is a free
choice. A core reset, a core reset after MBIST (macro contents unknown) and a
strip reset of link 2 may come in any cycle.

The context is abstracted to a version number that every written operation
advances (three values, plus the reset value and unknown macro contents). An
atomic reference copy takes each operation in grant order, and the input of
every update must equal it. The model checks this, that an idle bank holds the
reference, that each response reaches the requester that owns the operation
while it waits for it, and that a request is granted within four cycles of
round robin.

It leaves out the field arithmetic, the address carry that is forwarded one
increment behind, the owed flags, the MBIST port and the second bank. Post and
configuration are one requester, so the nine-cycle bound of the fifth port is
derived, not checked. Connections of one link that share no row behave like
the two links' connections here, since the pipeline compares rows only.

Findings and rules
~~~~~~~~~~~~~~~~~~

Each rule below was confirmed by a counterexample when it was taken out of a
model. Every counterexample is a bench case.

.. list-table::
   :header-rows: 1

   * - Rule
     - Counterexample without it
   * - ``rx_ready`` stays open until the queued sends are done
     - power-down with a send short of credit: the credit returns wait in the
       closed port and the sequence ends only by the timeout
   * - ``rx_ready`` falls only between segments
     - a segment arriving at the close is cut and its words are lost
   * - ``tx_idle`` includes the port stage
     - isolation while the payload of the last segment is still leaving
   * - step 3 waits for the window and the drain
     - words accepted before the close never reach memory
   * - the abort step waits for ``read_busy``
     - beats of a read outstanding at the timeout arrive after isolation
   * - contexts of links 2 and 3 are rewritten after a timed-out power-down
     - a segment answered and then aborted leaves ``tx_seq`` one ahead of the
       device and its credit spent
   * - stage U forwards from X
     - a POST granted in cycle t and an RX operation on the same connection in
       cycle t + 2: the macro returns the old row at the write edge
   * - stage U forwards from W, and W before X
     - operations on one connection in consecutive cycles, and three in a row
   * - forwarding passes over an operation that was not written
     - a refused operation's tentative update reaches the next operation
   * - the valid flag is read with the row
     - the first operation after reset or MBIST reads the macro's contents
   * - the strip reset lasts at least three cycles
     - a response to an operation granted just before a two-cycle strip reset
       reaches link 2 in the first cycle after it

What the models left open was decided as follows. A credit-only segment may be
sent whenever no answered data segment is ready for the port, which includes
the time a send waits for credit; the model passes with credit-only segments
only when ``link_tx`` holds no entry as well, because a correct peer returns
credit on its own, so the choice was made for latency and not for liveness.
Stopping credit grants during the drain and accepting receive entries during
the drain are not needed for any property checked; both are kept because they
bound the data that arrives after the close is requested and let software post
buffers without tracking the sequence. The timeout gives up the window and
cuts a segment on the port, which the model accepts only with the context
rewrite above.

Floorplan and clocking
----------------------

The block is a 3:2 rectangle sized from the measured synthesis at 56%
utilization, with standard cells and macros counted over the core and a
2.16 um margin between die and core. The floorplan follows the data flow from
the link ports on the south edge to the AXI and work-entry ports on the north
edge, with the TAP on the west edge. Every size below follows from the
measured synthesis through the formulas given. The floorplan script
(``flow/floorplan.tcl``) computes them again on each run and prints the exact
die, core, strip and clamp channel of that run to
``build/flow/floorplan/floorplan.json``.

Size
~~~~

ASAP7 has no flop with an enable, so the first synthesis built every enabled
register from a plain flop and a feedback multiplexer, and gave 192,205 cells.
Synthesis now replaces each set of at least eight flops that share an enable
by one ICGx1_ASAP7_75t_R, with its test enable tied low until the scan stage,
which gave 92,830 cells (run record "Synthesis: enable flops and clock
gating"). ``WQ_DEPTH`` then sets the count (run record "Synthesis: queue
depth").

.. list-table:: Synthesis with clock gating
   :header-rows: 1

   * - ``WQ_DEPTH``
     - Cells
     - Flops
     - Cell area
   * - 2
     - 88,809
     - 29,118
     - 14,289 um2
   * - 4
     - 91,137
     - 29,694
     - 14,610 um2
   * - 8
     - 94,372
     - 30,830
     - 15,098 um2

Release 1.1 adds the drain's hold entries (four of 256 bits a link, with
their addresses and lanes) and the transmit side's waiting entry. Its first
synthesis, at ``WQ_DEPTH`` 2, gave 105,490 cells, 34,216 flops and
17,081 um2 of cell area (synthesis of 4694f50), 16,604 cells, 5,098 flops and
2,792 um2 more than release 1.0, almost all of it in the four drains. Keeping
the transmit header behind every beat with 16 payload slots a link, the
alternative to cut-through, would have added about 7,350 flops and 30,000
cells in the four links (``link_tx`` synthesized alone: 13,959 cells with
cut-through against 21,182 with 16 slots).

``WQ_DEPTH`` is 2, which gives the count nearest the plan. The plan's figure
of 50,000 cells is corrected to the measured one, because the plan counted
15,000 to 20,000 flops and the design has about 29,000, most of them in the
link payload buffers (nine 256-bit beats a link), the drain registers, the
write master's input registers and the route table. Nothing was padded or cut.
The locked setting of 100,000 cells allows synthesis 1.5 times as many, which
release 1.1 keeps with 105,490.

Outline
~~~~~~~

The macros take 6,741.5 um2: eight fakeram_256x64 of 16.72 x 42.0 um
(702.24 um2 each) and four fakeregfile_128x64 of 8.36 x 33.6 um (280.90 um2
each). The core area is

``A_core = (A_cells + 6741.5 um2) / 0.56``

and the die height H solves ``(1.5 H - 4.32 um)(H - 4.32 um) = A_core``, with
the die width 1.5 H, both snapped to 2.16 um.

.. list-table:: Outline from the first synthesis of each release, ``WQ_DEPTH`` 2
   :header-rows: 1

   * - Quantity
     - Release 1.0
     - Release 1.1
   * - cells
     - 89,056
     - 105,490
   * - standard cell area ``A_cells``
     - 14,298 um2
     - 17,081 um2
   * - core area ``A_core``
     - 37,571 um2
     - 42,537 um2
   * - die
     - 244.08 x 162.0 um
     - 259.2 x 172.8 um (core 254.88 x 168.48 um)
   * - switched strip
     - about 86 um wide, full core height
     - about 95 um wide, full core height
   * - clamp channel
     - 2.16 um wide, 980 clamps (978 on link outputs, 2 on the strip's scan
       chains)
     - the same

In release 1.0's outline the cells of release 1.1 would start at 63%, and
after scan, repair and the clock tree, which added 5,300 um2 in release 1.0,
at about 77%, against 70% for release 1.0 at hand-off. The larger outline
exceeds the specification's die area limit of 39,541 um2, which was set from
release 1.0's synthesis, and is listed as open until the limits change.

Scan flops, which are larger than the plain flops of the synthesis, and hold
buffers come after this measure. The hold buffers at the macro inputs are
about five for each of the 74 inputs of a window macro and the 80 untied
inputs of a context macro (its write mask is tied), 4,560 in all, about
330 um2 as BUFx2 cells. Along a pin edge of 42.0 or 33.6 um they fill a
3.24 um channel to 20% and 27%, which leaves tracks for the pins' own wires.

Switched strip
~~~~~~~~~~~~~~

The strip is the east part of the core, full height, an exclusive region with
its own grid. Each of links 2 and 3 has its two window macros stacked in a
column with pin edges facing the link's logic, the two columns at the strip's
outer edges and the logic between them. Each column needs the macro width, a
1.08 um halo on its back and a 3.24 um pin channel for the hold buffers along
its pin edge, so the columns alone take

``W_columns = 2 (16.72 + 1.08 + 3.24) um = 42.08 um``

and the strip is the wider of the columns with two 2.16 um logic columns and
the width that holds its contents at 56%:

``W_strip = max(W_columns + 4.32 um, (A_cells,strip + 2808.96 um2) / (0.56 H_core))``

At the synthesis above the area term governs over the columns and gives the
strip width in the outline table, so each logic column between the macro
columns is about 26 um wide. A column of two window macros is 84 um plus
halos, which leaves about 82 um of the strip's height above the macros for
logic.

The clamps (978 AND2x2 cells, about 86 um2) and the strip clock gate sit in a
channel just west of the strip, sized at 35% utilization with a floor of
2.16 um. They would need 1.46 um at that utilization, so the floor sets the
width. The clamps are placed by script in the channel, each at the height of
the net it clamps, and legalized there.

For global placement the strip's members (``u_link2``, ``u_link3`` and their
port gates) are a group fenced to the strip region, and detailed placement
legalizes one domain at a time with the other domain fixed (run record
"Placement: fencing the switched strip").

Always-on region
~~~~~~~~~~~~~~~~

The windows of links 0 and 1 are placed back to back west of the clamp
channel, mirrored like those of links 2 and 3: link 0's pins face west and
link 1's east, and the always-on width beside the two columns is shared
equally, link 0's logic west of its column and link 1's between its column and
the channel (about 56 um and 58 um). With the strip's 21 um logic column for
link 1, the placer had put two thirds of link 1's transmit unit west of both columns
(run record "Closure, third attempt"). The two context banks sit in the middle of the always-on region,
north of links 0 and 1, pin edges facing the ``ctx_engine`` logic between them.
The row ends one logic column (26.48 um) short of the clamp channel, so that
bank 1's east macro has logic room of its own at its pins, and the channel is
blocked while the always-on cells are placed globally: placed against the
channel, the row left that macro 4.3 um from it, and the placer filled the
channel with 782 always-on cells, which placement then crowded into link 1's
transmit slots, the one spot where detailed routing stalled (run records
"Routing hot spot beside the clamp channel" and "Context row and the clamp
channel").
The north band holds ``axi_write_master``, ``axi_read_master``,
``wq_ingress`` and ``route_table`` along the north pins, with port registers
at the edge. ``jtag_tap``, ``mbist_ctrl``, ``cfg_agent`` and ``power_ctrl`` sit
near the west edge. Macros keep their pin edge vertical, because the pins are
on M4, which runs horizontally. Signals route on M2 to M7, and M8 and M9 carry
the two power meshes, which share one VSS joined in metal. Bumps sit at 45 um
pitch, and every bump over the strip carries VDD_SW, so VSS is fed from
always-on sites only and returns the current of both domains (see IR drop for
the bump map). The strip's grid has the same pattern as the core's, and its
VSS straps are joined to the core's across the boundary. Rows that cross the boundary are split there, with a
two-site gap on the always-on side, so the VDD and VDD_SW rails never touch.
Link ports sit on the south edge under their own logic, AXI and work-entry
ports on the north edge west of the strip, and clock, reset, TAP, scan and
power ports on the west edge.

Clock tree and timing margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` is one tree. Its branch into the strip starts at ``u_strip_clock_gate``
in the clamp channel, so the gate is always on and the strip's subtree is
balanced behind one ICG delay. The macro clock pins hang on the register tree
with the flops that face them. ``tck`` is a separate small tree near the west
edge. Every path is timed at SS (0.63 V, 100 C) with 33 ps setup and 8 ps hold
uncertainty and 5% OCV (10% on the macros, whose views are typical only), and
hold is also met at FF.

Every functional port is registered, so the path between a port and its flop
has the period less the external budget and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Port group
     - External budget
     - Left inside
   * - link ports
     - 445 ps
     - 633 ps
   * - work entries and events
     - 500 ps
     - 578 ps
   * - AXI inputs
     - 610 ps
     - 468 ps
   * - AXI outputs
     - 555 ps
     - 523 ps
   * - other ``clk`` ports (40%)
     - 444 ps
     - 634 ps

The context loop in stage U is the tightest internal path, with 838 ps after
the macro read, as derived under ctx_engine.

Hold is closed with 10 ps of margin at FF in every mode, beyond the 8 ps
uncertainty. At a chip top, flat timing reads hold inside a block 4 to 6 ps
worse than the block timed alone, so a block that passes by less may fail
there. The flow repairs hold to 10 ps after the clock tree, to 15 ps at
global route, and to 15 ps in the ECO on the routed parasitics, whose view
read hold at FF 0.5 ps above the extraction after its route in release 1.0.

Latency budget
~~~~~~~~~~~~~~

The requirement is at most 8 cycles from the acceptance of a send entry to the
first word of its first segment on an idle link with credit, less the AXI read
latency, which counts from the AR handshake to the last R beat of the first
segment.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Step
   * - 0
     - ``wq_ingress``
     - entry accepted
   * - 1
     - ``wq_ingress``
     - decode and route lookup
   * - 2
     - ``wq_ingress``, ``link_tx``
     - push through the empty queue; read request and TX operation formed
   * - 3
     - read master, context engine
     - read request granted as the first of an idle link; TX operation
       granted
   * - 4
     - read master
     - AR handshake
   * - F
     - AXI
     - first R beat of the first segment
   * - F + 1
     - ``link_tx``
     - beat in the payload buffer; header decided and loaded into the port
       stage (the second beat of a two-beat segment is on R)
   * - F + 2
     - link port
     - header on ``linkN_tx`` with ``first``

The read latency that the count leaves out runs from the AR handshake to the
last R beat of the first segment, which for a two-beat segment is F + 1. The
header waits only for the first beat, so it leaves one cycle after the last
beat: 4 cycles up to the AR handshake and 1 after the last beat, 5 in all,
with 3 cycles of margin, whatever the other links do. Counted to the first
R beat instead, the same path takes 6 cycles. It rests on four conditions:

- The read request is the link's first since it was idle, so the read master
  grants it in the cycle it is raised, ahead of the other links' requests (see
  axi_read_master). This holds while the slave takes AR requests without wait
  (``axi_arready`` high), as in the latency run. Under plain round robin, three
  other requests raised in cycle 3 would each go first and give 9 cycles.
- The TX operation answers in cycle 6 on an idle bank. At full load on the
  other links it may wait up to 4 cycles at the bank, which stays hidden while
  the first beat comes at least 4 cycles after the AR handshake.
- A configuration read of a route that meets a lookup takes the route table in
  the next cycle. An entry then in the accept stage moves on a cycle later, so
  the entry accepted in the cycle of that lookup takes 7 cycles.
- The bound holds for a host that offers a send only while its link's
  ``wq_space`` bit is high. An entry taken behind a send that waits for a full
  queue waits with it.

The latency run takes the worse of the other links idle and at full load and
measures 5 cycles.

Throughput
~~~~~~~~~~

Each link moves one word a cycle each way, so a segment of L payload words
takes L + 1 link cycles. The shared AXI channels set the rest. Buffers are
32-byte aligned, so a send of n segments of L words reads ceil(nL/4) beats in
n(L + 1) link cycles, and four links ask

    4 x ceil(nL/4) / (n(L + 1))

beats a cycle of the one R channel. Where this is above 1, the read master
bounds the link to its inverse. Long sends (a 4 KB buffer cut into segments)
stay below 1 at every length. Between 8 and 31 words, only sends of a single
segment exceed 1:

.. list-table:: Bounds of the read master, sends of one L-word segment on all four links
   :header-rows: 1

   * - L
     - beats a cycle asked
     - words a cycle, bound
   * - 9, 13, 17, 21, 25, 29
     - 1.200, 1.143, 1.111, 1.091, 1.077, 1.067
     - 0.833, 0.875, 0.900, 0.917, 0.929, 0.938
   * - 10, 14, 18, 22, 26, 30
     - 1.091, 1.067, 1.053, 1.043, 1.037, 1.032
     - 0.917, 0.938, 0.950, 0.958, 0.964, 0.969

Sends of one segment at 11, 15, 19, 23, 27 and 31 words, of two segments at
every odd length, and of three segments at 11, 15, ... 31 words ask exactly
one beat a cycle and have no margin. Every other pattern asks less than one.

On receive the drain merges each connection's segments into whole beats (see
cport_link), so a link writes L/4 beats for every L + 1 link cycles with any
interleaving of up to four connections, and four links ask L/(L + 1) beats a
cycle of the one W channel. A fifth connection interleaved on a link finds no
free hold entry, and its partial beats are written as they close, as in
release 1.0 for every connection.

On transmit the header waits only for the beat of the segment's first word,
so the payload buffer has to cover the read latency and not a whole segment.
A slot freed in cycle r lets a request form in r + 1. The AR handshake
follows in r + 3, the first beat is on R in r + 19 with 16 cycles of read
latency, and its first word can enter the port stage in r + 21. At one word a
cycle a link frees a slot every 4(L + 1)/L cycles, 4.13 at 31 words. With no
other link reading, a slot is then held for about 29 cycles (21 cycles of
request and latency, up to 4 waiting for the second slot of a two-beat
request, and 4 being read), so about seven slots are in use. The other three
links can delay a request by up to 3 cycles at the arbiter and its beats by
up to 6 cycles behind their two-beat bursts, which brings the need to about
nine slots when every wait peaks at once. Keeping the header behind every
beat would instead need about 16 slots a link for 31-word segments.

Buffer turnover is outside the one-word target. A connection holds one open
buffer, and the peer has no credit from the end of a buffer until the credit
of the next post returns in a TX header, so across buffers a connection
receives at most T_buf / (T_buf + T_return) of the link rate, where T_buf is
the time to fill a buffer at one word a cycle and T_return the time from the
buffer's last word to the first word sent on the new credit. A queued next
buffer per connection would remove the gap. This release does not take it,
because each connection's 128 bits of context fill the four context macros.

IR drop
~~~~~~~

Static IR drop scales with current, so the limit of 3% at 1.25 times the
workload power is 3% / 1.25 = 2.4% at the workload power, on VDD and on
VDD_SW, and sign-off holds VSS to the same. The workload is the sustained run
of the testbench (all links full duplex, eight-word segments). The SRAM power is
estimated at 2.0 mW for each 256x64 and 2.5 mW for each 128x64 two-port, so
18 mW on VDD (four window and four context macros) and 8 mW on VDD_SW, and is
added to the macros' own views. The bump array's offset is chosen with an IR
run on every net, VSS first, before the outline is frozen.

At the workload the nets carry the currents below (0.7 V, TT, from the power
check of the full run of 8eea89f). VDD_SW's current returns on VSS, which has
no bump over the strip, so VSS carries the most current and the longest
paths, and it sets the grid.

.. list-table:: Supply currents at the workload power
   :header-rows: 1

   * - Net
     - Power
     - Current
     - Limit (2.4%)
   * - VDD
     - 66.3 mW
     - 94.7 mA
     - 16.8 mV
   * - VDD_SW
     - 24.2 mW
     - 34.6 mA
     - 16.8 mV
   * - VSS
     - 90.5 mW
     - 129.3 mA
     - 16.8 mV

The 16.8 mV are shared between the levels of the grid as follows. All metal
from M5 to M9 has about 0.4 ohm a square in the kit, so a layer's share of
the width sets its resistance.

.. list-table:: Drop budget of the power grid (each net)
   :header-rows: 1

   * - Level
     - Drop
     - Needs
     - Grid
   * - bump to M9
     - 3.0 mV
     - at least two straps of the net under every 16 um pad
     - M9 straps 2.0 um wide, one of each net every 6.0 um, so two or three
       under each pad
   * - M9 and M8 mesh
     - 8.0 mV
     - VSS across the strip at 0.91 ohm a square or less on M8, 44% of the
       layer
     - M8 straps 2.0 um wide at 1.0 um spacing in groups of three on a 9.0 um
       pitch, two VSS and one VDD or VDD_SW (VSS 44%, the other 22%). M9 33%
       for each net.
   * - M7 to M5 straps and vias
     - 3.0 mV
     - a context macro's 10.7 mA on each net taken from its M4 pins to M8
     - M5 0.12 um every 5.4 um, M6 0.288 um every 5.4 um and M7 0.544 um
       every 10.8 um for each net. Over the context macros M5 every 1.08 um
       and M7 every 4.352 um.
   * - rails and via stack to M5
     - 2.8 mV
     - an M5 strap of the net every 5.4 um along each row
     - M1 and M2 rails 0.018 um wide on every row

The mesh figure follows from the strip's ground current. The strip returns
34.6 mA on VSS, spread over its 95.04 um width, to the pads of the bump
column just west of it, whose straps end about 2 um short of the strip. The
horizontal layers of VSS then drop ``I R_sq (W_strip / 2 + 2 um) / H_core``
(``H_core`` = 168.5 um), so 8.0 mV needs ``R_sq`` of 0.79 ohm a square or
less. M6 and the rails add 5.8 ohm a square in parallel, which leaves 0.91 ohm
a square to M8, 44% of the layer at 0.401 ohm a square. M8's maximum width of
2.0 um and its spacing of 1.0 um between wide straps set the groups of three.

A context macro draws 7.5 mW (10.7 mA on each net) through 45 M4 rails of
each net across its 8.36 um width. The core grid crosses it with two M5 straps and at most one M7
strap of each net, which dropped 11 to 13 mV between the macro's pins and M8
in the IR trials.
The context macros' own grid carries M5 every 1.08 um and M7 every 4.352 um
for each net over the macro and its 1.0 um halo. It takes about a fifth of M5
and a quarter of M7 over these four macros (1,124 um2), and the M5 to M7
straps elsewhere are unchanged. The window macros draw 4.3 to 4.6 mW over
twice the area and need no change (a denser M7 over them moved the drop by
less than 0.05%).

The bumps form six columns of four at 45 um pitch, centred in y (18.9 um
from the bottom edge) and shifted 0.96 um east of centre, so the fourth
column's pads end at 161.06 um, in the clamp channel. The two columns over
the strip carry VDD_SW. Of the sixteen always-on sites, VDD takes eight: the
site beside the east end of the context row, three of the four in column 2,
just east of the link 1 windows (all but the one beside context bank 1), the
middle two of column 1, one over the link 0 windows and one over context
bank 0, and alternate sites in column 0. VSS takes the other eight, among
them three of the four in the column beside the strip, which collects the
strip's ground current. The context row ends a logic column short of the
clamp channel (Always-on region), which puts bank 0 under column 1, and site
(1, 2) carries VDD in place of (1, 3). In release 1.0's outline, where bank 0
lay beside column 1, that swap lowered the worst VDD drop from 2.12% to 2.06%
in a relative estimate on a trial's tree stage, with VSS at 2.13% in both
(run record "Context row and the clamp channel").

.. list-table:: Bump map (column 0 at x = 18.06 um, row 0 at y = 18.9 um)
   :header-rows: 1

   * - Row
     - Column 0
     - Column 1
     - Column 2
     - Column 3
     - Columns 4 and 5
   * - 3 (153.9 um)
     - VSS
     - VSS
     - VDD
     - VSS
     - VDD_SW
   * - 2 (108.9 um)
     - VDD
     - VDD
     - VSS
     - VDD
     - VDD_SW
   * - 1 (63.9 um)
     - VSS
     - VDD
     - VDD
     - VSS
     - VDD_SW
   * - 0 (18.9 um)
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD_SW

On the full run's database with this grid the static drop is 2.05% on VSS,
2.10% on VDD and 1.17% on VDD_SW, estimates because the macro power is one
(run record "IR: power grid and bump map").
