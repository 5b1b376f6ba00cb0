Closing run of 347339b
======================

Release 1.1 laid out again after the eighth repair (U8, commit 9742a71: a
configuration response that passes a waiting send keeps the send's read
error) and the mend of the slew failure of the closing run of cb90259. The
RTL is that of 9742a71; 657c067 and 347339b change the flow only.

Cause of the slew failure of cb90259
------------------------------------

On that run's databases (final, route and ECO, each with its own
extraction), read by OpenSTA with ``constraints/func.sdc``, the seven pins
over 0.32 ns are the loads of one net, ``_052119_`` of link 1: an INVx1
(``u_link1.gate_18``) at (136, 46) um drives 20.2 fF of wire to an AND2x2
beside it and five gates at (98 to 101, 115 to 117) um. Its input is a tie
cell. The net read 0.388 ns already in the route stage's extraction, and the
ECO's ``repair_design`` (margin 25%) left it unchanged, on a run of the ECO's
repair step alone on that database: ``repair_design`` leaves a net whose
value is constant. The cb90259 record's reading, that the ECO's last full
route had made the slew, does not hold: that route changed the net's slew
from 0.3885 to 0.3877 ns. With INVx2 as the driver the net reads 0.213 ns
(RVT) or 0.181 ns (LVT).

``repair_slew`` now follows ``repair_design`` with ``size_slow_drivers``
(657c067, 347339b): each net that the timer still lists above the repair's
target, other than dont_touch nets and tie cells' nets, has its driver sized
to the smallest cell of the same function that meets the target. On the
route database of cb90259 with its extraction, the ECO's repair step sized
26 drivers, ``u_link1.gate_18`` to INVx2 (0.181 ns). The ECO routes every
signal net again in one detailed route in its own session.

The run
-------

``make final`` (``FLOW_THREADS=14``) and ``make signoff``
(``FLOW_THREADS=10``) of 347339b ran from a clean clone with an empty build
folder and an empty home folder (``env -i``), from 16:53 UTC on
2026-12-29. No stage was run by hand and no commit was brought in. A first
start of 657c067 was stopped in its placement stage: the sizing step looked
up the net of each of the 29,000 listed scan enable pins again (over 12
minutes); 347339b judges each net once. Stage figures (setup and hold at SS
unless marked FF, in ps), from each stage's ``report_slack`` lines:

