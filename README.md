# Brayer-TE

Brayer-TE is the four-link CPort transport engine of a storage bridge chiplet.
It turns 128-bit work entries from the host fabric into sequenced segments on
up to four UniPro links, checks sequence and end-to-end credit on receive, and
lands received payload in host buffers in order through 256-bit AXI4 masters.
It is one flat block, `brayer_te`, in ASAP7 at 900 MHz with 12 SRAM macros.
Links 2 and 3 and their four window macros sit on the switched supply VDD_SW
in a fenced strip at the east end of the core.

![placement](runs/place.png)

The design is **not signed off**. The layout has reached detailed placement;
clock tree, routing, GDS and the full `signoff run` are open.

## Targets against results

| target (specification) | result | source |
|---|---|---|
| core clock 900 MHz at SS, setup uncertainty 33 ps, 5% OCV | placed WNS RESULT_WNS | run RESULT_RUN |
| hold uncertainty 8 ps, hold also met at FF | not measured (no clock tree yet) | |
| one word a cycle on every link, each way, eight-word segments | 1.000 words a cycle (least of eight directions) | bench run `test=workload` |
| at most 8 cycles from entry to first segment word | 6 cycles | bench run `test=latency` |
| SLVT at most 35% of instances | RESULT_SLVT at synthesis | run RESULT_RUN |
| static IR drop at most 3% at 1.25 x workload power | not measured | |
| no always-on instance inside the strip | held by the placement stage's own check | run RESULT_RUN |
| cells about 50,000 (planned) | RESULT_CELLS at synthesis, WQ_DEPTH 2 | run RESULT_RUN |

## Using the repository

The sign-off tool `signoff` (installed on the machine) is required; only its
SIGNOFF PASS counts as signed off. The flow needs OpenROAD, Yosys with
read_slang, Verilator and Icarus Verilog as installed, and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make check` | the test command of CI: reference-model tests, `signoff run --only lock,design,bench`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | builds the testbench with Verilator and runs its eleven runs |
| `make model` | runs the two Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a database under `build/flow/` |

`build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, macro models, kit-cell models for own runs |
| `model/` | Python reference model and trace checker, Murphi models |
| `constraints/` | one SDC per mode |
| `flow/` | Tcl flow library and the UPF |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, test plan |
| `runs/` | run table, run records and pictures |
| `scripts/` | the project's own checks |
