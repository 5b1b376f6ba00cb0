Closing run of af16d43, continued at 6309097
============================================

``make signoff`` of commit af16d43 started at 15:46 UTC in a fresh clone
with an empty home folder, at the thread count that ``flow/flow.mk`` pins
(``FLOW_THREADS`` 8). The commit carries the fixes found on the databases of
the closing run of 070ff28: each output port keeps its own net behind its
buffer (8293cae), repeaters on nets into the strip join it only if driven
from it or placed in it (95f39ba), the ECO's pin-access retry is incremental
(a0f550e), and repair_design sees the test_mode net, which the flow holds
constant by case analysis (af16d43). Its pending list held only the slack row.

The run was stopped by hand at 18:55 UTC in the ECO stage, whose retry had
turned into a full detailed route that could not end in the session's time
(see ECO). Commit 6309097 runs each retry in a session of its own. The run
was then continued in the same clone and build folder at 6309097: ``make
signoff`` kept every stage up to the route stage, whose inputs had not
changed, and ran the ECO, finish, sign-off and views again. So this is not a
closing run in the sense of one uninterrupted ``make signoff`` of one commit.

Stages
------

.. code-block:: text

   synthesis:    cells 88905, flops 29027
   placement:    ports: 1342 buffers at ports that met logic
   clock tree:   clock gates: 4004 copies, 4663 gates of at most 12 registers within 20 um
                 clock: 1 registers moved from upper tree levels to leaves
                 scan: enable tree of 1877 buffers for 33686 loads, 1071 old buffers removed
                 tree built: ss setup -156.4 (tns -58094.4)
                 legalized: ss setup 2.5 (tns 0.0) ss hold 27.2 ff hold 7.2, failing setup 0 hold 0
   global route: 0 congested places
                 global route: ss setup -16.0 (tns -188.0) ss hold 16.2 ff hold -3.5
                 repair_design: 164 slew violations, 271 buffers in 140 nets, 38 cells resized
                 global route repaired: ss setup -69.7 (tns -3760.5), failing setup 115
                 global route round 2: ss setup 4.5 (tns 0.0) ss hold 16.3 ff hold 8.9, failing setup 0 hold 0
   routed:       20 iterations, 0 violations
                 ss setup -32.1 (tns -411.0) ss hold -5.3 ff hold -1.7, failing setup 22 hold 5

Against the closing run of 070ff28 the route rounds converged in two rounds
(-112.3 ps after four there) and the routed database reads -32.1 ps against
-89.6 ps. Global route round 2 and extraction after detailed routing differ
by 36.6 ps at the worst endpoint.

ECO
---

