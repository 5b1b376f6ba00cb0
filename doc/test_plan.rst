Brayer-TE testbench plan
========================

The testbench ``brayer_te_tb`` drives ``brayer_te`` through its ports only. A
host model offers work entries and takes events, an AXI slave answers reads
from a memory in which the 64-bit word at byte address ``a`` reads
``{16'hB7A7, a[47:0]}``, and four UniPro stack models exchange segments with
the engine. A regulator model answers the power handshake, and the TAP is
driven on ``tck`` at 40 ns with TMS and TDI changed 10 ns after the rising
edge, inside the 16 ns input budget. Configuration segments travel on CPort 0
of link 0. The bench is built by ``make -f tb/bench.mk bench`` and runs once
for each entry of the list printed by ``make -f tb/bench.mk bench-plusargs``,
with ``+period_ns=1.111`` added. The twelve runs take about 13 s together, 6 s
of them the sweep, and building the bench takes about 17 s with four jobs.

The behavioural model of the window macro (fakeram_256x64) takes
``+ram_fault=PATH:AGGRESSOR:VICTIM``, which gives every instance whose path
contains PATH a coupling fault: bit 0 of row AGGRESSOR rising from 0 to 1 sets
bit 0 of row VICTIM. March C- finds such a fault in either address order, in
its first ascending element when the aggressor row is the lower one. Without
the option the model is a plain RAM.

Send and receive buffers spread the connection number over the upper address
bits (receive buffers carry it in bits [43:28], send buffers in bits
[43:24]), so every address bit of the AXI ports, the contexts and the clamped
drain and read paths of links 2 and 3 is exercised.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - valid held until ready and payload stable while it waits, on the
       work-entry, event, AR, R, AW, W and B ports and on all eight link
       ports; a valid of links 2 and 3 may fall only within four cycles of
       ``pwr_sw_ready`` rising, where isolation closes the port
     - ``valid_ready_checker``
   * - no transfer completes on any of those ports while ``rst_n`` is low
     - ``valid_ready_checker``
   * - AR: size 32 bytes, INCR, at most 16 beats, 32-byte aligned, no 4 KB
       crossing, every beat inside a send buffer of link ``arid``
     - ``axi_memory``
   * - AW and W: single-beat INCR bursts, ``wlast``, each beat's AW and W
       offered in the same cycle (either handshake may come first), whole
       8-byte strobe lanes, unwritten lanes zero, ``bready`` and ``rready``
       high while a response waits
     - ``axi_memory``
   * - every written word expected, written once, with the right data and
       ``awid``; every expected word written by the end
     - ``axi_memory``
   * - every segment from the engine: ``first`` and ``last``, length,
       reserved bits, CPort, sequence number, payload against memory, words
       within the credit that the device returned; the header error bit when
       the beat of the first word had an error response, and a segment
       without ``last`` on its final word when a later beat's error response
       came after the header left, and neither without an error response; a
       credit-only segment carries credit
     - bench, per link and connection
   * - credit returned by the engine never exceeds the buffers posted (and
       configured ``owed``), none while grants are stopped, all of it by the
       end
     - bench
   * - every event expected; SEND_DONE only after the last word of its send
       has left, READ_ERROR before SEND_DONE, WRITE_ERROR before the RECV_DONE
       of its buffer, RECV_DONE only once the whole buffer is written and
       after the B response of the beat that ends it; ABORTED
       with the words not sent; no expected event missing at the end
     - bench
   * - ``wq_ready`` high while the ingress holds only sends offered under
       ``wq_space`` and no route read is under way (workload, bounds, credit
       and sweep runs)
     - bench
   * - no AR or AW of links 2 and 3 while ``pwr_sw_ready`` is high or the rail
       is down; no ``rx_ready`` of links 2 and 3 while the rail is not up
       (three edges allowed after a rail failure, for the synchronizer)
     - bench
   * - ``axi_rready`` and ``axi_bready`` high from the fourth edge after
       ``rst_n`` rises, except while an MBIST command may hold the functional
       logic; ``wq_space`` 0 for four edges after ``rst_n`` rises, and
       ``wq_space[3:2]`` 0 while ``pwr_sw_ready`` is high
     - bench
   * - ``tdo`` low outside Shift-DR and Shift-IR, against a model of the TAP
       controller driven by TMS and ``trst_n``
     - ``tap_driver``
   * - configuration responses: sequence from 0 after each reset, credit 0,
       one word per read in command order
     - bench
   * - watchdog per run, and no run ends with work outstanding
     - bench

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 52 10 8 14

   * - Run
     - What it does and checks
     - Findings
     - Cases
     - Status
   * - ``+test=workload``
     - All four links full duplex with eight-word segments, four connections
       a link interleaved segment by segment both ways, even queue pairs 0 to
       30 only, read latency 12 cycles, AXI always ready. Prints
       ``FIGURE link_words_per_cycle``, the least of the eight link directions
       over a 900-cycle window, and fails below 1.0. Once the receive entries
       are in, no send offered under ``wq_space`` waits for ``wq_ready``.
       Activity for power.
     - R1, R2
     -
     - pass, 1.0000
   * - ``+test=latency``
     - Entry acceptance to the first word of the first segment, less the
       cycles from the AR handshake to the last R beat of that segment: two
       sends on each link with the others idle, four on link 1 with links 0,
       2 and 3 at full load. Prints ``FIGURE entry_to_segment_cycles`` (the
       worse) and fails above 8.
     - R4
     -
     - pass, 5
   * - ``+test=bounds``
     - The nine-word measurement of release 1.0: as the workload with
       nine-word segments and single-segment sends, some of whose reads
       cross a 4 KB page (``FIGURE nine_word_words_per_cycle``, the transmit
       side at its bound, receive 1.0000). Then, at a read latency of 16
       cycles, buffer turnover and eight interleaved connections a link for
       the merge limit, each printed with its bound (see Throughput runs).
     - R2, T3, T4
     -
     - pass, 0.8333; turnover 0.805 (bound 0.805); eight connections 0.937
       (bound 0.952)
   * - ``+test=config``
     - A configuration packet (route write and reads) and a send entry
       offered in the last reset cycle: the send is refused UNMAPPED, the
       response has sequence 0. Route writes and read-back, a send on a fresh
       context at sequence 0, context writes and reads used by traffic,
       written ``owed`` granted, ID, counters cleared on read, DRAIN_TIMEOUT,
       POWER_STATUS. Responses while a send of link 0 waits for credit: one
       read behind a one-segment send, three behind it with a second send
       queued, and one behind the first of two segments, every read of the
       sends in; each response must come within 3,000 cycles, ahead of the
       waiting segments, which leave once credit is granted. A 24-word
       send of 8-word segments whose first segment reads an error (on its
       first beat, then on its second beat behind a 40-cycle slave, which
       cuts it), its second segment refused for credit and an ID read
       passing it: READ_ERROR, then SEND_DONE, once credit is granted. Twelve
       unmapped sends and a LINK_OFF send with
       ``wq_ready`` never low, events dropped against EVENT_DROPS, seven
       malformed entries (BAD_ENTRY), RECV_BUSY. Writes to read-only and
       unknown addresses and commands with other opcodes change nothing,
       POWER_CONTROL and unknown addresses read 0. 65,545 refusals with the
       host taking no event: eight events arrive, REFUSED and EVENT_DROPS stop
       at 0xFFFF and clear on read, while a received segment that never ends
       holds a power-down with DRAIN_TIMEOUT 0xFFFF until it times out
       (ABORTS 1). Fifteen context writes and reads through the fifth port
       while ten receive entries post to both banks. All 256 routes written,
       some invalid, and read back. A configuration context write for a
       connection of link 1 with a held beat of two words, while another
       connection streams on the link: the beat is written with its two
       lanes no later than 24 cycles after the write is answered, and the
       connection's next segment writes the other two lanes as a second
       beat.
     - R3
     -
     - pass
   * - ``+test=errors``
     - Sequence wrap from 16'hFFFD both ways, a sequence error, a credit
       error, a segment with no buffer, a credit-only segment with any
       sequence number whose credit releases waiting sends. SLVERR on the
       second beat of a send, returned 40 cycles after the first so that the
       header has left: the segment goes out in full without ``last``, the
       next one in sequence (READ_ERROR, AXI_ERRORS). SLVERR on the beat of a
       segment's first word sets its header error bit, with no cut segment.
       SLVERR on the first and on the last write beat of a buffer
       (WRITE_ERROR, then RECV_DONE), a segment cut by the next ``first``
       (TRUNCATED), a received segment with the error bit (delivered,
       READ_ERROR). Buffers on both banks whose word address carries into
       bits 8, 16 and 24, filled by one- and two-word segments back to back.
       AR, AW and W ready 30 to 40% of cycles with traffic both ways on links
       0 and 1. Four sequence errors on link 1 while refusals take the event
       queue in every cycle. A nine-word buffer on link 1 whose five-word
       segment leaves lane 0 of a beat held and whose next segment, four
       words with ``last`` on the second, ends the buffer at its header,
       while another connection streams: the held beat is not written before
       the next receive entry for the connection, which is taken with no
       RECV_BUSY, and is then written once with lane 0, within 40 cycles and
       ahead of the new buffer's first beat, with no RECV_DONE. Counters.
     - R9, T2
     -
     - pass
   * - ``+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3``
     - From a random start state: ``rst_n`` alone for 4 edges in mid-traffic
       while a TAP scan runs across it, ``trst_n`` alone for 4 ``tck`` edges
       in mid-traffic cutting a scan (traffic must be undisturbed), both
       together; an entry and a configuration packet waiting on their ports
       at each release and an IDCODE scan in the first cycle the TAP leaves
       reset; ``rst_n`` after word 4 of a nine-word segment while the stack
       offers words 5 to 9 (made to look like configuration commands), then
       a configuration segment; a send cut on the transmit side. ``rst_n``
       with and without ``test_mode``: the ports open no later than the fourth
       edge, and earlier with the synchronizer bypassed. Two connections of
       link 1 holding partial beats of five and six words while a third
       streams, then ``rst_n``: the held beats are written neither before the
       reset nor after it.
     - R3, R7, T5
     - S2
     - pass
   * - ``+test=crossing``
     - MBIST of macro 0, then ``rst_n`` alone, then ``trst_n`` alone, with
       traffic and an idle MBIST_STATUS after each. Then an MBIST command with
       ``rst_n`` falling half a ``clk`` period before each of the 26 ``clk``
       edges from 5 before to 20 after the ``tck`` edge that leaves
       Update-DR (where the request toggle changes), the placement checked
       against that edge in every pass; and with ``trst_n`` falling at each of
       the 6 falling ``tck`` edges from the one in Update-DR on, across the
       request and its acknowledge. Each is followed by the status (done, no
       fail, untested only for the selected macro), a reset and a check that
       MBIST does not run again.
     - R7, R8
     - S6
     - pass
   * - ``+test=power``
     - A power-up cut by a power-down in the reset hold (rail already up)
       and in the rail wait. Links 0 and 1 keep traffic with stalls
       throughout. Power-down of links 2 and 3 with a just-filled buffer
       still draining, a send of eight segments holding credit for two (the
       device returns the rest during the drain; all must leave, no ABORTED),
       sixteen sends for link 3 across the moment the write takes effect
       (each sent in full or refused with LINK_OFF), a receive entry during
       the drain (no credit granted until power-up). Off with noise on the
       stacks' ports and a LINK_OFF send, on, then a quick off and on with the
       power-up asked while the rail is still falling, off again, ``rst_n``
       with the rail off, on, and a send that never gets credit: timeout,
       ABORTED with its 16 words, POWER_STATUS bit 2, ABORTS. Then drain
       timeouts with a send held by the stack in the middle of a segment (the
       two words in the port stage are not sent) and at its last word
       (ABORTED with the two words held, no SEND_DONE), with a received segment
       that never ends, and with link 2's queue and push stage full of sends
       without credit; a timed-out power-down with nothing left after the
       abort must be isolated within DRAIN_TIMEOUT and 64 cycles of its write.
       Two more on link 2: a send of 391 words in 14-word segments held after
       its first segment and the next header (ABORTED with 377), and a send
       held at its last two words that releases the first of them once the
       header of a second send is behind it in the port stage (ABORTED with
       1 for the first send and 16 for the second).
       DRAIN_TIMEOUT 0 with a send of 200 words in 7-word segments in flight
       on link 2, its queue filled behind it under ``wq_space`` and a send of
       200 words in 9-word segments on link 3, both stacks at full rate:
       ABORTED for every send, and ``pwr_sw_ready`` no sooner than 14 edges
       after the write's segment is taken. The rail failing at each of 16
       cycles from its rise through the reset hold into the powered step,
       and in the receive, sends and ingress steps of a drain, each going to
       isolation without an abort. The rail failing with the strip powered,
       20 cycles after sends for link 2 from a host that ignores
       ``wq_space`` have held ``wq_ready`` low behind a stack that holds
       ``tx_ready`` low: the sends in the push and accept stages are refused
       with LINK_OFF, and four sends for link 0 and four receive entries for
       link 1 offered after the failure are taken within 200 cycles. In the
       ingress step, with sends for link 2 without credit, the sends behind
       the one in the push stage are taken and refused. Before
       the first power-down two connections of link 2 hold partial beats of
       five and six words while a third streams until the receive step
       closes the port: every word taken, held ones included, is written
       before isolation. Before the timed-out power-down the same pattern on
       three other connections: the held beats are discarded at the abort
       and never written.
     - R5, R6, T5
     - S4
     - pass
   * - ``+test=mbist +ram_fault=u_link3.u_window.u_window_odd:0:1``
     - IDCODE as the first scan after ``trst_n``, IR capture, BYPASS, IDCODE
       instruction; every TAP state (Pause and Exit2 of both paths, Capture
       to Exit1, Update to Select-DR, Select-IR to Test-Logic-Reset), other
       instruction codes acting as BYPASS, an MBIST_CMD without start read
       back and starting nothing. MBIST of all twelve macros with the strip
       powered by configuration, with the strip isolated (8 to 11 untested),
       and with the strip isolated and the command's power-up bit (none
       untested). Macro 11 (link 3, odd window) carries a coupling fault from
       row 0 to row 1, so each run that tests it must report it failed and no
       other macro. Each run must end no sooner than 15 cycles for every row
       of the tested macros (38,400 for all twelve, 23,040 with the strip
       isolated), taking the status capture that first shows done, and must
       not still be busy 5% after that. A command during each run is ignored
       and MBIST_STATUS shows no result while busy; an entry and a segment
       offered during each run must not move while MBIST is busy; traffic
       after each ``rst_n`` starts from sequence 0; ``rst_n`` and ``trst_n``
       after MBIST do not start it again. The rail failing while MBIST tests
       the strip macros it powered up: macro 8 passes, 10 and 11 untested.
     - R3, R8
     - S5, S6
     - pass
   * - ``+test=credit``
     - Twelve sends without credit on link 0 offered only while
       ``wq_space[0]`` is high, until the host holds one back; then a receive
       entry for that connection and sends on links 1 to 3 must all be
       accepted within 16 cycles and the sends of links 1 to 3 complete;
       credit then arrives in a data segment's header and all twelve leave.
       On every link: a segment cut by the next ``first``, a ``last`` two
       words early, a ``last`` missing from the final word, a header with
       ``last`` and four words, a credit-only header without ``last`` (each
       TRUNCATED), a sequence error, a credit error and a whole segment
       after them. Then on every link, segments of 10, 16, 17, 27 and 31
       words back to back on one connection, in an order rotated by link,
       with gaps between words on links 1 and 3: every word written once at
       its address, RECV_DONE when the last segment fills the 101-word
       buffer with no credit to spare. Last, a send of 3,000 words in
       seven-word segments on link 1 CPort 15 with credit, and a 200-word
       receive entry for CPort 31 once it streams: that credit must leave
       within eight data segments of CPort 15 after the entry is taken (four
       in a row, the two answered ones and the one on the port, and one made
       while the post reaches the owed flags).
     -
     - S1
     - pass
   * - ``+test=flush``
     - A nine-word segment into a 64-word buffer on link 1 (and a five-word
       one on link 0), then silence: the last word must reach memory within
       16 + 24 cycles of its arrival; repeated so that later data continues
       at the next word, then the buffers are filled to RECV_DONE. Held
       beats on link 1: four connections leave partial beats of 5, 6, 7 and 9
       words and the link goes quiet, so each beat is written once with its
       lanes, 16 to 48 cycles after the last word, and each connection's next
       segment writes the rest as a second beat; a seven-word buffer whose
       held beat the connection's next segment ends is written once with
       three lanes, then RECV_DONE. Interleaved connections with lengths that
       are not a multiple of four, four on each of links 0 and 1 (5, 7, 9,
       11 and 3, 6, 10, 13 words), ten segments each with the links never
       idle: every beat written once and in address order. Then five on link
       0 and six on link 1, beyond the hold entries, with the data checked.
     - R2, T4
     - S3
     - pass, 33 cycles
   * - ``+test=sweep``
     - All four links both ways at every segment length from 8 to 31 words,
       read latency 16 cycles, AW and W always ready: 4 KB sends with one,
       two and four connections, sends of one, two and three segments, and
       receives with one, two and four connections interleaved (see
       Throughput runs). Prints one line for each pattern and length and
       ``FIGURE sweep_words_per_cycle``, the least rate of the patterns in
       the figure. The run fails when a pattern of the figure moves less
       than one word a cycle, and sign-off judges the goal again.
       Once the buffers are posted, no send offered under ``wq_space`` waits
       for ``wq_ready``.
     - T1, T3, T4
     -
     - pass, 1.000

