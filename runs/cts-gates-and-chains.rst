Clock tree: gates as the last stage, chains in clock order
=========================================================

The first tree of the committed RTL (Clock tree and routing: first pass) had
570 to 660 ps of insertion delay, chains of ten to twelve BUFx12 delay
buffers, hold misses at 8,152 endpoints before repair and a global route
overflow of 9,872. These runs, on the placement of db56390 (WNS -23.2 ps,
TNS -328.5 ps at SS, ideal clocks), found the causes and fixed them in
``flow/cts.tcl`` (commit 2c0a6aa).

Causes
------

The tree builder gives the net behind every clock gate an H-tree of its own
(about one buffer for four registers, three levels) and then balances all
branches with delay buffers against the latest one. The latest was the
strip's doubly gated branch: the strip's gate sat below the tree at 221 ps,
and its registers went through a second gate and its H-tree.

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock clk
     638.2 source latency u_power_ctrl.controls[8]_reg/CLK ^
    -221.2 target latency u_strip_clock_gate.u_icg/CLK ^
   [INFO CTS-0036]  inserted 146 delay buffers

Most hold repairs were on scan shift paths. Chains are stitched at global
placement by place alone, so neighbours in a chain hung on different gates and
leaves. Of the 14,956 hold cells that repair added to one trial tree, 13,132
chains of them ended on an SI pin.

Fixes
-----

* Each synthesized clock gate is split into copies of at most 16 registers
  (1,070 copies, 1,729 gates), the registers halved along their longer spread.
  The gate nets are left to the gates (``set_cts_config -skip_nets``), so a
  gate drives its registers directly.
* The strip's gate is taken off the tree while it is built, and its output
  net is built as a tree of its own. It then goes on the root net, ahead of
  the tree's first buffer.
* The tree builder does not count a gate's delay, so the gated and free
  registers of each side, and the two sides, are brought to one mean arrival
  by BUFx12 buffers at the top of the earlier branch.
* After the tree, each chain is stitched again with the registers of one clock
  net next to each other, the nets in the order of their registers' mean place
  in the chain. The first and last register of a chain, the lockup latch and the
  tck registers keep their places. The new order is written to
  ``cts/scan_chains.json``, which the netlist scan simulation reads, and
  passed through every chain on the netlist of the tree stage.

Results
-------

Runs e1 to e4 stopped after the tree, e5 is the committed ``flow/cts.tcl``.
Latency is the slow corner's mean clock arrival at the registers, hold the
count of failing endpoints before repair.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - clock cells
     - delay buffers
     - latency (ps)
     - hold misses
   * - first pass
     - stock, strip gate below the tree
     - 4,279
     - 146
     - 570 to 660
     - 8,152
   * - e1
     - strip gate on the root net
     - 4,244
     - 111
     - 440 to 501 (p10 to p90)
     - 7,698
   * - e2
     - e1, gates split to 16
     - 5,955
     - 97
     - 411 to 484
     - 5,861
   * - e4
     - e2, gate nets left to the gates
     - 733
     - 2
     - 376 to 449
     - 4,497
   * - e5
     - e4, branches padded, chains restitched
     - 736
     - 2
     - 429 to 441 (branch means)
     - 1,413

.. code-block:: text

   e5 clock branches before padding: {always_on free} 371.9 {always_on gated} 404.4 {strip gated} 439.5 {strip free} 418.9
   e5 clock branches after padding:  {always_on free} 435.6 {always_on gated} 429.3 {strip gated} 438.4 {strip free} 441.3
   e5 scan: chains stitched again in clock order, 2610 clock nets in them, 1 unloaded buffers removed
   e5 [INFO RSZ-0046] Found 2086 endpoints with hold violations.
   e5 [INFO RSZ-0032] Inserted 579 hold buffers.
   e5 legalized: ss setup 3.3 (tns 0.0) ss hold 19.0 (tns 0.0) ff hold 9.6 (tns 0.0), failing setup 0 hold 0
   e5 netlist scan: PASS on the netlist of the tree stage

Without the restitched chains (the same tree and padding), hold repair took
15,036 endpoints and added 11,432 hold buffers. Global routing of that
database still had no overflow, and neither did e5's.

Left open
---------

The padding aligns the means only. Inside a branch the gates' own delay
varies with their load and spread (about 30 to 80 ps at SS), which is what
the remaining hold repairs and the spread of 42 ps between the tenth and
ninetieth percentile reflect. The mean latency of about 435 ps counts in
the port budgets, which are taken from the mean arrival. Setup before repair
was -193.7 ps after padding, against -153.0 ps without it, and was
repaired to +10.7 ps.
