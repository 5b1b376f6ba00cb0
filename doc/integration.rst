Brayer-TE integration
=====================

``brayer_te`` is hardened as one flat block of 244.08 x 162.0 um in ASAP7. It
has two power domains on three supply nets: VDD for the always-on logic,
VDD_SW for links 2 and 3 and their window macros, which the package regulator
switches, and VSS, which both share. Supplies enter through bumps on the M9
straps of the block's own grid. Signal pins sit on the die edge: the link
ports on the south edge, the AXI and work-entry ports on the north edge, and
clock, reset, test and power handshake on the west edge. The block runs on
``clk`` at 900 MHz, and its TAP on ``tck`` at 25 MHz, asynchronous to
``clk``. The meaning of every port, the registers and the handshake rules are
given in the Brayer-TE interface. This document gives what the chip needs in
order to place, supply, clock, reset and test the block.

The bump map and the rail currents come from the closing run, ``make
signoff`` of commit 678080a (run record "Closing run: make signoff of
678080a"). The other layout figures come from ``make signoff`` of commit
8eea89f (run B, run record
"Full pass: make signoff from a clean checkout", build folders ``build/flow``
and ``build/signoff/flow`` of that checkout). The outline, pins and bumps can
still change with the floorplan and the bump rework, so each table names its
run.

Outline
-------

.. list-table:: Outline of run B
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
   * - die
     - (0, 0)
     - (244.08, 162.00)
   * - core (2.16 um from the die edge)
     - (2.16, 2.16)
     - (241.92, 159.84)
   * - switched strip, VDD_SW
     - (155.52, 2.16)
     - (241.92, 159.84)
   * - clamp channel, VDD
     - (153.36, 2.16)
     - (155.52, 159.84)

Signals are routed on M2 to M7 inside the block, and M8 and M9 carry the VDD
and VDD_SW meshes, which share VSS. The meshes cover the whole core, so no
chip-level signal may be routed across the block. The block has no power
switch and no level shifter, because both supplies are nominally 0.7 V.

Pins
----

Every signal pin sits on the die edge. The pins of each group are placed by
the pin placer inside the edge span that ``flow/pins.tcl`` gives the group,
so the bits of a bus are not in bit order. The LEF abstract gives the
position of each pin.

.. list-table:: Pin shapes
   :header-rows: 1

   * - Edge
     - Layer
     - Shape (um)
     - Pins
   * - west
     - M4
     - 0.084 x 0.024
     - 27
   * - north
     - M5 and M7
     - 0.024 x 0.084 (M5), 0.032 x 0.069 (M7)
     - 858
   * - south
     - M5 and M7
     - as north
     - 544

Pins are at least 0.096 um apart and at least 2 um from a corner.

.. list-table:: West edge (x = 0, M4), south to north, run B
   :header-rows: 1

   * - Pins
     - y (um)
   * - ``scan_out[5:0]``
     - 11.34 to 17.29
   * - ``tms``, ``tdi``, ``tdo``
     - 28.33 to 29.20
   * - ``trst_n``, ``tck``
     - 35.05, 35.15
   * - ``rst_n``
     - 37.74
   * - ``scan_out[7:6]``
     - 38.60, 38.70
   * - ``test_mode``
     - 38.89
   * - ``pwr_sw_ready``, ``pwr_sw_good``
     - 39.76, 40.24
   * - ``clk``
     - 156.59
   * - ``scan_in[7:0]``, ``scan_en``
     - 159.18 to 159.95

.. list-table:: North edge (y = 162.0), run B
   :header-rows: 1

   * - Group
     - Pins
     - x (um)
     - Layers (pins)
   * - work entries (``wq_valid``, ``wq_entry``, ``wq_ready``, ``wq_space``)
     - 134
     - 21.80 to 122.60
     - M5 100, M7 34
   * - events (``wq_evt_*``)
     - 34
     - 55.70 to 80.40
     - M5 25, M7 9
   * - AXI AR
     - 65
     - 36.40 to 143.82
     - M5 60, M7 5
   * - AXI R
     - 263
     - 27.02 to 144.40
     - M5 190, M7 73
   * - AXI AW
     - 65
     - 36.49 to 145.07
     - M5 59, M7 6
   * - AXI W
     - 291
     - 36.88 to 145.45
     - M5 101, M7 190
   * - AXI B
     - 6
     - 18.64 to 126.35
     - M5 6

The north pins lie between x = 18.6 and 145.5 um, west of the switched strip.

.. list-table:: South edge (y = 0), run B
   :header-rows: 1

   * - Group
     - Pins
     - x (um)
     - Layers (pins)
   * - ``link0_rx_*``
     - 68
     - 71.95 to 86.70
     - M5 40, M7 28
   * - ``link0_tx_*``
     - 68
     - 71.31 to 83.22
     - M7 68
   * - ``link1_rx_*``
     - 68
     - 131.53 to 143.15
     - M5 68
   * - ``link1_tx_*``
     - 68
     - 131.44 to 152.27
     - M5 63, M7 5
   * - ``link2_rx_*``
     - 68
     - 177.90 to 192.66
     - M5 62, M7 6
   * - ``link2_tx_*``
     - 68
     - 187.31 to 199.21
     - M5 25, M7 43
   * - ``link3_rx_*``
     - 68
     - 205.55 to 220.62
     - M5 27, M7 41
   * - ``link3_tx_*``
     - 68
     - 199.31 to 220.30
     - M5 48, M7 20

Each link's ports lie under its own logic, in link order from west to east.
The ports of links 2 and 3 are driven and loaded by cells on VDD_SW, so they
must connect only to UniPro stacks 2 and 3, which share that rail. Their
ready, valid, first and last outputs are held low in reset and until a
power-up completes, and float with VDD_SW off. Their data outputs are not
gated.

Supplies and bumps
------------------

Bumps sit at 45 um pitch on a grid of six columns and four rows, the first
centre at (10.5, 13.5) um, and every 16 um pad lies inside the die. Each bump
lands on the M9 straps of its net under its pad. Every bump whose pad lies
over the switched strip carries VDD_SW, so VSS is fed from always-on sites
only, and three of the four always-on sites beside the strip carry VSS for
the strip's ground current. The grid's current budget is given in the
Brayer-TE specification, IR drop.

.. list-table:: Bump map (bump centres in um), written by ``flow/pdn.tcl`` to
   ``pdn/bumps.csv``
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 10.5
     - 55.5
     - 100.5
     - 145.5
     - 190.5
     - 235.5
   * - 148.5
     - VSS
     - VDD
     - VDD
     - VSS
     - VDD_SW
     - VDD_SW
   * - 103.5
     - VDD
     - VSS
     - VSS
     - VDD
     - VDD_SW
     - VDD_SW
   * - 58.5
     - VSS
     - VDD
     - VDD
     - VSS
     - VDD_SW
     - VDD_SW
   * - 13.5
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD_SW
     - VDD_SW

The currents follow from the power of the sustained workload of the
testbench (all links full duplex, eight-word segments) in the closing run
(make signoff of 678080a), at TT and 0.7 V. The IR drop limit is set at 1.25
times that power. The current per bump is the rail's current shared evenly,
which the grid does not do exactly. The static drop of that run is 2.19% on
VDD, 1.20% on VDD_SW and 2.22% on VSS.

.. list-table:: Rail currents of the closing run (estimates)
   :header-rows: 1

   * - Rail
     - Power
     - Current
     - At 1.25 x power
     - Bumps
     - Mean per bump
   * - VDD
     - 72.3 mW
     - 103.3 mA
     - 129.1 mA
     - 8
     - 12.9 mA
   * - VDD_SW
     - 27.5 mW
     - 39.3 mA
     - 49.1 mA
     - 8
     - 4.9 mA
   * - VSS
     - 99.8 mW
     - 142.6 mA
     - 178.2 mA
     - 8
     - 17.8 mA

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Notes
   * - ``clk``
     - port ``clk``
     - 1.111 ns (900 MHz) in func, func_sw_off and mbist; 10 ns (100 MHz)
       in scan_shift
     - one tree for the always-on logic, the twelve macros and the strip
   * - ``strip_clk``
     - ``u_strip_clock_gate`` in the clamp channel
     - as ``clk``
     - the branch of the ``clk`` tree into the strip, stopped while the strip
       is isolated; a clock of its own only in scan_shift
   * - ``tck``
     - port ``tck``
     - 40 ns (25 MHz)
     - asynchronous to ``clk``; TAP only

Sign-off assumes 33 ps of setup uncertainty and 8 ps of hold uncertainty on
both clocks, which must cover the jitter of the clocks that the chip
delivers. The block's clock trees start at its clock pins, so the chip
balances each of them against the insertion delay below.

The table below gives the insertion delay from the clock pin to the register
clock pins (earliest, mean and latest) and its spread (latest less earliest)
at each corner, and for the port registers the largest distance from the
mean, against which the port budgets count (see Port timing). The figures are
from run B: the means and the distances of the port registers are those of
its clocks check, and the earliest, latest and spread come from the timing
tables of the same run, in func mode for ``clk`` and ``tck`` and in
scan_shift, where the strip has a clock of its own, for ``strip_clk``. They
rest on the macros' typical-only views at every corner and are estimates.

.. list-table:: Clock insertion delay, run B (make signoff of 8eea89f)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Spread (ps)
     - Port registers from the mean (ps)
   * - ``clk``
     - SS
     - 372.4
     - 423.1
     - 541.3
     - 168.9
     - 56.9
   * - ``clk``
     - TT
     - 274.2
     - 315.1
     - 403.7
     - 129.5
     - 55.1
   * - ``clk``
     - FF
     - 217.7
     - 254.1
     - 327.2
     - 109.5
     - 57.8
   * - ``strip_clk``
     - SS
     - 396.0
     - 434.7
     - 480.0
     - 84.0
     -
   * - ``strip_clk``
     - TT
     - 304.7
     - 332.7
     - 370.2
     - 65.5
     -
   * - ``strip_clk``
     - FF
     - 253.2
     - 275.4
     - 311.8
     - 58.6
     -
   * - ``tck``
     - SS
     - 83.5
     - 86.5
     - 94.5
     - 11.0
     - 8.0
   * - ``tck``
     - TT
     - 62.1
     - 64.6
     - 69.9
     - 7.7
     - 5.3
   * - ``tck``
     - FF
     - 50.0
     - 52.3
     - 56.8
     - 6.8
     - 4.5

In run B the port registers of ``clk`` lie up to 56.9 ps from the mean at SS
and 57.8 ps at FF, against the sign-off limit of 55.6 ps (5% of the period),
and the clock-pin slew reaches 181.9 ps at TT against 60 ps. Both stand open.

Port timing
-----------

Every functional port is registered inside the block. A budget is the
external delay (the SDC's maximum input or output delay), and every minimum
delay is 0. Each budget counts from the mean arrival of its clock at the
block's registers at that corner (the mean column above), not from the clock
pin. At chip level an external path to or from a port is therefore timed
against the clock edge at the block's registers, which comes the mean
insertion delay after the edge at the clock pin. In scan_shift the mean of
``clk`` covers the registers outside the strip only. Inputs are driven by
BUFx4_ASAP7_75t_L, and outputs drive 10 fF. Inside the block every signal
port meets one buffer before any logic (``port_buffer_N``, sized by repair;
``clk`` and ``tck`` feed their clock trees and ``scan_en`` its own buffer
tree), so an input loads the chip with one buffer's pin and an output is
driven by one buffer. The constraints are
``constraints/ports_at_speed.tcl`` for the three at-speed modes and
``constraints/scan_shift.sdc``.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - func, func_sw_off, mbist
     - scan_shift
   * - ``wq_*``
     - ``clk``
     - 500 ps in and out
     - 4 ns
   * - ``axi_*``
     - ``clk``
     - 610 ps in, 555 ps out
     - 4 ns
   * - ``link*``
     - ``clk``
     - 445 ps in and out
     - 4 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - ``clk``
     - 445 ps
     - 4 ns
   * - ``pwr_sw_ready``, ``scan_out[4:0]``, ``scan_out[7:6]``
     - ``clk``
     - 445 ps
     - 4 ns
   * - ``rst_n``, ``pwr_sw_good``
     - none (asynchronous)
     - 445 ps against ``clk``; every path from the pin at most one ``clk``
       period, with no hold check
     - 4 ns
   * - ``tms``, ``tdi``
     - ``tck``
     - 16 ns
     - 4 ns
   * - ``trst_n``
     - none (asynchronous)
     - 16 ns against ``tck``; every path from the pin at most 40 ns, with no
       hold check
     - 4 ns
   * - ``tdo``, ``scan_out[5]``
     - ``tck``
     - 16 ns
     - 4 ns

445 ps on the non-link ports is 40% of the ``clk`` period, and 16 ns 40% of
the ``tck`` period. ``tdo`` and ``scan_out[5]`` leave the falling-edge ``tdo``
flop of the TAP. The Liberty models of the block describe func mode only, so
for the other modes the chip times the block from its netlist and SPEF with
the SDC of the mode.

Resets
------

``rst_n`` and ``trst_n`` are low active and may be asserted at any time. Each
is released inside the block through a two-flop ``reset_sync`` on its own
clock, so the chip needs no timing relation for either. The minimum lengths
below are those of the Brayer-TE specification, Clocks, resets and modes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n``
     - every unit on ``clk``, ``power_ctrl`` and ``mbist_ctrl``; ARESETn of
       both AXI masters
     - low across 4 rising edges of ``clk``, with ``clk`` running
   * - ``trst_n``
     - the TAP
     - low across 4 rising edges of ``tck``, with ``tck`` running
   * - power-on (``rst_n`` and ``trst_n`` together)
     - as both, and the MBIST results
     - both low across 4 rising edges of ``tck`` (160 ns), with both clocks
       running

While ``rst_n`` is low, every ready and valid output and ``wq_space`` is held
low, the clamps of links 2 and 3 are closed and ``pwr_sw_ready`` is high, all
at once and without a clock edge. After ``rst_n`` rises, the ports open no
later than the third rising edge of ``clk``. The block then holds links 2 and
3 isolated, and every route and context starts invalid. ``rst_n`` must also be
applied after every MBIST run before traffic. With ``test_mode`` high both
synchronizers are bypassed, so the tester drives the resets straight from the
pins.

Switched supply
---------------

Links 2 and 3 start isolated after ``rst_n``: clamps closed, strip clock
stopped, switched reset asserted and ``pwr_sw_ready`` high. Software powers
the strip up and down with configuration writes on CPort 0 of link 0, and
``power_ctrl`` runs the handshake with the regulator on ``pwr_sw_ready`` and
``pwr_sw_good``. The sequences are those of the Brayer-TE specification, Power
domains and sequences. Command words and registers are given in the Brayer-TE
interface, Configuration. Each configuration segment below ends with a read,
so that the next may follow its response.

Power-up
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Command word
     - What follows
   * - 1
     - ``64'h0100_0001_0000_0002`` (POWER_CONTROL bit 1), then
       ``64'h0200_0002_0000_0000`` (read POWER_STATUS)
     - ``pwr_sw_ready`` falls; the read may still return the state from
       before the write
   * - 2
     - the regulator switches VDD_SW on and raises ``pwr_sw_good``
     - the strip clock runs with the switched reset held for 8 cycles, then
       the reset is released and the clamps open
   * - 3
     - ``64'h0200_0002_0000_0000`` (read POWER_STATUS), repeated
     - until POWER_STATUS reads 4'b1000: rail good, not busy, not isolated
   * - 4
     - CONTEXT writes for the connections of links 2 and 3, only after a
       power-down that timed out
     - traffic on links 2 and 3; ``wq_space[3:2]`` rises

An MBIST command with its power-up bit starts the same handshake (see Test).

Power-down
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Command word
     - What follows
   * - 1
     - ``64'h0100_0003_0000_XXXX`` (DRAIN_TIMEOUT), only to change it from
       4096 cycles
     -
   * - 2
     - ``64'h0100_0001_0000_0001`` (POWER_CONTROL bit 0), then
       ``64'h0200_0002_0000_0000`` (read POWER_STATUS)
     - sends for links 2 and 3 are refused with LINK_OFF, their work drains,
       then the clamps close, the strip clock stops, the switched reset is
       asserted and ``pwr_sw_ready`` rises
   * - 3
     - ``64'h0200_0002_0000_0000`` (read POWER_STATUS), repeated
     - until bits [1:0] read 2'b01 (isolated, not busy); bit 2 set means the
       drain timed out and what was left was aborted
   * - 4
     - the regulator may switch VDD_SW off and lowers ``pwr_sw_good``
     -

The host keeps taking events throughout, because the drain waits for the
events of links 2 and 3 to leave. After a drain that timed out, every context
field of the connections of links 2 and 3 must be rewritten before they carry
traffic again (Brayer-TE specification, Drain-then-isolate).

Handshake timing
~~~~~~~~~~~~~~~~

``pwr_sw_good`` is asynchronous and reaches only ``u_pwr_good_sync``, two
flops on ``clk``. ``pwr_sw_ready`` leaves a register on ``clk``, except that
``rst_n`` low forces it high without a clock edge, so the regulator should
synchronize it. Cycles below are rising edges of ``clk``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Rule
   * - ``pwr_sw_ready`` falls
     - on the second edge after a power-up write starts to execute
   * - ``pwr_sw_good`` rises
     - once VDD_SW is within its operating range; after a power-down that the
       block signalled by raising ``pwr_sw_ready``, only after it has been low
       for at least 3 cycles
   * - clamps open
     - 12 edges after ``pwr_sw_good`` rises (13 if the rise misses the first
       edge): two in the synchronizer, one to leave the rail wait, eight of
       reset hold and one of release; later while a read of link 2 or 3 made
       before the last power-down is still outstanding
   * - ``pwr_sw_ready`` rises
     - no sooner than 17 edges after a power-down write starts to execute
       (each of the three drain steps ends after its idle inputs have held
       for four cycles, then one edge each for clamps, clock and reset), and
       no later than twice DRAIN_TIMEOUT plus about ten cycles
   * - VDD_SW off
     - only while ``pwr_sw_ready`` is high, which includes every core reset
   * - ``pwr_sw_good`` falls
     - at least 3 cycles before VDD_SW leaves its operating range, whether
       the rail is switched off or fails; the clamps close as soon as the
       synchronized ``pwr_sw_good`` falls, two or three edges after the pin,
       and the strip goes to isolation without draining

A product that keeps VDD_SW on can raise ``pwr_sw_good`` at power-on and power
the strip up directly after ``rst_n``, because the reset state does not count
as a signalled power-down.

Test
----

Scan
~~~~

The scan stage replaces every flop except the two stages of each reset
synchronizer by a scan flop and stitches eight chains after global
placement, and the clock tree stage stitches them again in clock order. No
chain crosses the strip boundary. Chains 6 and 7 leave the strip through two
clamps in the channel, which ``test_mode`` holds open. Every flop passes its
QN to the next SI, so a chain inverts once for each flop.

.. list-table:: Scan chains of run B
   :header-rows: 1

   * - Chain
     - Domain and clock
     - Cells
     - Shifts
     - Out against in
   * - 0, 1, 3, 4
     - always-on, ``clk``
     - 3,152 each
     - 3,152
     - not inverted
   * - 2
     - always-on, ``clk``
     - 3,153
     - 3,153
     - inverted
   * - 5
     - always-on: 3,153 flops on ``clk``, the lockup latch
       ``scan_lockup_5``, then 101 TAP flops on ``tck`` ending with the
       falling-edge ``tdo`` flop
     - 3,255
     - 3,253
     - not inverted
   * - 6
     - link 2, ``strip_clk``
     - 5,004
     - 5,004
     - not inverted
   * - 7
     - link 3, ``strip_clk``
     - 5,004
     - 5,004
     - not inverted

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The lockup latch is open
while ``clk`` is low, and the ``tdo`` flop and the latch add no shift. To
shift, hold ``test_mode``, ``scan_en``, ``rst_n`` and ``trst_n`` high and
pulse ``clk`` at up to 100 MHz. Because chain 5 ends on TAP flops, ``tck``
must carry the same pulses as ``clk`` during shift. ``test_mode`` holds the
strip clock gate and the chain clamps open, and VDD_SW must be on for chains
6 and 7 to shift. The shift of every chain was simulated on the final netlist
of run B at 10 ns with ``tck`` tied to ``clk``. The scan_shift constraints
time the TAP flops at the ``tck`` period of 40 ns, so a 100 MHz shift of the
TAP part of chain 5 rests on that simulation only. No capture patterns are
part of the hand-off.

TAP and MBIST
~~~~~~~~~~~~~

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register that
captures 4'b0001, and no boundary-scan register. ``tdo`` changes on the
falling edge of ``tck`` and is driven low, not released, outside Shift-IR and
Shift-DR, so a chip with several TAPs must select ``tdo`` with a multiplexer.
Registers shift least significant bit first.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 4'b0001
     - IDCODE
     - 32 bits, 32'h1B7A_E001
   * - 4'b1000
     - MBIST_CMD
     - 16 bits: [11:0] macro select, [12] start, [13] power up the strip
       first, [15:14] 0
   * - 4'b1001
     - MBIST_STATUS
     - 38 bits: [11:0] fail, [23:12] untested, [24] done, [25] busy,
       [37:26] 0
   * - 4'b1111 and any other
     - BYPASS
     - 1 bit

MBIST tests the selected macros one at a time with March C- at the core clock,
15 cycles a row: 1,920 cycles for a context macro (0 to 3) and 3,840 for a
window macro (4 to 11), 38,400 cycles (43 us at 900 MHz) for all twelve, and
23,040 cycles for the eight always-on macros. A run proceeds as follows:

#. Reset the TAP with ``trst_n``, or with five ``tck`` cycles of ``tms``
   high.
#. Load MBIST_CMD and shift 16'h1FFF (all twelve macros, start), or 16'h3FFF
   to power the strip up first. The functional logic is held in reset from
   the start, so no entry or segment is taken during the run.
#. Load MBIST_STATUS and capture it until done is 1 and busy is 0. A macro
   fails where its fail bit is 1. Window macros of links 2 and 3 are
   reported untested if the strip was not powered when their turn came.
#. Apply ``rst_n`` before traffic. The results are kept through it and are
   cleared by the next command or by ``rst_n`` and ``trst_n`` together. The
   strip is isolated again after ``rst_n``.

With the power-up bit, the run waits for the power-up handshake for at most
2^20 cycles, so the regulator must answer ``pwr_sw_ready`` during MBIST as in
functional use.

Estimates
---------

The SRAM macros have typical views only, which sign-off uses at SS, TT and
FF with a 10% derate, and their power is what the views state plus the
specification's estimate of 2.0 mW for each 256x64 and 2.5 mW for each 128x64
two-port (65.4 mW of the 90.5 mW of run B). The rail powers and currents and
the IR drops above are therefore estimates, and so are the clock insertion
delays, every timing figure and the Liberty models built by ``make views``.
The outline, pin and bump positions, the scan chains and the MBIST cycle
counts do not depend on the macro views.

Hand-off views
--------------

``make views`` reads the final database of ``make final`` and writes the
views into ``build/flow/views/``. Like the rest of ``build/``, they are not
committed.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed layout with fill
   * - LEF
     - an abstract: outline, signal pins, obstructions on M1 to M8 with a
       notch 0.1 um wider than each signal pin on its layer, so that the
       chip's router reaches the pins from the die edge, and supply pins cut
       down to the M9 straps that the bumps land on
   * - Liberty
     - a timing model of the ports in func mode at SS (0.63 V, 100 C), TT
       and FF, built without the driving cell of the port budgets, so that
       the chip's own drivers time the inputs, each corner in a session of
       its own; VDD and VDD_SW are supply pins of type primary_power and VSS
       of type primary_ground, with a voltage_map at the corner's voltage
   * - netlist
     - Verilog of the final layout without fill and tap cells, and without
       supply pins
   * - netlist with supplies
     - Verilog of the final layout with VDD, VDD_SW and VSS as ports and
       every supply pin connected, for power-aware simulation
   * - SPEF
     - parasitics of every net at SS, TT and FF
   * - SDC
     - one file per mode (func, func_sw_off, scan_shift, mbist), written
       after the clock tree with the clocks propagated
   * - UPF
     - the power intent, ``flow/brayer_te.upf``: the two domains, the
       isolation of every VDD_SW output into VDD by the clamps already in the
       netlist, and the supply states with VDD_SW on or off

ASAP7 has one set of extraction rules, so the SPEF of the three corners carry
the same parasitics (run B found 217.7 pF of wire capacitance at each). The
UPF describes the clamps and adds no cells, and the flow itself does not read
it, because OpenROAD's ``read_upf`` rejects its supply commands.
