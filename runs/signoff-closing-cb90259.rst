Closing run of cb90259
======================

Release 1.1 was laid out again after the seven repairs that followed the
closing run of 88d9df1. The RTL is that of 27182d9; cb90259 adds to it only
the pending list without the four-state row. This record also covers the
closing run of e1baf14, which was stopped in the route stage.

The run of e1baf14, stopped
---------------------------

``make signoff`` of e1baf14 (the RTL of 984eec4, the first freeze after the
repairs) ran from a clean clone on 2026-12-28 and was stopped in the route
stage, after global route round 3, at -53.2 ps of setup at SS (TNS
-258.2 ps, six endpoints), with hold at +15.0 ps at FF and no overflow. The
six endpoints were the event queue entries of link 2's transmit side,
``u_link2.u_tx.u_events.store[*][15]``, reached from the port
``link2_tx_ready`` (445 ps of input budget) through 20 levels: the ABORTED
count of acfca8b took a word that leaves in the cycle of the report as sent,
so ``tx_ready`` selected between two 16-bit differences, and synthesis folded
that select into the subtraction. The path had missed by 10.6 ps after the
clock tree already. Commit 27182d9 counts the ABORTED detail from flops only
(ledger length less the words that left before the cycle of the report), as
the specification now says. In the run below those endpoints are not among
the twelve worst after the clock tree.

A run of 27182d9 was started after it and was lost with its machine during
the clock tree stage; it has no figures.

The run
-------

``make final`` and ``make signoff`` of cb90259 ran from a clean clone with an
empty build folder and an empty home folder (``env -i``), with
``FLOW_THREADS=14`` for the flow and 10 for sign-off, from 03:05 UTC on
2026-12-29. Every stage was built in this run. The stage figures, from each
stage's ``report_slack`` lines and the repair tables (setup and hold at SS
unless marked FF, in ps):

