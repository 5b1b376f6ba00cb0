Clock tree and routing: first pass
==================================

The clock tree, routing and GDS stages (``flow/cts.tcl``, ``flow/route.tcl``,
``flow/eco.tcl``, ``flow/finish.tcl``) were first run on the placed database
of the previous RTL (9a9e337, flow of 33befc5), and then on the placement of
the committed RTL (flow of 7f239bc). The first routed and then failed in its
ECO stage; the second overflowed at global routing after the clock tree.

Previous RTL
------------

The tree builder clocks the macros on the register tree (their clock pins are
taken off before the tree and joined to the nearest leaf buffer after it),
the strip's clock gate keeps its channel site, and every synthesized clock
gate is upsized from ICGx1 to ICGx3, since the tree builder sizes no gate.
Hold repair may use the delay cells that the platform's dont-use list bars.

.. code-block:: text

   tree built:  ss setup -265.8  ss hold -123.2  ff hold -82.6   failing setup 1142 hold 9460
   legalized:   ss setup  -29.7  ss hold  -27.1  ff hold -26.0   failing setup 16   hold 500
   global route: 0 congested places
   global route repaired: ss setup -109.3  ss hold 14.1  ff hold -12.1  failing setup 181 hold 1
   routed (extracted): ss setup -145.9  ss hold 12.2  ff hold -1.7  failing setup 253 hold 7
   detailed route: 0 violations; 1,435,778 vias

The ECO stage then stopped (ODB-0372, a buffer on a dont_touch net), so the
fill and GDS of this pass were made from the routed database directly. The
sign-off run on it is recorded in First full sign-off run.

Committed RTL
-------------

On the placement of the committed RTL the same tree came out with a long
trunk: the slow corner's insertion delay reached 570 to 660 ps, with chains
of ten to twelve BUFx12 delay buffers ahead of the leaf levels, and hold
failed at 8,152 endpoints (-130.4 ps at SS) before repair. The 8,000 hold
buffers that repair added gathered in the north-west corner, where the route
table sits next to the AXI and work-entry ports, and raised the corner's
utilization to 73%.

.. code-block:: text

   tree built:    ss setup -139.0  ss hold -130.4  ff hold -88.1   failing setup 653 hold 8152
   hold repaired: ss setup    2.8  ss hold  -40.5  ff hold -44.8   failing setup 0   hold 520
   legalized:     ss setup  -86.1  ss hold  -37.5  ff hold -43.4   failing setup 55  hold 390
   global route: total overflow 9,872 (M2 1,724, M3 2,375, M4 1,728, M5 1,745, M6 1,288, M7 1,012),
                 2,941 congested places, of which 2,930 lie at x 0 to 40 um, y 120 to 165 um

Global routing of the placed database before the tree had no overflow
(29.4% of the resources used), with four clamp columns or two. The tree
is therefore the cause, through its delay-buffer chains and the hold repair
that its skew calls for. Legalizing after hold repair also needed a wider
search (``detailed_placement -max_displacement {60 60}``), since a few route
table registers found no site within the default 27 um.

Not done in this pass: a tree without the delay-buffer chains (for example
balanced without the strip's gated branch setting the latency of every other
branch), detailed routing, ECO, fill and GDS of the committed RTL, and the
sign-off run on them.
