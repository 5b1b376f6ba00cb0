Closure, third attempt: link columns, port buffers, leaf registers, buffering ECO
===============================================================================

The closing run of 678080a (Closing run: make signoff of 678080a) ended with
three open items: setup at SS -75.2 ps, clock slew at one register clock pin,
and 28 slew misses with 37 unbuffered ports. This record gives the causes read
on that run's databases, the fix for each, and the trials that judged the
fixes before the next closing run. Trials ran on copies at 4 threads from the
closing run's synthesis, so their figures are comparable with that run's.

Setup: where the failing paths ran
----------------------------------

Every violating endpoint of the closing run's ``final`` database was listed
with signoff's SS parasitics (own probe, 119 endpoints below 0 ps in func):

.. list-table::
   :header-rows: 1

   * - start -> end
     - endpoints
     - worst (ps)
   * - ``u_mbist_ctrl`` -> ``u_link3.u_window`` (macro inputs)
     - 99
     - -26.6
   * - ``u_axi_read_master`` and ``u_link1`` -> ``u_link1.u_tx``
     - 7
     - -75.2
   * - ``u_link1`` -> clock gate enables in ``u_link1``
     - 11
     - -14.1
   * - ``u_wq_ingress`` -> ``u_link3.u_tx``
     - 2
     - small

The worst path leaves ``u_axi_read_master.beat_valid_q[1]_reg`` at
(104, 152) um, reaches link 1's slot write logic at x = 139 to 149 um, then
an ``AND5x2`` at (15, 37) um and two repeaters back to x = 144 um before the
slot register at (145, 2) um: 125 um west and back across the window macros of
links 0 and 1. Link 1's transmit unit had 1,965 of its 3,026 cells west of
x = 90 um. The floorplan gave link 1 the strip's logic column, 21 um between
its macros and the clamp channel, for a unit of about the size of link 2's,
which the strip gives about 44 um; the placer spilled the rest over the
macros.

The MBIST paths leave ``u_mbist_ctrl.bist_enable_reg`` at (34, 10) um and run
through a synthesis buffer tree that reaches (100, 92), (93, 137) and back to
(86, 82) um before it crosses to the strip (about 1.0 ns of the 1.44 ns
arrival is wire and repeaters).

Fixes and their trials
----------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - placed WNS SS (ps)
     - TNS (ps)
     - endpoints under 40 ps (link 1)
     - link 1 transmit x, 10th/50th/90th percentile (um)
   * - closing run's placement
     - none
     - -31.7
     - -135.7
     - 133 (35)
     - 21 / 57 / 146
   * - A
     - links 0 and 1 share the width beside their columns equally (13bb30e)
     - -120.5
     - -144.1
     - 90 (4)
     - 107 / 130 / 149
   * - B
     - A, and synthesis buffers removed before placement
     - -50.9
     - -333.1
     - 200 or more (30)
     - 116 / 135 / 150
   * - A2
     - A, and a buffer at each port that meets logic (72ebee5)
     - -103.5
     - -294.6
     - not counted
     - as A

Placed WNS here is after legalization and before the tree; the closing run's
own tree stage repaired its placement from -31.7 ps to +11.2 ps. In A and A2
the worst endpoint is one path from a reset copy to
``u_wq_ingress.space_q[3]_reg`` (the next is -10.4 ps in A), a reset fan-out
that the tree stage repairs; link 1's endpoints left the list. B removed all
3,717 synthesis buffers so that repair could buffer by the placed loads, but
its placement was worse almost everywhere (configuration agent, AXI read
master, link 2 ports) and it was dropped. In A link 0's transmit unit now
reaches x = 100 um at its 90th percentile, east of link 1's column, which is
the price of the equal split.

A fourth change was tried and withdrawn: two-cycle setup paths from the MBIST
enable register into the window macros, resting on the hand-over (MBIST
raises bist_enable two states ahead of its first access and lowers it after
its last compare, with the links in reset). A bench assertion read the enable
and the macros' enables through the design's hierarchy; it passed in all
eleven runs (eight changes of the enable checked in the mbist run) and failed
on a forced bad case, but signoff's design check fails a bench that reaches
inside the design (``bench/inside``), and the mutant benches did not build.
Without an assertion from the ports or a proof the exception cannot stand, so
82b19d6 reverts it and these paths are left to placement and the ECO.

ECO with buffering
------------------

The ECO had sized cells only, because buffering moves stopped on nets without
a complete route tree (RSZ-0074) after a full global route in the ECO session.
Commit 9c1e007 opens the global router's incremental mode on the routed
database instead (``global_route -start_incremental``), reads the route
stage's SPEF, runs repair_design, then repair_timing with every move, then
hold repair, and closes the incremental route before detailed routing. Trial C
on the closing run's routed database:

