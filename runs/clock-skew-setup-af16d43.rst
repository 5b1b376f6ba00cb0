Clock skew on the setup misses of af16d43
=========================================

The sign-off of ``make signoff`` of af16d43, continued at 6309097 (build
folder ``/var/cache/brayer_close3/build``), missed setup at SS by 71.0 ps on
23 endpoints, the same endpoints and slacks in func, func_sw_off and mbist
(613.4 ps in all). This record splits each miss into clock skew and the rest,
and traces where the launch and capture clocks part. It is a reading of the
final database only. Nothing in the flow was changed.

.. code-block:: text

   fail setup/func/SS: -0.071039 ns (at least 0), link2_tx_ready to u_link2.gate_9352_copy1/ENA;
        23 of 63607 endpoints miss, by 0.6134 ns in all (func_sw_off and mbist alike)

How it was read
---------------

OpenROAD sessions at SS (4 threads, one at a time) read the SS libraries as signoff's
``timing/func/SS/sta.tcl`` lists them, the final database, signoff's own SS
extraction (``signoff/flow/parasitics/SS.spef``) and then
``constraints/func.sdc`` from the checkout of 6309097, with
``clock_tree_built`` set, propagated clocks, on-chip variation and gating
checks on, and the SPEF read again, in signoff's order. It reads the same
worst slack (-71.039 ps), the same 23 endpoints and the same port reference
register, ``u_link2.u_tx.form_beats[0]_reg/CLK`` (mean 376.95 ps).
A second SS session set every derate to 1, and one FF session with signoff's
FF extraction read hold. The constraints in ``constraints/`` are the same
at 6309097 and on main. One SS session ended on a segmentation fault in the
timer (``sta::Path::minMax``) after its reports were written, because the
script read path ends that a later search had replaced. The search was run
again with each slack read at once.

Launch latency is the arrival at the launch clock pin. For a port path it is
the arrival at the reference register, which the input delay counts from.
Capture latency is the arrival at the capture clock pin, without the period.
Skew is launch less capture latency less CRPR, so the slack with zero skew
would be the slack plus the skew. For a port path the common point is where
the reference register's clock path and the capture path part, and the
timer gives no CRPR there. Hold is the worst hold slack at FF into the
same pin. All figures are from the SS and FF sessions described above.
No macro lies on these paths or their clocks, but the port reference mean
is taken over a design whose SRAM views are typical only, so these figures
are estimates, as is every timing figure of this run.

