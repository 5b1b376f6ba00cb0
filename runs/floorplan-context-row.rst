Context row and the clamp channel
=================================

The context banks sit in a row above links 0 and 1, each bank's two macros
back to back with their pins outward, so that bank logic can lie west of
the pair, between the banks and east of the pair. In the closing run of
87f001d (``/var/cache/brayer_close6/build/flow``) the row was placed from
the clamp channel westwards. Bank 1's macro B (``u_ram_b``, FN, pins on the
east edge) ended 4.33 um from the channel, which is only its halo and its
pin channel, so the logic in front of its pins had no column of its own.
The placer put it in the clamp channel, and the channel filled with always-on
cells that placement then crowded into link 1's transmit slots (Routing hot
spot beside the clamp channel).

Blocking the channel during the routability-driven global placement cleared
that spot, but the floorplan check then failed on the same macro:

.. code-block:: text

   FAIL macro u_ctx_engine.g_bank[1].u_bank.u_ram_b.u_macro (FN) has its pins away from u_ctx_engine: 7 cells in front, 8 behind

Change
------

The trial's ``flow/macros.tcl`` leaves a logic column east of bank 1 before the
clamp channel, as wide as the one between the banks (``logic_column``,
22.16 um, the strip's logic column). The east end of the row,
``context_right``, is the channel's west edge less that column, one pin
channel and one halo. ``context_left`` follows from it by the four macro
widths, the halos between the macros of each pair and the gap between the
banks (``context_gap``), which are unchanged. The row keeps its height and
its orientations and moves west by that column:

.. code-block:: tcl

   set context_right [expr {$clamp_left - $logic_column - $pin_channel - $back_halo}]
   set context_left [expr {$context_right - 4 * $context_width - 4 * $back_halo - $context_gap}]

Both changes are in the flow since b1f7caa, with the fanout bound of the
slew repair, for the closing run (see Static IR drop below for the bump
site that followed).

``flow/global_place.tcl`` covers the clamp channel with a placement
blockage for the routability-driven global placement and removes it after,
as in d6a2004. The clamps are still put into their channel slots after
placement.

Run
---

The synthesis of the closing run of 87f001d was copied to
``/var/cache/brayer_fptrial/flow`` and the stages were run with ``make
floorplan gplace``, then ``make place cts``, with
``FLOW_DIR=/var/cache/brayer_fptrial/flow FLOW_THREADS=4`` from the checkout
of 5c8e53d with both changes. Its stage scripts equal those of 87f001d
apart from these changes. The floorplan check was run on the global
placement as ``make ci-floorplan`` runs it. Global routing ran with a copy
of ``flow/route.tcl`` that ends after ``save_stage groute``, in the same
environment as the flow. The hot spot is x 142.5 to 150 um, y 4 to 15 um,
and its fill counts the cells centred in it. Density counts every standard
cell overlapping a 5 x 5 um bin, over the bins that macros leave at least
half free. Route usage is the number of nets whose global route guides
cover a 0.57 um gcell. Timing is the flow's own ``report_slack`` (SS setup,
SS and FF hold, in ps), on estimated parasitics and the typical-only SRAM
views, so all timing figures are estimates.

The floorplan check passes, and so do the stage's own checks:

.. code-block:: text

   check_floorplan: 0 problems in /var/cache/brayer_fptrial/flow/gplace/brayer_te.def
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VDD_SW are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   macros: 12 fixed inside the core, none overlapping
   supplies: VDD 63730 pins, VDD_SW 30547 pins, VSS 94277 pins

The grid follows the macros. The floorplan log has no error, and its 110
warnings (PDN-0110, no M4 to M5 via along x 94.39 um at link 1's window
column) are those of the run of 87f001d, at the same places. The bump map
came out the same. The logs of global placement, placement and the tree
stage have the same warnings as that run.

