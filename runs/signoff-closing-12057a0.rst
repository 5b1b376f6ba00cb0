Closing run of 12057a0
======================

``make signoff`` of commit 12057a0 started at 11:22 UTC in a fresh clone
with an empty home folder, at the thread count that ``flow/flow.mk`` pins
(``FLOW_THREADS`` 8). No commit was brought in and no stage was restarted by
hand. Against the closing run of 87f001d the commit carries:

- a placement blockage over the clamp channel during routability-driven
  global placement (run record "Routing hot spot beside the clamp channel");
- the context row ending one logic column short of the channel, so that
  bank 1's east macro has logic room of its own and the floorplan check
  passes with the blockage (run record "Context row and the clamp channel");
- bump site (1, 2) on VDD in place of (1, 3), beside context bank 0 after
  the move (same record, Static IR drop);
- slew repair that also splits every net of more than 48 loads, against the
  FF slew misses of the hot-spot trial.

Its pending list held only the slack row.

Stages
------

From the stage logs of ``/var/cache/brayer_close8/build/flow``:

.. code-block:: text

   synthesis:    cells 88905
   floorplan:    check_floorplan: 0 problems (global placement at 8 threads)
   placement:    ports: 1342 buffers at ports that met logic
                 253 fanout violations; 5970 buffers in 1058 nets; setup repaired to +20.1 ps (ideal clocks)
   clock tree:   clock gates: 3956 copies, 4615 gates of at most 12 registers within 20 um
                 scan: enable tree of 1870 buffers for 33638 loads
                 legalized: ss setup 3.4 (tns 0.0) ss hold 26.6 ff hold 8.8, failing setup 0 hold 0
   global route: 0 congested places, no overflow
                 global route: ss setup -11.5 (tns -85.2) ss hold 23.4 ff hold 5.7
                 global route repaired: ss setup -73.4 (tns -13565.8), failing setup 489
                 global route round 2: ss setup 5.6 (tns 0.0) ss hold 23.2 ff hold 10.0, failing setup 0 hold 0
   routed:       10 iterations in about 65 minutes, 0 violations
                 53,704 / 12,974 / ... / 5 / 5 / 0 violations after iterations 0, 1, 6, 7 and 9
                 ss setup -34.3 (tns -337.2) ss hold -1.5 ff hold 2.3, failing setup 27 hold 1

Detailed routing converged as the hot-spot trial's did (no violation after 8
iterations in 57 minutes there), where the runs of fafb0b4 and 87f001d
stalled and were stopped.

ECO
---

.. code-block:: text

   repair_design: 11 slew violations, 15 buffers in 11 nets
   repair_timing: 161 endpoints; 79 resized, 4 buffers to split loads, 9 pin swaps
   repaired: ss setup 25.6 (tns 0.0) ss hold 16.1 ff hold 5.3 (the repair's own estimate)
   395 nets routed again, in the first session (no DRT-1231 stop)
   after eco: ss setup -36.8 (tns -126.0) ss hold 15.3 ff hold 4.7, failing setup 6 hold 0

The ECO's repair read +25.6 ps and the extraction after its route -36.8 ps.
Its worst endpoint was already the worst before the ECO (-34.3 ps), and the
ECO swapped the inputs of the OR5 at the end of that path's longest net (run
record "ECO: what the repair sees on the nets it touches").

Sign-off
--------

The sign-off ran from about 14:32 to 15:22 UTC and ended:

.. code-block:: text

   SIGNOFF OPEN brayer_te (not signed off): 26 passed; open: slack;
           not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  slack        81 of 84 items passed
           fail setup/func/SS: -0.036771 ns (at least 0), u_axi_read_master.beat_valid_q[3]_reg/QN
                to u_link3.u_tx.tx_slot_data[0][61]_reg/D; 6 of 63559 endpoints miss, by 0.126 ns in all
                (func_sw_off and mbist alike)
           output_setup/func/SS +31.7 ps; hold/func/FF +4.7 ps; output_hold/func/FF +46.2 ps
   PASS  clocks       35 of 35 items passed
           slew/func/TT 30.4 ps (at most 60), 0 of 29028 pins over
           port_skew/func/SS/clk 0.029487 ns (at most 0.05555), 0 of 1479 port registers over
   PASS  electrical   25 of 25 items passed
           slew/func/SS worst _92188_/A1 0.2864 ns; slew/func/FF worst u_link0.gate_926/B 0.22 ns (at most 0.32)
           capacitance/func/SS worst u_link1.gate_4480/Y 16.26 fF (at most 23.04)
   PASS  ir           drop/VSS 2.0909 % (14.6 mV at u_link3's even window macro),
                      drop/VDD 2.1841 % (15.3 mV at clkmacro_4, (78.543, 124.47)),
                      drop/VDD_SW 1.1883 % (8.32 mV) (at most 2.4)
   PASS  drc          (the deck ran on 85 of the die's 425 windows)
   PASS  structure, gatesim, equiv, rtl, power, routing, lvs, crossings, grid, macros, parasitics,
         corners, size, placement, bench, design, coverage, mutants, sdc, constrained, exceptions, goals

``lock`` is not applicable in a clone outside the project's working copy,
where the locked limits are not at hand; ``make check`` runs it. ``record``
is not applicable in a run that writes ``runs/signoff.csv``, which is
committed from this run. Setup at TT (+150.2 ps) and FF (+205.6 ps), hold in
every mode and corner, recovery and removal are met. Power is 98.1 mW on the
bench workload at TT; 105,518 standard cells, 19,574 um2 of cell area,
utilization 70.0%. The SRAM views are typical only, so every timing, power
and IR figure is an estimate.

The VDD worst is at the point that the relative estimate of the bump swap
had named, bank 0 B's north-east corner, at 2.18% against the 2.25% that
the estimate's scaling gave.

Beside the sign-off, the own checks passed: SLVT 8,541 of 105,518 standard
cells (8.1%), no always-on instance in the strip, 971 clamps and no
unclamped crossing, ``check_upf`` with no miss, and the four-state run with
no control output unknown in either run.

Against the best earlier run (af16d43 continued at 6309097), setup at SS is
missed by 36.8 ps on 6 endpoints against 71.0 ps on 23, and slew at FF, which
the hot-spot trial broke at 343.7 ps, is at 220 ps.

Views and netlist simulations
-----------------------------

``make views`` ended ``PASS views: 34 figures match the database``, among
them:

.. code-block:: text

   lef      pins                      1429 pins                          1429 pins           pass
   lef      VDD / VDD_SW / VSS pin    25 / 14 / 40 shapes on M9          (same straps)       pass
   lib ss   worst setup arc ps        169.4 (link0_tx_ready)             169.4               pass
   lib ss   worst clock to output ps  911.6 (link3_tx_first)             911.6               pass
   lib ff   worst clock to output ps  520.6 (scan_out[6])                520.6               pass
   netlist  worst setup ss func ps    -36.771                            -36.771             pass
   gds      bounding box um           0.000 0.000 244.080 162.000        (same)              pass

The scan, power-down and MBIST simulations on the final netlist passed, and
each of their bad cases failed as it must: all eight chains shift their bits
out as sent (six of 2,007 to 2,108 bits, two of 256); links 0 and 1 carry
1.000 words a cycle each way with links 2 and 3 unknown; MBIST finds no
failing macro (macros 8 to 11 untested while the strip is isolated).
``make signoff`` ended with exit 0 at 15:34 UTC, after 251.6 minutes.

Since the pins follow the first placement, the moved context row moved
most pins within their edge spans; ``doc/integration_tables.rst`` is
generated again from this run (``make integration-tables``), and so are
the IR maps (``make ir-maps``) and the layout picture.

Release run
-----------

``signoff run signoff/brayer_te.toml --release -D
flow=/var/cache/brayer_close8/build/flow -j 4 --out /var/cache/brayer_rel2/out``
ran on this database from the project's working copy, 15:16 to 16:24 UTC
(at 1eee77b when it started; ``runs/signoff.csv`` of this run was in the
working copy before its ``record`` check read it):

.. code-block:: text

   SIGNOFF FAIL brayer_te (not signed off): 28 passed; failed: slack;
           not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` and ``record`` passed there; the failure is the open setup miss,
which the release bars do not accept.