.. list-table:: Failing endpoints at SS (func), figures in ps
   :header-rows: 1

   * - Endpoint
     - Start
     - Slack
     - Data arrival
     - Launch latency
     - Capture latency
     - Common point
     - CRPR
     - Skew
     - Skew, no derates
     - Skew / miss (%)
     - Hold at FF
   * - ``u_link2.gate_9352_copy1/ENA``
     - ``link2_tx_ready``
     - -71.0
     - 1414.7
     - 400.9
     - 317.1
     - ``u_strip_clock_gate.u_icg/GCLK``
     - 0.0
     - 83.8
     - 48.0
     - 118
     - 72.8
   * - ``u_link2.gate_9352_copy2/ENA``
     - ``link2_tx_ready``
     - -69.8
     - 1414.8
     - 400.9
     - 318.9
     - ``u_strip_clock_gate.u_icg/GCLK``
     - 0.0
     - 82.0
     - 46.1
     - 117
     - 71.2
   * - ``u_link2.gate_9352/ENA``
     - ``link2_tx_ready``
     - -67.7
     - 1414.1
     - 400.9
     - 319.9
     - ``u_strip_clock_gate.u_icg/GCLK``
     - 0.0
     - 81.0
     - 45.1
     - 120
     - 70.1
   * - ``u_link2.u_tx.u_events.count[1]_reg/D``
     - ``link2_tx_ready``
     - -53.4
     - 1456.2
     - 400.9
     - 349.1
     - ``clkbuf_0_strip_clk_regs/Y``
     - 0.0
     - 51.8
     - 14.3
     - 97
     - 58.9
   * - ``u_link2.gate_9351_copy1/ENA``
     - ``link2_tx_ready``
     - -52.7
     - 1396.5
     - 400.9
     - 317.1
     - ``u_strip_clock_gate.u_icg/GCLK``
     - 0.0
     - 83.8
     - 48.0
     - 159
     - 61.2
   * - ``u_link2.gate_9351_copy2/ENA``
     - ``link2_tx_ready``
     - -51.2
     - 1396.7
     - 400.9
     - 318.9
     - ``u_strip_clock_gate.u_icg/GCLK``
     - 0.0
     - 82.0
     - 46.1
     - 160
     - 59.7
   * - ``u_link2.gate_9351/ENA``
     - ``link2_tx_ready``
     - -49.4
     - 1396.0
     - 400.9
     - 319.9
     - ``u_strip_clock_gate.u_icg/GCLK``
     - 0.0
     - 81.0
     - 45.1
     - 164
     - 58.6
   * - ``u_link2.u_tx.u_events.count[0]_reg/D``
     - ``link2_tx_ready``
     - -46.6
     - 1453.1
     - 400.9
     - 351.5
     - ``clkbuf_0_strip_clk_regs/Y``
     - 0.0
     - 49.4
     - 11.8
     - 106
     - 82.5
   * - ``u_link2.u_tx.u_events.tail_reg/D``
     - ``link2_tx_ready``
     - -32.4
     - 1445.6
     - 400.9
     - 351.4
     - ``clkbuf_0_strip_clk_regs/Y``
     - 0.0
     - 49.5
     - 11.9
     - 153
     - 47.7
   * - ``_98532__copy2/ENA``
     - ``axi_arready``
     - -16.4
     - 1362.2
     - 400.9
     - 322.4
     - ``clk``
     - 0.0
     - 78.5
     - 42.4
     - 479
     - 117.8
   * - ``_98532__copy4/ENA``
     - ``axi_arready``
     - -15.7
     - 1363.2
     - 400.9
     - 323.7
     - ``clk``
     - 0.0
     - 77.2
     - 41.1
     - 492
     - 117.4
   * - ``_98532__copy1/ENA``
     - ``axi_arready``
     - -15.3
     - 1361.0
     - 400.9
     - 321.8
     - ``clk``
     - 0.0
     - 79.1
     - 43.0
     - 517
     - 117.8
   * - ``_98532__copy3/ENA``
     - ``axi_arready``
     - -15.0
     - 1363.1
     - 400.9
     - 324.4
     - ``clk``
     - 0.0
     - 76.5
     - 40.3
     - 510
     - 116.7
   * - ``_98532_/ENA``
     - ``axi_arready``
     - -14.5
     - 1359.3
     - 400.9
     - 321.0
     - ``clk``
     - 0.0
     - 79.9
     - 43.9
     - 551
     - 116.8
   * - ``_98533_/ENA``
     - ``axi_arready``
     - -10.1
     - 1353.5
     - 400.9
     - 320.7
     - ``clk``
     - 0.0
     - 80.2
     - 44.2
     - 794
     - 115.4
   * - ``_98533__copy1/ENA``
     - ``axi_arready``
     - -9.9
     - 1355.0
     - 400.9
     - 322.3
     - ``clk``
     - 0.0
     - 78.6
     - 42.6
     - 794
     - 114.9
   * - ``_98533__copy2/ENA``
     - ``axi_arready``
     - -9.6
     - 1356.2
     - 400.9
     - 323.9
     - ``clk``
     - 0.0
     - 77.0
     - 40.9
     - 802
     - 114.0
   * - ``u_cfg_agent.e_data[1]_reg/D``
     - ``u_wq_ingress.b_link[1]_reg``
     - -3.7
     - 1423.5
     - 410.4
     - 352.5
     - ``clkpad_36625/Y``
     - 9.2
     - 48.7
     - 18.6
     - over 999
     - 7.4
   * - ``u_cfg_agent.e_data[5]_reg/D``
     - ``u_wq_ingress.b_link[1]_reg``
     - -3.4
     - 1419.4
     - 410.4
     - 352.7
     - ``clkpad_36625/Y``
     - 9.2
     - 48.5
     - 18.5
     - over 999
     - 8.2
   * - ``u_cfg_agent.e_data[3]_reg/D``
     - ``u_wq_ingress.b_link[1]_reg``
     - -2.9
     - 1410.7
     - 410.4
     - 352.7
     - ``clkpad_36625/Y``
     - 9.2
     - 48.5
     - 18.4
     - over 999
     - 10.3
   * - ``u_cfg_agent.e_data[7]_reg/D``
     - ``u_wq_ingress.b_link[1]_reg``
     - -1.7
     - 1412.5
     - 410.4
     - 352.7
     - ``clkpad_36625/Y``
     - 9.2
     - 48.5
     - 18.5
     - over 999
     - 28.0
   * - ``u_cfg_agent.e_data[4]_reg/D``
     - ``u_wq_ingress.b_link[1]_reg``
     - -0.8
     - 1406.0
     - 410.4
     - 342.5
     - ``clkpad_36625/Y``
     - 9.2
     - 58.7
     - 29.2
     - over 999
     - 17.7
   * - ``u_link0.u_tx.tx_slot_last[1]_reg/D``
     - ``link0_tx_ready``
     - -0.1
     - 1399.6
     - 400.9
     - 343.7
     - ``clk``
     - 0.0
     - 57.2
     - 20.0
     - over 999
     - 57.4

