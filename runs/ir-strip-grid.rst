IR: VSS straps of the strip grid
================================

The closing run of 88d9df1 missed the static IR limit on VSS:

.. code-block:: text

   fail drop/VSS: 2.4931 % (at most 2.4), 17.5 mV at u_link3.u_window.u_window_even.u_macro

Release 1.1's strip is 95 um wide, and no bump over it may carry VSS, so the
strip's ground current runs west along the M8 VSS straps to bump column 3
at x = 153 um. Two of every three M8 straps were VSS in both grids.

Trials
------

Each trial rebuilt the power grid of one placed database, that of the RTL
frozen again for release 1.1 (``make place`` at 4 threads, built from
e1baf14's RTL): the supply wires of VDD, VDD_SW and VSS were destroyed and a
trial copy of ``flow/pdn.tcl`` ran again. ``scripts/ir_estimate.tcl``, with
VDD_SW added to its nets, then read the static drop with every net toggling
at 0.15 and the SS libraries. The figures are relative estimates: on the
clock-tree database of 88d9df1 the same script had read VSS 2.49%, as
sign-off did, but a placed database reads higher. The M9 straps, and so the
bump source points in ``signoff/brayer_te.toml``, are the same in every
trial.

.. list-table:: Worst static drop in the estimate (mV)
   :header-rows: 1

   * - M8 in the strip (core unchanged)
     - VSS
     - VDD
     - VDD_SW
   * - VSS, VSS, power at 9 um (88d9df1)
     - 73.3
     - 43.3
     - 21.2
   * - VSS x3, power at 12 um
     - 74.2
     - 43.3
     - 23.7
   * - VSS x4, power at 15 um
     - 70.6
     - 43.3
     - 41.5
   * - VSS, VSS, power, VSS, VSS, VSS at 18 um
     - 67.2
     - 43.3
     - 36.0
   * - the same, with the strip's M9 as VSS, power, power at 9 um
     - 70.2
     - 43.3
     - 36.1

More VSS straps helped only where each strip strap continues a core VSS
strap. The patterns at 12 and 15 um put VSS straps opposite the core's VDD
straps, and those end at the boundary, where the bridges of ``flow/pdn.tcl``
find no partner. At 18 um every core VSS strap runs on, and half of the
core's VDD tracks become VSS in the strip. Fewer M9 VSS straps in the strip
spread the current less between the M8 straps and cost 3 mV. The estimate's
worst VSS point moved from link 3's window to the strip's north-east corner.

The 18 um pattern went into ``flow/pdn.tcl`` (06a6837). Scaled from 2.49%,
VSS would read about 2.28% at sign-off, and VDD_SW, at 1.19% in release
1.0, about 2.0%. Sign-off of the next closing run decides both.
