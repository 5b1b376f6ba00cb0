Closing run of fafb0b4
======================

``make signoff`` of commit fafb0b4 started at 21:52 UTC in a fresh clone
with an empty home folder, at the thread count that ``flow/flow.mk`` pins
(``FLOW_THREADS`` 8). No commit was brought in and no stage was restarted
during the run. Against the run of af16d43 (continued at 6309097) the commit
carries two changes to the flow:

- d15d772: the tree, route and ECO stages read the SDC after the
  parasitics, so that the port budgets' reference register is the one that
  sign-off takes;
- fafb0b4: the route stage's rounds on full global routes repair setup to a
  margin of 30 ps, and the ECO to 25 ps (see Global route against
  extraction).

Its pending list held only the slack row.

Stages
------

.. code-block:: text

   synthesis:    cells 88905, flops 29027
   placement:    ports: 1342 buffers at ports that met logic
   clock tree:   clock gates: 4004 copies, 4663 gates of at most 12 registers within 20 um
                 scan: enable tree of 1877 buffers for 33686 loads, 1071 old buffers removed
                 tree built: ss setup -156.4 (tns -58095.6)
                 legalized: ss setup 2.5 (tns 0.0) ss hold 27.2 ff hold 8.9, failing setup 0 hold 0
   global route: 0 congested places
                 global route: ss setup -12.0 (tns -150.4) ss hold 26.2 ff hold 5.0
                 repair_design: 160 slew violations, 260 buffers in 135 nets, 39 cells resized
                 global route repaired: ss setup -109.4 (tns -7749.7), failing setup 176
                 round 2 (margin 30 ps): 358 endpoints under the margin, 155 cells resized (100 by Vt), 25 buffers, 42 hold buffers
                 global route round 2: ss setup 29.2 (tns 0.0) ss hold 28.2 ff hold 10.0, failing setup 0 hold 0

Round 2 reached the 30 ps margin with no overflow. Hold held at +28.2 ps
(SS) and +10.0 ps (FF). The steps up to round 2's repair are the same as in
trial H, which used the same tree stage and the same route stage apart from
the margin.

Detailed routing
----------------

Detailed routing started at about 22:36 UTC. Its violation count fell as in
the run of af16d43 up to the 16th iteration, then rose twice where the router
rips up and reroutes whole regions, and stayed near 450:

.. code-block:: text

   iterations 0-16   54808 13792 12532 2026 1125 856 690 559 547 484 454 433 415 362 362 342 342
   iterations 17-30  2247 911 597 509 477 392 392 376 3306 1124 842 497 447 447
   af16d43, 0-29     55667 14776 13147 2551 1504 1218 928 861 804 557 426 380 353 300 265 208 152
                     152 43 22 20 19 19 8 8 8 8 2 2 0

The 17th and 25th iterations took about 25 minutes each, against 3 to 6 for
the others. The run was stopped by hand at 03:02 UTC, in the 31st iteration
and after 4 h 26 min of detailed routing, as not converging: at 447
violations it would have needed more time than the session had left for
the ECO, sign-off and views, and the run of af16d43 had none left at the
29th. The router writes its violations only at the end, so where they sat
is not known. Round 2 resized 155 cells (55 up, 100 by Vt) and added
25 buffers and 42 hold buffers, against 48, 6 and 28 in the run of af16d43,
which is too small a change to name as the cause without the violation map.

Global route against extraction
-------------------------------

Before this run, the route stage's global-route estimate was compared with
the routed extraction on the databases of the run of af16d43 (continued at
6309097). The 60 worst setup paths of each path group were read at SS from
the routed database with its SPEF, and the same endpoints were read on the
database saved before detailed routing after a full global route and
``estimate_parasitics -global_routing``. Both sessions read the SDC first, so
that the port budgets' reference register was the same in both.

.. code-block:: text

   endpoints compared                      178
   slack change, routed minus global route median +5.7 ps, mean -7.0 ps
   endpoints failing when routed           22, each 23.5 to 74.3 ps worse than at global route (median 38.9)
   load per stage (750 stages over 4 fF)   routed / estimated: median 0.98, mean 1.01

The estimate is not biased on the whole, but the endpoints that fail after
routing are the ones whose routes came out longer or more resistive than
estimated. The largest single change is on net3092, a BUFx16f driving three
pins 98 um apart. Its guides and its routed wire run about 175 um (13.7 um
on M2, 11.6 on M3, 51.8 on M4, 35.8 on M5, 29.6 on M6, 32.7 on M7), and the
load grew from 20.4 fF estimated to 32.7 fF extracted. The next stage on that
path took 94.7 ps against 41.6 ps. On the paths into
``u_cfg_agent.e_data`` the loss is spread, 2 to 8 ps a stage over eleven
stages, on nets whose extracted load is 5 to 20% above the estimate.

The route stage's rounds on full global routes stopped at +5 ps, and the
ECO repaired to 0 ps, so any loss in the tail went below zero. Commit fafb0b4
sets the rounds' setup margin to 30 ps, from the median loss of the failing
endpoints, and the ECO's to 25 ps, from the 50 ps that its repaired nets lost
between the repair's estimate and the extraction after routing in the run of
af16d43. Nothing else in the flow changed.

Access points in the ECO
------------------------

The two pins on which the ECO of af16d43 stopped (DRT-1231,
``u_link2.u_drain.beat_data[122]_reg/SE`` and
``u_link0.u_tx.slot_data[2][251]_reg/SE``) were read on the routed database
and on the ECO's database saved before detailed routing:

- each keeps one preferred access point on M1 in both, at the same place
  (1215, 45 nm and 225, 153 nm in the cell);
- neither flop, nor any cell in its row within 0.6 um, was moved, resized
  or added by the ECO;
- their nets (scan_en_tree_net_1629 and scan_en_tree_net_263) kept their
  routed wires, since the ECO did not touch them;
- ``pin_access`` run again on the ECO's database gave the same preferred
  access point on every signal pin of all 29,023 SDFHx1 flops as the database held.

So nothing in the layout blocks these pins, and the access points that the
router computes are the ones that it used in the route stage. The stop
comes later, in the first pass of detailed routing (at 60%, with 671
violations), when the router rips up nets that the ECO did not touch around
the new routes. OpenROAD's messages give nothing more, and its source is not
on the machine, so the cause stays open. The retry in a session of its own,
with the stopped pins' nets destroyed, stands.

Not done
--------

- The run has no verdict: it was stopped in detailed routing, so the ECO,
  finish, sign-off and views stages did not run, and setup at SS after
  routing and the sign-off figures are not known for fafb0b4.
- Whether the 30 ps and 25 ps margins cover the loss after routing is not
  known.
- Why detailed routing converges more slowly than in the run of af16d43 is
  not known.
- The cause of DRT-1231 in the ECO is not found. Only the layout and the
  access points were ruled out.