Skew is larger than the miss at 22 of the 23 endpoints, and equal to 97% of
it at the 23rd (``u_link2.u_tx.u_events.count[1]_reg``, 51.8 against
53.4 ps). With both clocks at one latency, only that endpoint would still
fail, by 1.6 ps. Without derates, 3 endpoints fail and the worst slack is
-8.2 ps (``u_link2.gate_9352_copy1``), so 36 to 38 ps of every port path's
skew, and 30 ps of each ``e_data`` path's, come from the 5% derates.

Why the capture clock is early
------------------------------

Fourteen endpoints are the enable pins of clock gates. ``flow/cts.tcl``
ends the tree at the gates, so each gate is a sink one stage above its
registers, and then pads branches so that the gated and free registers of
each side reach one mean. The gates' clock pins therefore stay one ICG delay
ahead of every register mean, which is also where the port budgets count
from (Specification, Clock tree and timing margins). Mean arrivals at SS,
midway between early and late, are:

.. list-table:: Mean clock arrival at SS (ps)
   :header-rows: 1

   * - Side
     - Gate clock pins
     - Free registers
     - Gated registers
   * - always-on
     - 348.2 (2,713)
     - 365.8 (4,019)
     - 378.0 (15,001)
   * - strip
     - 346.2 (1,951)
     - 374.2 (872)
     - 376.9 (9,136)

The gate pins are 30 ps ahead of the gated registers on both sides. The
always-on free registers are 12 ps ahead of the gated ones, within the
rounding of the 24 ps pad stage.

Derates add the rest. A port path gets no CRPR, so the reference register's
whole clock path is taken late (400.9 ps, against 381.8 ps without derates)
and the capture path early. For the strip's gates this includes the shared
part from ``clk`` to ``u_strip_clock_gate.u_icg/GCLK``, 146.3 ps late
against 129.2 ps early. That stretch is an unbuffered net of about 218 um
from the ``clk`` port (north-west corner) to the strip's gate in the clamp
channel, which the pad ``clkpad_36625`` at the port does not drive. It
reaches the gate's clock pin with 220 ps of slew at SS, 60 ps later than
``clkpad_36625/A``.

The worst path, ``link2_tx_ready`` to ``u_link2.gate_9352_copy1/ENA``, parts
at the strip gate's output net. The launch reference goes through seven
buffers on the free-register branch, the first two of them the tree
builder's delay buffer and a pad. The
capture clock goes through five buffers on the gate branch, whose builder
levels 2, 4 and 5 are wire only:

