Hand-off views of run B
=======================

The block goes to chip integration as a set of views that ``make views``
builds from the final database into ``$(FLOW_DIR)/views/``, which is not
committed. ``make signoff`` runs it last, after sign-off and the project's own
checks, and fails when it fails. This run built the views from the database of
make signoff of 8eea89f (run B), read through links to that run's stage
folders from a separate build folder, with the scripts of this change on top
of commit 483250e and ``FLOW_THREADS=4``.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file in ``views/``
     - built by
   * - GDS with fill
     - ``brayer_te.gds``
     - a copy of ``final/brayer_te.gds``
   * - LEF abstract
     - ``brayer_te.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, then
       ``scripts/abstract_supplies.py``
   * - Liberty, func mode
     - ``brayer_te.ss.lib``, ``.tt.lib``, ``.ff.lib``
     - ``write_timing_model``, one OpenROAD session a corner
   * - netlist
     - ``brayer_te.v`` and ``brayer_te.pg.v`` (with VDD, VDD_SW and VSS ports)
     - ``write_verilog``, without fill and tap cells
   * - SPEF
     - ``brayer_te.ss.spef``, ``.tt.spef``, ``.ff.spef``
     - ``extract_parasitics`` with ``rcx_patterns.rules``
   * - SDC
     - ``brayer_te.func.sdc``, ``.func_sw_off.sdc``, ``.scan_shift.sdc``,
       ``.mbist.sdc``
     - ``write_sdc`` after ``read_constraints`` with ``clock_tree_built``,
       one session a mode
   * - UPF
     - ``brayer_te.upf``
     - a copy of ``flow/brayer_te.upf``

``flow/views.tcl`` holds the three kinds of session (``VIEW=layout``,
``sdc`` and ``liberty``), and ``flow/flow.mk`` runs them from checksummed
inputs like the other stages. The SDC sessions read the SS parasitics, since
the constraints place the port budgets at the registers' mean clock arrival
(``at_mean_arrival``), and the written files name the chosen register as
``-reference_pin``. The platform's extraction rules hold one process corner,
so one extraction is written three times, and it equals sign-off's
``parasitics/SS.spef`` of run B byte for byte below the date line.

Abstract
--------

``write_abstract_lef`` gave each supply pin every shape and via of its net
(VSS had shapes on M1 to M9 and 36,456 vias) and obstructed M9 over the whole
block. ``scripts/abstract_supplies.py`` keeps the M9 straps as the supply
pins, removes the M9 obstruction and the via definitions that only the supply
pins placed. M1 to M8 stay obstructed from (0, 0) to (241.92, 162.00), which
covers the core.

.. list-table::
   :header-rows: 1

   * - abstract
     - size
     - supply pins
     - M9 obstruction
   * - as written by OpenROAD
     - 5.5 MB
     - every layer, 72,620 vias
     - whole block
   * - after ``abstract_supplies.py``
     - 228 kB
     - M9 straps only: VDD 14, VDD_SW 8, VSS 22
     - none

Timing models
-------------

Each model is written with only its corner loaded and that corner's SPEF,
from ``constraints/func.sdc`` read with ``set_driving_cell`` and ``set_load``
made void. The driving cell would add its delay to every arc. The board load
of 10 fF went into every output arc: written with it, the SS model gave
931.1 ps from ``clk`` to ``scan_out[6]`` with no load at the top, and
893.9 ps without it, which is the database's own figure for an unloaded port.
The models leave out the 5% derate and the clock uncertainty of the SDC,
which the chip applies. They carry the clock insertion of ``clk`` as
``min_clock_tree_path`` and ``max_clock_tree_path``: 349 and 557 ps at SS,
260 and 437 ps at TT, 208 and 369 ps at FF. OpenSTA takes that insertion off
the arcs when the clock is ideal, so the read-back times the models with
propagated clocks.

Read-back
---------

