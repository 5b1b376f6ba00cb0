IR: power grid and bump map
===========================

The full run of 8eea89f (run B, ``make signoff`` in a clean clone, build
folder ``build/flow``) missed the static IR limit of 2.4% on two nets:

.. code-block:: text

   fail drop/VSS: 9.7571 % (at most 2.4), 68.3 mV at u_link3.u_window.u_window_even.u_macro (233.54, 22.944)
   pass drop/VDD_SW: 1.7951 % (at most 2.4), 12.6 mV at u_link3.u_window.u_window_even.u_macro (233.54, 23.328)
   fail drop/VDD: 5.2974 % (at most 2.4), 37.1 mV at u_ctx_engine.g_bank[1].u_bank.u_ram_b.u_macro (144.85, 109.584)

The bump array of that grid had five columns of three, centred on the die.
Two columns fell over the strip, so VDD and VSS shared nine always-on sites,
and no VSS bump lay east of x = 123 um. The strip's ground current (34.6 mA)
had to cross the always-on part on M8 straps of 1.6 um at 10.8 um, 15% of the
layer for each net.

Where run B's drop sits
-----------------------

Sign-off's voltage file holds the cell and macro pins only. The voltage of
every node of the grid was rebuilt from run B's ``ir/NET.current.csv`` and
the solver's own resistor network (OpenROAD ``write_pg_spice`` on run B's
final database with sign-off's layer resistances and source points), as the
shortest path from the source points with each segment weighted by its
current times its resistance. The rebuilt voltages match
``ir/VSS.voltage.csv`` within 0.011 mV at all 70,162 cell pins checked. The
table gives the drop on each layer along the path from the worst pin to its
bump. Horizontal current is shared by M8, M6, M2 and M1 in parallel, so a
path's split between layers that run the same way is one of several equal
ones, while the sum of a level is fixed.

.. list-table:: Drop along the worst path (mV), run B and the chosen grid (t15)
   :header-rows: 1

   * - Layer
     - B, VSS, window macro
     - B, VSS, worst cell
     - B, VDD, context macro
     - B, VDD_SW, window macro
     - t15, VSS, window macro
     - t15, VDD, context macro
   * - M9 (bump to mesh)
     - 13.47
     - 9.93
     - 3.36
     - 2.72
     - 5.56
     - 9.37
   * - V8
     - 2.85
     - 1.86
     - 1.14
     - 0.60
     - 1.97
     - 0.66
   * - M8
     - 43.74
     - 20.13
     - 3.04
     - 5.43
     - 3.15
     - 0.66
   * - V7, M7
     - 1.31
     - 7.45
     - 4.47
     - 0.32
     - 0.73
     - 2.57
   * - V6, M6
     - 4.73
     - 8.65
     - 3.89
     - 1.66
     - 0.76
     - 0.62
   * - V5, M5
     - 0.47
     - 1.82
     - 12.62
     - 1.04
     - 0.49
     - 0.64
   * - V4, M4 (macro pins)
     - 1.73
     -
     - 5.36
     - 0.79
     - 1.68
     - 0.17
   * - V1 to V4, M1, M2 (rails)
     -
     - 13.94
     - 3.22
     -
     -
     -
   * - total
     - 68.3
     - 63.8
     - 37.1
     - 12.6
     - 14.3
     - 14.7

In run B the mesh (M9, V8 and M8) held 60 of VSS's 68.3 mV, because the
worst paths ran from the strip's east edge about 155 um west to the VSS bump
at (77.04, 81.0) um. VDD's worst was the context macro of bank 1: 7.5 mW
reaches its M4 pins through two M5 straps and one M7 strap of each net, which
took 26 mV between M8 and the pins. The budget in the specification (Floorplan and
clocking, IR drop) allows 3.0 mV from bump to M9, 8.0 mV in the mesh, 3.0 mV
in the M7 to M5 straps and 2.8 mV in the rails.

Trials
------

