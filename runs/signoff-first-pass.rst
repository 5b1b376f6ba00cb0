First full sign-off run
=======================

The first ``signoff run`` with every check was made on the only routed
database so far: the placement of the previous RTL (9a9e337, flow of 33befc5)
taken through the clock tree and routing stages of commit 9fc4d41 and filled
and streamed by ``flow/finish.tcl`` straight from the routed database (its ECO
stage stopped, see Clock tree and routing: first pass). The RTL, bench and
configuration that the run judged are those of 9fc4d41, so the checks that
compare netlists with the RTL or the bench judge a layout older than the RTL.
The command was ``signoff run signoff/brayer_te.toml -D flow=FOLDER -j 6``.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - check
     - result
     - figures and cause
   * - lock, size, design, bench, coverage, mutants, crossings
     - pass
     - 11 bench runs, coverage 99.7% lines and 99.4% branches, mutants 30 of
       30 and 19 of 20
   * - placement, macros, grid, parasitics, corners, routing, drc, lvs
     - pass
     - DRC clean; LVS traced metal and vias to the cells' pins (the kit has
       no LVS deck, the macros are black boxes)
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - structure
     - fail
     - scan_out[7:0] driven by synthesis' tie buffers as well as the chain
       ends (fixed in 7f239bc)
   * - equiv
     - fail
     - tdo and 72 registers differ, from the same tie buffers (fixed in
       7f239bc, where equiv passes on the placed netlist)
   * - gatesim, power, ir
     - fail, error
     - the netlists predate the per-unit reset registers, so the bench of
       9fc4d41 sees ``wq_space`` high in the first cycle after reset; power
       and IR then have no workload
   * - electrical
     - fail
     - 1,616 pins over the slew limit at SS (worst 18.25 ns) and 2 over the
       capacitance limit
   * - slack
     - fail
     - setup -145.9 ps at SS (257 endpoints in func), hold -1.7 ps at FF
       (7 endpoints), removal -96.7 ps from ``rst_n`` in scan_shift
   * - rtl
     - fail
     - 16 outputs and 23,408 register next states differ from the RTL of
       9fc4d41

The project's own scripts on the same database: SLVT 8.12% of 121,631
standard cells (pass), no always-on instance in the strip (pass), and two
unclamped crossings (fail), the strip chains' way to ``scan_out[7:6]``, which
``u_scan_clamp`` of 0cc5d3d closes. The netlist simulations were run on the
placed netlist of 7f239bc instead (all three pass), since this database
predates the scan-out fix.

What this run settles is the back end: the fenced strip, the clamp channel,
both grids and the macros route and stream clean at full size. What it does
not settle is any figure of the committed RTL after the clock tree. The rtl
check also fails on the placed netlist of the committed RTL (9,114 register
next states differ) while equiv and gatesim pass there; synthesis without
clock gates and RTL clamps written as plain AND expressions gave the same
failure, and the cause is open. Power, IR and their maps were not measured.
