# Brayer-TE

Brayer-TE is the four-link CPort transport engine of a storage bridge chiplet.
It turns 128-bit work entries from the host fabric into sequenced segments on
up to four UniPro links, checks sequence and end-to-end credit on receive, and
lands received payload in host buffers in order through 256-bit AXI4 masters.
It is one flat block, `brayer_te`, in ASAP7 at 900 MHz with 12 SRAM macros.
Links 2 and 3 and their four window macros sit on the switched supply VDD_SW
in a fenced strip at the east end of the core.

![routed layout of the closing run, with the M8 and M9 supply straps on top](runs/layout.png)

Release 1.0 meets the throughput target of the requirements only for
eight-word segments: every link moves one word a cycle each way, all four at
once, with eight-word segments, but not at every segment length of eight
words or more (see the throughput rows below). Release 1.1, which closes
that gap, is in progress; until it signs off, release 1.0 is the released
design.

Release 1.0 is **signed off**: `make signoff` of commit f7b058f ended
`SIGNOFF PASS brayer_te: 27 passed` (17:13 to 18:36 UTC on 2026-12-27,
`runs/signoff-closing-f7b058f.rst`), from a clean clone with an empty home
folder at the Makefile's eight threads. Its build folder was a copy of the
closing run of 12057a0's, whose stages from synthesis to routing have the
same inputs, so `make` ran the ECO, the finish, sign-off and the views
again. A second `make signoff` of f7b058f from an empty build folder, which
built every stage again (18:37 to 21:30 UTC, 172.5 minutes), also ended
`SIGNOFF PASS` with the same figures in every stage and the same
`runs/signoff.csv` (same run record, Full rebuild). Setup at SS is met by 24.8 ps, hold by
4.8 ps (FF), in every mode; clocks, slew and capacitance (also at FF),
static IR drop, DRC on the sampled windows, LVS, routing, the logic checks,
the bench and the mutants pass. No pending row is left, and
`signoff/pending` is removed. Timing, power and IR figures rest on the
typical-only SRAM views and the estimated SRAM power, and are estimates.

The one change against 12057a0, which missed setup by 36.8 ps on
6 endpoints: the ECO repairs setup by resizing and threshold swaps only.
In the ECO's session a net whose pins a move changes (a pin swap, a new
buffer's nets, a clone, a removed buffer) has no wire parasitics until it is
routed again, so those moves looked better to the repair than they were:
+25.6 ps in the repair's view against -36.8 ps after the ECO's route and
extraction in 12057a0. With sizing only, the two read +25.6 and +24.8 ps
(`runs/eco-repair-view.rst`, probe `scripts/eco_view.tcl`).

The commit 12057a0 had brought the routing to convergence:

- the clamp channel is blocked during routability-driven global placement,
  which had filled it with always-on cells that placement then crowded into
  link 1's transmit slots (`runs/route-hot-spot.rst`);
- the context row ends one logic column short of the channel, so that
  bank 1's east macro has logic room at its pins and the floorplan check
  passes with the blockage (`runs/floorplan-context-row.rst`);
- bump site (1, 2) carries VDD in place of (1, 3), chosen by a relative IR
  estimate (`scripts/ir_estimate.tcl`; sign-off then read VDD 2.18% at the
  point that the estimate named);
- slew repair splits every net of more than 48 loads.

Earlier runs: `make signoff` of 12057a0 missed setup by 36.8 ps
(`runs/signoff-closing-12057a0.rst`), af16d43 continued at 6309097 by
71.0 ps (`runs/signoff-closing-af16d43.rst`), 678080a by 75.2 ps; the
closing runs of fafb0b4 and 87f001d were stopped in detailed routing
(`runs/signoff-closing-fafb0b4.rst`, `runs/signoff-closing-87f001d.rst`).

## Targets against results

Figures come from the run that the last column names: f7b058f is the
closing run, `make signoff` of f7b058f. Timing, power and IR drop rest on
the typical-only macro views and the estimated SRAM power, and are
estimates.

