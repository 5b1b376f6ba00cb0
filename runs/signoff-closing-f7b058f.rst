Closing run of f7b058f
======================

``make signoff`` of commit f7b058f started at 17:13 UTC on 2026-12-27 in a
fresh clone with an empty home folder, at the thread count that
``flow/flow.mk`` pins (``FLOW_THREADS`` 8). No commit was brought in and no
stage was restarted by hand. Against 12057a0 the commit changes one flow
file and the pending list:

- ``flow/eco.tcl``: the ECO's setup repair uses sizing and threshold swaps
  only (``-skip_pin_swap -skip_gate_cloning -skip_buffering
  -skip_buffer_removal``), since a move that changes a net's pins leaves that
  net without wire parasitics in the ECO session (run record "ECO: what the
  repair sees on the nets it touches");
- ``signoff/pending`` is removed: it held only the slack row.

Build folder
------------

The clone's ``build/flow`` was a copy of the build folder of the closing run
of 12057a0 (``/var/cache/brayer_close8/build/flow``) without its ``eco``,
``final`` and ``views`` stages. Each stage of ``flow/flow.mk`` runs again
when the checksum of its inputs changes; from synthesis to the route stage
the inputs of f7b058f are those of 12057a0, so ``make`` took those stages
from the copy and ran the ECO, the finish, sign-off, the own checks, the
netlist simulations and the views. The stage figures up to routing are
therefore those of the closing run of 12057a0 (run record "Closing run of
12057a0", Stages): no overflow at any global route, detailed routing with
no violation after 10 iterations, routed -34.3 ps at SS on 27 endpoints.

A second ``make signoff`` of f7b058f with an empty build folder, which
rebuilds every stage, is recorded below (Full rebuild).

ECO
---

From ``build/flow/eco/eco.log``:

.. code-block:: text

   routed:        ss setup -34.3 (tns -337.2) ss hold -1.6 ff hold 2.3, failing setup 27 hold 1
   repair_design: 11 slew violations, 15 buffers in 11 nets
   repair_timing: move sequence VTSwapSpeed SizeUpMove; 161 endpoints;
                  86 resized (34 up, 52 threshold), no buffer, clone or pin swap
   repair_timing -hold: 3 hold buffers
   repaired:      ss setup 25.6 (tns 0.0) ss hold 16.1 ff hold 5.3 (the repair's own view)
   eco:           285 nets routed again; detailed routing 0 violations, in the first session
   after eco:     ss setup 24.8 (tns 0.0) ss hold 15.3 ff hold 4.8, failing setup 0 hold 0

The repair's view and the extraction after the ECO's route differ by
0.8 ps, where they differed by 62.4 ps in the ECO of 12057a0. The figures
equal those of the ECO trial on a copy of the same route database.

Sign-off
--------

The sign-off ran from about 17:38 to 18:25 UTC and ended:

.. code-block:: text

   SIGNOFF PASS brayer_te: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        84 of 84 items passed
           setup/func/SS +0.024848 ns, u_core_reset_sync.stage2_n_reg/QN to u_link3.u_tx.port_state[0]_reg/D
           setup/func_sw_off/SS +0.025529 ns; setup/func/TT +0.16523 ns; setup/func/FF +0.21665 ns
           output_setup/func/SS +0.031565 ns (to link3_tx_first)
           hold/func/FF +0.004804 ns, u_axi_write_master.g_track[2].u_track.store[7][0]_reg/QN
                to u_route_table.target[237][6]_reg/SI; hold/func/SS +0.01359 ns
           setup/scan_shift/SS +4.8636 ns; recovery/func/SS +0.25819 ns
   PASS  clocks       35 of 35 items passed
           slew/func/TT 30.4 ps (at most 60), 0 of 29028 pins over
           port_skew/func/SS/clk 0.029494 ns (at most 0.05555), 0 of 1479 port registers over
   PASS  electrical   25 of 25 items passed
           slew/func/SS worst _92188_/A1 0.2864 ns; slew/func/FF worst u_link0.gate_926/B 0.2197 ns (at most 0.32)
           capacitance/func/FF worst u_link3.gate_3144/Y 17.07 fF (at most 23.04)
   PASS  ir           drop/VDD 2.1841 % (15.3 mV at clkmacro_4 (78.543, 124.47)),
                      drop/VSS 2.091 % (14.6 mV at u_link3's even window macro),
                      drop/VDD_SW 1.1883 % (8.32 mV) (at most 2.4)
   PASS  drc          (the deck ran on 85 of the die's 425 windows)
   PASS  structure, gatesim, equiv, rtl, power, routing, lvs, crossings, grid, macros, parasitics,
         corners, size, placement, bench, design, coverage, mutants, sdc, constrained, exceptions, goals

``lock`` is not applicable in a clone outside the project's working copy,
where the locked limits are not at hand; ``make check`` and the release run
below run it. ``record`` is not applicable in a run that writes
``runs/signoff.csv``, which is committed from this run (3ab4d2c). Power is
98.1 mW on the bench workload at TT; 105,514 standard cells, 19,574 um2 of
cell area, utilization 70.0%; 1.112 m of wire (1.11155e6 um). The SRAM views are typical
only, so every timing, power and IR figure is an estimate.

Beside the sign-off, the own checks passed: SLVT 8,547 of 105,514 standard
cells (8.10%), no always-on instance in the strip, 971 clamps and no
unclamped crossing, ``check_upf`` with no miss (914 nets leave PD_SW through
971 clamps), and the four-state run with no control output unknown in
either run.

Views and netlist simulations
-----------------------------

``make views`` ended ``PASS views: 34 figures match the database``, among
them:

.. code-block:: text

   lef      pins                      1429 pins                          1429 pins           pass
   lib ss   worst setup arc ps        169.1 (link0_tx_ready)             169.1               pass
   lib ss   worst clock to output ps  911.5 (link3_tx_first)             911.5               pass
   lib ff   worst clock to output ps  520.7 (scan_out[6])                520.7               pass
   netlist  worst setup ss func ps    24.848                             24.848              pass
   gds      bounding box um           0.000 0.000 244.080 162.000        (same)              pass

Both bad cases of the views failed as they must (a missing pin, pins under
obstructions). The scan, power-down and MBIST simulations on the final
netlist passed, and each of their bad cases failed: all eight chains shift
their bits out as sent (six of 2,007 to 2,108 bits, two of 256); links 0 and
1 carry 1.000 words a cycle each way with links 2 and 3 unknown; MBIST finds
no failing macro (macros 8 to 11 untested while the strip is isolated).
``make signoff`` ended with exit 0 at 18:36 UTC, after 83.1 minutes.

The IR maps, the layout picture and ``doc/integration_tables.rst`` are drawn
again from this run (3ab4d2c).

Against the closing run of 12057a0
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 12057a0
     - f7b058f
   * - verdict
     - SIGNOFF OPEN (slack)
     - SIGNOFF PASS
   * - setup at SS
     - -36.8 ps, 6 endpoints, TNS -0.126 ns
     - +24.8 ps
   * - hold, worst (FF)
     - +4.7 ps
     - +4.8 ps
   * - setup at TT / FF, least of register and output paths
     - +150.2 / +205.6 ps
     - +150.6 / +205.6 ps
   * - IR drop VDD / VSS / VDD_SW
     - 2.18 / 2.09 / 1.19%
     - 2.18 / 2.09 / 1.19%
   * - power (TT)
     - 98.1 mW
     - 98.1 mW

Release run
-----------

``signoff run signoff/brayer_te.toml --release -D
flow=/var/cache/brayer_close9/build/flow -j 8 --out /var/cache/brayer_rel3/out``
ran on this run's database from a clone of 3ab4d2c (f7b058f with this run's
``runs/signoff.csv``) beside the project's working copy, 18:37 to 19:22 UTC:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS brayer_te: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check gave the figures of the sign-off above (setup +24.8 ps at
SS, hold +4.8 ps at FF, IR 2.18 / 2.09 / 1.19%).

Full rebuild
------------

A second ``make signoff`` of f7b058f ran in a fresh clone with an empty
build folder and an empty home folder (``/var/cache/brayer_close10``), so
that every stage was built again from the committed files and the installed
tools. Its first attempt, started at 17:13 UTC beside the run above, was
stopped by the kernel's out-of-memory killer in the route stage's detailed
routing at 18:22 UTC, while the run above ran its sign-off and netlist
simulations (two jobs of about 25 GB on a 47 GB machine). The second
attempt ran uninterrupted from 18:37 to 21:30 UTC (172.5 minutes, exit 0;
the release run and a CI run shared the machine during its first hour):

.. code-block:: text

   synthesis       18:38    (netlist written)
   clock tree      19:05    legalized: ss setup 3.4 (tns 0.0) ss hold 26.6 ff hold 8.8
   route stage     20:06    global route round 2: ss setup 5.6 ss hold 23.2 ff hold 10.0
                            routed: ss setup -34.3 (tns -337.2) ss hold -1.5 ff hold 2.3, failing setup 27
   ECO             20:31    repaired: ss setup 25.6; 285 nets routed again
                            after eco: ss setup 24.8 (tns 0.0) ss hold 15.3 ff hold 4.8, failing setup 0 hold 0
   sign-off                 SIGNOFF PASS brayer_te: 27 passed; not applicable: lock, frozen, antenna,
                            rebuilt, levels, faults, record
   own checks               check_slvt 8.10%, check_strip_domain, check_clamps (971), check_upf, fourstate: PASS
   views                    PASS views: 34 figures match the database
   netlist simulations      power, scan, mbist: PASS; their bad cases FAIL

Every stage figure above equals the closing run of 12057a0's up to routing
and the run above's from the ECO on, and the ``runs/signoff.csv`` that its
``--record`` wrote equals the committed one in every figure. The stages are
repeatable at the pinned thread count, so the database that the release run
read is the one that a clean checkout builds.
