Synthesis: enable flops and clock gating
========================================

The first synthesis of the full RTL (WQ_DEPTH 4, flow/synth.tcl without clock
gating) gave 192,205 cells against the planned 50,000.

.. code-block:: text

   cells 192205
   cells_without_buffers_and_ties 180254
   flops 37220
   area_um2 24913.575000

ASAP7 has no flop with an enable, so every register with an enable became a
DFFHQN with a feedback multiplexer built from AO and OA cells. The payload
buffers, the route table and the queues are almost all enabled registers, and
the multiplexers were most of the 155,000 combinational cells.

Yosys's ``clockgate`` pass now replaces each set of eight or more flops that
share an enable with one ICGx1_ASAP7_75t_R, its test enable tied low until
the scan stage. The same RTL then gave 92,830 cells, 29,080 flops and
14,526 um2. Flops fell as well because the link's payload buffer went from 16
to 9 beats in the same interval.

Seven of the inserted gates ended with their enable tied high, because
synthesis reduced the enable to a constant after the pass. OpenSTA passes no
edge through an ICG whose enable is held at 1, so 112 registers behind them
showed as unconstrained scan inputs at placement. The floorplan stage now
connects those registers to the clock directly.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - flops
     - area (um2)
   * - no clock gating, WQ_DEPTH 4
     - 192,205
     - 37,220
     - 24,914
   * - clock gating, WQ_DEPTH 4
     - 92,830
     - 29,080
     - 14,526

Both figures are from runs on the working tree before the flow was
committed; the committed flow reproduces the second with the later RTL (see
the run table).
