# Brayer-TE

Brayer-TE is the four-link CPort transport engine of a storage bridge chiplet.
It turns 128-bit work entries from the host fabric into sequenced segments on
up to four UniPro links, checks sequence and end-to-end credit on receive, and
lands received payload in host buffers in order through 256-bit AXI4 masters.
It is one flat block, `brayer_te`, in ASAP7 at 900 MHz with 12 SRAM macros.
Links 2 and 3 and their four window macros sit on the switched supply VDD_SW
in a fenced strip at the east end of the core.

![routed layout of the closing run, with the M8 and M9 supply straps on top](runs/layout.png)

The design is **not signed off**. The last sign-off run is `make signoff` of
commit af16d43 from a clean clone with an empty home folder at the Makefile's
eight threads, stopped by hand in its ECO stage and continued in the same
clone at 6309097, which kept every stage up to routing and ran the ECO,
finish, sign-off and views again (`runs/signoff-closing-af16d43.rst`). It is
therefore not the one uninterrupted closing run that sign-off asks for. It
ended `SIGNOFF OPEN brayer_te (not signed off): 26 passed; open: slack`.
Setup at SS is missed by 71.0 ps on 23 endpoints, and setup at TT and FF,
hold, recovery and removal are met in every mode. Clocks, slew and
capacitance, IR drop, DRC on the sampled windows, LVS, routing, the logic
checks and the bench pass. The one open item stands in `signoff/pending`.

The ECO stopped twice on scan enable pins without an access point
(DRT-1231). A second detailed route in the same session started from the
stopped router's state and did not converge (56,474 violations after its
first pass), so each retry now runs in a session of its own (6309097), and the
ECO then routed clean in its third round. The run also showed why the flow
read setup 21 to 23 ps better than sign-off in this run and in the run of
070ff28: the port budgets take the register nearest the mean clock arrival
as the timer holds it when the SDC is read, and the flow read its SDC before
any wire was estimated. Its hold repair then put a 157 ps delay cell on the
worst path. Commit d15d772 reads the SDC after the parasitics. On the same
placement its route stage reaches +4.1 ps at global route against that
reference (trial H), but it has not run through detailed routing. `signoff run --release` ran on the database of 678080a (see
Release).

A closing run of fafb0b4 (`runs/signoff-closing-fafb0b4.rst`) carries
d15d772 and setup margins taken from the measured loss between global route
and extraction: 30 ps in the route stage's rounds on full global routes and
25 ps in the ECO. It reached +29.2 ps at global route round 2, with hold at
+28.2 ps (SS) and +10.0 ps (FF) and no overflow. Its detailed routing did
not converge (447 violations after 30 iterations, where the run of af16d43
had none after 29) and was stopped, so it has no sign-off verdict. The
route stage's rounds are back at 5 ps since then, and the 25 ps margin is
taken in the ECO alone, which repairs on the routed extraction.

The closing run of 87f001d (`runs/signoff-closing-87f001d.rst`) reached
+4.1 ps at global route round 2 and then stalled in detailed routing as
well (405 violations after 21 iterations). It was stopped, so it has no
verdict either. The router's violation maps, now written every fifth
iteration, put every remaining violation in one spot of link 1's transmit
slots beside the clamp channel. The global placer had filled the unfenced
channel with 782 always-on cells, and placement crowded them into that spot
(98% full after the tree stage). Blocking the channel during global
placement (`runs/route-hot-spot.rst`) left the spot 75% full after the tree
stage, and global route round 2 read +5.7 ps with hold at +29.6 ps (SS) and
+10.1 ps (FF). Its global routes were then routed in detail with no
violation after 8 iterations in 57 minutes, and read -24.6 ps of setup at
SS before any ECO (hold +23.7 ps at SS, +3.5 ps at FF), in the flow's own
timing. Taken on through the ECO and `signoff run` as a trial (not a
closing run), it missed setup at SS by 16.9 ps on one endpoint, against
71.0 ps on 23, and broke the slew limit at two link 1 gates (320.2 ps at TT,
343.7 ps at FF, against 320 ps). The blockage also turned a context bank macro whose pins face the
channel from 4.3 um away into a floorplan check failure, so the change is
not in the flow: it waits for a floorplan that moves that macro.

## Targets against results

Figures come from the run that the last column names: af16d43/6309097 is `make signoff` of af16d43 continued at 6309097, and "closing run" is that of 678080a.
Timing, power and IR drop rest on the typical-only macro views and the
estimated SRAM power, and are estimates.