Findings R10 to R12 concern the floorplan, the cell count and the power grid
and are not covered by the testbench.

Every run passes on the RTL of commit 27182d9, the RTL of release 1.1's
closing run, and the power run passes with ``+seed=1`` to ``+seed=40`` in
place of its default. Once a link of the strip is isolated, the memory model
still lets the write master issue two beats of that link, the ones that its
input register and its AW and W port register can hold, because the master is
always on and took them before the clamps closed (Brayer-TE specification,
Drain-then-isolate). It reports any write beyond them, and any read. Of the
power run's seeds 1 to 40 and the default runs of the other eleven, only
seed 20 uses that allowance, once: in a timed-out power-down, link 2's drain
hands a beat over at cycle 3201, the clamps close at cycle 3202, and the
master issues the beat at cycle 3205, as ``pwr_sw_ready`` rises.

Observations that the specification leaves open and the bench does not
judge:

- With ``test_mode`` high the ports open on the second ``clk`` edge after
  ``rst_n`` rises, two edges before they open without it. The bench counts
  three, because in its Verilator run the bypassed reset follows ``rst_n``
  only at the next ``clk`` edge.

Throughput runs
~~~~~~~~~~~~~~~

The sweep runs six phases for each segment length L. A phase starts with all
links idle and runs one transmit and one receive pattern on all four links at
once, until every link has closed both windows. On transmit, 4 KB sends (512
words from 32-byte aligned buffers that start 1 KB into a page, so each
crosses one page) take turns among one, two or four connections of a link,
and sends of n = 1, 2 or 3 segments of L words take turns among four. The
host keeps up to six sends, and less than 192 unsent words, ahead of each
link. On receive, L-word segments of one, two or four connections are
interleaved segment by segment into buffers of 65,535 words posted before
the first phase, so no buffer ends inside a window. A connection's data ends
each phase on a beat boundary, so its next phase starts aligned like a new
buffer. Each receive pattern runs twice for every length, beside a 4 KB and
an n-segment transmit pattern, and the lower rate is listed.

