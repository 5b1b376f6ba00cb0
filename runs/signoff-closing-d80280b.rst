Closing run of d80280b
======================

Release 1.1 laid out again with the flow of 5589549, whose
``join_strip_buffers`` takes a chain of repair repeaters from the strip to
a clamp into the strip as a whole, into either clamp input. The RTL is that
of 9742a71; 5589549 changes only ``flow/setup.tcl`` after the closing run of
347339b, and d80280b only the README and the run record.

The run
-------

One ``make signoff FLOW_THREADS=14`` of d80280b from a clean clone with an
empty build folder and an empty home folder (``env -i``), from 01:06 UTC on
2026-12-30. No stage was run by hand and no commit was brought in. Up to the
route stage's second repair round the figures equal those of the closing run
of 347339b (same RTL, same flow, pinned threads); from there the layout
differs. Stage figures (setup and hold at SS unless marked FF, in ps), from
each stage's ``report_slack`` lines and the log files' times:

::

   synthesis   01:06  105,638 cells, 34,256 flops, 17,109 um2
   floorplan   01:10  utilization 0.555
   placement   01:15  slew sizing: 2 drivers
   clock tree  01:23  tree built: setup -308.8, FF hold -60.7
                      repaired and legalized: setup +10.1, hold +22.5, FF hold +9.3
   route              global route: setup -9.1 (TNS -102.5), FF hold +4.3, overflow 0
                      round 1 (1,831 hold buffers; 661 of 2,198 new cells join
                      the strip): setup -49.0, FF hold +12.7
                      round 2 (60 hold buffers; 33 of 2,339 new cells join the
                      strip, 31 in the run of 347339b): setup +2.9, FF hold +15.0
                      detailed route: 58,940 violations after the first pass,
                      0 at the end
              02:51   routed: setup -23.6 (TNS -733.0), hold +21.4, FF hold +8.9,
                      80 failing
   eco                repair_design: 246 buffers in 148 nets, 20 cells resized;
                      slew sizing: 35 nets listed above 240 ps, 24 drivers sized
                      (the rest flops, which have no other size);
                      176 resized for setup, 495 hold buffers; 241 of 741 new
                      cells join the strip;
                      repaired: setup +17.6, hold +25.0, FF hold +15.0 (repair's view)
                      full detailed route of 127,169 nets: 59,210 violations
                      after the first pass, 0 at the end
              03:44   after eco: setup +12.9, hold +28.5, FF hold +13.2, 0 failing;
                      eco/electrical.rpt empty
   final       03:45  fill and GDS

Sign-off
--------

``signoff run`` (``-j 14``, within the same ``make signoff``) ran from 03:45
and ended at 05:21:

::

   PASS  size, structure, bench (16 of 16), design, coverage, equiv, grid,
         gatesim, lvs, mutants, drc, placement, crossings, rtl, power,
         macros, parasitics, electrical (25 of 25), corners, slack (84 of 84),
         exceptions, constrained, clocks, sdc, ir, routing
   OPEN  goals        3 of 4 items passed
         fail die_area_um2: 44790 (at most 39541) [open: ...]
   SIGNOFF OPEN brayer_te (not signed off): 26 passed; open: goals;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures of ``report.json``: setup slack +12.9 ps at SS (func, func_sw_off and
mbist; ``u_wq_ingress.b_link[1]_reg`` to ``u_cfg_agent.e_data[7]_reg/D``);
hold +11.8 ps at FF (scan_shift, ``link2_tx_ready`` to
``u_link2.u_tx.head_sent[0]_reg/D``), +13.2 ps at FF in func and func_sw_off,
+13.5 ps in mbist; worst slew 0.285 ns at SS
(``u_link3_clamp.g_bit[345].u_and/A``, against 0.32), worst load 14.94 fF
(against 23.04); static IR drop VSS 2.28% (15.9 mV at link 3's even window
macro), VDD 1.63% (11.4 mV), VDD_SW 1.45% (10.2 mV); power 100.0 mW at the
typical corner, 65.4 mW of it the estimated macro power, so the power and IR
figures are estimates in that respect; lines 99.74% and branches 99.58%;
mutants 100% over all modules and 95% (19 of 20) in control logic; 105,626
cells at synthesis as signoff counts them, 125,712 placed cells, 23,239 um2
of cells, 70.2% of the core; clock skew 49 ps, port skew 27 ps; 0 DRC
violations, 0 router violations.

The one sign-off item open is the die area, listed in ``signoff/pending``.

After sign-off, in the same ``make signoff``
--------------------------------------------

- Own checks: ``check_slvt`` (SLVT 9.29%) and ``check_strip_domain`` pass.
  ``check_clamps`` **fails**: 970 clamps, one unclamped crossing,
  ``net9811``: ``wire9812/Y reaches u_link3_clamp.g_bit[5].u_and/B, not the
  clamp's A input``. The repeaters of ``link_out[1472]`` now lie in the
  strip, as 5589549 meant; the last one drives pin B of its clamp, whose
  inputs a timing repair had swapped, and pin A carries the clamp's enable.
  The check, as committed at d80280b, took a strip net on pin B as
  unclamped. The own checks stop at the first failure, so the UPF check and
  the four-state runs did not run in this make, and it exits non-zero.
- Netlist simulations and views pass: see the end of this record.

With the check mended
---------------------

14f12ad changes ``scripts/check_clamps.py``: a strip net may enter a clamp
on either input, and the clamp's other input is traced as its enable (an
AND2 is symmetric; the UPF names the links' outputs, not the clamp's pins).
Its bad case gains a clamp with swapped inputs (the check of d80280b gives 2
clamps and 6 crossings on it, that of 14f12ad 3 clamps and the same 5
crossings). ``make -f scripts/own_checks.mk own-checks`` of 14f12ad on this
run's final database and synthesized netlist, after the make above:

