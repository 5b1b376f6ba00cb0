Closing run of the third attempt: make signoff of 070ff28
=========================================================

``make signoff`` ran once, uninterrupted, in a fresh clone of commit 070ff28
with an empty home folder, at the thread count that ``flow/flow.mk`` pins
(``FLOW_THREADS`` 8), from 10:52 UTC. No commit was brought into the clone
and no stage was started by hand. Three earlier starts of this run, of
c42020f, c6960dc and 026625f, stopped in their tree or route stage on faults
of this attempt's own scripts (run record "Closure, third attempt"). The
commit carries no pending row, so that a miss that the attempt fixes cannot
stand as a stale row.

Stages
------

.. code-block:: text

   synthesis:    cells 88905, flops 29027
   placement:    ports: 1342 buffers at ports that met logic
   clock tree:   clock gates: 4004 copies, 4663 gates of at most 12 registers within 20 um
                 macros: 16 clock pins on buffers of their own
                 clock: 1 registers moved from upper tree levels to leaves
                 scan: enable tree of 1877 buffers for 33686 loads, 1071 old buffers removed
                 tree built: ss setup -156.4 (tns -54777.6)
                 legalized: ss setup 2.5 (tns 0.0) ss hold 27.2 ff hold 8.1, failing setup 0 hold 0
   global route: 0 congested places
                 global route: ss setup -10.0 (tns -104.0) ss hold 14.3 ff hold -3.4
                 global route repaired: ss setup -92.4 (tns -3724.6), failing setup 227
                 global route round 2: ss setup -90.3 (tns -311.5), failing setup 8
                 global route round 3: ss setup -87.8 (tns -359.4), failing setup 6
                 global route round 4: ss setup -112.3 (tns -465.4), failing setup 7
   routed:       0 violations; ss setup -89.6 (tns -433.8) ss hold -2.7 ff hold -2.1, failing setup 23 hold 6
   eco:          repair_design: 23 slew violations, 35 buffers in 23 nets
                 repair_timing: 43 cells resized, 2 pin swaps; 12 hold buffers
                 repaired: ss setup 0.1 (tns 0.0) ss hold 24.6 ff hold 5.6 (the repair's own estimate)
                 307 nets routed again; round 1 stopped on u_link0.u_tx.slot_data[2][251]_reg/SE (DRT-1231)
                 round 2, after a full global route: 64 iterations, 1,379 violations left
                 (761 shorts, 373 end-of-line keep-out, 87 cut spacing, 75 end-of-line spacing,
                 65 metal spacing, 18 cut shorts), spread over the die
                 after eco: ss setup -67.0 (tns -622.1) ss hold 24.7 ff hold 6.0, failing setup 18 hold 0

Against the closing run of 678080a the tree stage ended 19 ps better and the
first global route 21 ps better, with link 1's transmit logic beside its own
macros. The route stage's rounds did not converge: the repeaters that each
round put on the MBIST controller's nets into the strip were made strip
members and piled up at the strip's west edge (run record "Closure, third
attempt", trial E), which commit 95f39ba fixes after this run had started.

The ECO's repairs read -89.6 ps in and reached +0.1 ps on their own estimate;
extracted after routing the ECO reads -67.0 ps on 18 endpoints. Its second
detailed-route round, which followed a full global route for the DRT-1231
retry, did not converge and left 1,379 violations over the whole die: every
net got new guides around its existing wires, where the first pass had routed
incrementally. The stage then saved that database. Commit a0f550e makes the
retry incremental and keeps the routed database when violations remain; it is
not in this run and has not yet run.

Sign-off
--------

The sign-off of this run had not ended when this record was written; it runs
on the ECO's database with its 1,379 violations, so drc and routing cannot
pass. The README's figures stay those of the closing run of 678080a.
