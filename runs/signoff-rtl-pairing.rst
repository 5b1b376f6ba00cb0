Sign-off rtl check: register pairing after synthesis
====================================================

signoff's rtl check compares the final netlist with the RTL register by
register. On every netlist of the committed RTL it failed the same way, while
equiv and gatesim passed:

.. code-block:: text

   fail outputs: 2 of 732 outputs differ from the RTL: link0_tx_first, link1_tx_first
   fail registers: 9114 of 28984 registers' next states differ from the RTL: u_axi_write_master.aw_addr_q[0], ...
   fail macros: 12 of 1184 macro inputs differ from the RTL: u_link3.u_window.u_window_odd.u_macro/ce_in, ...

The design is not at fault. Two steps inside Yosys's ``synth`` renamed or
copied flops so that the check paired RTL registers with the wrong netlist
flops, or with none, and every register downstream then differed.

* ``fsm`` recoded 11 state registers to one-hot and gave the new flops the names
  of the binary bits. The write master's ``book_link`` (two bits in the RTL,
  ``book_link[0..3]_reg`` in the netlist) feeds ``aw_addr_q`` through the
  booking and load logic.

  .. code-block:: text

     Recoding FSM `$fsm$\book_link$13859' from module `\axi_write_master$brayer_te.u_axi_write_master' using `auto' encoding:
       mapping auto encoding to `one-hot` for this FSM.

* ``memory_dff`` merged FIFO read pointers into 51 read ports, and
  ``memory_map`` left 92 unnamed copies of them
  (``u_track.head[2]_reg_D_$_MUX__B_Y_$_SDFF_PP0__D`` beside ``head[2]_reg``,
  on the same D net). These copies have no partner, so the FIFO outputs behind
  them differ, which reaches ``tx_first``, the window macros' ``ce_in`` and the
  write master's event stores.

``flow/synth.tcl`` now runs ``synth -nofsm -nordff``. Two work-entry bits that
every load sets to 1 (``u_wq_ingress.slot_data[4][29]`` and ``[6][30]``) are
then tied to 1 by synthesis, and are listed under ``[[retimed]]`` in
``signoff/brayer_te.toml``.

Each row is ``signoff run --only rtl`` on a floorplan database of the committed
RTL, synthesized as the first column says.

.. list-table::
   :header-rows: 1

   * - synthesis
     - rtl
     - cells
     - area (um2)
   * - as before
     - 9,114 next states, 2 outputs, 12 macro inputs differ
     - 89,056
     - 14,298.0
   * - ``-nofsm``
     - 7,670 next states, 4 outputs, 12 macro inputs differ
     - 88,928
     - 14,287.3
   * - ``-nordff`` with the retimed entry
     - 3,417 next states, 12 macro inputs differ
     - 89,552
     - 14,305.9
   * - ``-nofsm -nordff``
     - 16 next states differ, all behind the two tied bits
     - 88,905
     - 14,260.8
   * - ``-nofsm -nordff`` with the retimed entry
     - every item passes
     - 88,905
     - 14,260.8

The passing run notes that 221 of 90,537 compare points rest on 20,000
random cycles rather than a proof (``u_cfg_agent.e_data`` among them).
Timing of the new netlist was first seen in the full run of commit 8eea89f.