::

   check_slvt: PASS, SLVT 9.29% of 125712 standard cells (limit 35%)
   check_strip_domain: PASS, no always-on instance inside the strip and none
     on VDD_SW outside it
   check_clamps: PASS, 971 clamps, 0 unclamped crossings
   check_upf: PASS, flow/brayer_te.upf agrees with the database: 0 supply,
     0 domain, 0 isolation misses, 914 nets leave PD_SW through 971 clamps
     and by 136 exempt ports
   fourstate: PASS, no control output unknown after reset in either run
     (2,764 samples of 30 control outputs, strip powered and strip isolated)

The flow files of 14f12ad are those of d80280b, so its ``make signoff``
builds the same stages; it has not been run, and until it is, no single
``make signoff`` of one commit has passed every step for release 1.1.

Netlist simulations and views
-----------------------------

The netlist simulations ran after ``signoff run``, on 13 jobs (no core was
left beside 14 flow threads), from 05:23: scan shift (6,550 cycles in
1,051 s), power-down (3,909 cycles in 285 s) and MBIST (strip on: 50,207
cycles in 2,103 s; strip isolated: 34,847 cycles in 933 s) pass, and each
bad case fails as it must. ``make views`` then built every view and read 34
figures back that match the database; its two bad cases fail. The make
ended at 06:16 with exit 2, for ``check_clamps`` alone.

Pictures: ``runs/layout.png`` (``flow/picture.tcl`` as ``make
final-picture`` runs it, scaled to 800 pixels), ``runs/floorplan.png``
(``flow/floorplan_picture.tcl`` and ``scripts/floorplan_picture.py`` as
``make floorplan-picture`` runs them) and the IR maps (``make ir-maps``) are
of this run's final database and signoff folder, drawn after the make, as are
``runs/signoff.csv`` (written by ``signoff run --record``) and
``doc/integration_tables.rst`` (``make integration-tables
INTEGRATION_RUN="make signoff of d80280b"`` on this run's folders).
