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

The sign-off ran from 14:29 to 15:26 UTC and ended:

.. code-block:: text

   SIGNOFF FAIL brayer_te (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure,
           power, ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  clocks       35 of 35 items passed
           slew/func/TT 32.561 ps (at most 60), worst u_link3.u_window.u_window_even.bist_mismatch_reg/CLK; 0 of 29028 pins over
           port_skew/func/SS/clk 0.028076 ns (at most 0.05555); 0 of 1478 port registers over
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed (the deck ran on 85 of the die's 425 windows)
   N/A   record       15 figures were written to runs/signoff.csv, not compared

``record`` was not applicable because the commit had no pending row to
compare; the run's ``runs/signoff.csv`` is not committed, since the README's
figures stay those of 678080a. ``drc`` and ``routing`` passed although the
ECO's router reported 1,379 violations in its own report; the deck judged a
sample of windows, so the layout is not taken as clean. Clock slew and port
skew, missed at one pin in 678080a, pass at every corner.

The checks in detail:

.. code-block:: text

   FAIL  structure    5 of 7 items passed
           fail loop: 701 combinational loops not listed under [[allow]] what = "loop"
           fail drivers: 701 nets with drivers that can fight not listed under [[allow]] what = "drivers":
                axi_araddr[10], axi_araddr[11], axi_araddr[12], axi_araddr[13], axi_araddr[14] and 696 more
   ERROR gatesim      11 of 12 items passed
           error final/build: the bench does not build: ... Wire inputs its own output, creating circular logic
   FAIL  equiv        4 of 7 items passed
           fail outputs: 699 of 732 outputs differ from the synthesised netlist
   ERROR power, ERROR ir: the activity bench does not build (the same circular logic)
   FAIL  rtl          3 of 7 items passed (outputs, registers, macro inputs and loops differ)
   FAIL  electrical   21 of 25 items passed
           fail slew/func/SS: 2 pins over; worst _98231_/A 0.3435 ns (at most 0.32),
                u_strip_clock_gate.u_icg/SE 0.3435 ns (at most 0.32)
   FAIL  slack        81 of 84 items passed
           fail setup/func/SS: -0.088807 ns (at least 0), link2_tx_ready to u_link2.gate_9352_copy1/ENA;
                28 of 63607 endpoints miss, by 0.8867 ns in all
   PASS  size, placement, bench, design, coverage, lvs, crossings, grid, mutants, macros, drc,
         parasitics, corners

The loops come from the port buffers of 72ebee5. Each output port was moved to
the buffer's new net, and the net that the driver kept still carried the
port's name, so the written netlist drives ``axi_arvalid`` from the logic,
feeds it to ``port_buffer_51`` and adds ``assign axi_arvalid =
port_buffer_net_51;``: 701 output ports drive themselves. Commit 8293cae keeps
each port on its own net and moves the cells to the new one; its netlist on
trial A2's placement has 1,342 port buffers and only the 6 assign statements
of the scan outputs (707 in this run). Trial A2's placed timing was read with
the same fault, so its figures for port paths are not reliable.

What the run does show: ``port_buffers`` passes (no port meets logic
directly), the slew misses fell from 28 pins (678080a) to 2 on the scan-clamp
enable and the strip gate's SE pin, and drc passes on its sampled windows.
The setup figure, with the output loops cut by the timer, cannot be compared
with 678080a's. The README's figures stay those of the closing run of 678080a,
except where it names this run.
