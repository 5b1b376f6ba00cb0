Hand-off views in a trial top
=============================

The hand-off views had been read back one at a time, never in a top as
chip integration reads them. ``make views-top`` places the block in a small
top and times it there: ``tests/cases/top/trial_top.v`` holds ``brayer_te`` once,
as ``u_block``, with a ``DFFHQNx1_ASAP7_75t_L`` register on 78 of its ports,
and ``tests/cases/top/trial.tcl`` reads the views, builds the layout and times it.
This run read the views of make signoff of af16d43 continued at 6309097
(``/var/cache/brayer_close3/build/flow/views``, given as ``TRIAL_VIEWS``),
with the scripts of the commit that adds them (on 87f001d), ``FLOW_DIR=/var/cache/brayer_toptrial`` and ``FLOW_THREADS=4``.
It took 37 s in three OpenROAD sessions.

Top
---

.. list-table::
   :header-rows: 1

   * - port group
     - registered into the block
     - registered out of the block
   * - work entries
     - ``wq_valid``, ``wq_entry[0]``, ``wq_entry[127]``, ``wq_evt_ready``
     - ``wq_ready``, ``wq_space[0]``, ``wq_evt_valid``, ``wq_evt_data[0]``
   * - AXI read
     - ``axi_arready``, ``axi_rvalid``, ``axi_rlast``, ``axi_rdata[0]``,
       ``axi_rdata[255]``
     - ``axi_arvalid``, ``axi_araddr[0]``, ``axi_araddr[47]``, ``axi_rready``
   * - AXI write
     - ``axi_awready``, ``axi_wready``, ``axi_bvalid``
     - ``axi_awvalid``, ``axi_awaddr[0]``, ``axi_wvalid``, ``axi_wlast``,
       ``axi_wdata[0]``, ``axi_wdata[255]``, ``axi_wstrb[31]``, ``axi_bready``
   * - each link N
     - ``linkN_rx_valid``, ``_first``, ``_last``, ``_data[0]``, ``_data[63]``,
       ``linkN_tx_ready``
     - ``linkN_rx_ready``, ``linkN_tx_valid``, ``_first``, ``_last``,
       ``_data[0]``, ``_data[63]``
   * - power and test
     -
     - ``pwr_sw_ready``, ``scan_out[7]``

``clk`` comes from a top clock port, and ``rst_n``, ``pwr_sw_good``, the TAP
inputs and ``tdo`` go straight to top ports. The layout session ties each of
the other 646 block inputs low with a ``TIELOx1_ASAP7_75t_L`` of its own
(``scan_en`` and ``test_mode`` among them, so the block is in functional
mode) and leaves the other 697 outputs open. The supply pins are joined by
name to VDD, VDD_SW and VSS, with no grid.

The die is 365.04 x 282.96 um, with the block at (60.48, 60.48) um, fixed in
R0. That margin is a multiple of every track pitch, the row height and the
site width (8.64 um), so the block's pins fall on the top's tracks. The
ports, registers and tie cells are placed around it and globally routed on
M2 to M7, and the parasitics of the global routes are written for the timing
sessions, which load SS or FF alone.

``tests/cases/top/trial_top.sdc`` gives the top what the block's ``func`` SDC
gives its clock: 1111 ps, 33 ps setup and 8 ps hold uncertainty, and 5% OCV
on cells and nets, which the models leave to the chip. The port budgets of
that SDC are not top constraints, since the model's arcs stand in for the
block behind each pin. Instead the trial reports the top's share of each
budget, read per pin from ``brayer_te.func.sdc``. The clock is ideal at the
top registers and at the block, and the timer then takes the model's clock
insertion off its arcs, which stands for a top tree balanced to the block:

.. code-block:: text

          0.0 1111.0 1111.0   clock clk (rise edge)
               -33.0 1078.0   clock uncertainty
                     1078.0 ^ u_block/clk (brayer_te)
              -295.7  782.3   macro clock tree delay
              -293.2  489.0   library setup time
                      489.0   data required time
                      -76.6   data arrival time
                      412.4   slack (MET)