| target (specification) | result | run |
|---|---|---|
| 900 MHz at SS, 33 ps setup uncertainty, 5% OCV; setup and hold met at sign-off in every mode and corner | met: setup +24.8 ps at SS (func and mbist; +25.5 ps in func_sw_off), +150.6 ps at TT, +205.6 ps at FF; hold +4.8 ps at FF, +13.6 ps at SS; recovery and removal met in every mode and corner | f7b058f, `signoff` slack |
| placed WNS no worse than -55 ps | met: -3.6 ps in func and mbist, ideal clocks | placement of 0cc5d3d |
| outline at most 39,541 um2 | met: 244.08 x 162.0 um, 39,541 um2; utilization 70.0% with the macros | f7b058f, `signoff` goals |
| routing on M2 to M7 with no overflow, DRC clean | met: no overflow at any global route, no violation after detailed routing and the ECO; signoff drc (85 of 425 windows), lvs and routing pass | route stage of 12057a0, ECO and `signoff` of f7b058f |
| clock slew and port skew | met: clock slew 30.4 ps at TT against 60 ps at 29,028 register clock pins; port skew 29.5 ps at SS against 55.6 ps | f7b058f, `signoff` clocks |
| slew, capacitance and fanout limits | met: worst slew 286 ps at SS and 220 ps at FF against 320 ps, worst load 16.3 fF at SS and 17.1 fF at FF against 23.0 fF; a buffer at each of 1,342 signal ports; no net of more than 48 loads by the flow's own bound | f7b058f, `signoff` electrical |
| every link moves one word per cycle each way, all four at once, for segments of eight words or more | **not met**: met only for eight-word segments, see the rows below | bench runs of 0cc5d3d |
| (throughput) eight-word segments, all links both ways, AXI read latency 12 cycles | 1.000 words a cycle, least of the eight directions | bench `test=workload` |
| (throughput) receive, nine-word segments, two connections interleaved on every link | **not met**: 0.833 words a cycle; the drain closes a partial beat at every change of connection, so four links ask 1.2 beats a cycle of the one W channel | bench `test=nine` |
| (throughput) transmit, one-segment sends of nine words on four links | **not met**: 0.833 words a cycle, computed (3 beats per 10 link words, 1.2 beats a cycle of the one R channel); no run | computed, specification, Throughput |
| (throughput) transmit, segments of 17 to 31 words, AXI read latency 16 cycles | **not met**: about 0.76 words a cycle at 24 words and 0.6 at 31, computed (the header waits for every beat and nine payload slots do not hide the read latency); no run | computed, specification, Throughput |
| (throughput) transmit and receive at 9 to 31 words with one connection a link, and transmit at 8 to 16 words with a read latency of 16 cycles | not measured: no run at these lengths and latency | none |
| at most 8 cycles from entry to first segment word | 6 cycles | bench `test=latency` |
| static IR drop at most 2.4% (3% at 1.25 x workload power) | met: VDD 2.18% (15.3 mV), VSS 2.09% (14.6 mV), VDD_SW 1.19% (8.3 mV) | f7b058f, `signoff` ir |
| SLVT at most 35% of instances | 8.10% of 105,514 standard cells | f7b058f, `scripts/check_slvt.py` |
| no always-on instance inside the strip; a clamp on every VDD_SW output into VDD; layout as the UPF says | none in the strip; 971 clamps and no unclamped crossing; `check_upf` finds no miss | f7b058f, own checks |
| about 50,000 cells (planned) | 88,905 at synthesis with WQ_DEPTH 2; 105,514 standard cells after routing, 19,574 um2 of cell area in a 37,805 um2 core; the specification corrects the planned size | synthesis of 12057a0, f7b058f |
| power | 98.1 mW on the bench workload at 900 MHz, TT | f7b058f, `signoff` power |
| no control output unknown after reset, also with links 2 and 3 unknown from time zero | 30 control outputs known in both runs | f7b058f, `tb/fourstate` on the synthesized netlist |
| signoff's logic checks | rtl, equiv, structure, crossings and gatesim pass on the final netlist | f7b058f |

Verification status: all eleven bench runs pass under `signoff run --only bench`,
the credit run now with received segments of up to 31 words; mutants 30 of 30
and 19 of 20 caught, with the one control survivor (105, the spacing of
credit-only segments, which `doc/interface.rst` now leaves free) listed in
`doc/test_plan.rst`; line coverage 99.7% and branch coverage 99.4%; both
Murphi models pass; the reference model accepts the traces of all eleven
runs.

**RTL freeze** is declared at commit 0cc5d3d. No RTL has changed since.

## What is closed and what is open

