Outline of release 1.1
======================

Release 1.1 adds the drain's hold entries and the transmit side's waiting
entry to the RTL of release 1.0. Its first synthesis (commit 4694f50, flow
script unchanged, ``WQ_DEPTH`` 2) gave:

::

   cells 105490
   cells_without_buffers_and_ties 100586
   flops 34216
   area_um2 17080.834500

against 89,686 cells, 29,160 flops and 14,355 um2 for the same script on the
RTL with only the transmit change (commit 3b84c34), so the hold entries cost
about 5,050 flops and 2,730 um2 in the four drains. The alternative to
cut-through on transmit was measured with ``link_tx`` synthesized alone and
mapped at SS: 13,680 cells for release 1.0's, 13,959 with cut-through, and
21,182 with 16 slots and the header behind every beat, about 30,000 cells more
in four links than cut-through.

Both outlines were placed from that synthesis with the same scripts
(``make place``, six and eight threads):

.. list-table::
   :header-rows: 1

   * - Outline
     - 244.08 x 162.0 um (release 1.0)
     - 259.2 x 172.8 um (56% start)
   * - utilization at the floorplan
     - 0.630
     - 0.555
   * - switched strip
     - 101.5 um wide, 0.559
     - 95.0 um wide, 0.559
   * - cell area after placement and repair
     - 21,221 um2, 74% of the core with the macros
     - 21,324 um2, 65% of the core with the macros
   * - placed WNS, ideal clocks (func and mbist)
     - -3.1 ps
     - 0.0 ps (a port path of ``pwr_sw_good``)
   * - floorplan check
     - fails: utilization 0.630 is not near 0.56
     - 0 problems
   * - bumps over the always-on region
     - 12 (column 3 falls over the wider strip and carries VDD_SW)
     - 16, as in release 1.0

Release 1.0 grew from 14,289 um2 at synthesis to 19,574 um2 after routing.
The same growth in the old outline would put release 1.1 at about 77% of the
core, against 70% for release 1.0, whose routing already needed the
hot-spot work of commit 12057a0, and the placement picture of that trial shows
the always-on region almost solid. In the old outline the strip also covers
the fourth bump column, which leaves 12 bumps for VDD and VSS, whose drops
were 2.18% and 2.09% with 16. The new outline keeps the bump map of release
1.0 and its utilization, so it was taken (commit 64eb5bd). It exceeds the
specification's die area of 39,541 um2 with 44,790 um2, which stands in
``signoff/pending`` until the limits change at the new freeze.

The RTL was frozen again at commit 88d9df1, the first commit of the closing
run, after the sweep passed (1.000) and placement met timing in the new
outline.
