Routing hot spot beside the clamp channel
=========================================

The detailed route of the closing run of 87f001d
(``/var/cache/brayer_close6/build/flow``) stalls in one place on the south
edge. This place is x 142.5 to 150 um and y 4 to 15 um, in link 1's transmit
slots, just west of the clamp channel (x 153.36 to 155.52 um). The router
writes its violation map every fifth iteration. 773 of the 897 violations
after iteration 5 lie in that place, then 363 of 365 after iteration 10, and
all 215 after iteration 15. Most of them are end-of-line keep-out, shorts,
metal spacing and cut spacing on M2 to M4:

.. code-block:: text

   violation type: Lef58EolKeepOut
       srcs: net:u_link1.u_tx.fill_data\[207\] net:u_link1.u_tx.ready_push_data\[34\]
       bbox = (149.1120, 11.2370) - (149.1300, 11.2450) on Layer M3
   violation type: Short
       srcs: net:_51308_ net:_51310_
       bbox = (146.2450, 5.5080) - (146.3630, 5.5260) on Layer M2
   violation type: Lef58CutSpacingTable
       srcs: net:_43303_ net:_43307_
       bbox = (147.3300, 6.7920) - (147.3480, 6.8160) on Layer V3

.. list-table:: Violations after each iteration (DRT-0199 in ``route/route.log``)
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 3
     - 5
     - 10
     - 13
     - 16
     - 17
   * - violations
     - 55,901
     - 13,900
     - 2,059
     - 897
     - 365
     - 216
     - 215
     - 2,457

From iteration 13 to iteration 16 the count stayed at about 215. Iteration 17
is the router's first large rip-up.

Cause
-----

The cells in that place were counted on each stage database of the run, by
the centre of each cell. The place's area is 82.5 um2.

.. list-table:: Cells in x 142.5 to 150, y 4 to 15 um, run of 87f001d
   :header-rows: 1

   * - stage
     - cells
     - area (um2)
     - fill
     - added by the stage
   * - global placement
     - 276
     - 46.3
     - 56%
     -
   * - placement
     - 354
     - 62.0
     - 75%
     - 12.4 um2 of cells moved in from the east, 4.1 um2 of new buffers
   * - tree stage
     - 445
     - 80.5
     - 98%
     - 40 clock gate copies (12.8 um2), clock, scan enable and tie cells
   * - global route
     - 447
     - 80.7
     - 98%
     -

Global placement fences only the members of a group with a region, and the
clamp channel has no group. The placer therefore spread always-on cells into
the channel as if it were free space. After global placement 782 always-on
cells (taps aside) reached past the channel's west edge, 439 of them from
``u_link1``. The place stage moves every always-on cell that it finds in
the channel or the strip to the channel's west edge (960 moved in the run).
Legalization then pushed the cells already there, mostly link 1's slot
multiplexers (``OAI22x1``) and ``slot_data`` registers, westwards into the
hot spot. The tree stage then adds the clock gate copies. In link 1's slot
field the registers of 33 gates of 64 registers each are interleaved bit by
bit, so every few microns needs a copy of most of these gates. In the 5 um
bin at x 145, y 10, the tree stage added 13 copies beside 43 registers. The
place went from 56% at global placement to 98% at the tree stage.

Change
------

``flow/global_place.tcl`` covers the clamp channel with a placement
blockage for the routability-driven global placement and removes it after.
The first placement, which the pins follow, is unchanged, and the pins came
out at the same positions as in the run. The clamps are still put into
their channel slots after placement, as before.

Run
---

The stages floorplan to tree were copied to
``/var/cache/brayer_hottrial/flow`` and run with ``make gplace place cts
FLOW_DIR=/var/cache/brayer_hottrial/flow FLOW_THREADS=4`` from the checkout
of 0aefd01 with the change. Its flow scripts equal those of 87f001d apart
from this change. The floorplan was run again because its input checksums
name the build folder, and its database came out identical to the run's.
Global routing ran with a copy of ``flow/route.tcl`` that ends after
``save_stage groute``, in the same environment as the flow. Density counts
every standard cell overlapping a 5 x 5 um bin, over the bins that macros
leave at least half free. Route usage is the number of nets whose global
route guides cover a 0.57 um gcell, over the 266 gcells of the hot spot.
Timing is the flow's own ``report_slack`` (SS setup, SS and FF hold, in ps),
on estimated parasitics and the typical-only SRAM views, so all figures are
estimates.

.. list-table:: Before (87f001d) and after the change
   :header-rows: 1

   * - figure
     - before
     - after
   * - always-on cells in the channel after global placement
     - 782
     - 75
   * - always-on cells moved out of the strip and the channel at placement
     - 960
     - 233
   * - hot spot fill: global placement / placement / tree stage
     - 56% / 75% / 98%
     - 60% / 62% / 75%
   * - densest 5 um bin of the hot spot at the tree stage
     - 0.98 (x 145, y 5)
     - 0.96 (x 145, y 10)
   * - densest 5 um bin of the die at the tree stage
     - 0.985 (the hot spot)
     - 0.976 (link 0, x 5, y 25)
   * - 5 um bins of 0.9 or more at the tree stage
     - 115
     - 129
   * - clock gate copies (in the hot spot)
     - 4,004 (40)
     - 3,843 (29)
   * - tree stage, legalized: setup / hold SS / hold FF
     - +2.5 / +27.2 / +8.9
     - +6.6 / +26.3 / +7.5
   * - hot spot route usage, mean nets per gcell, M2 / M3 / M4 / M5
     - 10.8 / 14.2 / 10.7 / 7.6
     - 8.0 / 8.8 / 6.3 / 2.1
   * - hot spot route usage, most nets in one gcell, M2 / M3 / M4
     - 21 / 21 / 16
     - 17 / 17 / 14
   * - global route repaired, full route: setup / hold SS / hold FF
     - -109.4 / +27.6 / +5.6
     - -69.2 / +27.9 / +7.5
   * - global route round 2: setup / hold SS / hold FF
     - +4.1 / +28.2 / +10.0
     - +5.7 / +29.6 / +10.1
   * - global route overflow
     - 0
     - 0