Rates count link words, headers included, over whole periods of the pattern
after a warm-up of at least 128 words. A transmit window runs from a segment
header to the header at the same place of the pattern a period later: from
the middle segment of the first 4 KB send to that of the second (one send
boundary and one page crossing), or over whole n-segment sends, at least 512
words. A receive window covers whole rounds of the connections over the beat
alignments that the length returns to (k x 4 / gcd(L, 4) segments, at least
512 words), and is timed where the first payload word of its first and last
segment is written to memory. The receive port is not a good place to time
it, because the 512-word reassembly window lets the port run at one word a
cycle for hundreds of cycles after a slower drain has fallen behind. On the
RTL of release 1.0 (commit 0cc5d3d), whose drain wrote a partial beat at
every change of connection, the nine-word measurement read 0.844 at its
receive ports over 900 cycles against 0.833 sustained. In a steady state the
two rates are equal.
``+warm_words`` and ``+window_words`` lengthen both windows for a run by
hand.

A send pattern of n segments asks 4 x ceil(nL/4) / (n(L + 1)) beats a cycle
of the R channel (Brayer-TE specification, Throughput). Below 1 it belongs to
the figure, at exactly 1 it is listed as "no margin", and above 1 as "bound";
neither of the last two enters the figure. 4 KB sends and the receive
patterns are always below 1. Each line gives the pattern, L, the
connections, n, the least rate of the four links, the beats a cycle asked
and the class. On the RTL of commit 6e587c2, every line is the same with a
warm-up of 200 words and windows of 1,200 words except the bound lines of
one-segment sends, which move by up to 0.003, because links that stall on
the shared R channel do not settle into a common period. No line changes
between 1.000 and less.