.. list-table:: Run of 87f001d, hot-spot trial and this run
   :header-rows: 1

   * - figure
     - 87f001d
     - hot-spot trial
     - this run
   * - context macros, x of bank 0 A / 0 B / 1 A / 1 B (um)
     - 80.46 / 90.99 / 130.14 / 140.67
     - as 87f001d
     - 58.32 / 68.80 / 108.00 / 118.48
   * - from bank 1 B's pin edge to the clamp channel (um)
     - 4.33
     - 4.33
     - 26.52
   * - floorplan check, bank 1 B: cells in front / behind
     - 21 / 7
     - 7 / 8 (FAIL)
     - 8 / 7
   * - always-on cells past the channel's west edge after global placement, taps aside
     - 782
     - 75
     - 88
   * - always-on cells moved out of the strip and the channel at placement
     - 960
     - 233
     - 212
   * - hot spot fill: global placement / placement / tree stage / global route
     - 56% / 75% / 98% / 98%
     - 60% / 62% / 75% / 75%
     - 57% / 57% / 64% / 64%
   * - densest 5 um bin of the hot spot at the tree stage
     - 0.98 (x 145, y 5)
     - 0.96 (x 145, y 10)
     - 0.80 (x 145, y 10)
   * - densest 5 um bin of the die at the tree stage
     - 0.985 (the hot spot)
     - 0.976 (x 5, y 25)
     - 0.987 (x 140, y 150)
   * - 5 um bins of 0.9 or more at the tree stage
     - 115 of 1,256
     - 129 of 1,256
     - 129 of 1,269
   * - clock gate copies (in the hot spot)
     - 4,004 (40)
     - 3,843 (29)
     - 3,951 (12)
   * - tree stage, legalized: setup / hold SS / hold FF
     - +2.5 / +27.2 / +8.9
     - +6.6 / +26.3 / +7.5
     - -1.2 / +26.3 / +7.8
   * - hot spot route usage, mean nets per gcell, M2 / M3 / M4 / M5
     - 10.8 / 14.2 / 10.7 / 7.6
     - 8.0 / 8.8 / 6.3 / 2.1
     - 8.3 / 6.4 / 3.5 / 1.8
   * - hot spot route usage, most nets in one gcell, M2 / M3 / M4
     - 21 / 21 / 16
     - 17 / 17 / 14
     - 18 / 17 / 12
   * - busiest place of the hot spot's size, mean nets per gcell on M2 to M4
     - 37.1 (x 141, y 3)
     - 35.4 (x 135, y 148)
     - 35.2 (x 138, y 147)
   * - link 1's field (x 100 to 150, y 15 to 45), mean nets per gcell, M2 / M3 / M4 / M5
     - 7.9 / 10.0 / 6.6 / 3.8
     - 8.0 / 9.9 / 6.4 / 3.8
     - 8.4 / 11.4 / 7.7 / 5.2
   * - global route: setup / hold SS / hold FF
     - -12.0 / +26.2 / +5.0
     - -26.4 / +20.5 / +4.7
     - -14.8 / +18.9 / +6.0
   * - global route repaired, full route: setup / hold SS / hold FF
     - -109.4 / +27.6 / +5.6
     - -69.2 / +27.9 / +7.5
     - -56.6 / +19.0 / +8.4
   * - global route round 2: setup / hold SS / hold FF
     - +4.1 / +28.2 / +10.0
     - +5.7 / +29.6 / +10.1
     - +4.6 / +19.0 / +10.0
   * - global route overflow
     - 0
     - 0
     - 0

From the route log of this run:

.. code-block:: text

   Total          5321602       1867077           35.08%             0 /  0 /  0
   global route: 0 congested places
   global route repaired: ss setup -56.6 (tns -2247.5) ss hold 19.0 (tns 0.0) ff hold 8.4 (tns 0.0), failing setup 124 hold 0
   global route round 2: ss setup 4.6 (tns 0.0) ss hold 19.0 (tns 0.0) ff hold 10.0 (tns 0.0), failing setup 0 hold 0

Results
-------

