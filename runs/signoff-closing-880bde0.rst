Closing run of 880bde0
======================

Release 1.1's closing run: the RTL of 9742a71, the flow of 5589549 and the
own checks of 14f12ad (``check_clamps`` reads a strip net on either input of
a clamp). 880bde0 changes, after 14f12ad, only the README and run records,
which no stage reads. The flow files are those of the closing run of
d80280b (``runs/signoff-closing-d80280b.rst``), whose make exited non-zero on
``check_clamps`` of d80280b alone.

The run
-------

One ``make signoff FLOW_THREADS=14`` of 880bde0 from a clean clone with an
empty build folder and an empty home folder (``env -i``), from 20:07 UTC on
2026-12-30. No stage was run by hand and no commit was brought in. From
20:31 to 21:00 a CI run (``.ci/run`` of ef5a973, two flow threads, at nice
10) shared the machine, which stretched the clock times of the tree and
route stages, not their results. Stage figures (setup and hold at SS unless
marked FF, in ps), from each stage's ``report_slack`` lines and the log
files' times:

::

   synthesis   20:11  105,638 cells, 34,256 flops, 17,109 um2
   floorplan   20:13  utilization 0.555
   placement   20:19  slew sizing: 2 drivers
   clock tree  20:32  tree built: setup -308.8, FF hold -60.7
                      repaired and legalized: setup +10.1, hold +22.5, FF hold +9.3
   route              global route: setup -9.1 (TNS -102.5), FF hold +4.3, overflow 0
                      round 1 (1,831 hold buffers; 661 of 2,198 new cells join
                      the strip): setup -49.0, FF hold +12.7
                      round 2 (60 hold buffers; 33 of 2,339 new cells join the
                      strip): setup +2.9, FF hold +15.0
                      detailed route: 58,940 violations after the first pass,
                      0 at the end
              22:28   routed: setup -23.6 (TNS -733.0), hold +21.4, FF hold +8.9,
                      80 failing
   eco                repair_design: 246 buffers in 148 nets, 20 cells resized;
                      slew sizing: 35 nets listed above 240 ps, 24 drivers sized
                      (the rest flops, which have no other size);
                      176 resized for setup, 495 hold buffers; 241 of 741 new
                      cells join the strip;
                      repaired: setup +17.6, hold +25.0, FF hold +15.0 (repair's view)
                      full detailed route of 127,169 nets: 59,210 violations
                      after the first pass, 0 at the end
              23:40   after eco: setup +12.9, hold +28.5, FF hold +13.2, 0 failing;
                      eco/electrical.rpt empty
   final       23:41  fill and GDS

Every stage figure above equals that of the closing run of d80280b (same
RTL, same flow files, pinned threads).

Sign-off
--------

``signoff run`` (``-j 14``, within the same ``make signoff``) ran from
23:41 and ended at 01:40:

::

   PASS  size, bench (16 of 16), structure, design, coverage, placement,
         equiv, mutants, gatesim, lvs, drc, crossings, rtl, grid, power,
         parasitics, electrical (25 of 25), macros, slack (84 of 84),
         corners, ir, exceptions, constrained, clocks, sdc, routing
   OPEN  goals        3 of 4 items passed
         fail die_area_um2: 44790 (at most 39541) [open: ...]
   SIGNOFF OPEN brayer_te (not signed off): 26 passed; open: goals;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures of ``report.json``: setup slack +12.9 ps at SS (12.906 ps), hold
+11.8 ps at FF (11.756 ps), cell area 23,239 um2, power 100 mW at the
typical corner (65.4 mW of it the estimated macro power, so power and IR
figures are estimates), static IR drop 2.28% (15.94 mV, VSS), clock skew
49 ps, port skew 27 ps, clock slew 34.0 ps. The ``runs/signoff.csv`` that
``--record`` wrote is byte for byte that of the closing run of d80280b: the
two runs built the same layout. Electrical passes (25 of 25), so slew,
capacitance and fanout hold on the ECO's own route. The one sign-off item
open is the die area, listed in ``signoff/pending``.

After sign-off, in the same ``make signoff``
--------------------------------------------

The own checks of 14f12ad ran in the make on the final database and the
synthesized netlist, and all pass:

::

   check_slvt: PASS, SLVT 9.29% of 125712 standard cells (limit 35%)
   check_strip_domain: PASS, no always-on instance inside the strip and none
     on VDD_SW outside it
   check_clamps: PASS, 971 clamps, 0 unclamped crossings
   check_upf: PASS, flow/brayer_te.upf agrees with build/flow/final/brayer_te.odb:
     0 supply, 0 domain, 0 isolation misses, 914 nets leave PD_SW through
     971 clamps and by 136 exempt ports
   fourstate: PASS, no control output unknown after reset in either run
     (2,764 samples of 30 control outputs, strip powered and strip isolated)

The netlist simulations ran after the own checks, on 13 jobs (no core was
left beside 14 flow threads), from 01:43: scan shift (6,550 cycles in
990 s), power-down (3,909 cycles in 295 s) and MBIST (strip on: 50,207
cycles in 2,273 s; strip isolated: 34,847 cycles in 1,070 s) pass, and each
bad case fails as it must (scan: 2,826 wrong bits; power-down: 19 errors;
MBIST: 1 error in each run). ``make views`` then built every view, one session a corner for the timing
models, and read 34 figures back that match the database; its two bad cases
fail. The make ended at 02:41 UTC with exit 0.

Placed timing
-------------

``scripts/placed_wns.tcl`` of ef5a973 read a copy of this run's place-stage
database (copied while the clock tree stage ran) at SS with ideal
clocks and placement parasitics, one session a mode, one thread:

::

   placed func SS ideal clocks: setup -11.0 ps (u_pwr_good_sync.stage1_reg/D), hold 16.0 ps, failing setup 11
   placed mbist SS ideal clocks: setup -11.0 ps (u_pwr_good_sync.stage1_reg/D), hold 16.0 ps, failing setup 11

The worst endpoint is the first stage of the ``pwr_sw_good`` synchronizer,
under the port's ``set_max_delay`` of one period. The figure is within the
specification's -55 ps for placed WNS. The place stage's repair reads the
flow's own constraints (``constraints/flow.sdc``), not these; the
difference at this endpoint was not examined.

Pictures
--------

``runs/layout.png`` (``flow/picture.tcl`` as ``make final-picture`` runs
it, scaled to 800 pixels), ``runs/floorplan.png`` (``flow/floorplan_picture.tcl``
and ``scripts/floorplan_picture.py`` as ``make floorplan-picture`` runs them)
and the IR maps (``make ir-maps``) are of this run's final database and
signoff folder, drawn after ``signoff run`` had ended, as are
``runs/signoff.csv`` (written by ``signoff run --record``) and
``doc/integration_tables.rst`` (``make integration-tables
INTEGRATION_RUN="make signoff of 880bde0"`` on this run's folders, after the
make).