.. list-table:: Sweep on the RTL of commit 6e587c2
   :header-rows: 1

   * - Pattern
     - 1.000 at L
     - Least (L)
   * - 4 KB sends, one, two or four connections (same rates)
     - 8 to 31
     - 1.000
   * - sends of one segment
     - 8, 11, 12, 15, 16, 19, 20, 23, 24, 27, 28, 31
     - 0.833 (9, bound 1.200)
   * - sends of two or three segments (same rates)
     - 8 to 31
     - 1.000
   * - receive, one, two or four connections (same rates)
     - 8 to 31
     - 1.000

Every line of the figure, and every line with no margin, reads 1.000. The
bound lines of one-segment sends lie within 0.005 of the inverse of the
beats they ask. On the RTL of release 1.0 (commit 0cc5d3d) the figure was
0.596, at 4 KB sends of 31 words. There the 4 KB rates fell from 13 words
on, where the nine payload slots no longer hid the read latency while the
header waited for every beat of its segment, and the receive rates with
interleaved connections were those of a drain that wrote a partial beat at
every change of connection (0.833 at 9, 0.857 at 11).

The bounds run measures buffer turnover on one connection a link with
31-word segments into 512-word buffers and sends of 4 KB on the same
connection. The host posts the next buffer when it takes RECV_DONE, and the
device starts the next buffer when the credit arrives in a transmit header.
Over buffers 1 to 3 it prints the rate (``FIGURE turnover_words_per_cycle``),
T_buf from the first to the last word of a buffer at the receive port,
T_return from that last word to the next buffer's first, and the bound
T_buf / (T_buf + T_return). It measures 0.805 with T_buf 529 and T_return
128 cycles: RECV_DONE 47 cycles after the last word, the post 2 cycles
later, then the credit waits about 78 cycles for the first data header
answered after the post (0.726 with T_return about 197 on the RTL of
release 1.0, commit 0cc5d3d). It then interleaves eight connections on
every link with nine-word segments (``FIGURE overmerge_words_per_cycle``),
and fails when that rate is below the bound with no merge (0.833), since a
connection that finds no free hold entry still writes its beats as they
close.
With four hold entries the other four connections write every beat that
their segments span, so four links ask 1.050 beats a cycle of the W channel
(bound 0.952), and 1.200 without any merge (bound 0.833). It measures 0.937.
Five connections would ask only 0.960 beats a cycle once four merge, within
the channel, and would not show the limit.

