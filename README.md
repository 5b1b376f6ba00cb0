# Brayer-TE

Brayer-TE is the four-link CPort transport engine of a storage bridge chiplet.
It turns 128-bit work entries from the host fabric into sequenced segments on
up to four UniPro links, checks sequence and end-to-end credit on receive, and
lands received payload in host buffers in order through 256-bit AXI4 masters.
It is one flat block, `brayer_te`, in ASAP7 at 900 MHz with 12 SRAM macros.
Links 2 and 3 and their four window macros sit on the switched supply VDD_SW
in a fenced strip at the east end of the core.

![placement](runs/place.png)

The design is **not signed off**. The committed RTL is placed and meets the
placed-slack target. Its clock tree builds, but global routing after the tree
overflows, so it has no routed database, GDS or full sign-off run yet. The
back end was first taken through routing, fill and GDS on the placement of the
previous RTL, and the first full `signoff run` was made on that database
(`runs/signoff-first-pass.rst`). What that run left failing stands in
`signoff/pending`.

## Targets against results

Placement figures come from commit 0cc5d3d (RTL and flow), routed figures
from the previous RTL's placement (9a9e337) taken through the back end of
commit 9fc4d41, as the last column says (see `runs/runs.rst`). Timing figures
rest on the typical-only macro views and are estimates.

| target (specification) | result | run |
|---|---|---|
| 900 MHz at SS, 33 ps setup uncertainty, 5% OCV; placed WNS no worse than -55 ps | met: -3.6 ps in func and mbist after placement (TNS -3.6 ps), ideal clocks | placement of 0cc5d3d |
| setup and hold met at sign-off in every mode and corner | **missed**: setup -145.9 ps at SS (257 endpoints), hold -1.7 ps at FF (7), removal -96.7 ps from `rst_n` in scan_shift | first full sign-off run (previous RTL) |
| routing on M2 to M7 with no overflow, DRC clean | previous RTL: no overflow, DRC and trace LVS clean; committed RTL: global route overflow 9,872 after the clock tree | `runs/cts-route-first-pass.rst` |
| one word a cycle on every link, each way, eight-word segments | 1.000 words a cycle, least of the eight directions | bench `test=workload` |
| at most 8 cycles from entry to first segment word | 6 cycles | bench `test=latency` |
| SLVT at most 35% of instances | 8.1% of 95,253 standard cells after placement; 8.12% of 121,631 in the routed database | `scripts/check_slvt.py` on both |
| static IR drop at most 3% at 1.25 x workload power | **not measured**: no workload on a routed netlist of the committed RTL | |
| no always-on instance inside the strip; a clamp on every VDD_SW output into VDD | none in the strip; 971 clamps and no unclamped output after placement of 0cc5d3d (the routed previous RTL has two, on the strip's scan outputs) | `scripts/check_strip_domain.py`, `scripts/check_clamps.py` |
| about 50,000 cells (planned) | 89,056 at synthesis with WQ_DEPTH 2; 100,626 after placement; the specification corrects the planned size | synthesis and placement of 0cc5d3d |
| scan shift, power-down and MBIST simulations on the final netlist | pass on the placed netlist of 7f239bc (no final netlist of the committed RTL yet) | `make -f tb/netlist.mk netlist-sims` |
| no control output unknown after reset, also with links 2 and 3 unknown from time zero | 30 control outputs known in both runs | `tb/fourstate`, synthesized netlist, in CI |

Verification status: all eleven bench runs pass under `signoff run --only bench`;
mutants 30 of 30 and 19 of 20 caught, with the one control survivor (105,
the spacing of credit-only segments, which no document constrains) listed in
`doc/test_plan.rst`; line coverage 99.7% and branch coverage 99.4% under
`signoff run --only coverage`, part of CI; both Murphi models pass; the
reference model accepts the traces of all eleven runs. On the placed netlist
of the committed RTL, signoff's structure, crossings, equiv and gatesim pass;
its rtl check fails (9,114 register next states differ from the RTL) for a
cause not yet found.

**RTL freeze** is declared at commit 0cc5d3d. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit.

## What is closed and what is open

Closed: specification, interface and review documents; the RTL of every unit
at full size; the testbench and reference model; constraints for the four
modes; synthesis, floorplan, power grid, global placement with scan
stitching, and detailed placement with the strip fenced, meeting the placed
slack target (`runs/place-reset-copies.rst`); coverage and the own checks in
CI; the own scripts for SLVT share, the strip domain, the clamps, the
four-state run and the three netlist simulations; the clock tree, routing,
ECO and finishing stages, run to a DRC-clean GDS on the previous RTL's
placement.

Open:
- the clock tree of the committed RTL: 570 to 660 ps of insertion with
  chains of delay buffers, about 8,000 hold repairs, and global routing
  overflow in the north-west corner (`runs/cts-route-first-pass.rst`);
- routed timing (setup -145.9 ps at SS on the previous RTL), slew limits,
  and the ECO stage, which stopped on a dont_touch net;
- power, IR drop and the IR maps of VDD, VDD_SW and VSS;
- signoff's rtl check;
- one `make signoff` from a clean checkout through GDS with every check
  reporting;
- `flow/brayer_te.upf` states the power intent for hand-off, but OpenROAD's
  `read_upf` rejects its supply commands, so the flow builds the strip's
  region, rows and supplies in its own Tcl and does not read the UPF.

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
