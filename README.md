# Brayer-TE

Brayer-TE is the four-link CPort transport engine of a storage bridge chiplet.
It turns 128-bit work entries from the host fabric into sequenced segments on
up to four UniPro links, checks sequence and end-to-end credit on receive, and
lands received payload in host buffers in order through 256-bit AXI4 masters.
It is one flat block, `brayer_te`, in ASAP7 at 900 MHz with 12 SRAM macros.
Links 2 and 3 and their four window macros sit on the switched supply VDD_SW
in a fenced strip at the east end of the core.

![placement](runs/place.png)

The design is **not signed off**. The layout has reached detailed placement
and meets the placed-slack target; clock tree, routing, GDS and the full
`signoff run` are not yet part of a committed run.

## Targets against results

Figures come from commit 0cc5d3d (RTL and flow), in the runs named in the
last column (see `runs/runs.rst`). Timing figures
rest on the typical-only macro views and are estimates.

| target (specification) | result | run |
|---|---|---|
| 900 MHz at SS, 33 ps setup uncertainty, 5% OCV; placed WNS no worse than -55 ps | met: -3.6 ps in func and mbist after placement (TNS -3.6 ps), ideal clocks | placement, reset copies and 16 clamp-enable copies |
| hold uncertainty 8 ps, hold met at FF | not measured (no clock tree) | |
| one word a cycle on every link, each way, eight-word segments | 1.000 words a cycle, least of the eight directions | bench `test=workload` |
| at most 8 cycles from entry to first segment word | 6 cycles | bench `test=latency` |
| SLVT at most 35% of instances | 8.1% of 95,253 standard cells after placement repair (`scripts/check_slvt.py`; taps left out) | placement, reset copies and 16 clamp-enable copies |
| static IR drop at most 3% at 1.25 x workload power | not measured | |
| no always-on instance inside the strip | none after placement (`scripts/check_strip_domain.py`); 971 clamps and no unclamped VDD_SW output (`scripts/check_clamps.py`) | placement, reset copies and 16 clamp-enable copies |
| about 50,000 cells (planned) | 89,056 at synthesis with WQ_DEPTH 2 (89,214 before the reset copies); the specification corrects the planned size | synthesis of 0cc5d3d |
| MBIST and power-down simulations on the final netlist | not run (no final netlist) | |
| no control output unknown after reset, also with links 2 and 3 unknown from time zero | 30 control outputs known in both runs (`tb/fourstate`, Icarus, synthesized netlist) | `make ci-own` |

Verification status: all eleven bench runs pass under `signoff run --only bench`;
mutants 30 of 30 and 19 of 20 caught, with the one control survivor (105,
the spacing of credit-only segments, which no document constrains) listed in
`doc/test_plan.rst`; line coverage 99.7% and branch coverage 99.4% under
`signoff run --only coverage`, now part of CI; both Murphi models pass; the reference model accepts
the traces of all eleven runs.

## What is closed and what is open

Closed: specification, interface and review documents; the RTL of every unit
at full size; the testbench and reference model; constraints for the four
modes; synthesis, floorplan, power grid, global placement with scan stitching,
and detailed placement with the strip fenced.

Closed since the last run table: the placed-slack target, through per-unit
reset registers and 16 clamp-enable registers (`runs/place-reset-copies.rst`);
coverage in CI; the own checks for SLVT share, the strip domain, the clamps
and the four-state run.

Open:
- clock tree, routing, fill, GDS, IR maps and every layout, timing and deck
  check of `signoff run`;
- the project's own scan-shift, power-down and MBIST simulations on the
  final netlist;
- the RTL freeze.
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
| `make synth`, `make floorplan`, `make gplace`, `make place` | the flow stages, each saving a database under `build/flow/` |

`build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, macro models, kit-cell models for own runs |
| `model/` | Python reference model and trace checker, Murphi models |
| `constraints/` | one SDC per mode, and the flow's own view |
| `flow/` | Tcl flow library and the UPF |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, test plan |
| `runs/` | run table, run records and the placement picture |
| `scripts/` | the project's own checks |
| `tests/cases/` | inputs written for the project's own checks |