| target (specification) | result | run |
|---|---|---|
| 900 MHz at SS, 33 ps setup uncertainty, 5% OCV; setup and hold met at sign-off in every mode and corner | **missed**: setup -71.0 ps at SS in func, func_sw_off and mbist (23 endpoints, -0.61 ns in all); setup at TT (+137.8 ps) and FF (+213.6 ps), hold (worst +5.6 ps at FF), recovery and removal met in every mode and corner | af16d43/6309097, `signoff` slack |
| placed WNS no worse than -55 ps | met: -3.6 ps in func and mbist, ideal clocks | placement of 0cc5d3d |
| outline at most 39,541 um2 | met: 244.08 x 162.0 um, 39,541 um2; utilization 70.3% with the macros | af16d43/6309097, `signoff` goals |
| routing on M2 to M7 with no overflow, DRC clean | met: no overflow at any global route, no violation after detailed routing and the ECO; signoff drc (85 of 425 windows), lvs and routing pass | af16d43/6309097 |
| clock slew and port skew | met: clock slew 32.6 ps at TT against 60 ps at 29,028 register clock pins; port skew 24.6 ps at SS against 55.6 ps | af16d43/6309097, `signoff` clocks |
| slew, capacitance and fanout limits | met: worst slew 289 ps at SS against 320 ps, worst load 16.2 fF; a buffer at each of 1,342 signal ports | af16d43/6309097, `signoff` electrical |
| one word a cycle on every link, each way, eight-word segments | 1.000 words a cycle, least of the eight directions | bench `test=workload` |
| at most 8 cycles from entry to first segment word | 6 cycles | bench `test=latency` |
| static IR drop at most 2.4% (3% at 1.25 x workload power) | met: VSS 2.19% (15.4 mV), VDD 2.16% (15.1 mV), VDD_SW 1.20% (8.4 mV) | af16d43/6309097, `signoff` ir |
| SLVT at most 35% of instances | 8.12% of 106,900 standard cells | af16d43/6309097, `scripts/check_slvt.py` |
| no always-on instance inside the strip; a clamp on every VDD_SW output into VDD; layout as the UPF says | none in the strip; 971 clamps and no unclamped crossing; `check_upf` finds no miss | af16d43/6309097, own checks |
| about 50,000 cells (planned) | 88,905 at synthesis with WQ_DEPTH 2; 106,900 standard cells after routing, 19,675 um2 of cell area in a 37,805 um2 core; the specification corrects the planned size | af16d43/6309097 |
| power | 98.4 mW on the bench workload at 900 MHz, TT | af16d43/6309097, `signoff` power |
| no control output unknown after reset, also with links 2 and 3 unknown from time zero | 30 control outputs known in both runs | `tb/fourstate`, synthesized netlist |
| signoff's logic checks | rtl, equiv, structure, crossings and gatesim pass on the final netlist | af16d43/6309097 |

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
(`make views-top`, `runs/views-top-trial.rst`), where the abstract's size and
1,429 pins and the timing models' worst arcs match the block's.

Open:
- setup at SS: -71.0 ps on 23 endpoints in the run of af16d43/6309097
  (-75.2 ps in 678080a); the flow's reading order of SDC and parasitics,
  which made it 21 to 23 ps optimistic and put a delay cell on the worst
  path, is fixed in d15d772, and the margins of fafb0b4 cover the measured
  loss after global route, but neither has reached sign-off. Clock skew is
  as large as the miss at each of the 23 endpoints, 36 to 38 ps of it from
  the 5% derates on port paths, whose reference register gets no
  pessimism removal (`runs/clock-skew-setup-af16d43.rst`). Buffering the
  strip gate's root feed and the gates of port-fed enables gained 1 to 2 ps
  at global route and was not kept (`runs/clock-tree-trial-I.rst`);
- the closing run: no uninterrupted `make signoff` of one commit has reached
  sign-off with this ECO; the run of fafb0b4 was stopped in detailed
  routing, which did not converge;
- detailed routing of fafb0b4 and of 87f001d stalled at one crowded spot
  beside the clamp channel; the channel blockage that clears it fails the
  floorplan check on a macro facing the channel, and is not in the flow;
- the ECO's router finds no access point on some scan enable pins of flops
  that the repair did not change (u_link0.u_tx.slot_data[2][251]_reg/SE in
  two runs); each retry now runs in a session of its own, which routed clean
  in its third round. Those pins keep their access points, their nets and
  their neighbours through the ECO, so nothing in the layout blocks them,
  and the cause inside the router is not found;
- the UPF's scan-clamp strategy names clamp inputs of PD_TOP in `-elements`,
  which a strict IEEE 1801-2009 reader rejects;
- release 1.0 (see Release);
- the SDCs set no clock-path slew limit, so the own script that measures
  clock-path slew in that case is not written.

The hand-off views of the run of af16d43/6309097 give the timing models'
supply pins as Liberty pg_pins and notch the abstract's obstructions around
every signal pin (b7527a4). In that run `make views` reads them back and 34
figures match the database; the scan, power-down and MBIST simulations on its
final netlist pass (every chain shifts, links 0 and 1 carry 1.000 words a
cycle each way with links 2 and 3 unknown, no macro fails MBIST).

## Release

Release 1.0 is **not made**, because the design is not signed off.
`signoff run signoff/brayer_te.toml --release` ran once, on the database of
the closing run of 678080a, and ended `SIGNOFF FAIL brayer_te (not signed
off): 25 passed; failed: slack, clocks, electrical`: the release bars count
that run's three open misses as failures (setup -75.2 ps at SS, clock slew
87.1 ps at one register pin at TT, 28 slew misses and 37 unbuffered ports).
That run was made outside the project's working copy, where the locked
limits are not at hand, so `lock` was not applicable in it; `make check`
runs `lock`. No release commit is named.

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
