Synthesis: queue depth
======================

``WQ_DEPTH`` sets the depth of each link's work queue and is the only sizing
parameter. The full design was synthesized at three depths with the flow's
script, with the links kept as modules until mapping so that the strip's gates
carry their instance names.

.. list-table::
   :header-rows: 1

   * - WQ_DEPTH
     - cells
     - flops
     - area (um2)
   * - 2
     - 88,809
     - 29,118
     - 14,289
   * - 4
     - 91,137
     - 29,694
     - 14,610
   * - 8
     - 94,372
     - 30,830
     - 15,098

These three runs used the RTL of commit ee9be90. With the TAP and power
control fixes of commit 9a9e337 the same script gives 89,214 cells at depth 2
(14,309 um2), the figure the floorplan is derived from.

Depth 2 comes nearest the planned 50,000 and is the default of ``brayer_te``.
The bench passes at depth 2 with the link rate and latency unchanged (1.000
words a cycle, 6 cycles). The count stays far above the plan because the
plan counted about 15,000 to 20,000 flops and the design has 29,000, most of
them in the link payload buffers (nine 256-bit beats a link), the drain
registers, the write master's input registers and the route table. The
specification's planned size is corrected to the measured figure. Nothing
was padded or cut. The locked ceiling of 100,000 cells holds.
