# Brayer-TE

Brayer-TE is the four-link CPort transport engine of a storage bridge chiplet.
It turns 128-bit work entries from the host fabric into sequenced segments on
up to four UniPro links, checks sequence and end-to-end credit on receive, and
lands received payload in host buffers in order through 256-bit AXI4 masters.
It is one flat block, `brayer_te`, in ASAP7 at 900 MHz with 12 SRAM macros.
Links 2 and 3 and their four window macros sit on the switched supply VDD_SW
in a fenced strip at the east end of the core.

![routed layout of the closing run, with the M8 and M9 supply straps on top](runs/layout.png)

The design is **not signed off**. The last closing run that ended is one
uninterrupted `make signoff` of commit 678080a from a clean clone at the
Makefile's eight threads (`runs/signoff-closing.rst`): it built the GDS with
no routing violation, ran every check of `signoff` in all four modes at SS,
TT and FF, and ended `SIGNOFF FAIL ... failed: ir, record; open: slack,
clocks, electrical`, where ir and record failed only on stale pending rows.
Its misses are setup at SS (-75.2 ps), clock slew at one register pin
(87.1 ps at TT) and signal slew at 28 pins with 37 unbuffered ports. The
setup and slew misses stand in `signoff/pending` with the figures of both
closing runs; the clock miss is met in the run of 070ff28 below. The own checks, the scan, power-down and MBIST
simulations on its final netlist (every chain shifts; links 0 and 1 carry
1.000 words a cycle each way with links 2 and 3 unknown; no macro fails
MBIST, macros 8 to 11 untested while isolated) and `make views` (30 figures
of the views match the database) all pass in that run.

A third closure attempt (`runs/closure-third-attempt.rst`) found the cause of
each miss on that run's databases and fixed it: links 0 and 1 now share the
always-on width beside their macro columns (link 1's transmit logic had
spilled across both columns), a buffer stands at every signal port,
registers that the tree builder hung on upper tree levels move to leaves, and
the ECO buffers as well as sizes, on the routed parasitics. Its closing run,
`make signoff` of 070ff28 from a clean clone with an empty home folder
(`runs/signoff-closing-070ff28.rst`), had +2.5 ps of setup at SS after the
tree (-16.7 ps in 678080a) and -10.0 ps on the first global route (-30.6 ps),
but its route rounds ended at -112.3 ps: repeaters that repair put on the
MBIST controller's nets into the strip were made strip members and piled up
at the strip's edge. Routed it read -89.6 ps, and after the ECO -67.0 ps on
18 endpoints with hold met, but the ECO's second detailed-route round, after
a full global route for its pin-access retry, left 1,379 routing violations.
Its sign-off ended `SIGNOFF FAIL ... 19 passed; failed: gatesim, equiv, rtl,
structure, power, ir, slack, electrical`. Clock slew (worst 32.6 ps at TT)
and port skew (28.1 ps at SS) now pass at every corner. It also found 701
combinational loops: the port buffers of 72ebee5
tied each output buffer's input to its own output in the written netlist, so
structure, rtl and equiv failed and the gate-level benches did not build; it
showed `port_buffers` passing and the slew misses down from 28 pins to 2.
Commits 95f39ba (the repeaters stay always-on where repair put them; on the
same tree the route rounds then reach +5.6 ps with no failing endpoint,
trial F, global route only), a0f550e (the pin-access retry routes
incrementally, and an ECO that leaves violations is not applied) and 8293cae
(each output port keeps its net, and its buffer drives it) came after that
run started and are not in it; none of them has run to sign-off.
`signoff run --release` ran on the database of 678080a (see Release).

## Targets against results

Figures come from the closing run of 678080a unless the last column says otherwise.
Timing, power and IR drop rest on the typical-only macro views and the
estimated SRAM power, and are estimates.