.. code-block:: text

   routed: ss setup -77.3 (tns -1388.1) ss hold 0.9 (tns 0.0) ff hold -5.9 (tns -18.4), failing setup 89 hold 5
   [INFO RSZ-0038] Inserted 60 buffers in 45 nets.
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_link1.gate_4212/Y
   [INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 25 instances: 9 up, 0 up match, 0 down, 16 VT
   [INFO RSZ-0032] Inserted 8 hold buffers.
   repaired: ss setup 0.4 (tns 0.0) ss hold 16.3 (tns 0.0) ff hold 5.1 (tns 0.0), failing setup 0 hold 0
   eco: 656 nets routed again

RSZ-0075 is a warning; the repairs went on. The figures after ``repaired`` are
the repair's own estimate on the new nets, not extraction. Trial C's detailed
route was killed by the kernel's out-of-memory handler in its first round
(21 GB, beside a full signoff run of 20 GB), so the routed result of this ECO
is first seen in the next closing run. The first round had stopped on
``u_route_table.target[248][5]_reg/D`` without an access point, the same pin
as in the closing run; every pin that a round reports is now rerouted, up to
six rounds.

Clock slew and ports
--------------------

Five registers hung on nets of the tree's upper levels in the closing run
(four nets: ``clknet_4_1_0_clk_regs``, ``clknet_4_5_0_clk_regs``,
``clknet_4_10_0_clk_regs``, ``clknet_2_1__leaf_strip_clk_regs``); one of them,
``u_link1.u_rx.port_data[23]_reg``, read 87.1 ps at TT, the only clock-pin
miss. Commit fb9170c moves each such register to the nearest leaf below the
same root after the tree is built.

signoff's ``port_buffers`` item found 37 ports meeting logic directly. Commit
72ebee5 puts a buffer at every signal port whose net reaches anything but a
buffer before placement repair (clk, tck and scan_en keep their trees); in
trial A2 1,342 ports took one, placed hold at SS rose from -7.7 to +16.0 ps,
and no port path is among the worst endpoints. That version tied each output
buffer's input to its own output in the written netlist (the sign-off of
070ff28 found 701 loops; run record "Closing run of the third attempt"), so
trial A2's port-path figures are not reliable; 8293cae fixes it. Trial A3,
``make place`` of 8293cae from trial A's synthesis (4 threads), wrote a placed
netlist with 1,342 port buffers and 6 assign statements (the scan outputs),
and read placed WNS -103.4 ps at SS (the same reset-copy endpoint as A2),
TNS -292.7 ps and hold +16.0 ps; with 95f39ba 2,280 new cells joined the
strip and none was moved into it (2,568 and 288 in A2).

Closing runs of the attempt
---------------------------

Three starts of the closing run stopped early on faults of this attempt's own
scripts, each fixed at its cause before the next start: the leaf move of the
tree stage overwrote the repository root that ``read_constraints`` needs
(STA-0340, c42020f); the tree stage's padding buffer met a root net that the
clock port drives itself (c6960dc); and the route stage's repair_design would
not buffer the strip's clock enable into the dont_touch clock gate (RSZ-3006,
070ff28). The closing run of 070ff28 is the one that ran through; the README
gives its figures.

Its tree stage, against the closing run of 678080a:

.. list-table::
   :header-rows: 1

   * - tree stage, SS (ps)
     - 678080a
     - 070ff28
   * - setup with the tree built, before repair
     - -377.9
     - -156.4
   * - setup repaired
     - +11.4
     - +10.3
   * - setup after legalization
     - -16.7
     - +2.5
   * - hold SS / FF after legalization
     - +25.7 / +8.5
     - +27.2 / +8.1
   * - registers on upper tree levels, moved to leaves
     - 5, not moved (no such step)
     - 1, moved

Route stage: a pile of repeaters
--------------------------------

The route stage of 070ff28 read -10.0 ps on the first global route (-30.6 ps
in 678080a), but -92.4 ps after the first repair and full route, and -90.3,
-87.8 and -112.3 ps after rounds 2 to 4, on 6 to 8 endpoints. Trial E, the same
stage on a copy, was stopped before detailed routing, and its saved global
routes were read again with their parasitics (own probe):

.. code-block:: text

   groute again: ss setup -115.3 (tns -487.7) ss hold 13.9 (tns 0.0) ff hold 9.4 (tns 0.0), failing setup 9 hold 0
   651.4  3.4 _97473_/B                NOR2x1_ASAP7_75t_R    (29.9,52.9)
   817.1 165.7 _97473_/Y               NOR2x1_ASAP7_75t_R    (29.9,52.9)
   908.9 62.6 wire10341/Y              BUFx4f_ASAP7_75t_L    (176.3,50.5)
   ...   (19 more BUFx4f and BUFx3 repeaters, all within 1 um of (176, 50) um, about 20 ps each)
   1485.1  1.2 u_link2.u_window.u_window_even.u_macro/we_in fakeram_256x64 (156.6,2.2)

The MBIST controller sits at the west edge; its state decode drives the
window macros of links 2 and 3 in the strip. Each repair round buffered the
146 um net with repeaters along it, all of whose loads were in the strip, so
``join_strip_buffers`` made them strip members and legalization moved every
one to the strip's west edge, leaving the wire unbuffered and the repeaters
in series at one spot. The next round saw the same long wire and added more.
Commit 95f39ba joins a new cell to the strip only if it is driven from the
strip or lies in it. Trial F, the route stage of 95f39ba on the same tree
(4 threads), joined 114 of 647 new cells instead of 200, moved none into the
strip instead of 86, and its rounds converged:

.. list-table::
   :header-rows: 1

   * - route stage, SS (ps)
     - 070ff28 (closing run)
     - 95f39ba (trial F)
   * - first global route
     - -10.0
     - -10.0
   * - after the first repair and full route
     - -92.4
     - -89.1
   * - round 2
     - -90.3 (8 failing)
     - +5.6 (none failing; the rounds stop)
   * - round 3
     - -87.8 (6 failing)
     -
   * - round 4
     - -112.3 (7 failing)
     -

Trial F was stopped at the start of detailed routing, which would have run
beside the closing run's and exceeded the machine's memory; its routed figures
are not known. The fix came after the closing run had started and is not in
it.
