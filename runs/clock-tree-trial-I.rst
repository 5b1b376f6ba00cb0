Clock tree trial I: root feed and gates on port enables
=======================================================

The sign-off of make signoff of af16d43, continued at 6309097, missed setup
at SS by 71.0 ps on 23 endpoints, and clock skew explains the whole miss
(Clock skew on the setup misses of af16d43). This trial changes
``flow/cts.tcl`` at two of the tree-side causes found there and judges each
change on the tree-stage and global-route databases only.

All runs start from the placement of the closing run of 87f001d
(``/var/cache/brayer_close6/build/flow``), whose stages synth to place were
copied to ``/var/cache/brayer_treetrial/flow``. The tree stage was run by
``make cts FLOW_DIR=/var/cache/brayer_treetrial/flow FLOW_THREADS=4`` from
the checkout of c24189c, whose flow scripts and constraints equal those of
87f001d. Global routing was run with a copy of ``flow/route.tcl`` that ends
after ``save_stage groute``, in the same environment as the flow. With
``flow/cts.tcl`` unchanged the tree stage reproduced that run's exactly: the
same database byte for byte, and the same log but for the thread count. The
baseline's global-route figures are therefore those of the run itself (its
``route/route.log``, and its ``groute`` database read with the saved global
routes, which gave the same worst slacks as its log). Timing was read in
OpenROAD sessions of 4 threads, one at a time, with the flow's constraints
and its two corners, and TT as well on the tree stage. Every figure rests on
the typical-only SRAM views and on estimated parasitics, so all of them are
estimates. No detailed route and no sign-off ran.

Causes
------

The clock port ``clk`` is on the west edge. It fed the always-on tree
through a pad and, on the same net, the strip's gate
``u_strip_clock_gate.u_icg`` in the clamp channel 218 um to the east, with
no buffer between. On the baseline tree the gate's clock pin had 257.6 ps of
slew at SS and 231.9 ps at TT, and the gate took 57 ps from CLK to GCLK.

The tree ends at the clock gates, and the branches are padded until the
gated and free registers of each side meet at one mean. Each gate's clock
pin therefore leads the register mean, which the port budgets count from,
by its own delay. On the baseline tree the lead was 29.4 ps on the
always-on side and 31.1 ps in the strip (SS, mean of early and late). Of
the 4,663 gates, 151 have an enable timed from an input port
(``linkN_tx_ready``, ``wq_evt_ready``, ``axi_awready``, ``axi_arready``),
among them the 14 gates of the record's 23 endpoints.

The third cause of the record, light leaves and wire-only levels of the
tree builder on some capture branches, was not changed.

Changes tried
-------------

A. Root feed. The always-on side starts at a BUFx12 beside the port, and the
strip's gate is fed by a BUFx12 halfway along the 218 um. The position was
read on the baseline tree database in one session, by inserting and removing
the feed and reading the gate at SS:

.. list-table:: Strip gate feed on the baseline tree, SS (ps)
   :header-rows: 1

   * - BUFx12 feed
     - Slew at CLK
     - GCLK arrival, late
   * - none (baseline)
     - 257.6
     - 172.1
   * - at the port
     - 215.8
     - 167.3
   * - at a third
     - 109.5
     - 158.2
   * - halfway
     - 71.9
     - 162.0
   * - at two thirds
     - 43.9
     - 171.7
   * - at the port and halfway
     - 71.0
     - 166.6
   * - at a third and at two thirds
     - 40.5
     - 171.8

The wire itself is slow, so a buffer at the port leaves most of the slew,
and every further buffer costs more delay than its wire saves. A first run
with a BUFx12 every 70 um (four) made the strip's branch 18 ps later, so
that four pads went ahead of the always-on side. It was stopped after the
padding.

B. Root feed and port gates. As A, and each gate with an enable timed from
an input port takes its clock through a BUFx4 of its own, one for the gates
of each leaf net (151 gates, 75 buffers). Their clock pins then sit around the
register mean (374.6 to 418.2 ps at SS, against 400.7), and their 1,414
registers one stage after it.

Results
-------