Closed: specification, interface, integration and review documents; the RTL
at full size; the testbench and reference model; constraints for the four
modes; synthesis, the frozen outline, the power grid and bump map with static
IR drop under 2.4% on every net (`runs/ir-grid.rst`); placement with the
strip fenced; the clock tree with gates of at most 12 registers, macro clock
buffers and a scan enable tree (`runs/cts-clock-slew.rst`); global routes
with layers assigned by resistance and repair on them
(`runs/route-setup.rst`); routing with no overflow and no violation, ECO,
fill, GDS and supply ports; the hand-off views with their read-back
(`make views`, `runs/views-handoff.rst`); the power-intent check
(`scripts/check_upf.py`); `runs/signoff.csv`; the IR maps with the bumps and
the worst point marked (`make ir-maps`); the integration tables of
`doc/integration.rst`, the rail currents included, generated from one run's
files (`make integration-tables`); the views tried in a small top
(`make views-top`, `runs/views-top-trial.rst`, on the views of
af16d43/6309097), where the abstract's size and 1,429 pins and the timing
models' worst arcs match the block's; the floorplan with the clamp channel
blocked during global placement and the context row a logic column short of
it (`runs/floorplan-context-row.rst`).

Setup at SS is closed by the ECO's sizing-only setup repair
(`runs/eco-repair-view.rst`, `runs/signoff-closing-f7b058f.rst`); with it,
sign-off of the full-size design (SIGNOFF PASS in `make signoff` of
f7b058f, in its full rebuild and in the release run) and release 1.0
(3ab4d2c, see Release).

Open:
- the ECO's router found no access point on some scan enable pins of flops
  that the repair did not change in earlier runs (DRT-1231; not in the runs
  of 12057a0 and f7b058f, whose ECOs routed in their first session). Each
  retry runs in a session of its own, and the cause inside the router is
  not found;
- the floorplan check passes with the channel blocked, but by a small
  count at bank 1's east macro (8 cells in front against 7 behind in the
  trial that first carried the move);
- the UPF's scan-clamp strategy names clamp inputs of PD_TOP in `-elements`,
  which a strict IEEE 1801-2009 reader rejects; a strict form needs scan
  ports declared on `u_link2` and `u_link3`, an RTL change after the freeze;
- the views were tried in a small top with an ideal clock only: no top
  clock tree, and no detailed routing, netlist, SPEF or UPF in the top;
- the SDCs set no clock-path slew limit, so the own script that measures
  clock-path slew in that case is not written;
