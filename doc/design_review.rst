Brayer-TE design review
=======================

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it: area and pin counts against the
floorplan, budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. A second review of the plan added six cases. Each
row gives the failing case, its severity, the fix now in the specification or
the reason for none, and the run that covers it. A run marked planned has not
yet been run on the design, and one marked open has no run yet that covers
it.

Every testbench run named below (``test=...``) passes on the RTL as it stands,
in ``signoff run --only bench`` (16 of 16 items). In the closing run of cb90259 (RTL of
27182d9) the runs reach 99.74% of lines and 99.58% of branches. The mutant check caught
all mutants over all modules and 19 of 20 in control logic, and its survivor is
listed in the Brayer-TE testbench plan. ``make model`` is the pair of Murphi
models described in the Brayer-TE specification, Protocol models, and both
pass.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With the context bank chosen by the lowest bit of the queue pair, a
       host that uses only queue pairs 0, 2, 4 and 6 sends every operation to
       bank 0, which then has 1.0 to 1.5 operations a cycle to serve, and the
       links fall to about 0.67 words a cycle.
     - Contexts are indexed by connection, and the bank is the link's lowest
       bit, so each bank serves two links whatever queue pairs the host uses:
       four operations in nine cycles at full load. The segment descriptor
       carries the host address, so the drain needs no context operation.
     - test=workload with even queue pairs only,
       FIGURE link_words_per_cycle 1.000; ``make model``
   * - R2
     - high
     - Seven-word segments with two connections interleaved on a link close a
       partial beat at every segment, 2.5 beats a segment and 1.25 beats a
       cycle on the write master, so RX falls to about 0.8 words a cycle; the
       same on reads for unaligned one-segment sends.
     - The segment length counts payload words, so an eight-word segment is
       two whole beats on 32-byte aligned buffers in any interleaving. The
       drain merges consecutive segments of one connection. The specification
       gives the rate of interleaved nine-word segments: three beats for ten
       link words, 0.83 words a cycle on each of four links.
     - test=workload with interleaved connections on every link (1.000);
       test=nine, 0.833 words a cycle; test=flush
   * - R3
     - high
     - A configuration packet or a send entry in the first cycle after reset
       meets route entries and contexts without a valid bit, so the macro's
       power-up or March contents give a wrong sequence check or a segment
       with an unknown sequence number on CPort 0.
     - Every route entry and every context has a valid flag cleared by reset,
       and an operation on an invalid context starts from zeros. CPort 0 of
       link 0 keeps its sequence numbers in reset flops. There is no reverse
       map. Unmapped queue pairs are refused with UNMAPPED.
     - test=config with a configuration segment and a send entry in the first
       cycle after reset and an unmapped queue pair; test=resets from a random
       start state; gate-level runs from random starts (planned);
       ``make model``
   * - R4
     - medium
     - With link 1 idle and links 0, 2 and 3 at full load, the TX context
       operation and the AR request of a new entry on link 1 wait behind the
       other requesters, and the first word leaves near cycle 15.
     - The empty link queue is bypassed, and context operations wait at most
       four cycles at their bank. The read master grants the first read of a
       new entry on an idle link ahead of the other links' reads. The bound is
       4 cycles to the AR handshake and 2 after the last beat, 6 in all, or 7
       when a configuration route read takes the lookup cycle.
     - test=latency, both conditions, FIGURE entry_to_segment_cycles 6
   * - R5
     - high
     - Drain-then-isolate never ends, or ends with data lost: a window holds
       data for a used-up buffer while receive entries are refused, a queued
       send has no credit, the receive port keeps accepting within granted
       credit, an entry between lookup and push is neither sent nor refused,
       or a segment still arriving when the clamps close is counted as
       delivered.
     - Sends are refused at the lookup, and the ingress stages are waited
       for. Credit grants stop, the receive port closes at a segment boundary
       once the queued sends are done, and the window drains before the clamps
       close. Receive entries are still accepted. DRAIN_TIMEOUT aborts what is
       left, with ABORTED for each send.
     - test=power in mid-traffic: exhausted buffer, zero credit, an entry
       between lookup and push; ``make model``
   * - R6
     - high
     - In a two-device product VDD_SW is off at power-on, and when ``rst_n``
       releases with the clamps open, about 700 floating outputs drive context
       requests and AXI valids; the same after ``rst_n`` alone following a
       power-down, and after a quick off and on while the rail is still up.
     - Isolation is the reset state of ``power_ctrl``. The clamp enable is
       also forced by ``rst_n`` low, before any clock edge, and by a low
       synchronized ``pwr_sw_good``. After a signalled power-down the power-up
       waits to see ``pwr_sw_good`` low. ``power_ctrl`` never acts on status
       read through the clamps.
     - test=power with a quick off, on, off; four-state run of the
       synthesized netlist with every net of links 2 and 3 unknown from time
       zero (``tb/fourstate``, in CI); power-down simulation on the final
       netlist (planned)
   * - R7
     - medium
     - ``rst_n`` falls just before an edge with ``wq_valid`` and ``wq_ready``
       high: the host counts the entry taken while the ingress loads its
       reset value. AXI valids stay high into reset, and owed W beats are
       matched to the next burst.
     - Every ready and valid output is forced low by ``rst_n`` low without a
       clock edge. ``rst_n`` is ARESETn of both masters, and AW and W of a
       beat are offered together. A segment cut by a reset is skipped up to
       the next ``first``.
     - test=resets: each reset alone in mid-traffic at its minimum length, an
       access in the first cycle after it, assertions that no handshake
       completes in reset; test=crossing
   * - R8
     - medium
     - MBIST done and a fail bit cross from ``clk`` to ``tck`` in separate
       synchronizers, so the TAP can capture done with the fail bit still 0;
       start and macro select cross apart; MBIST can start during traffic;
       the four strip macros always fail in a two-device product.
     - One request toggle and one acknowledge toggle, the bundle held stable
       while it crosses, fail and untested settled before done. MBIST runs
       with the functional logic held in reset, and ``rst_n`` follows it.
       Macros of an isolated strip are skipped and reported untested.
     - test=mbist through the TAP, strip on and isolated; test=crossing;
       MBIST simulation on the final netlist (planned); sign-off crossings
       check, which passes on the placed netlist of 0cc5d3d with the
       synchronizers and qualified data listed in the sign-off configuration
   * - R9
     - medium
     - An error response on the second beat of a segment arrives after the
       segment's header has left, so the payload is silently wrong or the
       connection falls out of sequence.
     - A header leaves only once every beat that its segment spans has
       arrived, and carries the error bit.
     - test=errors with an error response on a later beat
   * - R10
     - high
     - A 68 um strip with the four window macros side by side: 66.9 um of
       macros leave 1.5 um for two pin channels of hold buffers, halos and
       logic, while the strip's contents need about 91 um.
     - Each link's macros are stacked in a column, links 2 and 3 mirrored with
       the logic between them. The strip is the wider of 42.08 um of columns
       plus logic and the width that holds its contents at 56%, which the
       area sets at about 86 um from the measured synthesis.
     - trial placement: the strip check and ``check_placement`` clean on the
       placed design (run record "Placement: fencing the switched strip");
       strip width in the floorplan figures; floorplan check script on the
       placed design (planned)
   * - R11
     - medium
     - Cells are underestimated: the plan's own storage is at least 12,500
       flops; 15,000 to 20,000 flops need about 10,000 um2 and a core near
       29,000 um2, not 24,000; about 5,800 hold buffers at the macro inputs are
       not budgeted.
     - The outline is computed from the measured synthesis. Hold buffers are
       budgeted, and the pin channels are sized for them. ``WQ_DEPTH`` is 2,
       the count nearest the plan, and the planned 50,000 cells is corrected
       to the measured 88,809, under the locked ceiling of 100,000.
     - cell counts and areas recorded (run records "Synthesis: enable flops
       and clock gating" and "Synthesis: queue depth"); outline in the
       floorplan figures of the trial placement; utilization with scan flops
       and hold buffers (open)
   * - R12
     - medium
     - Every bump over the strip carries VDD_SW, so VSS is fed from always-on
       sites only and carries the whole block's current: 2.2 to 4.7% drop on
       VSS at 1.25 times the power, against a limit that sign-off applies to
       every supply net.
     - The bump map gives most always-on sites to VSS, with VSS straps on the
       lower layers and one VSS joined in metal. An IR run on every net, VSS
       first, sets the bump offset before the outline is frozen.
     - IR runs on every net, VSS first, over the grid rebuilt on a routed
       database (run record "IR: power grid and bump map"); sign-off ir of
       the closing run: VSS 2.22%, VDD 2.19%, VDD_SW 1.20% (closed)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - Six sends on a connection without credit fill link 0's queue and the
       sixth waits in the ingress, so ``wq_ready`` falls. The receive entry
       whose buffer would let the device return credit cannot enter, and the
       other links get no entries either.
     - ``wq_space[3:0]`` tells the host which link queues can take one more
       send, counting every entry in the ingress as a send for each link.
       Receive entries never enter a link queue, so a host that obeys
       ``wq_space`` always gets them through.
     - test=credit: six sends on a creditless connection obeying
       ``wq_space``, then a receive entry and entries for links 1 to 3, all
       taken before the credit arrives
   * - S2
     - high
     - ``rst_n`` pulsed after word 4 of a nine-word segment on link 0 while
       the UniPro stack offers word 5: with only valid, data and last, the
       receiver cannot tell payload from a header, and an all-zero word
       parses as a CPort 0 header. Discarding up to the next last after
       every reset instead loses a good configuration segment.
     - ``first`` on both link ports. After reset the receiver drops words
       until ``first``, and a ``first`` before ``last`` ends the cut segment
       with TRUNCATED. A reset in mid-send leaves the port idle, and the next
       segment starts with ``first``.
     - test=resets: ``rst_n`` after word 4 of a nine-word segment, words 5
       onward still offered, then a configuration segment
   * - S3
     - medium
     - One nine-word segment into a 64-word buffer and then silence: the
       drain writes two whole beats and holds word 9, because a partial beat
       closes only at a change of connection or at the buffer's end.
     - A partial beat is also closed when no word has joined it for
       DRAIN_FLUSH_CYCLES = 16 cycles. The window is word-addressed, so a
       single word is written alone.
     - test=flush: one nine-word segment, then silence; all nine words in
       memory within 40 cycles of the last word's arrival
   * - S4
     - high
     - Link 2 has credit for two segments and a send of eight queued. The
       power-down closes ``link2_rx_ready`` at the next boundary, and the
       credit for the other six, returned promptly by the device, waits in the
       UniPro stack until the timeout aborts an accepted send.
     - The receive port stays open, with no new grants, until the queued
       sends are done; only then does it close at a segment boundary. The
       link protocol model fails its liveness check without this rule.
     - test=power: two segments of credit, a send of eight, all eight sent
       with no ABORTED; ``make model``
   * - S5
     - high
     - MBIST holds ``power_ctrl`` in reset with the rest of the functional
       logic, which isolates the strip, so the four window macros of links 2
       and 3 are always skipped.
     - ``power_ctrl`` is exempt from the MBIST reset, and the command bit
       "power up the strip first" makes it run the power-up handshake. During
       MBIST with the strip on, its clock runs and its clamps are open, with
       its functional logic in reset.
     - test=mbist: strip on, all twelve macros tested and passing; strip
       isolated, eight tested and four untested
   * - S6
     - medium
     - Both halves of the MBIST request toggle start at 0. After a run,
       ``rst_n`` alone returns the ``clk`` half to 0 while the TAP's half
       stays at 1, so the ``clk`` side sees a new request and runs MBIST
       again; ``trst_n`` alone does the same from the other side.
     - While its own domain is in reset, each toggle register loads the
       synchronized toggle that it is compared with, and 0 when it also sees
       the other domain in reset. Results are kept through either reset alone.
     - test=mbist and test=crossing: a run, then ``rst_n`` alone, then
       ``trst_n`` alone, with MBIST not running again and traffic working


Release 1.1 review
------------------

Release 1.0 moved one word a cycle only with eight-word segments. The plan for
release 1.1 was reviewed once, by reading the released specification,
interface and RTL against the requirements, for faults at limits and against
the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - high
     - 31-word segments on four links at a 16-cycle read latency, with the
       header waiting for every beat: the next segment's last beat must be
       requested about 20 cycles before its header, when the segment on the
       wire has freed only 2 or 3 beats, so about 16 payload beats a link are
       needed, against 9. Shorter segments may also fall short at 16 cycles,
       since 1.000 was measured at 12.
     - Cut-through: the header waits only for the beat of the segment's first
       word, so the nine slots cover the read latency and not a whole
       segment; a link's request length is limited while other links read.
     - test=sweep at 16 cycles of read latency, every length 8 to 31
   * - T2
     - high
     - Keeping the header behind every beat with about 16 slots a link adds
       about 7,000 flops and a wider payload multiplexer in a core that was
       70% full, and link 1's transmit slots were the routing hot spot of
       release 1.0.
     - Cut-through chosen over deeper buffering, by the synthesized count of
       ``link_tx`` in both forms and a placement trial in the fixed outline.
       A read error on a beat after the header cuts the segment (final word
       without ``last``), which the receiver skips with its sequence number
       moved on, so the next segment stays in sequence.
     - synthesis and placement trial of release 1.1; test=errors (error on a
       later beat)
   * - T3
     - high
     - One connection receiving 31-word segments into 4 KB buffers: after
       each buffer the peer has no credit until the new post's credit
       returns, so the rate across buffers is 0.80 to 0.94.
     - The goal's receive patterns are measured inside posted buffers; the
       turnover rate is a figure of its own with the bound
       T_buf / (T_buf + T_return) in the specification. A queued next buffer
       per connection is named as the fix, and not taken in this release.
     - test=sweep; test=bounds (turnover)
   * - T4
     - medium
     - A send of one L-word segment on four links needs
       4 x ceil(L/4) / (L + 1) beats a cycle: 1.20 at 9 words but exactly 1.00
       at 11, 15, ... 31, so "not a multiple of four" misclassified the
       impossible cases. More interleaved connections than the drain merges
       is a limit of the design.
     - The bound 4 x ceil(nL/4) / (n(L + 1)) decides which patterns the figure
       holds (below 1), which run with no margin (exactly 1), and which are
       listed bounds (above 1). The merge limit of four connections a link is
       listed as not met.
     - test=sweep with one-, two- and three-segment sends; test=bounds (five
       connections)
   * - T5
     - medium
     - Reset forces every valid low and the abort step does not wait for the
       write master, so a held partial beat can't be written at reset, and
       one written at abort is lost at the clamps or lands in a buffer that
       the host has reused.
     - Held beats are discarded at reset and when ``abort`` rises, like the
       window's words, with no RECV_DONE; the interface states the loss.
     - test=resets and test=power with beats held

Release 1.1 repairs
-------------------

Cases that the RTL of release 1.1 failed, each shown at WQ_DEPTH 2 and 8 and
repaired before the layout was built again.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - U1
     - high
     - A stream of 7-word segments on one connection of link 1 keeps the
       operation register refilled, so owed credit of another connection on
       that link waits until the stream ends (375 segments).
     - Once credit is owed and four data segments have gone in a row, no
       further data operation is taken until the credit-only segment has
       gone, unless the next segment is on the owed CPort.
     - test=credit (credit during a stream)
   * - U2
     - high
     - A send on link 0 refused for credit holds the operation register, so
       no configuration response leaves until the peer grants credit.
     - The response is collected once every read is requested and passes a
       segment refused for credit. It still waits when the unsent beats and
       the response need more than the nine payload slots, as the interface
       states.
     - test=config (responses past a send without credit)
   * - U3
     - medium
     - A drain timeout with two words of a segment in the port stage reports
       them as sent in ABORTED (375 for 377).
     - A word counts as sent only once it has left the port before the cycle
       of the report, for the entry that it belongs to. The count comes from
       flops, since ``tx_ready`` arrives late in the cycle.
     - test=power (391-word send, two sends in the port stage)
   * - U4
     - high
     - A rail failure with a send for link 2 waiting in the ingress push
       stage for a full queue holds ``wq_ready`` low for every link.
     - A send in the push stage for an isolated link is refused with
       LINK_OFF.
     - test=power (rail lost behind a held stack)
   * - U5
     - medium
     - With DRAIN_TIMEOUT below about 10, isolation resets the strip before
       its abort walks have raised ABORTED for every entry.
     - The timeout ends the abort step only once ``abort`` has fallen and
       links 2 and 3 have raised no event for four cycles.
     - test=power (DRAIN_TIMEOUT 0)
   * - U6
     - medium
     - The UPF isolates every PD_SW output with one 16-bit enable, so a
       power-intent reader expects clamps on the 136 link 2 and 3 port
       outputs, which have none.
     - A no-isolation strategy for those outputs and one isolation strategy
       for each enable copy; the UPF check reads both from the UPF.
     - own check check-upf with its bad cases
   * - U7
     - medium
     - ``tck`` is timed at 40 ns in scan_shift, so chain 5's TAP flops are
       not timed at the 100 MHz shift.
     - ``tck`` at the shift period on the edges of ``clk`` in scan_shift,
       with the lockup latch's step timed.
     - signoff slack in scan_shift
   * - U8
     - medium
     - A configuration response that leaves between two segments of a send
       of link 0 waiting for credit clears the read error that the send's
       earlier segments gathered: the send ends with SEND_DONE alone.
     - The entry's read error is cleared at the end of the entry only, which
       a configuration segment never is.
     - test=config: a send whose first segment reads an error, passed by an
       ID read while its second segment waits for credit (error on the first
       beat, then on the second)