The model's own arcs are measured afterwards as the block's figures were
(clock propagated, no uncertainty or derate), at the top's loads.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - block alone
     - in top
   * - size
     - 244.080 x 162.000 um (LEF and database die)
     - 244.080 x 162.000 um, placed at (60.480, 60.480)
   * - area
     - 39,541.0 um2
     - 39,541.0 um2
   * - cell area of the model
     - 26,279.6 um2 (database)
     - 26,285.4 um2
   * - signal pins
     - 1,429 (LEF and database)
     - 1,429 on the instance
   * - supply pins
     - VDD, VDD_SW, VSS
     - on nets VDD, VDD_SW, VSS
   * - block pins on routed nets, reached by a guide on their own layer
     -
     - 732, 732
   * - global routing overflow
     -
     - 0
   * - worst setup arc, SS
     - 293.2 ps (``link2_tx_ready``)
     - 293.2 ps (``link2_tx_ready``)
   * - worst clock to output, SS
     - 880.5 ps (``scan_out[7]``, no load)
     - 881.8 ps (``scan_out[7]``, 1.4 fF)
   * - worst setup arc, FF
     - 99.4 ps (``link2_tx_ready``)
     - 99.5 ps (``link2_tx_ready``)
   * - worst clock to output, FF
     - 559.0 ps (``scan_out[6]``)
     - 552.3 ps (``scan_out[7]``; ``scan_out[6]`` has no register)

The cell area differs as in the read-back of the views, because the model
sums it in single precision. The router's final table:

.. code-block:: text

   Total         14140302         36584            0.26%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 22276 um
   [INFO GRT-0014] Routed nets: 810

.. list-table::
   :header-rows: 1

   * - paths
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - into the block (36 endpoints)
     - 412.4 ps (``link2_tx_ready``)
     - 211.5 ps
     - 758.4 ps
     - 111.4 ps (``link1_rx_data[63]``)
   * - out of the block (39 endpoints)
     - 500.3 ps (``scan_out[7]``)
     - 116.0 ps (``link1_tx_data[63]``)
     - 721.0 ps
     - 49.6 ps (``link1_tx_data[63]``)

.. list-table::
   :header-rows: 1

   * - port group
     - top's share at SS, in
     - budget, in
     - top's share at SS, out
     - budget, out
   * - work entries
     - 77.3 ps
     - 500 ps
     - 17.1 ps
     - 500 ps
   * - AXI
     - 83.4 ps
     - 610 ps
     - 17.8 ps
     - 555 ps
   * - links
     - 80.1 ps
     - 445 ps
     - 18.9 ps
     - 445 ps
   * - power and test
     -
     -
     - 16.3 ps
     - 445 ps

The share in is the register's clock to output and the wire, the share out
the wire and the register's setup time. Three registered outputs have no
timed path: ``axi_araddr[0]``, ``axi_awaddr[0]`` and ``axi_wlast`` are
driven in the netlist by a buffer from a tie cell, so the model has no arc
for them and an integrator sees them as constants. The global router needed
21 extra iterations to remove an overflow that it does not report, before
ending at none.

A top clock tree
----------------

A first version of the script built a top tree with the block's own
``clock_tree_synthesis`` options and timed with propagated clocks. The
registers sit north and south of the block, which obstructs M1 to M7, so the
tree's wires went around it: the registers' clock arrived between 610 and
1144 ps at SS against 73 to 81 ps at the block's ``clk`` pin, and the slack was
-182.1 ps into ``wq_evt_ready`` (setup) and -662.5 ps into the register of
``axi_wstrb[31]`` (hold). ``-obstruction_aware`` gave the same tree. The
trial therefore times with an ideal clock, and a top tree matched to the
block's insertion (296 to 364 ps at SS in the model) was not built.

A missing view and an unparsed line
-----------------------------------

The trial was pointed by hand at a copy of the views folder (links to each
file) without ``brayer_te.lef``. The layout session stopped, and make
returned 2:

.. code-block:: text

   [ERROR ORD-0001] /var/cache/brayer_toptrial/views_nolef/brayer_te.lef does not exist.
   Error: trial.tcl, 27 ORD-0001

A copy whose ``database.txt`` ended in an extra line stopped the same way
with ``unparsed line in .../database.txt: pin_count 1429``. No bad case is
committed, since the trial only reports figures.

Not tried
---------

- Detailed routing of the top, so pin access by the router, DRC and antennas
  at the block's edge. Tap cells were not placed.
- A top power grid on the block's M9 pins, and VDD_SW switched off.
- A top clock tree that meets the block's insertion (see above), the TT
  corner, and the func_sw_off, scan_shift and mbist constraints.
- The netlist, SPEF and UPF of the views in the top. Only the abstract and
  the timing models were used.
- ``tck``, ``rst_n``, ``pwr_sw_good`` and the TAP ports are not constrained
  at the top, and the paths from the top ports to the registers are not
  timed.
- Every timing figure rests on the models, which rest on the macros'
  typical-only views, so all are estimates.
