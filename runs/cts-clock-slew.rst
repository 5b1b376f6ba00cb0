Clock tree: clock-pin slew and the scan enable tree
===================================================

Run B (Full pass: make signoff from a clean checkout) failed signoff clocks
on slew at the register clock pins, up to 181.9 ps at TT against 60 ps at
9,723 of 29,028 pins, and signoff electrical on 865 pins over the 320 ps slew
limit at SS, the worst on the test enables of clock gate copies. The tree of
commit 22116a2 fixes both at their cause in ``flow/cts.tcl``. The trials below
ran the tree stage on the placed database of run B.

Causes
------

The slew at every register clock pin was read with the TT libraries, on run
B's final database with signoff's ``parasitics/TT.spef``, and again on the
database of the tree stage with the placer's estimate. The routed figures
equal signoff's (181.9 ps at ``u_link1.u_tx.slot_data[6][120]_reg/CLK``).
Grouped by the cell that drives the pin:

.. list-table:: Run B, TT, routed
   :header-rows: 1

   * - driver
     - pins
     - worst (ps)
     - over 40 ps
   * - ICGx3, 10 to 19 registers
     - 21,544
     - 181.9
     - 13,571
   * - BUFx8 leaf, 30 loads or more
     - 4,589
     - 177.4
     - 380
   * - BUFx8 leaf, 20 to 29 loads
     - 154
     - 115.0
     - 128

Gate copies of up to 16 registers drove registers up to 107 um apart, and leaf
clusters of 30 registers within 50 um also carried the macro clock pins that
the flow hangs on the nearest leaf. A leaf with three context macro pins
(``clkbuf_leaf_105_clk_regs``, 33 loads) reached 111.6 ps at TT before routing
even with the copies bounded to 20 um (commit 4428232, trial e8). Before
routing the worst pin read 140.2 ps in run B, and 181.9 ps after it.

The worst slew pins at SS were the test enables of the gate copies. A copy
takes the enable net of its gate, which was one leaf of the scan enable
buffering that repair had built before the gates were split:

.. code-block:: text

   _98567__copy8/SE  net6197  97 pins over 65.0 x 30.8 um  driver load_slew6202 (BUFx16f)
   slew/func/SS  865 pins over; worst _98567__copy8/SE 0.8462 ns (at most 0.32)

Fixes
-----

* Every clock gate is ICGx5 (the strip's own gate stays ICGx4), and a gate
  drives at most 12 registers within 20 um.
* Leaf clusters are at most 20 registers within 30 um.
* Each macro clock pin gets a BUFx4 beside the pin, fed from the input net of
  the nearest leaf buffer, so the macro is clocked one level below that net
  like the leaf's registers, and no leaf carries a macro pin.
* Once the gates are split and the chains restitched, the scan enable is built
  again from the port as a tree. Leaves of at most 20 loads within 20 um
  (BUFx4), then levels of at most 12 buffers within 60 um (BUFx8), the strip
  and the always-on side apart. It has 1,899 buffers for 34,164 loads (flop
  and gate test enables) in four levels, and replaces 1,067 buffers.

Results at the tree stage
-------------------------

Slew at TT before routing, with the placer's estimate. Hold buffers are those
that the tree stage inserts.

.. list-table::
   :header-rows: 1

   * - run
     - gates
     - worst clock-pin slew (ps)
     - pins over 40 ps
     - hold buffers
     - legalized setup / hold SS / hold FF (ps)
   * - run B (8eea89f)
     - 1,729
     - 140.2
     - see routed table
     - 939
     - +5.1 / +9.0 (SS and FF)
   * - e8 (4428232)
     - 4,865
     - 111.6
     - 470
     - 1,756
     - -1.2 / +7.9 (FF)
   * - t1 (22116a2)
     - 5,141
     - 46.9
     - 2
     - 907
     - +2.3 / +17.6 / +8.8

In t1 the gate copies reach 23.8 ps at most, the leaves 34.7 ps, and only 27
of 29,028 pins reach 30 ps. Routing added about 30% to run B's worst pin. At
SS, 9 pins remain over 320 ps after the tree stage (``wire`` buffers on long
nets, worst 416 ps), and the route stage's repair on the global routes takes
them, along with 361 other nets that the routes made slower.

Routed figures are in the closing run's record.

Not checked
-----------

The requirements ask for a measurement of slew at every clock-tree pin when
the SDC sets ``set_max_transition -clock_path``. The SDCs set none, so that
script is not written. Signoff clocks reads the register clock pins at TT.