.. code-block:: text

   launch (late)                                   capture (early, from 1.1110)
   0.0904  clk (in)                                0.0797  clk (in)
   0.1463  u_strip_clock_gate.u_icg/GCLK           0.1293  u_strip_clock_gate.u_icg/GCLK
   0.1856  delaybuf_0_strip_clk/Y   (BUFx12)       0.1705  clkbuf_0_strip_clk/Y     (BUFx12)
   0.2119  clkpad_26624/Y           (BUFx12)       0.2102  clkbuf_1_0_0_strip_clk/Y (BUFx8)
   0.2396  clkbuf_regs_1_strip_clk/Y (BUFx12)      0.2539  clkbuf_3_2_0_strip_clk/Y (BUFx8)
   0.2697  clkbuf_0_strip_clk_regs/Y (BUFx12)      0.2877  clkbuf_6_17__f_strip_clk/Y (BUFx12)
   0.3066  clkbuf_1_1_0_strip_clk_regs/Y (BUFx8)   0.3164  clkbuf_leaf_7_strip_clk/Y (BUFx8)
   0.3433  clkbuf_2_2__f_strip_clk_regs/Y (BUFx12) 0.3171  u_link2.gate_9352_copy1/CLK
   0.3969  clkbuf_leaf_9_strip_clk_regs/Y (BUFx8)
   0.4009  u_link2.u_tx.form_beats[0]_reg/CLK

Of its 83.8 ps, 17.1 ps is the derate on the shared part, 18.7 ps the derate
on the two branches, and 48.0 ps the nominal difference of the branches.
Most of the 48.0 ps is the 30.7 ps lead of the strip's gates over its gated
registers. This gate leads the strip's gates by a further 6.5 ps, and the
reference register sits 6 ps above the register mean. The link 2 data
path also holds ``hold10236`` (HB4xp67, 156.3 ps at SS), which hold repair
placed against the flow's earlier port reference (Closing run of af16d43,
continued at 6309097).

The eight AXI gates (``_98532_``, ``_98533_`` and their copies) are
always-on gates. Their capture clock runs through seven buffers
(``clkpad_36625``, ``clkbuf_0_clk``, levels 1, 2, 4 and 6, and a leaf) and
arrives 320.7 to 324.4 ps early. The launch reference is the strip register
above.
``axi_arready`` goes through ``hold10016`` (144.8 ps at SS).

The three event registers of link 2 (``count[1]``, ``count[0]``, ``tail``)
are strip free registers on the same tree as the reference register. The
paths part below ``clkbuf_0_strip_clk_regs``. Both branches have three levels, and
the capture leaf (``clkbuf_leaf_4_strip_clk_regs``, 11.9 fF) is faster than
the reference's (``clkbuf_leaf_9_strip_clk_regs``, 19.3 fF). Only
12 to 14 ps of their 50 ps skew remain without derates.

For ``u_wq_ingress.b_link[1]_reg`` to ``u_cfg_agent.e_data[4]_reg`` the
capture clock is 342.5 ps against 410.4 ps (30.3 ps without derates), with
a CRPR of 9.2 ps at ``clkpad_36625/Y``. The launch register is a free one
21 ps later than its side's mean. Its leaf ``clkbuf_leaf_110_clk_regs`` sits
22 ps of wire below ``clkbuf_4_12_0_clk_regs`` (12 loads, 33.8 fF, 65 ps
slew). The capture goes through six buffers and the gate ``_98601__copy1``,
and ``e_data[4]`` is 10 ps earlier than the other ``e_data`` registers,
which hang on ``_98601_``. ``link0_tx_ready`` to
``u_link0.u_tx.tx_slot_last[1]_reg`` (-0.1 ps) is an always-on free
register at 343.7 ps against the reference's 400.9 ps.

Recovery and its cost on hold
-----------------------------

Two cases are estimated from these figures. In the first, the tree's
nominal skew on these branches is removed, which recovers the skew without
derates. In the second, each capture clock is delayed by its miss at SS
(useful skew). A delay at a gate's clock pin also delays every register
that the gate drives. Its cost at FF is taken as 0.61 (strip) or 0.57
(always-on) of the SS delay, the ratio of the mean clock latencies at the
two corners. The hold of the moved registers counts only paths from other
clock pins.

