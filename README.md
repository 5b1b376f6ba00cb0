# Brayer-TE

Brayer-TE is the four-link CPort transport engine of a storage bridge chiplet.
It turns 128-bit work entries from the host fabric into sequenced segments on
up to four UniPro links, checks sequence and end-to-end credit on receive, and
lands received payload in host buffers in order through 256-bit AXI4 masters.
It is one flat block, `brayer_te`, in ASAP7 at 900 MHz with 12 SRAM macros.
Links 2 and 3 and their four window macros sit on the switched supply VDD_SW
in a fenced strip at the east end of the core.

![routed layout of run B, with the M8 and M9 supply straps on top](runs/layout.png)

The design is **not signed off**. The whole flow, from synthesis to a
DRC-clean GDS, then `signoff run` with every check in all four modes at SS,
TT and FF, the project's own checks and the netlist simulations, ran as one
`make signoff` from a clean checkout of commit 8eea89f (run B,
`runs/signoff-full-pass.rst`). Its ECO stage used `flow/eco.tcl` of commit
30ae725, brought into the checkout before the stage began; every earlier
stage has the same inputs in both commits. Every check reported, and the
run ended `SIGNOFF FAIL`. Setup at SS, signal and clock slew, port skew and
static IR drop miss their limits, and `runs/signoff.csv` has not been
recorded yet; `signoff/pending` now lists each with its figure. The run's
gatesim, equiv, structure and power checks failed only on pending rows of
an earlier database that no longer failed, and those rows are gone.

Commit 4428232, after that run, bounds the register spread of each clock
gate copy, the cause of the worst hold misses before the ECO. It has been
judged at the clock tree stage only.

## Targets against results

Figures come from run B unless the last column says otherwise. Timing
figures rest on the typical-only macro views and are estimates, and so do
power and IR drop.

| target (specification) | result | run |
|---|---|---|
| 900 MHz at SS, 33 ps setup uncertainty, 5% OCV; setup and hold met at sign-off in every mode and corner | **missed**: setup -93.0 ps at SS in func, func_sw_off and mbist (100 endpoints, -2.07 ns in all); setup at TT (+84.5 ps) and FF (+151.6 ps), hold (worst +4.8 ps at FF), recovery and removal met in every mode and corner | run B, `signoff` slack |
| placed WNS no worse than -55 ps | met: -3.6 ps in func and mbist (TNS -3.6 ps), ideal clocks | placement of 0cc5d3d |
| routing on M2 to M7 with no overflow, DRC clean | met: no overflow at either global route, no violation after detailed routing and the ECO; signoff drc and lvs pass | run B |
| clock slew and port skew | **missed**: clock pins up to 181.9 ps at TT against 60 ps (9,723 of 29,028), behind clock gate copies that drive their registers unbuffered; port skew 56.9 ps at SS against 55.6 ps at 15 of 1,477 port registers | run B, `signoff` clocks |
| slew, capacitance and fanout limits | **missed**: 865 pins over the 320 ps slew limit at SS (worst 846 ps, on the SE pins of clock gate copies), one output over its capacitance limit | run B, `signoff` electrical |
| one word a cycle on every link, each way, eight-word segments | 1.000 words a cycle, least of the eight directions | bench `test=workload` |
| at most 8 cycles from entry to first segment word | 6 cycles | bench `test=latency` |
| static IR drop at most 2.4% (3% at 1.25 x workload power) | **missed**: VSS 9.76% (68.3 mV), VDD 5.30% (37.1 mV); VDD_SW 1.8% (12.6 mV). No VSS bump lies over the strip, and the VSS maps show the rise growing eastward. Maps: `runs/ir_VDD.png`, `runs/ir_VDD_SW.png`, `runs/ir_VSS.png` | run B, `signoff` ir |
| SLVT at most 35% of instances | 8.44% of 101,595 standard cells | run B, `scripts/check_slvt.py` |
| no always-on instance inside the strip; a clamp on every VDD_SW output into VDD | none in the strip, and every strip instance on VDD_SW; 980 clamps and no unclamped crossing | run B, `scripts/check_strip_domain.py`, `scripts/check_clamps.py` |
| about 50,000 cells (planned) | 88,905 at synthesis with WQ_DEPTH 2; 101,595 standard cells after routing, 18,567 um2 of cell area in a 37,805 um2 core, 67.4% utilization with the macros; the specification corrects the planned size | run B |
| power | 90.5 mW on the bench workload at 900 MHz, TT (an estimate: the SRAM views are typical only) | run B, `signoff` power |
| scan shift, power-down and MBIST simulations on the final netlist | pass on the final netlist (every chain shifts; links 0 and 1 carry 1.000 words a cycle each way with links 2 and 3 unknown; all 12 macros pass MBIST, macros 8 to 11 untested while isolated), and each bad case fails | run B, `tb/netlist.mk` |
| no control output unknown after reset, also with links 2 and 3 unknown from time zero | 30 control outputs known in both runs | `tb/fourstate`, synthesized netlist, in CI |
| signoff's logic checks | rtl, equiv, structure, crossings and gatesim pass on the final netlist | run B |

