Full pass: make signoff from a clean checkout
=============================================

``make signoff`` ran in a fresh clone of commit 8eea89f with an empty home
folder and ``FLOW_THREADS=7`` (run B). It synthesized, placed, built the
tree, routed, ran the ECO and finishing stages to GDS, and then ran
``signoff run signoff/brayer_te.toml`` with every check, the own checks on
the final database and the three netlist simulations with their bad cases.

Two interruptions are part of the record. The route stage was stopped by
hand once during its first global route and started again by a second
``make signoff`` in the same clone, which rebuilt nothing before it. Before
the ECO stage began, the clone was brought to commit 30ae725, whose only
flow change is ``flow/eco.tcl`` (a second stop of the ECO's detailed routing
on a pin without an access point keeps the routed database); every earlier
stage has identical inputs in both commits, so nothing before the ECO was
built again. A run of the same flow from commit dc2c81d (run A, the
synthesis before the rtl fix) was stopped in its detailed routing to free
memory for run B.

Stages
------

.. code-block:: text

   synthesis:   cells 88905, flops 29027, clock_gates 667, area_um2 14260.8, slvt_share_pct 8.9
   clock tree:  clock gates: 1070 copies, 1729 gates of at most 16 registers
                scan: chains stitched again in clock order, 2662 clock nets in them
                legalized: ss setup 5.1 ss hold 14.1 ff hold 9.0, failing setup 0 hold 0
   global route: 0 congested places
                global route: ss setup -351.9 (tns -72642.5) ss hold -36.7 ff hold -47.5, failing setup 997 hold 412
                global route repaired: ss setup -224.1 (tns -13355.8) ss hold -173.1 ff hold -184.8, failing setup 351 hold 31
   detailed route: 0 violations
                routed: ss setup -206.5 (tns -20714.2) ss hold -135.6 ff hold -157.5, failing setup 443 hold 36
   ECO:         Resized 232 instances (167 up, 65 threshold), swapped pins on 37, 1 hold buffer
                eco: 963 nets routed again
                [ERROR DRT-1231] Pin u_link0.u_rx.u_verdicts.store\[0\]\[7\]_reg/SE does not have access point
                eco: round 1 stopped on u_link0.u_rx.u_verdicts.store\[0\]\[7\]_reg/SE, net net5527 routed again
                after eco: ss setup -93.0 (tns -353.5) ss hold 16.0 ff hold 0.8, failing setup 15 hold 0
   finish:      strip: 146431 fill cells joined the strip; GDS written, no orphan cells

Routed timing
-------------

The worst hold paths at FF end on the registers of clock gate copies whose
16 registers lie far apart. The copy's net is not buffered (the tree ends at
the gates), so after routing the gate reached the far registers at 533 ps of
slew:

.. code-block:: text

     6   76.3   59.3   31.2  232.6 ^ clkbuf_leaf_196_clk/Y (BUFx8_ASAP7_75t_L)
    16   49.5   38.5   52.4  285.1 ^ u_link1.gate_9344/GCLK (ICGx3_ASAP7_75t_L)
                533.3  178.2  463.2 ^ u_link1.u_tx.ra_address[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
                             -157.5   slack (VIOLATED)

On the tree stage's database, 980 of the 1,729 gate copies spanned more than
20 um and 47 more than 80 um (up to 107 um). Commit 4428232 halves a copy's
registers until they lie within 20 um as well as number at most 16. On the
same placement (trial e8, tree stage only) that gives 4,865 gates, hold
repair adds 1,756 buffers against 939, and the tree legalizes at setup
-1.2 ps and hold +7.9 ps at FF. It has not been routed.

The worst setup paths are weak cells that drive long routed nets, for example
an AO32x1 with 44.1 fF of load at 711 ps of slew on the way from the reset
synchronizer through a link 3 clamp to a context bank register (-206.5 ps),
and the read master's ``beat_valid_q[1]`` into link 1's slot data (-196.1 ps).
The ECO repairs setup by sizing, pin swaps and threshold swaps only.

Sign-off
--------

Every check reported, and the run ended:

.. code-block:: text

   SIGNOFF FAIL brayer_te (not signed off): 19 passed; failed: gatesim, equiv, structure, power, clocks, record; open: ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=88893 die_area_um2=39541 core_area_um2=37805 cell_area_um2=18567 wire_length_um=1.1501e+06 power_mw=90.54 setup_slack_ns=-0.093026 hold_slack_ns=0.004772

gatesim, equiv, structure and power failed only on rows of the pending list
of 8eea89f that named the earlier database's misses; ``signoff/pending`` now
holds this run's. The flow's own figures after the ECO come from the
flow's SDC, which leaves ``scan_en`` free, so they differ from sign-off's.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, placement, design, bench, coverage, mutants, crossings, grid, lvs, parasitics, corners, macros, drc, rtl
     - pass
   * - structure, equiv, gatesim, power
     - pass on their items; failed only on pending rows of the earlier database
   * - slack
     - setup -93.0 ps at SS in func, func_sw_off and mbist (100 endpoints, -2.07 ns in all); the rest of its 84 items pass, scan_shift removal among them
   * - electrical
     - 865 pins over the slew limit at SS, worst 846 ps on the SE pins of clock gate copies; one capacitance miss
   * - ir
     - VSS 9.76% (68.3 mV at the link 3 window macro), VDD 5.30% (37.1 mV at a context bank macro); VDD_SW passes
   * - clocks
     - clock slew up to 181.9 ps at TT against 60 ps at 9,723 of 29,028 register clock pins (``u_link1.u_tx.slot_data[6][120]_reg/CLK``); port skew 56.9 ps at SS against 55.6 ps at 15 of 1,477 port registers
   * - record
     - ``runs/signoff.csv`` has no row; it is to be written with ``--record`` once the figures settle
   * - sdc, constrained, exceptions, routing, goals
     - pass
   * - lock, antenna, frozen, rebuilt, levels, faults
     - not applicable (no lock folder beside this clone, no antenna rules in the kit, nothing frozen, rebuilt or hardened, no fault listed)

The VSS map (``runs/ir_VSS.png``, drawn by ``scripts/ir_map.py``) rises from
west to east. The bump map of ``flow/pdn.tcl`` puts all eight VSS points at
x of 122 um or less, so the strip's ground current crosses the always-on
part to reach them.

The netlist simulations ran beside sign-off on the final netlist and passed,
and each bad case failed as it must:

.. code-block:: text

   netlist scan: PASS on build/flow/final/brayer_te.v
   netlist power: PASS on build/flow/final/brayer_te.v
   netlist mbist: PASS on build/flow/final/brayer_te.v
   netlist scan: FAIL (1978 wrong bits) on build/flow/final/brayer_te.v     (bad case)
   netlist power: FAIL (19 errors) on build/flow/final/brayer_te.v          (bad case)
   netlist mbist: FAIL (1 errors; 1 errors) on build/flow/final/brayer_te.v (bad case)

The project's own checks on the final database also pass:

.. code-block:: text

   check_slvt: PASS, SLVT 8.44% of 101595 standard cells (limit 35%)
   check_strip_domain: PASS, no always-on instance inside the strip and none on VDD_SW outside it
   check_clamps: PASS, 980 clamps, 0 unclamped crossings
   fourstate: PASS, no control output unknown after reset in either run