The hot spot stays clear. Its fill rises from 57% to only 64% over the
stages, against 98% in the run of 87f001d. Its route usage is below the
hot-spot trial's on every layer. The densest bins of the die are now in the
north band (x 105 to 145 um, y 150 um), along the AXI pins, which was
already at 0.97 to 0.98 in both earlier runs. The busiest place of the hot
spot's size is also there, at about the level of the same place in the run
of 87f001d (35.9), which held no violation of its detailed route after the
15th iteration. Link 1's logic spread north into the freed column. After
the tree stage its field is mostly at 85 to 97% up to y 50 um, where the
earlier runs were that dense up to y 35 um, and its route usage from y 15
to 45 um is 1.1 to 1.4 nets per gcell higher on M3 to M5.

The tree stage ends 1.2 ps short of setup on one endpoint
(``u_power_ctrl.iso_hold[7]_reg/D``, also the placed repair's worst
endpoint in the hot-spot trial). Round 2 of the route stage repairs it, and
ends at +4.6 ps, between the two earlier runs. Hold at SS falls to +19.0 ps
on one endpoint, the scan input ``scan_in[0]`` to
``u_mbist_ctrl.untested[7]_reg/SI``. Read back from the saved database, the
next endpoint is at +26.3 ps.

The floorplan check passes by one cell. It counts cells named under
``u_ctx_engine`` within 30 um in front of the pin edge and in the 2.1 um
between the two macros of the pair. The new column holds mostly link 1's
logic (294 of 428 um2 after global placement). Of the 179 cells on the
signal nets of bank 1 B, 40 lie within 30 um in front of its pins and 78
within 30 um behind its back edge, most of them top-level cells west of the
pair.

The pins follow the first placement, which the moved macros changed. 1,358
of the 1,429 pins moved inside the edge span of their group, the median
shift of a group being 0.2 to 8 um. Some AXI control pins moved by up to
113 um.

Not checked
-----------

No detailed route was run, so whether the router converges with this
floorplan is not shown. The CI constraint checks (``check/passed``), clock-pin slew and sign-off were
not run. The hand-off views and the integration tables were not rebuilt for
the moved pins.

Static IR drop
--------------

The bump map was chosen with the context row against the channel: VDD took
the site over bank 1, (3, 2), and the VDD worst was over bank 0
(run record "IR: power grid and bump map"). After the move bank 0 spans
x 58.3 to 77.2 um, beside bump column 1, whose sites at rows 2 and 3 were
VSS and VDD.

Sign-off's ir check needs the final netlist and the workload, so the drop
was estimated relatively instead: ``analyze_power_grid`` on a tree-stage
database, with the bump sites as M9 pins, the SS libraries and a uniform
activity of 0.15 on every net. The same estimate on the tree stage of
af16d43, whose sign-off read VDD 2.16% and VSS 2.19%, reads VDD 1.98% and
VSS 2.14%. The script is ``scripts/ir_estimate.tcl``; these figures are estimates of
an estimate.

.. list-table:: Relative IR estimate, worst drop (% of 0.7 V)
   :header-rows: 1

   * - database and bump map
     - VDD
     - VSS
     - worst VDD cell
   * - tree stage of af16d43, committed map
     - 1.98
     - 2.14
     - (100.7, 124.5), at bank 0 B's north-east corner
   * - this trial's tree stage, committed map
     - 2.12
     - 2.13
     - (78.5, 124.5), at bank 0 B's north-east corner
   * - this trial, (1, 2) VDD and (1, 3) VSS
     - 2.06
     - 2.13
     - (78.5, 124.5)
   * - this trial, (2, 2) VDD and (2, 3) VSS
     - 2.03
     - 2.18
     - (78.5, 124.5)
   * - this trial, both swaps
     - 2.03
     - 2.21
     - (78.5, 124.5)

Scaled by the ratio of sign-off to estimate on af16d43 (1.09 for VDD, 1.02
for VSS), the committed map would read about 2.31% on VDD, 0.09% under the
limit of 2.4%. ``flow/pdn.tcl`` now gives site (1, 2) to VDD and (1, 3) to
VSS, the swap with the lowest worst of the two nets: about 2.25% on VDD and
2.18% on VSS by the same scaling. The ``[power]`` sources of
``signoff/brayer_te.toml`` are those that a floorplan stage with the change
wrote on the synthesis of the closing run of b1f7caa.