- margins that sign-off accepts but that are small: hold +4.8 ps at FF on a
  scan path into the route table, and the ECO's 15 slew buffers and 3 hold
  buffers, whose new nets its repair times without wires (their share of the
  0.8 ps between the repair's view and the extraction was not measured).

The hand-off views of the closing run of f7b058f are built by `make views`
at the end of `make signoff` and read back there (see the run record); the
scan, power-down and MBIST simulations run on its final netlist beside the
sign-off.

## Release

**Release 1.0 is commit 3ab4d2c**: the design and flow of f7b058f with
`runs/signoff.csv` recorded by its closing run. It is supported by
`make signoff` of f7b058f (`runs/signoff-closing-f7b058f.rst`; 3ab4d2c
changes only `runs/` and `doc/integration_tables.rst`, which no stage
reads). `signoff run signoff/brayer_te.toml --release -D
flow=/var/cache/brayer_close9/build/flow -j 8` ran once on that run's
database, from a clone of 3ab4d2c beside the project's working copy so
that `lock` compares the locked limits, 18:37 to 19:22 UTC on 2026-12-27,
and ended:

```
SIGNOFF PASS brayer_te: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

`lock` (2 of 2) and `record` (18 of 18, the figures of `runs/signoff.csv`
within 2% or 2% of the period) passed with the rest. No pending row is
left. The release before it, on the database of 12057a0, had ended
`SIGNOFF FAIL` on setup (-36.8 ps; `runs/signoff-closing-12057a0.rst`).

The hand-off views of the release, each built by `make views` into
`build/flow/views/` from the final database and read back there by a tool
that consumes it (`runs/views-handoff.rst`; in the closing run, 34 figures
match the database); none is committed:

| view | file | built by | read back by |
|---|---|---|---|
| filled GDS | `brayer_te.gds` | `flow/finish.tcl` (`make final`), copied by `make views` | KLayout: top cell, bounding box |
| LEF abstract | `brayer_te.lef` | `flow/views.tcl` (`VIEW=layout`), supplies by `scripts/abstract_supplies.py` | OpenROAD, `scripts/views_abstract.tcl`: size, pins, supply shapes, pins under obstructions |
| Liberty at SS, TT, FF (func) | `brayer_te.ss.lib`, `.tt.lib`, `.ff.lib` | `flow/views.tcl` (`VIEW=liberty`, one session a corner), supplies by `scripts/liberty_supplies.py` | OpenSTA, `scripts/views_liberty.tcl`: pins, supply pins, area, worst arcs |
| netlist, with and without supplies | `brayer_te.v`, `brayer_te.pg.v` | `flow/views.tcl` (`VIEW=layout`) | OpenSTA with SPEF and SDC, `scripts/views_netlist.tcl`: pins, worst setup at SS |
| SPEF at SS, TT, FF | `brayer_te.ss.spef`, `.tt.spef`, `.ff.spef` | `flow/views.tcl` (`VIEW=layout`) | OpenSTA: unannotated drivers |
| SDC per mode | `brayer_te.func.sdc` and the other three modes | `flow/views.tcl` (`VIEW=sdc`, after the clock tree) | OpenSTA: warnings on reading |
| UPF | `brayer_te.upf` | committed as `flow/brayer_te.upf`, copied by `make views` | `scripts/check_upf.py` against the final database, in `make signoff` |

A clean checkout of 3ab4d2c builds every view with `make signoff` and the
installed tools alone; the run that rebuilt every stage from an empty build
folder is in `runs/signoff-closing-f7b058f.rst` (Full rebuild). A later
`make signoff` from a clean checkout of 6b6c1f2 at eight threads (22:01 on
2026-12-27 to 02:11 UTC) matched every stage figure, the verdict
(`SIGNOFF PASS brayer_te: 27 passed`) and `runs/signoff.csv`, but make
exited 2: the netlist MBIST simulation with the strip powered, and its bad
case, ran past the fixed limit of 1800 s
(`netlist mbist: ERROR, Failure: vvp ran past 1800 s`), since the six netlist
simulations ran with six jobs beside `signoff run -j 8`. The same
simulation alone on the idle machine passed in 35 minutes. Until a
clean-checkout `make signoff` exits 0, this claim stands with that failure.

## Using the repository

The sign-off tool `signoff` (installed on the machine) is required; only its
SIGNOFF PASS counts as signed off. The flow needs OpenROAD, Yosys with
read_slang, Verilator and Icarus Verilog as installed, rumur for the Murphi
models, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make check` | the test command of CI: reference-model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database, the floorplan check, the own checks on their bad cases, the four-state run and the integration tables' bad cases |
| `make bench` | builds the testbench with Verilator and runs its eleven runs |
| `make -f tb/bench.mk bench-check` | runs every bench run with traces and checks them against the reference model |
| `make model` | runs the two Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make gplace`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stages, each saving a database under `build/flow/` (`FLOW_DIR` and `FLOW_THREADS` choose the folder and the thread count) |
| `make signoff` | the flow to GDS, then `signoff run --record` with every check, the own checks, the netlist simulations with their bad cases and `make views` |
| `make views` | the hand-off views of the final database into `build/flow/views/`, each read back once |
| `make views-top` | places the hand-off views in a small top (`tests/cases/top/`), routes it globally and times it at SS and FF (`TRIAL_VIEWS=` the views folder) |
| `make integration-tables` | writes the outline, pin, bump, clock insertion and scan chain tables of `doc/integration.rst` from one run's files (`INTEGRATION_RUN=` names the run) |
| `make ir-maps` | draws the IR maps of VDD, VDD_SW and VSS into `runs/` from a signoff run's voltage files (`IR_RUN=` its folder) |
| `make final-picture` | draws the routed layout of the final database |
| `make -f tb/netlist.mk netlist-sims` | scan shift, power-down and MBIST simulations on a netlist (`NETLIST=`) |

`build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, macro models, kit-cell models for own runs, the four-state and netlist benches |
| `model/` | Python reference model and trace checker, Murphi models |
| `constraints/` | one SDC per mode, and the flow's own view |
| `flow/` | Tcl flow library and the UPF |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration, design review, test plan |
| `runs/` | run table, run records and the placement picture |
| `scripts/` | the project's own checks |
| `tests/cases/` | inputs written for the project's own checks |
