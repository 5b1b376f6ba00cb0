Route stage: setup at SS on the global routes
=============================================

Run B (Full pass: make signoff from a clean checkout) ended with setup at SS
of -93.0 ps after the ECO and -206.5 ps before it. Its route stage read
-351.9 ps on the first global route, where its tree stage had left +5.1 ps
on the placer's estimate, and -224.1 ps after repair and the full global
route that followed. The cause is in the global router's layer assignment,
not in the repair; commit b6998fa fixes it in ``flow/route.tcl`` and
``flow/eco.tcl``.

Why the routes differ
---------------------

The worst paths were read on run B's saved global-route database, routed
again in a session of its own at SS (the router is deterministic), with the
global-route parasitics and then with the placer's estimate. Setup read
-198.6 ps on the routes and -68.1 ps on the estimate. On the tree of commit
22116a2 (trial t1) the first global route read -363.8 ps against -4.0 ps on
the estimate, and the same paths led the list in every trial: weak cells
driving nets that the routes made long.

.. code-block:: text

     4   50.6  813.2  296.6 1429.0 ^ u_link1.gate_2966/Y (AOI22x1_ASAP7_75t_R)
     2   17.9  404.1  357.7 1786.7 v u_link1.gate_2967/Y (OAI21x1_ASAP7_75t_R)
                                                -363.8   slack (VIOLATED)

``u_link1.gate_2966`` sits at x = 150 um beside the clamp channel, and its
net runs to x = 75 um, where link 1's event store lies west of the link 0
and 1 window macros: a net of five pins with a bounding box of 75.3 x 0.9 um.
Its 50.6 fF on the routes are about 290 um of M2 and M3 at the platform's
capacitance, where the placer's estimate gives about 15 fF. Global placement
already put these cells there. The router kept such nets on the lower
layers, whose resistance is two to four times that of M5 to M7 in the
platform's figures, and made them longer where they pass the macros. Nothing
in the route stage repaired slew, so the repair of setup met a slack figure
that the next full route changed again.

Two router options were tried on the t1 tree, one global route each, with
every other setting the same:

.. list-table::
   :header-rows: 1

   * - global route
     - setup SS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
   * - placer's estimate
     - -4.0
     - -4.0
     - +3.3 / -8.4
   * - as before
     - -363.8
     - -74,589
     - -3.2 / -30.5
   * - ``-critical_nets_percentage 10``
     - -363.8
     - -74,589
     - -3.2 / -30.5
   * - ``-resistance_aware``
     - -32.2
     - -741
     - +0.8 / -8.6

Fixes
-----

* Every global route, in the route stage and in the ECO, assigns layers by
  resistance (``-resistance_aware``). The first route still has no overflow.
* Each repair round on the global routes runs ``repair_design`` (slew and
  load, 20% margin) before setup and hold repair. In trial t3 the first round
  found 370 slew violations and inserted 628 buffers.
* After the first round and the full route, up to three further rounds run
  while setup or hold is negative, each kept incremental unless it
  overflows.

Results
-------

Trial t3 ran the route stage of b6998fa on the t1 tree (run B's placement).

.. list-table::
   :header-rows: 1

   * - step
     - setup SS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - failing setup / hold
   * - run B, first global route
     - -351.9
     - -72,643
     - -36.7 / -47.5
     - 997 / 412
   * - run B, full route after repair
     - -224.1
     - -13,356
     - -173.1 / -184.8
     - 351 / 31
   * - run B, routed and extracted
     - -206.5
     - -20,714
     - -135.6 / -157.5
     - 443 / 36
   * - t3, first global route
     - -32.2
     - -741
     - +0.8 / -8.6
     - 86 / 38
   * - t3, full route after the first round
     - -208.9
     - -24,592
     - +25.6 / +7.8
     - 507 / 0
   * - t3, second round, incremental
     - -57.7
     - -206
     - +25.6 / +10.0
     - 15 / 0
   * - t3, routed and extracted
     - -55.2
     - -2,473
     - +12.7 / -0.8
     - 126 / 2

The global-route estimate and the extracted routes now agree within 3 ps at
the worst path (run B: -224.1 ps against -206.5 ps, after -351.9 ps on the
first route). The full route after the
first round still loses about 220 ps. Legalizing the repaired cells moved
some up to 24 um, and the full route takes every net again; which of the two
costs more was not measured. The second round recovers most of it.

Not checked
-----------

The placement of link 1's logic beside the clamp channel, away from its
registers, was found but not changed: it is global placement's result, and
its cause (the pull of the strip's buses, or the window macros between
them) was not traced.