Coverage
--------

``signoff run signoff/brayer_te.toml --only coverage`` with the run list of
commit b7f2085 reached 99.70% of lines (1,686 of 1,691) and 99.39% of
branches (819 of 824) on the RTL of release 1.0 (commit 0cc5d3d). In the
closing run of cb90259 (RTL of 27182d9) it reached 99.74% of lines and
99.58% of branches, and the points not reached were ``link_tx.sv:817``,
``mbist_ctrl.sv:242`` and ``power_ctrl.sv:166`` (case defaults) and
``power_ctrl.sv:193`` (the idle count at its limit). The line numbers in the
table are of release 1.0's RTL.
The coupling fault of the MBIST run reaches the compare mismatch of
``mbist_ctrl``. Points not reached:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Reason
   * - ``link_tx.sv:635`` (case default), ``mbist_ctrl.sv:242`` (case
       default), ``power_ctrl.sv:158`` (case default)
     - defaults of state cases that no input sequence from the specification
       reached
   * - ``power_ctrl.sv:178`` and ``power_ctrl.sv:184`` (drain timer and idle
       count at their limits)
     - not reached by any run

Reference model
---------------

``make -f tb/bench.mk bench-check`` runs every entry of the list again with
``+trace`` and checks each trace with ``model/check_trace.py``. All twelve
pass on commit e1baf14.