Verification status: all eleven bench runs pass under `signoff run --only bench`;
mutants 30 of 30 and 19 of 20 caught, with the one control survivor (105,
the spacing of credit-only segments, which no document constrains) listed in
`doc/test_plan.rst`; line coverage 99.7% and branch coverage 99.4% under
`signoff run --only coverage`, part of CI; both Murphi models pass; the
reference model accepts the traces of all eleven runs.

**RTL freeze** is declared at commit 0cc5d3d. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit.
No RTL has changed since.

## What is closed and what is open

Closed: specification, interface and review documents; the RTL of every unit
at full size; the testbench and reference model; constraints for the four
modes; synthesis, floorplan, power grid, global placement with scan
stitching, and detailed placement with the strip fenced; the clock tree with
the strip's gate on the root net and the chains restitched in clock order
(`runs/cts-gates-and-chains.rst`); routing with no overflow and no
violation, ECO, fill and GDS of the committed RTL; signoff's rtl check
(`runs/signoff-rtl-pairing.rst`); coverage, mutants and the own checks in
CI; one full `make signoff` with every check reporting.

Open:
- setup at SS (-93.0 ps): weak cells driving long routed nets, which the
  ECO repairs by sizing and threshold swaps only (`runs/signoff-full-pass.rst`);
- slew on the SE pins of the clock gate copies, which hang unbuffered on the
  scan enable net, and one capacitance miss;
- clock slew at the registers behind the gate copies (181.9 ps at TT against
  60 ps), which the bounded spread of commit 4428232 addresses in part, and
  port skew 1.3 ps over its limit;
- `runs/signoff.csv`: the figures are to be recorded with `signoff run --record`
  once timing, slew and IR drop settle;
- static IR drop on VSS and VDD: the bump map has no VSS bump over the strip
  and four VDD bumps for the always-on part;
- the bounded-spread clock gate copies of commit 4428232, not yet routed;
- the ECO's detailed routing stopped once on a flop's SE pin without an
  access point (DRT-1231) and completed in its second round;
- `flow/brayer_te.upf` states the power intent for hand-off, but OpenROAD's
  `read_upf` rejects its supply commands, so the flow builds the strip's
  region, rows and supplies in its own Tcl and does not read the UPF;
- the SDCs set no clock-path slew limit, so the own script that measures
  clock-path slew in that case is not written.

## Using the repository

The sign-off tool `signoff` (installed on the machine) is required; only its
SIGNOFF PASS counts as signed off. The flow needs OpenROAD, Yosys with
read_slang, Verilator and Icarus Verilog as installed, rumur for the Murphi
models, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make check` | the test command of CI: reference-model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database, the floorplan check, the own checks on their bad cases and the four-state run |
| `make bench` | builds the testbench with Verilator and runs its eleven runs |
| `make -f tb/bench.mk bench-check` | runs every bench run with traces and checks them against the reference model |
| `make model` | runs the two Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make gplace`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stages, each saving a database under `build/flow/` (`FLOW_DIR` and `FLOW_THREADS` choose the folder and the thread count) |
| `make signoff` | the flow to GDS, then `signoff run` with every check, the own checks and the netlist simulations with their bad cases |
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
| `doc/` | specification, interface, design review, test plan |
| `runs/` | run table, run records and the placement picture |
| `scripts/` | the project's own checks |
| `tests/cases/` | inputs written for the project's own checks |
