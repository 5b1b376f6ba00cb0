Closing run of 88d9df1
======================

``make signoff`` of commit 88d9df1, the first of release 1.1 with the RTL
frozen again, ran from a clean clone with an empty build folder and an empty
home folder at the Makefile's eight threads, from 05:40 UTC on 2026-12-28.
Every stage was built in this run. The stage figures (the flow's own view,
``report_slack`` lines):

::

   synthesis   05:40  105,490 cells, 34,216 flops, 17,081 um2
   floorplan   05:42  die 259.2 x 172.8 um, utilization 0.555, strip 0.559
   placement   05:46  worst slack max 0.0 (a port path of pwr_sw_good), min 16.0
   clock tree  06:10  legalized: ss setup 6.7 ss hold 16.8 ff hold 9.9, failing setup 0 hold 0
   route       06:17  global route: overflow 0; round 2: ss setup 4.7 ss hold 36.1 ff hold 15.0
                      routed: ss setup -28.7 (tns -670.5) ss hold 29.4 ff hold 6.2, failing setup 130
                      detailed route: 59,143 violations after the first pass, 0 at the end
   eco         07:37  repaired: ss setup 25.7 ss hold 32.8 ff hold 15.0 (the repair's own view)
                      538 hold buffers, 26 slew buffers, 3306 nets routed again
                      round 1 stopped on u_link3.u_tx.slot_data[7][89]_reg/SE (DRT-1231);
                      round 2 routed
                      after eco: ss setup 17.6 ss hold 32.5 ff hold 13.7, failing setup 0 hold 0
   finish      08:26  fill and GDS

Sign-off then ran:

::

   PASS  size, structure, bench, design, coverage, equiv, lvs, gatesim, grid, drc,
         mutants, placement, power, crossings, macros, parasitics, corners, slack
   FAIL  rtl          5 of 6 items passed
         fail registers: 3958 of 34896 registers' next states differ from the RTL:
         u_link2.u_drain.hold_closed[0], ... and 3953 more
         note: 4 registers of the final netlist have no partner: _115589__copy29, scan_lockup_5,
         u_link2.u_drain.lower_first[0][0]_reg, u_link3.u_drain.lower_first[0][0]_reg
   FAIL  electrical   21 of 25 items passed
         fail slew/func/SS: 4 pins over; worst u_link0.gate_641/A 0.356 ns (at most 0.32)
   FAIL  ir           2 of 3 items passed
         fail drop/VSS: 2.4931 % (at most 2.4), 17.5 mV at u_link3.u_window.u_window_even.u_macro

Setup and hold pass at sign-off in every mode and corner (slack, 84 of 84),
with hold repaired to 15 ps in the route stage and the ECO. The three
failures are the next work, each in ``signoff/pending``:

- **rtl.** The strip links' drains keep ``lower_first[0][0]``, an entry of
  the order matrix on its diagonal, whose next state in the RTL is always 0.
  Synthesis removed it in links 0 and 1 but kept it in links 2 and 3, and the
  check finds it without a partner, so every register whose next state
  reads it is unproved. The likely fix is RTL that holds registers only
  above the diagonal. The bench, gatesim and equiv (synthesis against the
  final netlist) pass.
- **electrical.** Four pins in link 0 see 0.356 ns of slew at SS against
  0.32 ns. The ECO repaired slew on the extracted parasitics and then
  rerouted 3,306 nets; these were not among its misses, so their nets grew in
  that route.
- **ir.** VSS drops 2.49% at link 3's east window macro, where the strip's
  ground current starts its way west along M8 to the always-on bumps. The
  relative estimate on the clock-tree database had read 2.49% too (release
  1.0: estimate 2.12%, sign-off 2.09%). A trial grid with three VSS straps in
  four on M8 (``-pitch 12.0 -nets {VSS VSS VSS power}``), placed from the same
  synthesis, read 4.8% less VSS drop and 7.5% more VDD drop in that estimate
  (placed database: VSS 4.16% to 3.96%, VDD 3.60% to 3.87%), which would bring
  VSS to about 2.37% at sign-off, too small a margin to take without an IR
  run on the routed design. It is not committed.

Sign-off ended at about 09:40 UTC, 69 minutes after it started, with

::

   PASS  clocks       35 of 35 items passed
   PASS  sdc          39 of 39 items passed
   PASS  routing      5 of 5 items passed
   SIGNOFF FAIL brayer_te (not signed off): 23 passed; failed: rtl, ir, electrical; open: goals;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks, the netlist simulations with their new limits and
``make views`` that follow it had not ended when this record was written.
``runs/signoff.csv`` is not rewritten, since the run failed, and no release
run followed. Release 1.0 stays the released design.