.. list-table::
   :header-rows: 1

   * - Run
     - Transfers checked
   * - workload
     - 6,802
   * - latency
     - 3,243
   * - bounds
     - 14,690
   * - config
     - 73,483
   * - errors
     - 884
   * - resets
     - 4,702
   * - crossing
     - 7,172
   * - power
     - 9,320
   * - mbist
     - 1,516
   * - credit
     - 1,215
   * - flush
     - 820
   * - sweep
     - 281,434

A segment whose final word came without ``last`` is traced as TXCUT or
RXCUT. A TXCUT segment with all its payload words must have a beat, other
than that of its first word, whose error response arrived after its header
left, and it moves the sequence number and the credit on like a
whole segment. A shorter one is allowed only at a reset or at isolation of
its link. A received segment that is cut (RXCUT, or RXSEG with fewer words
than its header) has the verdict of the model's context on its header. An
accepted header moves the sequence number and the buffer address on and
closes the buffer that it ends, so the next receive entry is taken with no
RECV_BUSY and that buffer gets no RECV_DONE. A refused one must raise its
SEQ_ERROR or CREDIT_ERROR beside TRUNCATED. The specification does not say
whether a data header with ``last`` on its own word reaches the context, so
its error event is optional when it is refused, and the checker fails it as
not modelled when it is in sequence and within credit.

Held beats are followed for each connection. The trailing words of a
partial beat may stay unwritten until the connection's next segment
continues the beat, its buffer ends, a receive entry or configuration
context write for the connection is taken, the link has been quiet for 16
cycles, or the strip is closing. A beat written in two parts needs one of
these causes between its parts, and a beat that a receive entry or context
write flushed must be written ahead of the beats of other connections that
closed after it. At a core reset a held beat with no such cause is
discarded, and every other accepted word must have been written.
``make -f model/model.mk model-test`` runs the model's unit tests and the
cases in ``tests/cases/trace``, each bad case with the message that it must
fail with.

