Runs
====

Each row is one run of the flow or of synthesis. Hold is at SS with ideal
clocks up to placement, and as the row says after the clock tree. Overflow is
the global router's total, DRC the detailed router's violation count.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synthesis, no clock gating, WQ_DEPTH 4
     - before 23d07de
     - synthesis
     -
     -
     -
     -
     -
     - 24,914
     - Synthesis: enable flops and clock gating
   * - synthesis with clock gating, WQ_DEPTH 2, 4, 8
     - ee9be90
     - synthesis
     -
     -
     -
     -
     -
     - 14,289 to 15,098
     - Synthesis: queue depth
   * - placement, strip legalized by domain, link columns facing
     - 9a9e337
     - detailed placement
     - -69.8
     - -2,603.5
     - -7.7
     - not run
     - not run
     - 17,837
     - Placement: fencing the switched strip
   * - placement as committed (flow of f509fb8)
     - 9a9e337
     - detailed placement
     - -112.7
     - -17,560.7
     - -7.7
     - not run
     - not run
     - 17,859
     - Placement: reset and clamp-enable paths
   * - trial: reset copies alone (not committed)
     - 9a9e337 and a working copy
     - detailed placement
     - -146.9
     - -8,199.0
     - -7.7
     - not run
     - not run
     - 17,870
     - Placement: reset and clamp-enable paths
   * - placement, clock gates opened by scan_en (flow of 33befc5)
     - 9a9e337
     - detailed placement
     - -113.8
     - -17,471.8
     - -7.7
     - not run
     - not run
     - 17,863
     - Placement: reset and clamp-enable paths
   * - placement with a fanout limit of 24
     - 9a9e337
     - detailed placement
     - -212.8
     - -76,532.2
     - -7.7
     - not run
     - not run
     - 17,918
     - Placement: reset and clamp-enable paths
   * - placement, reset copies, clamp enable merged by synthesis
     - working copy of the reset-copy change
     - detailed placement
     - -78.7
     - -1,819.2
     - -7.7
     - not run
     - not run
     - 17,897
     - Placement: reset copies and clamp-enable copies
   * - placement, reset copies and 16 clamp-enable copies
     - 0cc5d3d
     - detailed placement
     - -3.6
     - -3.6
     - -7.7
     - not run
     - not run
     - 17,847
     - Placement: reset copies and clamp-enable copies

   * - clock tree and routing on the previous RTL's placement (back end of 9fc4d41)
     - 9a9e337
     - detailed routing, fill, GDS
     - -145.9 (SS, extracted)
     - -6,511.3
     - -1.7 (FF)
     - 0
     - 0
     - not measured
     - Clock tree and routing: first pass; First full sign-off run
   * - clock tree on the placement of the committed RTL (back end of 9fc4d41)
     - 0cc5d3d
     - global routing, stopped on overflow
     - -86.1 (SS, after the tree)
     - -1,122.5
     - -43.4 (FF)
     - 9,872
     - not run
     - not measured
     - Clock tree and routing: first pass
   * - clock tree with split gates, strip gate on the root and chains in clock order (run e5, flow of 2c0a6aa)
     - 0cc5d3d
     - clock tree, legalized
     - +3.3 (SS, placement parasitics)
     - 0.0
     - +9.6 (FF)
     - 0 at global route
     - not run
     - not measured
     - Clock tree: gates as the last stage, chains in clock order
   * - make signoff from a clean checkout (run B)
     - 0cc5d3d (flow of 8eea89f, ECO of 30ae725)
     - detailed routing, ECO, fill, GDS, sign-off
     - -93.0 (SS, sign-off)
     - -2,073
     - met (sign-off, every mode and corner)
     - 0
     - 0
     - see Full pass
     - Full pass: make signoff from a clean checkout
   * - hand-off views of run B's final database (make views)
     - 0cc5d3d (flow of 8eea89f, ECO of 30ae725)
     - views and their read-back
     - -93.0 (SS, final netlist with the written SDC and SPEF)
     -
     -
     -
     -
     - 25,172 (25,177 in the Liberty models)
     - Hand-off views of run B
   * - power grid trials on run B's final database, grid rebuilt (t1 to t17)
     - 0cc5d3d (flow of 8eea89f, ECO of 30ae725); grid of the ``flow/pdn.tcl`` after ddcf253
     - power grid, sign-off ir
     -
     -
     -
     -
     - 147 markers in 4 rules, all between run B's signal wires and the new straps
     -
     - IR: power grid and bump map
   * - t1 and t3: tree of 22116a2 and route stage of b6998fa on run B's placement
     - 0cc5d3d (flow of 8eea89f to placement)
     - t1 tree, t3 detailed route
     - -55.2 (t3 routed)
     - -2,473
     - -0.8 (FF)
     - 0
     - 0
     -
     - Clock tree: clock-pin slew and the scan enable tree; Route stage: setup at SS on the global routes
   * - closing run: make signoff of 678080a
     - 0cc5d3d
     - sign-off
     - -75.2
     - -1,857
     - +5.1 (FF)
     - 0
     - 0
     - 19,907
     - Closing run: make signoff of 678080a
   * - trial A: links 0 and 1 share the width beside their columns (13bb30e)
     - 0cc5d3d
     - placement
     - -120.5
     - -144.1
     - -7.7
     -
     -
     - 17,773
     - Closure, third attempt
   * - trial B: trial A with the synthesis buffers removed
     - 0cc5d3d
     - placement
     - -50.9
     - -333.1
     - -7.7
     -
     -
     - 17,746
     - Closure, third attempt
   * - trial A2: trial A with a buffer at each port (72ebee5)
     - 0cc5d3d
     - placement
     - -103.5
     - -294.6
     - +16.0
     -
     -
     - 17,931
     - Closure, third attempt
   * - trial C: buffering ECO (9c1e007) on the routed database of 678080a, repair estimate
     - 0cc5d3d
     - ECO repair (detailed route killed, out of memory)
     - +0.4
     - 0
     - +5.1 (FF)
     -
     -
     -
     - Closure, third attempt
   * - trial A3: place stage of 8293cae (port buffers on their own nets, strip join fix)
     - 0cc5d3d
     - placement
     - -103.4
     - -292.7
     - +16.0
     -
     -
     - 17,931
     - Closure, third attempt
   * - trial E: route stage of 070ff28, saved global routes read again
     - 0cc5d3d
     - global route, round 4
     - -115.3
     - -487.7
     - +9.4 (FF)
     - 0
     -
     -
     - Closure, third attempt
   * - trial F: route stage of 95f39ba on the tree of 070ff28
     - 0cc5d3d
     - global route, round 2
     - +5.6
     - 0
     - +10.0 (FF)
     - 0
     -
     -
     - Closure, third attempt
   * - closing run of the third attempt: make signoff of 070ff28
     - 0cc5d3d
     - sign-off (701 output-port loops)
     - -88.8
     - -886.7
     - +6.0 (FF)
     - 0
     - 1,379 (ECO)
     - 19,701
     - Closing run of the third attempt: make signoff of 070ff28
   * - make signoff of af16d43, stopped in the ECO and continued at 6309097
     - 0cc5d3d
     - sign-off
     - -71.0
     - -613.4
     - +5.6 (FF)
     - 0
     - 0
     - 19,675
     - Closing run of af16d43, continued at 6309097
   * - trial H: tree and route stages of d15d772 (SDC after the parasitics) on the placement of af16d43
     - 0cc5d3d
     - global route, round 2
     - +4.1
     - 0
     - +10.0 (FF)
     - 0
     -
     -
     - Closing run of af16d43, continued at 6309097
   * - make signoff of fafb0b4 (setup margins 30 ps at global route, 25 ps in the ECO), stopped in detailed routing
     - 0cc5d3d
     - global route, round 2
     - +29.2
     - 0
     - +10.0 (FF)
     - 0
     - 447 at the 30th iteration
     -
     - Closing run of fafb0b4
   * - make signoff of 87f001d (route rounds at 5 ps, ECO at 25 ps), stopped in detailed routing
     - 0cc5d3d
     - global route, round 2
     - +4.1
     - 0
     - +10.0 (FF)
     - 0
     - 405 at the 21st iteration
     -
     - Closing run of 87f001d
   * - clock tree trial I, A: buffers on the root feed of the strip's gate, placement of 87f001d
     - 0cc5d3d
     - global route, round 2
     - +5.4
     - 0
     - +10.0 (FF)
     - 0
     -
     -
     - Clock tree trial I
   * - clock tree trial I, B: A and a buffer ahead of each gate of a port-fed enable
     - 0cc5d3d
     - global route, round 2
     - +6.1
     - 0
     - +10.0 (FF)
     - 0
     -
     -
     - Clock tree trial I
   * - hot spot trial: clamp channel blocked during global placement, floorplan of 87f001d
     - 0cc5d3d
     - global route, round 2
     - +5.7
     - 0
     - +10.1 (FF)
     - 0
     -
     -
     - Routing hot spot beside the clamp channel
   * - context row trial: row a logic column short of the channel, channel blocked, synthesis of 87f001d
     - 0cc5d3d
     - global route, round 2
     - +4.6
     - 0
     - +10.0 (FF)
     - 0
     -
     -
     - Context row and the clamp channel
   * - make signoff of 12057a0 (closing run; channel blocked, row moved, bump (1, 2) on VDD, fanout bound 48)
     - 0cc5d3d
     - global route, round 2
     - +5.6
     - 0
     - +10.0 (FF)
     - 0
     -
     -
     - Closing run of 12057a0
   * - make signoff of 12057a0, signoff
     - 0cc5d3d
     - sign-off (SIGNOFF OPEN, slack)
     - -36.8
     - -126
     - +4.7 (FF)
     - 0
     - 0 after 10 iterations
     - 19,574
     - Closing run of 12057a0
   * - ECO trial: setup repair by sizing and threshold only (f7b058f) on the route database of 12057a0
     - 0cc5d3d
     - ECO, extracted
     - +24.8
     - 0
     - +4.8 (FF)
     - 0
     - 0
     -
     - ECO: what the repair sees on the nets it touches
   * - make signoff of f7b058f (closing run; ECO setup repair by sizing and threshold only; stages to routing from 12057a0's build by checksum)
     - 0cc5d3d
     - sign-off (SIGNOFF PASS)
     - +24.8
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 19,574
     - Closing run of f7b058f
   * - make signoff of f7b058f, full rebuild from an empty build folder
     - 0cc5d3d
     - sign-off (SIGNOFF PASS)
     - +24.8
     - 0
     - +4.8 (FF)
     - 0
     - 0 after 10 iterations
     - 19,574
     - Closing run of f7b058f
   * - synthesis of release 1.1, WQ_DEPTH 2
     - 4694f50
     - synthesis
     -
     -
     -
     -
     -
     - 17,081
     - Outline of release 1.1
   * - placement trial, release 1.0's outline 244.08 x 162.0 um
     - 4694f50
     - placement
     - -3.1
     - -3.1
     - +16.1
     -
     -
     - 21,221
     - Outline of release 1.1
   * - placement trial, outline 259.2 x 172.8 um
     - 4694f50 (flow of 64eb5bd)
     - placement
     - 0.0
     - 0
     - +16.0
     -
     -
     - 21,324
     - Outline of release 1.1
   * - make signoff of 88d9df1, from an empty build folder
     - 88d9df1
     - sign-off (rtl, electrical and ir fail)
     - +17.6 (ECO view)
     - 0
     - +13.7 (FF, ECO view)
     - 0
     - 0
     -
     - Closing run of 88d9df1
   * - placement trial of the RTL frozen again (scan_en left to the tree stage), 4 threads
     - 984eec4
     - placement
     - -9.3
     - -25.7
     - +16.0
     -
     -
     - 20,830
     - IR: VSS straps of the strip grid
   * - IR trials: the placed trial's grid rebuilt with five M8 patterns in the strip
     - 984eec4
     - placement, relative IR estimate
     -
     -
     -
     -
     -
     -
     - IR: VSS straps of the strip grid
   * - make signoff of e1baf14, stopped in the route stage
     - e1baf14
     - global route, round 3
     - -53.2
     - -258.2
     - +15.0 (FF)
     - 0
     -
     -
     - Closing run of cb90259
   * - make signoff of cb90259, from an empty build folder; ECO round 3 (every net routed again) with 93cfe69's flow/eco.tcl
     - 27182d9
     - sign-off (electrical fails)
     - +20.2
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 23,346
     - Closing run of cb90259
   * - make final and make signoff of 347339b, from an empty build folder, no stage by hand
     - 9742a71
     - sign-off OPEN (die area); own check check_clamps fails
     - +20.1
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 23,244
     - Closing run of 347339b
   * - make signoff of d80280b, from an empty build folder, no stage by hand
     - 9742a71
     - sign-off OPEN (die area); own check check_clamps of d80280b fails on a clamp with swapped inputs, all own checks of 14f12ad pass on its database
     - +12.9
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 23,239
     - Closing run of d80280b
   * - make signoff of 880bde0, from an empty build folder, no stage by hand
     - 9742a71
     - sign-off OPEN (die area); own checks, netlist simulations and views pass in the make, which exits 0; every stage figure and runs/signoff.csv equal those of d80280b
     - +12.9
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 23,239
     - Closing run of 880bde0

``layout.png`` is the routed layout of make signoff of 880bde0, drawn by
``flow/picture.tcl`` (``make final-picture``) and scaled the same way; the M8
and M9 supply straps, which now cover two thirds of each layer, lie on top. ``ir_VDD.png``, ``ir_VDD_SW.png`` and ``ir_VSS.png`` are drawn by
``scripts/ir_map.py`` (``make ir-maps``) from that run's voltage files
(worst drop VDD 11.4 mV, VDD_SW 10.15 mV, VSS rise 15.94 mV), blue for no drop
and red for the net's worst. The net's own bumps are black crosses (three
points on the M9 straps under each 16 um pad), the other nets' bumps grey dots,
and the worst point a magenta square; macros, which have no rail points, are
white.

``place.png`` is the placement of commit 0cc5d3d, drawn by
``flow/picture.tcl`` during ``make place`` and scaled to 800 pixels with
ImageMagick's ``convert -resize 800x -colors 64``. The strip is the shaded
east part, with the clamp channel along its west edge.