Each trial rebuilt the grid on a copy of run B's final database: the
supply wires of VDD, VDD_SW and VSS were destroyed, ``flow/pdn.tcl`` (a
trial copy with the trial's settings) ran again, and the result was written
to ``/var/cache/brayer_ir/TRIAL/final``. Routing, cells and the workload
power (VDD 66.3 mW, VDD_SW 24.2 mW, VSS 90.5 mW) are run B's. The placed
database could not serve, since sign-off's ir check extracts parasitics
first and stops on an unrouted design:

.. code-block:: text

   ERROR ir           0 of 1 items passed, 243 s
           error run: extraction found no routed net; see .../parasitics/SS.log

Rows marked sign-off ran ``signoff run CONFIG --only ir -D flow=FOLDER -j 2``
(about 10 minutes, mostly the workload simulation and extraction), with a
scratch copy of the configuration holding the trial's sources. The others
ran OpenROAD's ``analyze_power_grid`` in a scratch session with run B's
instance powers, the kit's layer resistances and the same source points
(about a minute a net). On run B and on t1, t2, t3 and t10 the two gave the
same figure to the last printed digit. Bumps are named (column, row) from the
south-west.

.. list-table:: Static drop at the workload power (%, limit 2.4)
   :header-rows: 1

   * - Trial
     - Grid and bumps
     - VSS
     - VDD
     - VDD_SW
     - Run
   * - run B
     - 5 x 3 bumps centred, (column + row) % 5 map, M8 and M9 1.6 um at 10.8 um
     - 9.76
     - 5.30
     - 1.80
     - sign-off
   * - t1
     - 6 x 4 bumps from (9.54, 13.5) um, 9 VSS and 7 VDD sites, the column
       beside the strip VSS except over context bank 1, M8 and M9 1.7 um at
       5.4 um, one strap of each net
     - 2.88
     - 2.97
     - 0.97
     - sign-off
   * - t2
     - t1 with M8 as VSS, VSS, power at 8.1 um
     - 2.49
     - 3.41
     - 1.12
     - sign-off
   * - t3
     - t2 with the context macros' own M5 at 1.08 um and M7 at 2.176 um
     - 2.41
     - 2.09
     - 1.12
     - sign-off
   * - t4, t5
     - t3 with M7 at 4.352 or 2.176 um over every window macro
     - 3.36
     -
     -
     - analysis
   * - t6
     - t3 with M7 at 4.352 um over the always-on windows and the strip's M7
       at 5.4 um
     - 2.28
     - 2.13
     -
     - analysis
   * - t7
     - t6 with the whole column beside the strip on VSS, six VDD sites
     - 2.02
     - 3.96
     -
     - analysis
   * - t8
     - t6 with M8 2.0 um in threes at 9.0 um, M9 2.0 um at 6.0 um, bumps
       from (10.5, 13.5) um
     - 1.90
     - 2.25
     -
     - analysis
   * - t9
     - t8 with the VDD site (2, 1) moved to (2, 0)
     - 1.89
     - 2.28
     -
     - analysis
   * - t10
     - t8 with (2, 0) VDD as well, 8 VDD and 8 VSS sites
     - 1.93
     - 1.94
     - 1.07
     - sign-off
   * - t11
     - t10 without the strip's denser M7
     - 2.05
     - 1.94
     -
     - analysis
   * - t12
     - t10 without the M7 over the always-on windows
     - 1.94
     - 1.97
     -
     - analysis
   * - t13
     - t10 without both, and the context macros with M7 at 2.176 um only
     - 2.05
     - 2.71
     -
     - analysis
   * - t14
     - t13 with that M7 at 4.352 um
     - 2.05
     - 2.91
     -
     - analysis
   * - t16
     - t10 without both (context macros M5 at 1.08 um, M7 at 2.176 um)
     - 2.05
     - 1.97
     -
     - analysis
   * - t15
     - t16 with the context macros' M7 at 4.352 um (chosen)
     - 2.05
     - 2.10
     - 1.17
     - sign-off
   * - t17
     - t15 with the context macros' M5 at 2.16 um
     -
     - 2.20
     -
     - analysis

In t4 and t5 the strip windows' macro grid laid no M7 strap and removed the
core grid's M7 over those macros, so the strip was fed worse than before. The
always-on windows' M7 (t12) and the strip's denser M7 (t11) each moved the
drop by at most 0.12%, so neither is kept. Without the context macros' M5
(t13, t14) VDD rose to 2.7 to 2.9%. With the context macros' M7 at half the
density (t15 against t16) VDD rose by 0.13%, and the straps take a quarter of
M7 over those macros instead of half.

After t1 the worst VSS pin moved between the link 3 window macro at the
strip's south-east corner and the context macro of bank 0, and the worst VDD
pin between the context macro of bank 0 and the link 1 windows. The VDD map
of t8 showed the south-east of the always-on part (x 120 to 153 um, y below
40 um) as its worst area, with no VDD bump nearer than (100.5, 58.5) um.
t10 put a VDD bump at (100.5, 13.5) um and took the drop there from 2.25% to
1.94%. Giving the whole column beside the strip to VSS (t7) left context
bank 1 without a VDD bump, and VDD rose to 3.96% there.

Chosen grid
-----------

``flow/pdn.tcl`` now builds t15 for the frozen die:

- M8: straps of 2.0 um at 1.0 um spacing, VSS, VSS and VDD (VDD_SW in the
  strip) on a 9.0 um pitch. M9: 2.0 um straps, VSS and the power net on a
  6.0 um pitch.
- Context macros: their own grid over the macro and its 1.0 um halo, with M5
  (0.12 um) every 1.08 um and M7 (0.544 um) every 4.352 um for each net,
  joined to M6 and M8. The M5 to M7 straps of the core and strip grids and
  the window macros' grids are unchanged.
- Bumps: six columns by four rows at 45 um pitch from (10.5, 13.5) um. The
  two columns over the strip carry VDD_SW, VDD takes (3, 2), (2, 0), (2, 1),
  (2, 3), (1, 1), (1, 3), (0, 0) and (0, 2), and VSS the other eight
  always-on sites.

Its sign-off ir run (``/var/cache/brayer_ir/out_t15``):

.. code-block:: text

   pass drop/VSS: 2.0501 % (at most 2.4), 14.4 mV at u_link3.u_window.u_window_even.u_macro (233.54, 22.944)
   pass drop/VDD_SW: 1.1691 % (at most 2.4), 8.18 mV at u_link2.u_window.u_window_even.u_macro (164.96, 23.328)
   pass drop/VDD: 2.0963 % (at most 2.4), 14.7 mV at u_ctx_engine.g_bank[0].u_bank.u_ram_b.u_macro (95.17, 109.584)

The changed ``flow/pdn.tcl`` itself, run on run B's final database and in a
floorplan stage on run B's synthesis (``/var/cache/brayer_ir/fp``), wrote a
``pdn/sources.toml`` equal to t15's, and those lines are now the ``[power]``
sources of ``signoff/brayer_te.toml``. The floorplan stage's
``check_power_grid`` found every shape of the three nets connected.

.. list-table:: Before and after (run B's database and workload)
   :header-rows: 1

   * - Net
     - Run B
     - t15
   * - VSS
     - 9.76% (68.3 mV)
     - 2.05% (14.4 mV)
   * - VDD
     - 5.30% (37.1 mV)
     - 2.10% (14.7 mV)
   * - VDD_SW
     - 1.80% (12.6 mV)
     - 1.17% (8.18 mV)

Measured from each VSS cell pin to the M5 strap nearest it on its row, the
rails and their via stack took at most 2.89 mV in t15 (5.69 mV in run B), at
rows that stop at a context macro's halo, and 0.63 mV at the 99th percentile
(1.38 mV), against the 2.8 mV of the budget.

The maps drawn by ``scripts/ir_map.py`` from t15's voltage files show VSS
rising from the bump column beside the strip to the strip's east edge, worst
at the link 3 windows. VDD is worst over context bank 0 and between the two
banks, where the nearest VDD bumps are about 45 um away and the site beside
bank 0, (100.5, 103.5) um, is a VSS bump. VDD_SW is worst at the link 2
windows.

Rules
-----

The technology LEF gives M8 a maximum width of 2.0 um and both layers a
spacing of 1.0 um between wires of 1.0 um or more that run side by side for
1.8 um or more. The sign-off deck's M8.W.5 and M9.W.5 name a maximum width of
2.0 um as well. The chosen straps are 2.0 um wide and at least 1.0 um apart.
The vias keep the deck's cut spacing: V5 34 nm (33 required), V6 and V7
46 nm (45, with ``-cut_pitch 0.078`` between M6 and M7, in the context
macros' grid too) and V8 74 nm (57, with ``-cut_pitch 0.114``).

Sign-off's drc ran on the GDS of the changed grid over run B's routing
(``signoff run signoff/brayer_te.toml --only drc -D flow=/var/cache/brayer_ir/chosen``,
85 of 425 windows, 25 minutes) and failed on four rules:

.. code-block:: text

   fail rule/M5.AUX.3: 75 of 'M5 may not bend' at (147.50, 92.64) in brayer_te, ...
   fail rule/M5.S.1: 34 of 'Min. horizontal spacing between M5 : 24nm' at (148.61, 92.71) in brayer_te, ...
   fail rule/M7.AUX.3: 30 of 'M7 may not bend' at (132.74, 160.24) in brayer_te, ...
   fail rule/M7.S.1: 8 of 'Min. horizontal spacing between M7 : 32nm' at (85.04, 108.24) in brayer_te, ...

All lie at the new straps over the context macros or at M7 strap ends that
moved with the new M8, where run B's signal wires were routed before those
straps existed. The same grid built on run B's placed database (no signal
wires, ``/var/cache/brayer_ir/pl``) was streamed, and the platform's deck ran
on two clips around every marker (x 76 to 152 um, y 88 to 130 um, and x 120
to 145 um, y 148 to 162 um). It found none of the four rules, and no M8 or
M9 rule. Its only other markers there are the stock via rules
(V5.M6.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2) and V8.W.1 on vias cut by the clips'
edges. The router of the next full run sees the new straps, so these markers
are not expected there, but only that run's drc shows it.

Not checked
-----------

The figures rest on run B's placement, routing and workload, and on the
estimated macro power, so they are estimates for the next full run, whose
own ir check decides. No trial was routed with the new grid, and drc of the
grid with fresh routing is left to that run. The effect of the context macros' straps on routing
over those macros was not measured. They take about a fifth of M5 and a
quarter of M7 over 1,124 um2.