The trace has no line for the rail. A power-up written while sends of links
2 and 3 are still draining is ignored by the engine unless the rail has failed
and isolated the strip, so the checker takes it as such a failure and drops
those sends without expecting an event. A POWER_STATUS read that shows the
strip isolated with the rail down while the checker has it powered is taken as
a failure too. A send dropped this way that had sent nothing may have been
refused with LINK_OFF from the ingress, and a received segment cut by an
isolation needs no TRUNCATED. The words of a transmit segment cut at
isolation are not traced, so ABORTED may report any count from the words left
down to one more than those left after the next segment. A broken credit-only
header may or may not have its credit applied, and the checker only raises its
bound of the peer's credit.

Mutants
-------

``signoff run signoff/brayer_te.toml --only bench,mutants`` with the run list
of commit 49e2b45 caught all 30 mutants drawn over all modules (26 needed)
and 19 of the 20 in control logic (14 needed). In the closing run of
cb90259 (RTL of 27182d9) the check read 100% over all modules and 95% (19 of
20) in control logic. The line numbers below are of the RTL of 49e2b45
unless a row gives another. Eight
more were proved equivalent and replaced. The checks below catch mutants
that survived earlier runs.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Check that catches it
   * - ``rx_drain.sv:279``, ``!hold_ok`` stuck at 0 in ``leave``
     - with no free hold entry the open beat neither leaves nor is held, so
       the drain waits for the 16-cycle flush; the bounds run measures 0.809
       with eight connections and fails below 0.833, the rate with no merge
   * - ``rx_drain.sv:282``, ``!beat_move`` stuck at 0 in ``park_closed``
     - a beat that must leave while the write master is busy can no longer
       wait in a free entry; the sweep measures 0.986 in a pattern of the
       figure and fails below one word a cycle
   * - ``mbist_ctrl.sv:90``, ``next_descending`` stuck at 1
     - the run of all twelve macros is done 19,524 cycles after the command,
       against 38,400 for March C-, and the coupling fault of macro 11 is
       not reported
   * - ``mbist_ctrl.sv:107``, bit 6 of the next address inverted
     - the run takes its full length, but the coupling fault of macro 11 is
       not reported
   * - ``window_ram.sv:39``, compare of link 3's even macro inverted
     - macro 10 must pass, which is why the fault sits in the odd macro only
   * - ``wq_ingress.sv:209``, ``room_next[b_link_next]`` stuck at 0
     - ``wq_ready`` must stay high while the ingress holds only sends offered
       under ``wq_space`` and no route read is under way, because it may fall
       only for a send that finds its queue full, a receive waiting for its
       post or a route read that met a lookup (Brayer-TE interface, Work
       entry). The mutant holds ``wq_ready`` low in the cycle after two
       entries are taken back to back when the first is a send with room. The
       credit run meets this with its first two sends (``wq_ready`` low in
       cycle 275), and the workload run and the nine-word part of the bounds
       run meet it after the receive entries are in, where the check starts
       32 cycles after the last one is taken.
   * - ``rx_drain.sv:187`` (129 in release 1.0), bit 4 of link 2's drain
       word index stuck at 0
     - the long segments of the credit run, and since release 1.1 the sweep.
       From the seventeenth word of a segment on, the drain places words
       again from the segment's first address, which the memory model
       reports as written twice.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Reason it survives
   * - ``link_tx.sv:862`` (674 before the repairs of release 1.1), credit-only
       cooldown of link 3 one cycle shorter
     - The only change at the ports is that a credit-only segment of link 3
       can follow the previous credit-only segment one cycle sooner, 7 cycles
       apart on an idle port instead of 8. In the workload run the segments
       for CPorts 13 and 22 leave at cycles 369 and 376 instead of 370 and
       397, where a data segment that took the context port first goes
       between them, and in the nine-word part of the bounds run CPort 31
       gets its first grant in a credit-only segment instead of its first
       data header. The
       specification lets a credit-only segment leave whenever no answered
       data segment is ready for the port and gives no spacing between
       credit-only segments. The shorter wait still makes the next request
       six cycles after the grant of the previous one, and the owed flags
       reflect every operation granted five or more cycles earlier, so every
       request sees the previous grant, goes to the lowest owed CPort and
       carries credit. The reference model accepts the traces of the
       workload, credit and power runs with the mutant, and of the nine-word
       run that is now the first part of the bounds run. No stated
       rate, count, order or acceptance rule tells the two apart, so no port
       check can catch it without a requirement that the documents do not
       make.

Gate-level and four-state runs
------------------------------