.. list-table:: Tree and timing (ps; setup at SS, hold at SS and FF)
   :header-rows: 1

   * - Figure
     - Baseline
     - A: root feed
     - B: root feed and port gates
   * - mean register clock arrival at SS, FF, tree stage
     - 401.8, 240.3
     - 399.3, 238.5
     - 400.7, 239.2
   * - register arrival at SS, least to most, tree stage
     - 378.9 to 425.1 (46.2)
     - 372.2 to 432.8 (60.6)
     - 371.3 to 446.5 (75.1)
   * - gate clock pins at SS, always-on and strip means, tree stage
     - 372.3, 369.3
     - 374.0, 358.8
     - 375.1, 359.4
   * - worst clock-pin slew at TT, tree stage (at the strip gate's CLK)
     - 231.9
     - 66.5
     - 66.5
   * - port registers, farthest from the mean at SS, tree stage
     - 16.7
     - 19.0
     - 45.8
   * - tree built, before repair
     - -156.4 (TNS -58,096), 1,174 failing
     - -156.4 (TNS -65,425), 1,249 failing
     - -156.4 (TNS -64,271), 1,213 failing
   * - tree stage, legalized
     - 2.5, 27.2, 8.9
     - 4.4, 27.2, 7.9
     - 7.8, 27.2, 6.1
   * - global route, before repair
     - -12.0 (TNS -150.4), 36 failing
     - -11.0 (TNS -162.5), 38 failing
     - -10.9 (TNS -122.6), 30 failing
   * - global route, round 1 and full reroute
     - -109.4 (TNS -7,749.7), 176 failing
     - -51.1 (TNS -1,658.2), 129 failing
     - -81.2 (TNS -1,529.7), 125 failing
   * - global route, round 2
     - 4.1, 28.2, 10.0
     - 5.4, 28.0, 10.0
     - 6.1, 27.5, 10.0
   * - mean register clock arrival at SS, FF, global route
     - 380.9, 220.3
     - 381.9, 222.6
     - 383.1, 223.2
   * - hold buffers inserted: tree stage, round 1, round 2
     - 304, 74, 42 (420)
     - 433, 104, 23 (560)
     - 309, 129, 43 (481)

The record's endpoints are listed below for the baseline and B, with
copies of a gate on one line. The start is that of the worst setup path,
which for ``_98532_`` and three ``e_data`` registers is no longer the port
of the record. Capture is the early clock arrival at the endpoint at SS,
and hold is the worst hold slack at FF into the same pin.

.. list-table:: The record's endpoints at global route round 2 (ps)
   :header-rows: 1

   * - Endpoint
     - Start
     - Capture, baseline
     - Capture, B
     - Setup, baseline
     - Setup, B
     - Hold at FF, baseline
     - Hold at FF, B
   * - ``u_link2.gate_9352`` and two copies
     - ``link2_tx_ready``
     - 309.1 to 312.4
     - 338.6 to 341.0
     - 36.4 to 40.1
     - 28.9 to 31.6
     - 80.0 to 82.8
     - 61.9 to 64.3
   * - ``u_link2.gate_9351`` and two copies
     - ``link2_tx_ready``
     - 309.1 to 312.4
     - 338.6 to 341.1
     - 55.3 to 58.9
     - 48.0 to 50.8
     - 66.9 to 69.6
     - 48.7 to 51.0
   * - link 2 ``count[1]``, ``count[0]``, ``tail``
     - ``link2_tx_ready``
     - 350.9 to 354.3
     - 353.4 to 356.7
     - 67.9, 75.5, 92.6
     - 33.7, 41.2, 58.3
     - 63.4, 83.4, 50.0
     - 63.2, 83.9, 50.0
   * - ``_98532_`` and four copies
     - ``u_pwr_good_sync.stage2_reg``
     - 327.6 to 329.4
     - 353.0 to 355.9
     - 64.3 to 65.0
     - 45.7 to 48.7
     - 74.5 to 75.6
     - 52.1 to 54.0
   * - ``_98533_`` and four copies
     - ``axi_arready``
     - 327.0 to 341.6
     - 353.2 to 367.6
     - 146.1 to 158.9
     - 170.5 to 182.9
     - 61.6 to 72.3
     - 39.0 to 49.6
   * - ``u_cfg_agent.e_data[1,3,4,5,7]``
     - ``u_wq_ingress`` and ``u_cfg_agent`` registers
     - 355.2 to 366.3
     - 354.4 to 365.5
     - 20.0 to 58.6
     - 19.6 to 39.6
     - 13.7 to 35.4
     - 14.3 to 35.2
   * - ``u_link0.u_tx.tx_slot_last[1]``
     - ``u_axi_read_master.beat_valid_q[0]_reg``
     - 357.1
     - 356.6
     - 126.9
     - 124.5
     - 58.8
     - 58.8

In A these endpoints stay within 5 ps of the baseline in capture and setup,
except ``_98532_`` (51.1 to 51.5 ps of setup against 64.3 to 65.0) and the
``e_data`` registers (9.9 to 48.0 against 20.0 to 58.6).

In B the gates' capture clock comes 25 to 30 ps later, as intended. Their
setup slack after round 2 is nonetheless lower than the baseline's on the
link 2 paths. Repair works only on failing endpoints: in the baseline these
paths failed after global routing and were sped up (data arrival at
``u_link2.gate_9352/ENA`` 1,298.6 ps), in B they passed and were left
(1,335.3 ps). The gain in skew is spent as less repair, and the slack after
round 2 no longer shows it.

Report lines
------------

.. code-block:: text

   baseline
   clock branches before padding: {always_on free} 391.7 {always_on gated} 420.9 {strip gated} 433.5 {strip free} 412.8
   clock branches after padding: {always_on free} 421.6 {always_on gated} 427.8 {strip gated} 427.7 {strip free} 430.5
   legalized: ss setup 2.5 (tns 0.0) ss hold 27.2 (tns 0.0) ff hold 8.9 (tns 0.0), failing setup 0 hold 0
   global route round 2: ss setup 4.1 (tns 0.0) ss hold 28.2 (tns 0.0) ff hold 10.0 (tns 0.0), failing setup 0 hold 0

   A and B
   clock root: a BUFx12 at the port for the always-on side, one halfway along the 218 um to the strip's gate
   clock branches before padding: {always_on free} 378.1 {always_on gated} 406.6 {strip gated} 416.4 {strip free} 395.8
   clock branches: 1 buffers on the root net ahead of the always-on side
   clock branches after padding: {always_on free} 424.4 {always_on gated} 430.7 {strip gated} 416.4 {strip free} 419.4

   B
   clock gates: 151 enables timed from input ports, clocked through 75 buffers
   legalized: ss setup 7.8 (tns 0.0) ss hold 27.2 (tns 0.0) ff hold 6.1 (tns 0.0), failing setup 0 hold 0
   global route repaired: ss setup -81.2 (tns -1529.7) ss hold 26.9 (tns 0.0) ff hold 5.7 (tns 0.0), failing setup 125 hold 0
   global route round 2: ss setup 6.1 (tns 0.0) ss hold 27.5 (tns 0.0) ff hold 10.0 (tns 0.0), failing setup 0 hold 0

Outcome
-------

Neither change is kept, and ``flow/cts.tcl`` is left as it was. A removes
the slow root net, but the always-on side is then padded to the strip's
arrival, so the mean latency stays where it was (381.9 against 380.9 ps at
SS after global route). It needs 140 more hold buffers (560 against 420),
and the record's endpoints end no better. B clocks the port-fed gates at the
register mean, but repair then does less on their paths, so after round 2
the link 2 endpoints keep 7 to 34 ps less slack than in the baseline. It
also moves the port registers behind those gates to 45.8 ps from the mean at
SS, against 16.7 ps, where sign-off allows 55.55 ps (Full pass: make signoff
from a clean checkout, Sign-off, failed at 56.9 ps). Both leave a better
state after the first repair round (worst -51.1 and -81.2 ps against -109.4
ps) but raise the final worst setup by only 1.3 and 2.0 ps. At these stages
the repair rounds, which stop at their margin, take up a change in skew on
any path that fails before them.

The tried scripts are kept in the build folder as ``cts.tcl.root_only`` (A)
and ``cts.tcl.root_and_gates`` (B).

Not checked
-----------

No detailed route, extraction or sign-off ran, so whether the record's
misses close is not known. On the databases of af16d43 the endpoints that
failed when routed had lost 23.5 to 74.3 ps against global route (Closing
run of fafb0b4, Global route against extraction), more than any margin here.
The hold cell on the link 2 path (``hold10236`` in af16d43) was not touched,
and the record's third cause was not changed. Only the ``func`` view of the
flow (``constraints/flow.sdc``) was timed, not ``func_sw_off``, ``mbist`` or
``scan_shift``. The port registers were found by their timed paths to and
from the data ports, which may differ from sign-off's own list, and for B
they were read at the tree stage only. The clock pin slew at TT was read on
the tree stage only. The pads still come in whole BUFx12 stages, so at the
tree stage the always-on side's gated registers end about 14 ps after the
strip's in A and B, against 1 ps in the baseline. After global route the
baseline's sides are 15 ps apart as well.
