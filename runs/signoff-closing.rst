Closing run: make signoff of 678080a
====================================

``make signoff`` ran once, uninterrupted, in a fresh clone of commit 678080a,
at the thread count that ``flow/flow.mk`` pins (``FLOW_THREADS`` 8, and
``signoff run -j 8 --record``), from 03:32 to 07:58 UTC (266 minutes). No commit was brought
into the clone and no stage was started by hand. The home folder was not
emptied for this run (CI runs with an empty one). The run wrote
``runs/signoff.csv``, which is committed from it.

Stages
------

.. code-block:: text

   synthesis:    cells 88905, flops 29027
   clock tree:   clock gates: 4478 copies, 5137 gates of at most 12 registers within 20 um
                 macros: 16 clock pins on buffers of their own
                 scan: enable tree of 1894 buffers for 34160 loads, 1067 old buffers removed
                 legalized: ss setup -16.7 (tns -35.9) ss hold 25.7 ff hold 8.5, failing setup 3 hold 0
   global route: 0 congested places
                 global route: ss setup -30.6 (tns -610.8) ss hold 9.6 ff hold -6.5
                 global route repaired: ss setup -158.7 (tns -30391.0) ss hold 13.3 ff hold 9.4
                 global route round 2: ss setup -99.7 (tns -538.1), failing setup 12
                 global route round 3: ss setup -73.4 (tns -352.5), failing setup 9
                 global route round 4: ss setup -85.6 (tns -317.6), failing setup 9
   routed:       0 violations; ss setup -77.3 (tns -1388.1) ss hold 0.9 ff hold -5.9, failing setup 89 hold 5
   eco:          132 nets routed again; rounds 1 to 3 stopped on a pin without an access point
                 (DRT-1231: two flop D pins and one SE pin), round 4 completed
                 after eco: ss setup -75.2 (tns -1756.4) ss hold 16.2 ff hold -1.1, failing setup 119 hold 1

Sign-off
--------

.. code-block:: text

   FAIL  ir           3 of 4 items passed
           fail pending/*: nothing fails under the pending row brayer_te:ir: remove the row
   OPEN  slack        81 of 84 items passed
           fail setup/func/SS: -0.075235 ns (at least 0), u_axi_read_master.beat_valid_q[1]_reg/QN
                to u_link1.u_tx.tx_slot_data[0][47]_reg/D; 132 of 64081 endpoints miss, by 1.857 ns in all
   OPEN  clocks       31 of 35 items passed
           fail slew/func/TT: 87.113 ps (at most 60), u_link1.u_rx.port_data[23]_reg/CLK; 1 of 29028 pins over
   OPEN  electrical   12 of 25 items passed
           fail slew/func/SS: 28 pins over; worst u_wq_ingress.slot_data[2][16]_reg/D 0.4489 ns (at most 0.32)
           fail port_buffers: 37 ports meet logic with no buffer or pad between
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row brayer_te:record: remove the row
   SIGNOFF FAIL brayer_te (not signed off): 23 passed; failed: ir, record; open: slack, clocks,
           electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

ir and record failed only on their pending rows, which this commit removes:
static IR drop passes on every net, and the figures were recorded. With the
pending rows as they are now, the run's verdict would be SIGNOFF OPEN.

.. list-table:: Run B against this run
   :header-rows: 1

   * - figure
     - run B (8eea89f)
     - this run (678080a)
   * - setup at SS
     - -93.0 ps, 100 endpoints
     - -75.2 ps, 132 endpoints
   * - hold, worst
     - +4.8 ps (FF)
     - +5.1 ps (FF)
   * - clock slew at TT, register pins
     - 181.9 ps, 9,723 pins over 60 ps
     - 87.1 ps, 1 pin over
   * - port skew at SS
     - 56.9 ps, 15 registers over 55.6 ps
     - 39.2 ps, none over
   * - slew over 320 ps at SS
     - 865 pins, worst 846 ps
     - 28 pins, worst 449 ps
   * - capacitance
     - 1 pin over
     - none over
   * - IR drop VSS / VDD / VDD_SW
     - 9.76% / 5.30% / 1.80%
     - 2.22% / 2.19% / 1.20%
   * - power (TT, workload)
     - 90.5 mW
     - 99.8 mW
   * - cell area, utilization
     - 18,567 um2, 67.4%
     - 19,907 um2, 70.9%
   * - detailed-route violations, drc, lvs
     - 0, pass, pass
     - 0, pass, pass

The figures rest on the typical-only SRAM views and are estimates where a
path, a power or a drop touches a macro.

What limits the misses
----------------------

* Setup: the worst paths cross the die. One starts at the AXI read master
  and ends at link 1's transmit slots, through logic of link 1 that global
  placement put beside the clamp channel. The other runs from the MBIST
  controller to the write enable of link 2's window macro in the strip,
  through a chain of about 25 repeaters. The route stage's repair reached
  +5.8 ps on its own estimate in every round, and each incremental route read
  -73 to -100 ps afterwards. The ECO sizes and swaps only, and gained 2 ps.
* Clock slew: one register hangs on a level-4 tree buffer with a long wire;
  the tree builder placed it there. Every other pin is at 48.2 ps or less.
* Slew: 28 nets, most of them on data pins of the work-entry ingress and of
  link 1, where the routed wires are longer than the global route estimated.
* port_buffers: 37 AXI and control ports meet logic directly. This item was
  not examined in this session.
* ECO: a pin without an access point stopped detailed routing three times, on
  flops that the ECO did not change. In trial t3 the same happened on a D pin
  and an SE pin. The routed database gives each such pin one preferred access
  point, and its neighbours abut it. The stage destroys the net's wires for
  the first such pin in each round only; a round that reports two pins needs
  two rounds.

Not run
-------

``signoff run --release`` was not run on this database.

Own checks, netlist simulations and views
-----------------------------------------

The same ``make signoff`` ran them on the final database and netlist, and
every one passed:

.. code-block:: text

   check_slvt: PASS, SLVT 8.06% of 107611 standard cells (limit 35%)
   check_strip_domain: PASS, no always-on instance inside the strip and none on VDD_SW outside it
   check_clamps: PASS, 980 clamps, 0 unclamped crossings
   check_upf: PASS, flow/brayer_te.upf agrees with build/flow/final/brayer_te.odb: 0 supply, 0 domain, 0 isolation misses
   fourstate: PASS, no control output unknown after reset in either run
   netlist scan: PASS (chains 0 to 7, every bit out as sent)
   netlist power: PASS (links 0 and 1 at 1.000 words a cycle each way with links 2 and 3 unknown)
   netlist mbist: PASS (strip on: no macro fails; strip isolated: macros 8 to 11 untested)
   PASS views: 30 figures match the database

Each netlist simulation's bad case failed, as it must. ``make signoff`` ended
with exit status 2, from the sign-off verdict.