.. code-block:: text

   af16d43:      repair_design: 15 slew violations, 18 buffers in 15 nets, 2 cells resized
                 repaired: ss setup 0.1 (tns 0.0) ss hold 24.1 ff hold 5.6 (the repair's own estimate)
                 370 nets routed again; round 1 stopped on u_link2.u_drain.beat_data[122]_reg/SE (DRT-1231)
                 round 2, same session: 671 violations before the first pass, 56,474 after it; stopped by hand
   6309097:      round 1 (same repair, same figures) stopped on u_link2.u_drain.beat_data[122]_reg/SE
                 round 2, own session, net scan_en_tree_net_1629 destroyed:
                   stopped on u_link0.u_tx.slot_data[2][251]_reg/SE (DRT-1231)
                 round 3, own session, scan_en_tree_net_1629 and scan_en_tree_net_263 destroyed:
                   1,487 violations after the first pass, 0 after the ninth
                 after eco: ss setup -50.1 (tns -318.2) ss hold 24.1 ff hold 5.6, failing setup 14 hold 0

In the same session a second ``detailed_route`` does not start from the
database: its log shows the 671 violations that the stopped first pass had
reached, and its first pass ended with 56,474, about four times the initial
route's. Routing in a session of its own from the database saved before
detailed routing passes the pin of the previous stop. The stops fall on the
scan enable pins of flops that the repair did not change, and
u_link0.u_tx.slot_data[2][251]_reg/SE on net scan_en_tree_net_263 also
stopped the ECO of 070ff28, so the stop follows the tree and the placement,
not chance. Why the router finds no access point on these pins in the ECO
while the route stage reached them is not known.

The ECO was applied at 19:54 UTC, and the GDS was written at 19:56.

Sign-off
--------

The sign-off ran from 19:56 to about 20:45 UTC and ended:

.. code-block:: text

   SIGNOFF OPEN brayer_te (not signed off): 26 passed; open: slack;
           not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  slack        81 of 84 items passed
           fail setup/func/SS: -0.071039 ns (at least 0), link2_tx_ready to u_link2.gate_9352_copy1/ENA;
                23 of 63607 endpoints miss, by 0.6134 ns in all (func_sw_off and mbist alike)
           output_setup/func/SS +36.7 ps; hold/func/FF +5.6 ps; output_hold/func/FF +40.1 ps
   PASS  clocks       35 of 35 items passed
           slew/func/TT 32.582 ps (at most 60); port_skew/func/SS/clk 0.024614 ns (at most 0.05555)
   PASS  electrical   25 of 25 items passed
           slew/func/SS: 0 pins over; worst u_link0.gate_7980/C 0.2894 ns (at most 0.32)
   PASS  ir           drop/VSS 2.1943 %, drop/VDD 2.1586 %, drop/VDD_SW 1.1974 % (at most 2.4)
   PASS  drc          (the deck ran on 85 of the die's 425 windows)
   PASS  structure, gatesim, equiv, rtl, power, routing, lvs, crossings, grid, macros, parasitics,
         corners, size, placement, bench, design, coverage, mutants, sdc, constrained, exceptions, goals

``lock`` is not applicable in a clone outside the project's working copy,
where the locked limits are not at hand; ``make check`` runs it. ``record``
is not applicable in a run that writes ``runs/signoff.csv``, which is
committed from this run. Setup at TT (+137.8 ps) and FF (+213.6 ps), hold in
every mode and corner, recovery and removal are met. Power is 98.4 mW on the
bench workload at TT. The SRAM views are typical only, so every timing, power
and IR figure is an estimate.

Beside the sign-off, the own checks passed (SLVT 8.12% of 106,900 standard
cells, no always-on instance in the strip, 971 clamps and no unclamped
crossing, ``check_upf`` with no miss, the four-state run), and so did the
netlist simulations on the final netlist with their bad cases: every one of
the eight chains shifts its bits out as sent, links 0 and 1 carry 1.000 words
a cycle each way with links 2 and 3 unknown, and MBIST finds no failing macro
(macros 8 to 11 untested while the strip is isolated).

Against the closing run of 070ff28, the 701 output-port loops are gone, and
with them the failures of structure, gatesim, equiv, rtl, power and ir. The
test_mode net is buffered (the ECO's repair_design found it among 15 slew
violations), so no slew miss is left. Setup missed by 71.0 ps against
88.8 ps.

Views
-----

``make views`` ran at 6309097, with the timing models' supply pins written as
Liberty pg_pins and the abstract's obstructions notched around each signal
pin (b7527a4), and ended ``PASS views: 34 figures match the database``:

.. code-block:: text

   lef      pins under obstructions   0 pins                             0 pins     pass
   lib ss   supply pins               VDD:power VDD_SW:power VSS:ground  (same)     pass
   lib ss   worst setup arc ps        293.2 (link2_tx_ready)             293.2      pass
   lib ff   worst clock to output ps  559.0 (scan_out[6])                559.0      pass
   netlist  worst setup ss func ps    -71.039                            -71.039    pass

Both bad cases of the read-back (one pin removed, one obstruction over every
pin) failed it as they must. ``make signoff`` ended with exit 0 at 20:54 UTC.

Setup: the flow against signoff
-------------------------------

After the ECO the flow read -50.1 ps on 14 endpoints, and signoff -71.0 ps on
23. The port budgets come from ``at_mean_arrival``, which takes the register
nearest the mean clock arrival as the timer holds it when the SDC is read.
The tree, route and ECO stages read the SDC before any wire was estimated or
extracted, so their reference register was another one than signoff's. Read
in the same order as signoff (routed SPEF first, then the SDC), the ECO's
database reads as follows:

.. list-table:: Setup and hold at SS, flow against signoff
   :header-rows: 1

   * - Database and reading
     - Setup (ps)
     - Failing endpoints
     - Hold at SS (ps)
   * - routed, SDC read first (route and ECO stages)
     - -32.1
     - 22
     - -5.3
   * - routed, SPEF read first
     - -55.4
     - 28
     - +14.6
   * - after the ECO, SDC read first (ECO stage)
     - -50.1
     - 14
     - +24.1
   * - after the ECO, SPEF read first
     - -73.5
     - 23
     - +24.1
   * - after the ECO, signoff
     - -71.0
     - 23
     - +24.1

With the early reference, port setup looked 23 ps better and port hold
worse than signoff sees them. Hold repair then put a 157 ps delay cell
(``hold10236``, HB4xp67) on signoff's worst path, ``link2_tx_ready`` through
``port_buffer_1062`` and ``u_link2.gate_4524`` to the enable of link 2's
transmit clock gate ``u_link2.gate_9352_copy1``. The gate's clock pin is
reached at 317 ps on the capture side, 84 ps before the launch reference
register (401 ps), since a gate sits one level above the leaves. Commit d15d772 reads the SDC after the
parasitics in the tree, route and ECO stages. It was tried on the tree stage
of this placement (legalized: setup +2.5 ps, hold +27.2 ps at SS and +8.9 ps
at FF, as before) and on the ECO's first steps (the second and fourth rows),
but has not run through routing. Its route stage on that tree (trial H,
stopped before detailed routing) reads, against the route stage of this run:

.. list-table:: Route stage, SDC read first (this run) and after the parasitics (trial H)
   :header-rows: 1

   * - Step
     - Setup at SS (ps), this run
     - Hold SS / FF (ps), this run
     - Setup at SS (ps), trial H
     - Hold SS / FF (ps), trial H
   * - first global route
     - -16.0
     - +16.2 / -3.5
     - -12.0
     - +26.2 / +5.0
   * - repaired
     - -69.7
     - +16.3 / +4.3
     - -109.4
     - +27.6 / +5.6
   * - round 2
     - +4.5
     - +16.3 / +8.9
     - +4.1
     - +28.2 / +10.0

So repair on the global routes now closes setup against the reference that
signoff takes, where before the same +4 ps hid about 23 ps. Whether the
routed database keeps it is not known: this run lost 36.6 ps between global
route round 2 and extraction.

Not done
--------

- The run is not one uninterrupted ``make signoff`` of one commit.
- Setup at SS is missed by 71.0 ps. The cause found above is not yet run.
- Why the ECO's router finds no access point on the two scan enable pins is
  not known.
- ``drc`` judged 85 of the die's 425 windows.
