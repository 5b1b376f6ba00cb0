Closing run of 87f001d
======================

``make signoff`` of commit 87f001d started at 03:22 UTC in a fresh clone
with an empty home folder, at the thread count that ``flow/flow.mk`` pins
(``FLOW_THREADS`` 8). No commit was brought in and no stage was restarted
during the run. Against the run of fafb0b4, the route stage's rounds on full
global routes repair setup to 5 ps again (30 ps there stalled detailed
routing), the ECO keeps its 25 ps margin, and the router writes its
violation map every fifth iteration. Against the run of af16d43 (continued
at 6309097), the commit carries d15d772, which reads the SDC after the
parasitics so that the port budgets' reference register is the one that
sign-off takes. Its pending list held only the slack row.

Stages
------

.. code-block:: text

   placement:    ports: 1342 buffers at ports that met logic
   clock tree:   tree built: ss setup -156.4 (tns -58095.6) ss hold -57.1 ff hold -59.5
                 legalized: ss setup 2.5 (tns 0.0) ss hold 27.2 ff hold 8.9, failing setup 0 hold 0
   global route: 0 congested places
                 global route: ss setup -12.0 (tns -150.4) ss hold 26.2 ff hold 5.0, failing setup 36
                 repair_design: 260 buffers in 135 nets, 39 cells resized
                 round 1: 9 buffers, 25 cells resized, 74 hold buffers
                 global route repaired: ss setup -109.4 (tns -7749.7), failing setup 176
                 round 2 (margin 5 ps): 29 buffers in 15 nets, 13 buffers, 83 cells resized (51 by Vt), 42 hold buffers
                 global route round 2: ss setup 4.1 (tns 0.0) ss hold 28.2 ff hold 10.0, failing setup 0 hold 0

The tree stage is byte for byte that of the run of fafb0b4, and global route
round 2 reads what trial H read on the same placement (+4.1 ps).

Detailed routing
----------------

Detailed routing started at about 04:10 UTC. The violations after each
iteration were:

.. code-block:: text

   87f001d,  0-19    55901 13900 12562 2059 1309 897 861 787 646 590 365 268 253 216 217 215 215
                     2457 659 473
   fafb0b4,  0-30    54808 13792 12532 2026 1125 856 690 559 547 484 454 433 415 362 362 342 342
                     2247 911 597 509 477 392 392 376 3306 1124 842 497 447 447
   af16d43,  0-29    55667 14776 13147 2551 1504 1218 928 861 804 557 426 380 353 300 265 208 152
                     152 43 22 20 19 19 8 8 8 8 2 2 0

The maps written after the 5th, 10th and 15th iterations place the
violations in one spot at the bottom edge, x 142.5 to 150 um and y 4 to
15 um, west of the clamp channel and of link 2's window macro:

.. code-block:: text

   iteration  violations  in x 140-150 um, y 0-20 um
   5          897         773
   10         365         363
   15         215         215

Of the 774 there after the 5th iteration, most were end-of-line keep-out on
M2 to M5 (146 on M4), shorts on M2 to M4 and cut spacing on V3 and V4. In the
global-route database the area x 140 to 153 um, y 0 to 18 um holds 172 um2 of cells
(74% without taps and fill): 223 SDFHx1, mostly link 1's transmit slot
registers, 70 ICGx5 copies of link 1's clock gates that drive 2 to 5
registers each, about 130 buffers (port buffers, scan enable tree, eight
HB4xp67 hold cells), and above them the link1_tx_data pins on M5 and M7. One
worker of each iteration holds that spot, which is why the 17th and later
iterations take 15 to 25 minutes where the rest of the die is done in two.
The same pattern (jump at the 17th and 25th iterations, a plateau near
450) stopped the run of fafb0b4.

The run was stopped by hand at 07:19 UTC, in the 22nd iteration and after
3 h 10 min of detailed routing (405 violations after the 21st), as not
converging in the time that the ECO, sign-off and views needed. This run has
no sign-off verdict. Its detailed routing slot went to the trial of the
cause (Routing hot spot beside the clamp channel), whose global-route
database was routed in detail in the same session.

Not done
--------

- ECO, sign-off, views, netlist simulations and ``runs/signoff.csv``: the
  run did not reach them.
- Whether the route stage's 5 ps rounds with d15d772 hold up after routing
  is still not known.