| target (specification) | result | run |
|---|---|---|
| 900 MHz at SS, 33 ps setup uncertainty, 5% OCV; setup and hold met at sign-off in every mode and corner | **missed**: setup -75.2 ps at SS in func, func_sw_off and mbist (132 endpoints, -1.86 ns in all); setup at TT (+116.9 ps) and FF (+192.8 ps), hold (worst +5.1 ps at FF), recovery and removal met in every mode and corner | closing run, `signoff` slack |
| placed WNS no worse than -55 ps | met: -3.6 ps in func and mbist, ideal clocks | placement of 0cc5d3d |
| outline at most 39,541 um2 | met: 244.08 x 162.0 um, 39,541 um2; utilization 70.9% with the macros | closing run, `signoff` goals |
| routing on M2 to M7 with no overflow, DRC clean | met: no overflow at any global route, no violation after detailed routing and the ECO; signoff drc, lvs and routing pass | closing run |
| clock slew and port skew | met in the closing run of 070ff28 (slew 32.6 ps at TT, port skew 28.1 ps at SS); in 678080a **missed** at one pin: clock slew 87.1 ps at TT against 60 ps at 1 of 29,028 register clock pins, the next 48.2 ps (181.9 ps and 9,723 pins in run B); port skew met at every corner, 39.2 ps at SS against 55.6 ps | closing run, `signoff` clocks |
| slew, capacitance and fanout limits | **missed**: 28 pins over the 320 ps slew limit at SS, worst 449 ps (865 pins and 846 ps in run B); no capacitance miss; 37 ports meet logic without a buffer | closing run, `signoff` electrical |
| one word a cycle on every link, each way, eight-word segments | 1.000 words a cycle, least of the eight directions | bench `test=workload` |
| at most 8 cycles from entry to first segment word | 6 cycles | bench `test=latency` |
| static IR drop at most 2.4% (3% at 1.25 x workload power) | met: VSS 2.22% (15.5 mV), VDD 2.19% (15.3 mV), VDD_SW 1.20% (8.4 mV) | closing run, `signoff` ir |
| SLVT at most 35% of instances | 8.06% of 107,611 standard cells | closing run, `scripts/check_slvt.py` |
| no always-on instance inside the strip; a clamp on every VDD_SW output into VDD; layout as the UPF says | none in the strip; 980 clamps and no unclamped crossing; `check_upf` finds no miss | closing run, own checks |
| about 50,000 cells (planned) | 88,905 at synthesis with WQ_DEPTH 2; 107,611 standard cells after routing, 19,907 um2 of cell area in a 37,805 um2 core; the specification corrects the planned size | closing run |
| power | 99.8 mW on the bench workload at 900 MHz, TT | closing run, `signoff` power |
| no control output unknown after reset, also with links 2 and 3 unknown from time zero | 30 control outputs known in both runs | `tb/fourstate`, synthesized netlist |
| signoff's logic checks | rtl, equiv, structure, crossings and gatesim pass on the final netlist | closing run |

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
the worst point marked (`make ir-maps`).

Open:
- setup at SS: -75.2 ps in the closing run of 678080a; -67.0 ps on 18
  endpoints after the ECO in the closing run of 070ff28, whose route rounds
  did not converge (the repeater pile that 95f39ba fixes);
- routing of the ECO: in the run of 070ff28 the pin-access retry's full global
  route left 1,379 violations; a0f550e routes the retry incrementally and
  keeps the routed database when violations remain, not yet run; the cause of
  the missing access points on flops that the ECO does not change is not
  found;
- clock slew and port skew pass in the run of 070ff28 (32.6 ps at TT,
  28.1 ps at SS) after the leaf move of fb9170c; 678080a had missed at one
  pin;
- signal slew at 28 pins and 37 unbuffered ports (678080a); in 070ff28 the
  port buffers and the ECO's repair_design left 2 slew pins (343 ps at SS on
  the scan-clamp enable and the strip gate's SE) and no unbuffered port, but
  the output-port buffers made 701 loops, which 8293cae fixes (not yet run);
- the LEF abstract's M1 to M8 obstruction covers the edge signal pins, and
  the timing models list the supply ports as pins (removing the supply
  terminals in the model's session after the database is read did not drop
  them); neither view was tried in a top;
- the UPF's scan-clamp strategy names clamp inputs of PD_TOP in `-elements`,
  which a strict IEEE 1801-2009 reader rejects;
- release 1.0 (see Release);
- the SDCs set no clock-path slew limit, so the own script that measures
  clock-path slew in that case is not written.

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