The hot spot now has about the same fill as the rest of link 1's slot field
and link 0's, which are at 85 to 97% after the tree stage in both runs and
routed clean in the run of 87f001d. Die-wide the dense bins did not fall: the
cells that the channel no longer takes spread over the always-on area. Their
count at 0.9 or more rose from 115 to 129. One bin of the hot spot (x 145,
y 10) is still at 0.96, mostly registers and 17 gate copies. Global route
round 2 is 1.6 ps better in setup and no worse in hold.

The change is not kept. With it, the project's floorplan check on the
placed database (``make ci-floorplan``, run by CI on a clean checkout of
d6a2004) fails:

.. code-block:: text

   FAIL macro u_ctx_engine.g_bank[1].u_bank.u_ram_b.u_macro (FN) has its pins away from u_ctx_engine: 7 cells in front, 8 behind

That macro's pins face east, and only 4.3 um separate its pin edge from the
clamp channel, so with the channel blocked the cells that its pins connect
to were placed behind it. The macro facing the channel at that distance is
a floorplan matter, left for the floorplan stage together with the
blockage. ``flow/global_place.tcl`` is back as in 87f001d.

Detailed route of the trial
---------------------------

The trial's global-route database was routed in detail in a session of its
own (8 threads, ``detailed_route`` as the route stage calls it, started at
07:28 UTC), in the slot freed by stopping the closing run of 87f001d:

.. code-block:: text

   iteration     0      1      2     3    4   5   6   7   8
   trial         51741  11508  9609  434  22  12  12  7   0
   87f001d       55901  13900  12562 2059 1309 897 861 787 646   (405 after the 21st, stopped)

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1098405 um.
   Total number of vias = 1489627.
   [INFO DRT-0267] cpu time = 06:55:00, elapsed time = 00:57:00, memory = 19786.04 (MB), peak = 21194.79 (MB)

It routed with no violation after the 8th iteration, in 57 minutes, against
3 h 10 min without convergence for the closing run of 87f001d and 1 h 44 min
for that of af16d43. The map after the 5th iteration held 12 violations.
The routed database was then extracted as the route stage extracts it, and
timed at SS and FF with the flow's constraints read after the parasitics, as
the ECO reads them:

.. code-block:: text

   routed: ss setup -24.6 (tns -273.2) ss hold 23.7 (tns 0.0) ff hold 3.5 (tns 0.0), failing setup 33 hold 0

   u_link2.u_tx.tx_slot_data[0][51]_reg/D   -24.64
   u_cfg_agent.e_data[1]_reg/D              -20.43
   u_link2.u_tx.tx_slot_data[0][55]_reg/D   -20.05

Global route round 2 read +5.7 ps, so the routed loss is 30 ps at the worst
endpoint. The routed database of af16d43 read -32.1 ps in the flow before
its ECO, with the constraints read before any wire (21 to 23 ps better than
sign-off's reading).

Trial through the ECO and sign-off
----------------------------------

The trial's routed database was then taken through the ECO, finish and
sign-off by ``make signoff`` in a clone of f9d43ad with the
``flow/global_place.tcl`` of d6a2004, its stages up to route copied from the
trial (``/var/cache/brayer_trialso``, 8 threads, started 08:51 UTC). This is
a trial, not a closing run. The ECO repaired to +25.2 ps on its estimate,
stopped twice on DRT-1231 (``u_axi_write_master.in_data[1][54]_reg/SE``,
then ``u_route_table.target[9][1]_reg/D``) and routed in its third session:

.. code-block:: text

   after eco: ss setup -16.9 (tns -16.9) ss hold 18.8 (tns 0.0) ff hold 3.5 (tns 0.0), failing setup 1 hold 0

   OPEN  slack        81 of 84 items passed
         fail setup/func/SS: -0.016907 ns (at least 0), reset_copy_ingress_reg/QN to u_wq_ingress.ready_q_reg/D; 1 of 63446 endpoints miss
   FAIL  electrical   17 of 25 items passed
         fail slew/func/TT: 2 pins over; worst u_link1.gate_2722/B 0.3202 ns (at most 0.32)
         fail slew/func/FF: 32 pins over; worst u_link1.gate_2722/B 0.3437 ns (at most 0.32)

Setup at SS is missed by 16.9 ps on one endpoint in func, func_sw_off and
mbist, against 71.0 ps on 23 endpoints in the run of af16d43, and the
flow's own reading after the ECO equals sign-off's. The slew limit is
broken on the B inputs of two link 1 gates, by 0.2 ps at TT and by up to
23.7 ps on 32 pins at FF. The checks listed here had reported when this
record was written; the rest of the run (IR, clocks and the other checks,
the netlist simulations and views) had not.

Not checked
-----------

The cause of the slew misses at FF and of the remaining setup miss was not
read, and this trial's figures are not a closing run's. Clock-pin slew and
sign-off were not run on the trial. In the run of 87f001d, 2,396 of the
4,663 gates and copies drive 3 registers or fewer, because each gate's
registers are halved until a group lies within 20 um. An offline replay of
that splitting, on this placement, showed that a limit on each copy's load
(clock pins and wire) would leave about 2,660 copies instead of 3,843. It
would not thin the copies in the hot spot, so it was not tried.
