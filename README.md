# Brayer-TE

Brayer-TE is the four-link CPort transport engine of a storage bridge chiplet.
It turns 128-bit work entries from the host fabric into sequenced segments on
up to four UniPro links, checks sequence and end-to-end credit on receive, and
lands received payload in host buffers in order through 256-bit AXI4 masters.
It is one flat block, `brayer_te`, in ASAP7 at 900 MHz with 12 SRAM macros.
Links 2 and 3 and their four window macros sit on the switched supply VDD_SW
in a fenced strip at the east end of the core.

![floorplan: macros, the strip and its fence, the clamp channel, cell density and port edges](runs/floorplan.png)

The picture is the floorplan of release 1.1's closing database (`make
signoff` of 880bde0), drawn by `make floorplan-picture`; the routed layout
is `runs/layout.png`.

**Release 1.1** moves one word a cycle on every link, each way, all four at
once, at every segment length from 8 to 31 words: the sweep run measures
1.000 in every pattern that the shared AXI masters allow, at the
specification's read latency of 16 cycles (`runs/throughput-release-1.1.rst`).
Release 1.0 did so only with eight-word segments (0.596 at 31 words). The
transmit side sends a segment's header with its first beat (cut-through),
and the receive drain holds the trailing partial beat of up to four
connections a link until the connection's next segment fills it.

Release 1.1 repairs eight faults found after the closing run of 88d9df1
(rows U1 to U8 of `doc/design_review.rst`, each with the bench case that
failed before its mend): owed credit leaves after four data segments in a
row during a stream; a configuration response passes a send of link 0 that
waits for credit, and keeps the read error that the send's earlier segments
gathered; ABORTED counts a word as sent only once it has left the transmit
port; a rail failure refuses a send stranded in the ingress push stage; a
drain timeout ends the abort step only once the links' abort walks are
done; the UPF states the link 2 and 3 port outputs as not isolated and names
each clamp group's own enable copy; and `tck` is timed at the 10 ns shift
period in scan_shift. The strip's power grid carries VSS on five M8 straps
in six (`runs/ir-strip-grid.rst`). The RTL is frozen at commit 9742a71. Its
cells need the outline of release 1.1, 259.2 x 172.8 um, which exceeds the
specification's die area and is listed in `signoff/pending`
(`runs/outline-release-1.1.rst`).

The closing run of release 1.1 is one `make signoff` of 880bde0 from a
clean clone with an empty build folder and no stage run by hand (from 20:07
UTC on 2026-12-30, `runs/signoff-closing-880bde0.rst`). It
built every stage to GDS with no overflow and no routing violation, and
sign-off passed every check but the die-area goal, electrical (25 of 25)
and slack (84 of 84) among them: `SIGNOFF OPEN brayer_te (not signed off):
26 passed; open: goals`. The own checks (`check_clamps`: 971 clamps, 0
unclamped crossings; the UPF check; the four-state runs) passed in the same
make, and so did the netlist simulations and the views' read-back (34
figures match the database); the make ended at 02:41 UTC with exit 0.
Release 1.1 is therefore **not signed off**, for the die area alone, and
**release 1.0 (commit 3ab4d2c) is the released design**, signed off by
`make signoff` of f7b058f (`SIGNOFF PASS brayer_te: 27 passed`,
`runs/signoff-closing-f7b058f.rst`) and by its release run (see Release).

## Targets against results

Figures come from the run that the last column names. Bench figures are of
the RTL of release 1.1 as frozen again (commit 9742a71; the throughput runs
measure the same on 6ea68a1, before the repairs). Layout figures are from
`make signoff` of 880bde0. Timing, power and IR drop rest on the
typical-only macro views and the estimated SRAM power, and are estimates.

| target (specification) | result | run |
|---|---|---|
| every link moves one word per cycle each way, all four at once, for segments of eight words or more | met wherever the shared masters allow it: 1.000 in all 180 patterns of the sweep's figure and in the 24 patterns that ask exactly one beat a cycle; the 12 patterns above a master's bound are listed below | bench `test=sweep`, FIGURE sweep_words_per_cycle 1.000 |
| (throughput) eight-word segments, all links both ways, AXI read latency 12 cycles | 1.000 words a cycle, least of the eight directions | bench `test=workload` |
| (throughput) one-segment sends of L words on four links, where 4 x ceil(L/4) / (L + 1) beats a cycle of the one R channel exceed 1 | bounds of the read master, not of the design: 9 words 0.833 (bound 0.833), 10: 0.916 (0.917), 13: 0.872 (0.875), 14: 0.935 (0.938), 17: 0.895 (0.900), 18: 0.950 (0.950), 21: 0.916 (0.917), 22: 0.958 (0.958), 25: 0.926 (0.929), 26: 0.964 (0.964), 29: 0.937 (0.938), 30: 0.968 (0.969) | bench `test=sweep` |
| (throughput) receive with more interleaved connections on a link than the drain merges | **not met**: the drain merges four connections a link; eight interleaved nine-word connections move 0.937 words a cycle (0.952 with four merged, 0.833 with none) | bench `test=bounds` |
| (throughput) buffer turnover: one connection, 31-word segments into 4 KB buffers, one open buffer per connection | outside the target: 0.805 words a cycle, at its bound T_buf / (T_buf + T_return) = 529 / (529 + 128); a queued next buffer would remove the gap and is not in this release | bench `test=bounds` |
| at most 8 cycles from entry to first segment word, AXI read latency excluded | 5 cycles, for a host that offers a send only while its link's `wq_space` bit is high; the read latency left out runs from the AR handshake to the last R beat of the first segment, as the specification counts it (6 cycles counted to the first R beat) | bench `test=latency` |
| 900 MHz at SS, 33 ps setup uncertainty, 5% OCV; setup and hold met at sign-off in every mode and corner; hold closed with 10 ps at FF | met: setup and hold at sign-off (slack, 84 of 84 items): setup +12.9 ps at SS, hold +11.8 ps at FF (scan_shift; +13.2 in func) | closing run of 880bde0 |
| placed WNS no worse than -55 ps | met: -11.0 ps in func and in mbist at SS, ideal clocks, 11 endpoints below zero, the worst `u_pwr_good_sync.stage1_reg/D` (the `pwr_sw_good` port under its `set_max_delay`); hold +16.0 ps | placed database of the closing run of 880bde0, read by `scripts/placed_wns.tcl` with each mode's SDC |
| outline at most 39,541 um2 | **not met**: 259.2 x 172.8 um, 44,790 um2, the 3:2 die at 56% starting utilization (0.555 at the floorplan); 70.2% of the core after routing | closing run of 880bde0, `signoff/pending` |
| routing on M2 to M7 with no overflow, DRC clean | met: no overflow at global route, 0 violations after detailed routing and after the ECO's full route; signoff drc and lvs pass | closing run of 880bde0 |
| slew, capacitance and fanout limits | met: worst slew 0.285 ns at SS against 0.32 ns, worst load 14.94 fF against 23.04, in every mode | closing run of 880bde0, `signoff` electrical (25 of 25) |
| signoff's logic checks | equiv, gatesim, structure, crossings and rtl pass; the own checks pass in the same make (`check_clamps`: 971 clamps, 0 unclamped crossings; the UPF check; `check_slvt` 9.29%; `check_strip_domain`) | closing run of 880bde0 |
| static IR drop at most 2.4% (3% at 1.25 x workload power) | met: VSS 2.28% (15.9 mV, link 3's even window macro), VDD 1.63%, VDD_SW 1.45% | closing run of 880bde0, `signoff` ir |
| about 50,000 cells (planned) | 105,638 at synthesis with WQ_DEPTH 2 (105,626 as signoff counts; 1.0: 88,905), within 1.5 times the locked setting of 100,000; the specification corrects the planned size | synthesis of 880bde0 |
| no control output unknown after reset, also with links 2 and 3 unknown from time zero | 30 control outputs known in both runs | `tb/fourstate` on the synthesized netlist of the closing run of 880bde0 (in its make) and of ef5a973 (CI) |

Verification status of release 1.1 (RTL of 9742a71): all twelve bench runs
pass under `signoff run --only bench` (16 of 16 items); mutants 100% over
all modules and 19 of 20 in control logic, the one survivor being the
cooldown between two credit-only segments, which the documents leave free
(`doc/test_plan.rst`); line coverage 99.74% and branch coverage 99.58%, all
in CI at 9869fac and in the closing run of 880bde0; the power run passed with seeds 1 to 40 on the RTL of
27182d9 (84e4d50); both Murphi
models pass (last run before the repairs; they model the protocol, not the RTL); the reference model accepts the traces of all twelve runs
(`make -f tb/bench.mk bench-check`, on 9742a71). CI (`.ci/run` on a clean
clone with an empty home folder) passed at 880bde0 in 19.6 minutes (eight
flow threads) and at ef5a973 in 29.0 minutes (two flow threads, beside the
closing run).

## What is closed and what is open

Closed for release 1.1: the eight repairs above, each with its bench case,
specification or interface text and review row; the strip's M8 grid with
VSS on five straps in six; the four-state run on the synthesized netlist; the
memory model's check of writes by an isolated link, which allows the two
beats that the always-on write master holds when the clamps close
(`doc/test_plan.rst`); slew on nets that `repair_design` leaves because
their value is constant, whose drivers the flow's slew repair sizes
(657c067), with the ECO routing every net again in one detailed route in its
own session (347339b), so that electrical passes on the ECO's own route; the
repair repeaters between the strip and a clamp, which join the strip
(5589549), and `check_clamps`, which reads a strip net on either input of a
clamp (14f12ad); and the closing run itself, one `make signoff` of 880bde0
from a clean checkout with no stage run by hand, with sign-off open for the die area alone.

Open:
- the die area (`signoff/pending`), so `--release` cannot pass for release
  1.1 until the limits change;
- hold at FF is +11.8 ps at sign-off in the closing run of 880bde0, above the
  10 ps aim; the closing run of 347339b, with the same flow up to its route
  stage, had +4.0, so the margin is not held by construction;
- the ECO's incremental detailed route stopped on pins without access
  point (DRT-1231) on nets that the repairs did not touch; its cause is not
  found, and the ECO routes every net again in one detailed route (the
  retry rounds are those of `flow/eco.tcl` at 93cfe69);
- flops, which have one size, keep slews up to about 0.27 ns after the ECO's
  repair: within the 0.32 ns limit, not within the repair's 25% margin;
- the views were tried in a small top with an ideal clock only;
- the SDCs set no clock-path slew limit, so the own script that measures
  clock-path slew in that case is not written;
- the mutant survivor in control logic (the credit-only cooldown of link 3,
  `doc/test_plan.rst`) has no port check that the documents allow.

## Scripts outside the flow

These probes are kept for the records that name them. No make target, stage
or CI step runs them, and each ran at the commit given.

| script | what it does | ran at |
|---|---|---|
| `scripts/eco_view.tcl` | read-only probe of the ECO's repair view: opens a route stage's database with its SPEF and reports one endpoint's worst path after each repair step (`runs/eco-repair-view.rst`) | committed at 1eee77b; ran on the route-stage databases of a trial built with the flow of 12057a0 |
| `scripts/placed_wns.tcl` | read-only probe: worst setup and hold at SS of a placed database with ideal clocks, one mode's SDC a session (the placed-WNS row of the targets) | committed at ef5a973 and run there, on a copy of the place stage of the closing run of 880bde0 (func and mbist) |
| `scripts/ir_estimate.tcl` | relative static IR estimate on a placed database, for comparing bump maps and grids (`runs/floorplan-context-row.rst`, `runs/ir-strip-grid.rst`) | committed at 12057a0 and run there; `IR_NETS` (5f7e54f) adds VDD_SW, as the strip-grid trials of e1baf14's RTL ran it; at 5f7e54f it ran on the placed database of the closing run of cb90259 (VSS 70.3 mV, VDD 42.2 mV, VDD_SW 35.9 mV, estimates) |

The trial copies of `flow/pdn.tcl` behind `runs/ir-strip-grid.rst` were
scratch files and are not kept; the pattern taken is in `flow/pdn.tcl` from
06a6837.

## Release

Release 1.1 is not released: `signoff run --release` allows nothing open,
and the die-area goal stays in `signoff/pending` until the limits change.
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
| `make bench` | builds the testbench with Verilator and runs its twelve runs, the sweep and bounds runs included |
| `make -f tb/bench.mk bench-check` | runs every bench run with traces and checks them against the reference model |
| `make model` | runs the two Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make gplace`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stages, each saving a database under `build/flow/` (`FLOW_DIR` and `FLOW_THREADS` choose the folder and the thread count) |
| `make signoff` | the flow to GDS, then `signoff run --record` with every check, the own checks, the netlist simulations with their bad cases and `make views` |
| `make views` | the hand-off views of the final database into `build/flow/views/`, each read back once |
| `make views-top` | places the hand-off views in a small top (`tests/cases/top/`), routes it globally and times it at SS and FF (`TRIAL_VIEWS=` the views folder) |
| `make integration-tables` | writes the outline, pin, bump, clock insertion and scan chain tables of `doc/integration.rst` from one run's files (`INTEGRATION_RUN=` names the run) |
| `make ir-maps` | draws the IR maps of VDD, VDD_SW and VSS into `runs/` from a signoff run's voltage files (`IR_RUN=` its folder) |
| `make final-picture` | draws the routed layout of the final database |
| `make floorplan-picture` | draws the floorplan of the final database: macros with their names, the strip and its fence, the clamp channel, cell density and port edges (`PICTURE_DIR=` the output folder) |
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