``make views`` ends with ``views-check``. OpenROAD reads the abstract,
OpenSTA reads each model alone in a top that holds only the block, and the
netlist with the SS Liberty files, the SS SPEF and the four SDC files, and
KLayout reads the GDS. ``scripts/views_check.py`` compares what they report
with figures that ``flow/views.tcl`` takes from the database. The boundary
arcs are measured the same way on both sides by ``scripts/views_boundary.tcl``
(propagated clocks, no output load, no derate or uncertainty): the largest
setup requirement of an input and the largest delay from ``clk`` to an
output.

.. list-table::
   :header-rows: 1

   * - view
     - figure
     - view
     - database
     - tolerance
   * - LEF
     - size
     - 244.080 x 162.000 um
     - 244.080 x 162.000 um
     - 0.001 um
   * - LEF
     - signal pins, with layer and shape
     - 1,429, none differs
     - 1,429
     - 0.001 um
   * - LEF
     - supply pins on M9
     - 14, 8, 22
     - 14, 8, 22 straps
     - 0.001 um
   * - Liberty SS, TT, FF
     - pins
     - 1,429 each
     - 1,429
     - exact
   * - Liberty SS, TT, FF
     - cell area
     - 25,176.8 um2
     - 25,171.7 um2
     - 0.1%
   * - Liberty SS
     - worst setup, worst clock to output
     - 189.7 ps (``link2_tx_ready``), 893.9 ps (``scan_out[6]``)
     - 189.7 ps, 893.9 ps
     - 0.5 ps
   * - Liberty TT
     - worst setup, worst clock to output
     - 92.8 ps, 696.9 ps
     - 92.8 ps, 696.9 ps
     - 0.5 ps
   * - Liberty FF
     - worst setup, worst clock to output
     - 51.1 ps (``link1_tx_ready``), 585.1 ps
     - 51.1 ps, 585.1 ps
     - 0.5 ps
   * - netlist, SPEF, func SDC
     - worst setup at SS
     - -93.026 ps
     - -93.026 ps
     - 0.5 ps
   * - SPEF
     - unannotated drivers
     - 51
     - 51
     - exact
   * - SDC, each mode
     - warnings and errors on reading
     - 0
     - 0
     - exact
   * - GDS
     - top cell, bounding box
     - brayer_te, (0, 0) to (244.080, 162.000)
     - the die
     - 0.001 um

The worst setup at SS equals sign-off's ``-0.093026 ns`` of run B. The 51
unannotated drivers are input ports that nothing reads (``axi_bresp[0]``,
``axi_rresp[0]`` and ``wq_entry[48]`` to ``wq_entry[96]``), which have no
wire. The models' area is 5.2 um2 over the exact sum of the cell areas
(25,171.65 um2), about what a sum in single precision loses: the same sum in
32-bit floats, in the netlist's order, gives 25,181.6 um2. The area is
therefore held to 0.1%.

The bad case ``tests/cases/views/missing_pin.sed`` deletes ``link0_rx_valid``
from the built abstract, and ``views-check-bad`` expects the check to fail on
it with its own verdict:

.. code-block:: text

   FAIL: lef pins: 1428 pins, 1 missing (link0_rx_valid), database 1429 pins

From an empty views folder, ``make views`` took 10 minutes 21 seconds on four
threads, beside other OpenROAD runs on the machine: 78 s for the layout
session, 75 to 85 s for each model, about 62 s for each mode's SDC and 50 s
for the read-back. Run again with nothing changed, it took 9 s.

Not checked
-----------

- The abstract was not used in a routed top. Its M1 to M8 obstruction
  overlaps the signal pins at the edges, as the writer draws it, and pin
  access from a top-level router was not tried.
- The TT and FF SPEF files are copies of the one extraction and were not read
  back. The SDC of func_sw_off, scan_shift and mbist were read without
  warnings, but their timing was not compared.
- The netlist with supplies and the UPF were not read by a tool. The GDS was
  compared by its top cell and outline only; sign-off's DRC and LVS ran on
  the same file in run B.
- Hold arcs and the clock insertion figures of the models were not compared
  with the database.
- Every timing figure and the models rest on the macros' typical-only views
  and are estimates.