::

   synthesis   16:53  105,638 cells, 34,256 flops, 692 clock gates, 17,109 um2, SLVT 10.3%
   floorplan   16:58  utilization 0.555; strip 95.04 um wide, 55.8%, 980 clamps
   placement   17:01  repair: +20.1 (repair's view); slew sizing: 2 drivers
   clock tree  17:03  tree built: setup -308.8, hold -60.9, FF hold -60.7
                      setup repaired +10.1, hold repaired: hold +22.5, FF +10.0
                      legalized: setup +10.1, hold +22.5, FF hold +9.3, 0 failing
   route       17:13  global route: setup -9.1 (TNS -102.5), FF hold +4.3, overflow 0
                      round 1 (1,831 hold buffers): setup -49.0, FF hold +12.7
                      round 2 (60 hold buffers): setup +2.9, hold +26.9, FF hold +15.0
                      detailed route from 18:02: 58,822 violations after the first
                      pass, 0 at the end
                      routed: setup -29.1 (TNS -399.4), hold +23.2, FF hold +8.4, 66 failing
   eco         18:43  repair_design: 259 buffers in 156 nets, 21 cells resized;
                      slew sizing: 34 nets listed above 240 ps, 21 drivers sized
                      (the rest flops, which have no other size, up to 268 ps);
                      171 resized for setup, 526 hold buffers;
                      repaired: setup +17.9, hold +27.1, FF hold +15.0 (repair's view)
                      full detailed route of 127,121 nets: 59,150 violations after
                      the first pass, 0 at the end (19:27)
                      after eco: setup +20.0, hold +22.0, FF hold +4.0, 0 failing;
                      no slew, load or fanout violator at the sign-off bar
                      (eco/electrical.rpt empty)
   final       19:31  fill and GDS

Sign-off
--------

``make final`` ended at 19:32. ``make signoff`` ran from 19:32 at 10 threads,
with the netlist simulations beside it, and ended at 21:28:

::

   PASS  size, structure, bench (16 of 16), design, coverage, placement, equiv,
         crossings, gatesim, lvs, mutants, drc, grid, rtl, parasitics,
         electrical (25 of 25), power, corners, slack (84 of 84), macros,
         exceptions, constrained, clocks, sdc, ir, routing
   OPEN  goals        3 of 4 items passed
         fail die_area_um2: 44790 (at most 39541) [open: ...]
   SIGNOFF OPEN brayer_te (not signed off): 26 passed; open: goals;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures of ``report.json``: setup slack +20.1 ps at SS (func, func_sw_off
and mbist; axi_awready to ``u_axi_write_master.in_valid[2]_reg/D``) and
hold +4.0 ps at FF; worst slew 0.2976 ns at SS (``wire10059/A``, against
0.32), worst load 14.95 fF at SS; static IR drop VSS 2.28% (15.9 mV at link
3's even window macro), VDD 1.63% (11.4 mV), VDD_SW 1.45% (10.2 mV); power
100.0 mW at the typical corner, 65.4 mW of it the estimated macro power, so
the power and IR figures are estimates in that respect; lines 99.74% and
branches 99.58%; mutants 100% over all modules and 95% (19 of 20) in control
logic; 105,626 cells at synthesis as signoff counts them, 125,756 placed
cells, 23,244 um2 of cells, 70.2% of the core; 0 DRC violations.

The one sign-off item open is the die area, listed in ``signoff/pending``
(its text in this commit still gave the cells of the earlier freeze,
17,117 um2; 7cbc01e gives 17,109).

After sign-off, in the same ``make signoff``
--------------------------------------------

- Own checks: ``check_slvt`` and ``check_strip_domain`` pass;
  ``check_clamps`` **fails**: 970 clamps on 64 enable nets, and one
  unclamped crossing, ``link_out[1472]`` from ``u_link3.gate_0`` (strip,
  VDD_SW) into ``wire10059``, an always-on BUFx2 west of the strip. The net
  runs through four repeaters of the repairs (``wire9812`` and
  ``wire9813`` of the route stage, ``wire10058`` and ``wire10059`` of the
  ECO; all always-on, at x = 157 to 159 um, west of the strip) into pin B of ``u_link3_clamp.g_bit[5].u_and``,
  whose inputs a timing repair had swapped. ``join_strip_buffers`` took a
  new buffer into the strip only if every load was in the strip or on a
  clamp's pin A, so the chain stayed always-on: with the strip's supply off,
  ``wire10059`` has a floating input. The own checks stop at the first
  failure, so the UPF check and the four-state runs did not run in this
  make. 5589549 mends the procedure (a chain joins from its strip-driven
  end, into either clamp input); on this run's ECO database, with the four
  repeaters taken as new, the old procedure joins none and the new one all
  four. No layout has been built with it.
- Netlist simulations pass (scan shift 6,550 cycles, power-down 3,909
  cycles, MBIST with the strip on and isolated), and each of their bad cases
  fails as it must.
- ``make views`` builds every view and reads 34 figures back that match the
  database; its bad cases fail.

``make signoff`` exits non-zero, for ``check_clamps``. So the layout of this
run is not acceptable for hand-off, though sign-off's own verdict is OPEN
with only the die area open: signoff's checks do not trace this crossing.
Release 1.1 is not signed off; release 1.0 stays the released design.

The slew mend holds: the ECO listed 34 nets above 240 ps after its
``repair_design`` and sized 21 drivers; after the full route its extraction
had no pin over 0.32 ns, and sign-off's worst was 0.2976 ns, on
``wire10059/A``, one of the four repeaters above.

Pictures: ``runs/layout.png`` (``make final-picture``, scaled to 800 pixels),
``runs/floorplan.png`` (``make floorplan-picture``) and the IR maps
(``make ir-maps``) are of this run, as are ``runs/signoff.csv`` (written by
``signoff run --record``) and ``doc/integration_tables.rst``
(``make integration-tables INTEGRATION_RUN="make signoff of 347339b"``).