Four runs of the project check netlists in Icarus Verilog, four
state, with the platform's cell models. Each has a bad case that must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Run
     - What it checks
     - Bad case
   * - ``tb/fourstate`` (CI, synthesized netlist)
     - 30 control outputs known from the first edge after reset, once with
       the strip powered and once with every net driven by links 2 and 3
       unknown from time zero
     - a ready register left out of reset; a link 2 request with no clamp
   * - ``netlist-scan``
     - with ``scan_en`` and ``test_mode`` high, every chain's length and
       inversion against the chain record of the clock tree stage, which
       stitches the chains again in clock order
     - one scan cell bypassed
   * - ``netlist-power``
     - drain-then-isolate through the configuration path, then every net of
       links 2 and 3 forced unknown while links 0 and 1 run the sustained
       workload: no unknown on an always-on output, one word a cycle each
       way, every segment delivered once and in order
     - the clamps of link 2 opened
   * - ``netlist-mbist``
     - MBIST through the TAP with the strip powered (all 12 macros pass)
       and isolated (macros 8 to 11 reported untested)
     - a write-data bit of a macro tied low

The netlist runs start every flop and macro row from a seeded random value,
because from an all-unknown start a four-state simulation cannot clear some
registers through reset logic of the form q & !q, and they force the clock
tree's nets to follow its root, because a four-state simulation with zero
cell delays lets data race ahead of late clock edges. On the placed netlist
of commit 7f239bc all three pass (scan 425 s, power-down 161 s, MBIST 242 s).

``tb/fourstate`` starts every flop unknown, since it checks reset itself, so a
netlist whose synthesis builds a register's next state as ``(~q | a) & (q | b)``
fails it without a design fault: the synthesized netlists of d9706b7 to
e1baf14 kept ``u_axi_read_master.outstanding[3][3:2]`` unknown through reset
that way. The run is listed in ``signoff/pending`` while it fails, and
``scripts/own_checks.mk`` then fails it if it passes. The netlist of 27182d9's
RTL (synthesis of the closing run of f7fbec7) passes both runs.

Power intent against the layout
-------------------------------

``scripts/check_upf.py`` (``check-upf`` in ``scripts/own_checks.mk``) reads
``flow/brayer_te.upf`` and compares it with the final database. Every
instance under ``u_link2``, ``u_link3``, ``u_link2_port_gate`` and
``u_link3_port_gate`` must lie inside the strip with its power pins on VDD_SW,
and every other cell and macro must lie outside it on VDD. Every ground pin
must be on VSS. Ties, buffers, inverters, fill and taps take the domain of the
place where they stand, because the flow adds them under names of its own.
Each supply net of the UPF must be a supply net of the same type in the
database, and each supply port must be a block terminal on its net, of the
same type as the net. Every net from PD_SW into PD_TOP must end at an AND gate
of an ``iso_clamp`` instance that is on VDD and VSS outside the strip, and
every net from PD_SW to a block port must leave by a PD_SW output that a
``-no_isolation`` strategy names. An element of a strategy must be a port of
an instance of the strategy's domain, with or without a bit or part select.
The flat netlist has no net named for the port, so the script reads from
``rtl/brayer_te.sv`` (packed struct fields included) the top-level bits that
the port drives. For an isolation strategy these bits must enter clamp gates,
and for an exemption they must be output ports of the block. The net into
each clamp gate, or out of each exempt port, is traced back through buffers
and inverters to a cell of the named instance, or to a tie in the strip. No
bit may be named by two strategies, and a strategy that names elements takes
precedence over one of the whole domain. The other input of each clamp gate
is traced through buffers and inverters to the wrapper's ``pass`` net. Bit i
of that net is the complement of bit i of the signal that the top level
connects to the wrapper's ``iso_enable``, which must be the strategy's
isolation signal (``iso_enable[n]`` for copy n of the link clamps, and
``scan_clamp_enable``, high while ``iso_enable[0]`` is high outside test
mode, for the scan clamp). An isolation signal wider than one bit is a miss.
Synthesis folds the inversion into the logic in front, so no enable is left
as a net. Evaluated from its Liberty function, the gate must hold the
strategy's clamp value while the isolation signal is asserted and pass the
data while it is released. Every element must be seen leaving its domain at
least once. A UPF command, option or line that the script does not read stops
it with exit 2.

``check-upf-bad`` first runs the UPF against a small layout in
``tests/cases/upf``, which has at least one clamp gate for every element, one
port gate output and one ``tx_data`` bit on each of links 2 and 3, and must
pass. It then runs seven altered copies of the UPF against that layout, with
link 3's port gate left out of PD_SW, clamp value 1, isolation sense low,
``iso_enable[0]`` as the isolation signal of the scan clamp, the scan clamp's
inputs as elements, ``iso_enable[0]`` for the first clamps of link 3, and no
exemption of the link ports, and the UPF against a copy of the layout whose
two strip chains end at each other's clamp gate. Each must fail with its own
count of misses.