::

   synthesis   03:05  106,001 cells, 34,256 flops, 692 clock gates, 17,130 um2, SLVT 9.5%
   floorplan   03:10  die 259.2 x 172.8 um, utilization 0.556; strip 95.04 um wide, 55.9%
   placement   03:13  repair: worst setup -812.0 before, +20.8 after (repair's view), 0 failing
   clock tree  03:15  tree built: setup -284.7, hold -67.6, FF hold -67.0
                      setup repaired +10.7, then hold repaired: setup +7.6, hold +20.4, FF +9.3
                      legalized: setup -41.4 (TNS -394.5), hold +21.2, FF hold +6.9, 22 failing
   route       03:25  global route: setup -15.3 (TNS -361.5), FF hold +2.1, overflow 0
                      round 1 (setup to 10 ps, 1,851 hold buffers), routed again in full:
                      setup -78.7 (TNS -9,070.1), 353 failing; FF hold +12.5
                      round 2: setup +4.2, hold +34.6, FF hold +15.0, 0 failing
                      detailed route from 04:12: 61,582 violations after the first pass,
                      0 at the end (04:59)
                      routed: setup -33.3 (TNS -1,768.6), hold +25.8, FF hold +5.1, 251 failing
   eco         05:02  repaired: setup +24.1, hold +27.2, FF hold +15.0 (the repair's own view);
                      32 cells resized and 262 buffers for slew, 277 resized for setup,
                      637 hold buffers, 5,160 nets routed again

The legalization after the tree lost 49 ps. Its worst path ran from the core
reset synchronizer (``u_core_reset_sync.stage2_n_reg``, whose clock arrived
53 ps after the capturing flop's) through the isolation enable of link 2's
clamps into ``u_link2.u_rx.op_waiting_reg``, across the die. The route
stage's rounds repaired it.

The ECO's detailed route and the rounds after it
------------------------------------------------

Round 1 of the ECO's detailed route stopped with DRT-1231 on
``u_link1.u_rx.u_headers.store[2][25]_reg/SE`` and
``u_link1.u_tx.slot_data[6][214]_reg/D``. Rounds 2 to 4, each in a session of
its own on the database saved before detailed routing with the wires of every
stopped net destroyed, stopped again on new pins:
``u_link2.u_tx.slot_data[3][224]_reg/SE`` (round 2),
``u_axi_write_master.in_data[3][157]_reg/SE`` and
``u_link2.u_tx.slot_data[5][30]_reg/D`` (round 3), and
``u_link2.u_rx.u_ends.store[1][4]_reg/SI`` (round 4, in the second
optimization pass). Round 5 was stopped by hand as it started (06:04), since
the two rounds left would most likely stop the same way and leave the ECO
not applied.

Commit 93cfe69 makes the last retry round (round 3) destroy the wires of all
signal nets and route them from the guides that the saved database keeps,
as the route stage does. That round ran by hand on this run's database
saved before detailed routing, with 93cfe69's ``flow/eco.tcl`` and 14
threads, from 06:07 (``ECO_ROUND=3``; 122,788 nets). ``make final`` and
``make signoff`` of cb90259 then went on in the same clone, from the
database that it saved; the stages before the ECO are not redone, since
their inputs are unchanged.

The full route of round 3 went the way of the route stage's: 61,297
violations after the first pass (61,582 there), 13,557 after the second, and
0 at the end, at 06:47, after about 40 minutes. The ECO's report after
extraction:

::

   after eco: ss setup 20.2 (tns 0.0) ss hold 27.6 (tns 0.0) ff hold 4.2 (tns 0.0),
              failing setup 0 hold 0

Setup kept most of the repair's margin. Hold at FF fell from the repair's
+15.0 ps to +4.2 ps, since every net, not only the 5,160 that the repair
touched, took a new detailed route; the closing run of 88d9df1 had ended its
ECO at +13.7 ps.

Sign-off
--------

``make final`` ended at 06:54 (fill and GDS). ``make signoff`` ran from
06:54 to 08:30 UTC at 10 threads, with the netlist simulations beside it:

::

   PASS  size, bench (16 of 16), structure, design, coverage, equiv, lvs, gatesim,
         placement, mutants, drc, power, grid, crossings, rtl, macros, parasitics,
         corners, slack (84 of 84), ir, exceptions, constrained, clocks, sdc, routing
   FAIL  electrical   21 of 25 items passed
         fail slew/func/SS: 7 pins over; worst u_link1.gate_410/A 0.3877 ns (at most 0.32),
         u_link1.gate_391/A 0.3877 ns (at most 0.32); the same in the other three modes
   OPEN  goals        3 of 4 items passed
         fail die_area_um2: 44790 (at most 39541) [open: ...]
   SIGNOFF FAIL brayer_te (not signed off): 25 passed; failed: electrical; open: goals;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures of ``report.json``: setup slack +20.2 ps at SS and hold +4.2 ps at FF
(worst over all modes; func hold at SS +27.9 ps), static IR drop VSS 2.29%
(16.0 mV at link 3's even window macro), VDD 1.63% (11.4 mV), VDD_SW 1.45%
(10.2 mV), all within 2.4%; power 100.2 mW at the typical corner with the
estimated macro power (65.4 mW of it), so the IR figures are estimates in
that respect; lines 99.74% and branches 99.58%; mutants 100% over all
modules and 95% (19 of 20) in control logic; 126,547 placed cells, 23,346
um2 of cells, 70.5% of the core.

The ``rtl`` check, which failed in the closing run of 88d9df1 on the drains'
diagonal register, passes (7 of 7), and so does ``ir``: VSS moved from 2.49%
to 2.29% with the strip's new M8 pattern, as the relative estimate of
``runs/ir-strip-grid.rst`` had put it (about 2.28%).

After sign-off, in the same ``make signoff``: the own checks pass (SLVT
8.74%, strip domain, 971 clamps with no unclamped crossing, the UPF against
the final database with 136 exempt ports, and the four-state runs of the
synthesized netlist); the netlist simulations pass (scan shift 6,550 cycles,
power-down 3,909 cycles, MBIST with the strip on and isolated), and each of
their bad cases fails as it must; ``make views`` builds every view and reads
34 figures back that match the database, and its bad cases fail. Make exits
non-zero because sign-off failed.

Electrical is the one failure. The ECO repairs slew and load to 75% of their
limits on the routed extraction, and that margin held after the incremental
routes of earlier runs; here the ECO's last round routed every net again
after the repair, and seven pins of link 1 reached 0.388 ns. The closing run of 347339b
analysed them: one net behind a tie cell, already at 0.388 ns in the route
stage's extraction, which ``repair_design`` leaves; the full route did not
make the slew (``runs/signoff-closing-347339b.rst``). The failure is
listed in ``signoff/pending`` with its figure. Release 1.0 stays the
released design.