.. list-table:: Recovery by group (ps)
   :header-rows: 1

   * - Endpoints
     - Miss at SS
     - Slack, nominal skew removed
     - Delay at FF
     - Hold at FF, own pin
     - Hold at FF, moved registers
     - Hold left
   * - ``u_link2.gate_9352`` and two copies
     - 67.7 to 71.0
     - -22.6 to -23.7
     - 41 to 43
     - 70.1 to 72.8
     - 15.9 to 27.5 (26 registers)
     - -25.4 to -15.8
   * - ``u_link2.gate_9351`` and two copies
     - 49.4 to 52.7
     - -4.3 to -5.1
     - 30 to 32
     - 58.6 to 61.2
     - 14.3 to 15.7 (26 registers)
     - -16.9 to -15.2
   * - link 2 ``count[1]``, ``count[0]``, ``tail``
     - 53.4, 46.6, 32.4
     - -39.1, -34.8, -20.5
     - 33, 28, 20
     - 58.9, 82.5, 47.7
     - 21.2, 23.1, 24.3
     - -11.4, -5.3, +4.5
   * - ``_98532_``, ``_98533_`` and six copies
     - 9.6 to 16.4
     - +25.3 to +34.1
     - 5.5 to 9.3
     - 114.0 to 117.8
     - 11.9 to 46.0 (85 registers)
     - +6.3 to +37.7
   * - ``u_cfg_agent.e_data[1,3,4,5,7]``
     - 0.8 to 3.7
     - +14.9 to +28.4
     - 0.5 to 2.1
     - 7.4 to 28.0
     - 7.4 to 17.7
     - +5.3 to +17.2
   * - ``u_link0.u_tx.tx_slot_last[1]``
     - 0.1
     - +19.9
     - 0.1
     - 57.4
     - 36.3
     - +36.3

Removing the nominal skew recovers the 14 always-on endpoints with at least
14.9 ps to spare. The nine link 2 endpoints still fail by 4.3 to 39.1 ps,
because their skew is mostly derate. Useful skew also recovers those 14
endpoints, and costs at most 9.3 ps of hold at FF, leaving at least 5.3 ps
(``u_cfg_agent.e_data[1]_reg``). It does not recover link 2. The registers
behind the six link 2 gates have 14.3 to 27.5 ps of hold at FF from other
clocks. That allows about 23 to 45 ps of delay at SS against the 49 to
71 ps needed. The same holds for ``count[1]`` and ``count[0]``, which are
short by 11.4 and 5.3 ps. The rest of the link 2 misses must come from the
data path. The hold cell ``hold10236`` takes 156.3 ps at SS and
58 to 62 ps at FF, and the worst hold through it at FF is +80.4 ps
(``u_link2.u_tx.send_done_pending_reg``). Removing it would leave about
18 ps at FF and give up to 156 ps at SS on all nine endpoints. Beside it,
``hold10016`` on ``axi_arready`` (144.8 ps at SS, 51.8 ps at FF, +97.9 ps
through it) and ``hold9864`` on ``link0_tx_ready`` (154.5 ps, 55 to 61 ps,
+86.6 ps) have room of the same kind. These three figures are arithmetic on
the reports, not a timed change.

Not checked
-----------

No change was timed. The delays above were not inserted, and the hold cells
were not removed or resized in a session, so slew, load and the port
reference register could move. For a gate, only the hold of its own
registers was read. For an ``e_data`` register, the other registers on
``_98601_`` and ``_98601__copy1`` were not read. Setup on paths launched by
the moved registers was read at SS and is at least 262 ps. Moving
``u_wq_ingress.b_link[1]_reg`` to an earlier leaf was not timed. TT was not
read, and func_sw_off and mbist were read only from signoff's reports,
which give the same 23 slacks. The FF/SS ratio of a pad buffer was not
measured on its own.
