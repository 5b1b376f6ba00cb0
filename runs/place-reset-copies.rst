Placement: reset copies and clamp-enable copies
===============================================

The placed-slack target (-55 ps at SS in func and mbist) was missed by paths
from the core reset synchronizer and from the clamp enable, as recorded in
Placement: reset and clamp-enable paths. Three RTL changes and one flow change
closed it.

Each unit now takes its reset from a register of its own at the top level
(``reset_copy_*``), the functional reset for the functional units, the strip
reset for links 2 and 3 and the core reset for ``power_ctrl``. Synthesis keeps
the copies apart with a keep attribute on the registers. The first run with
the copies alone still showed the clamp enable as one register, because the
keep attribute was set on a 16-bit register that synthesis later split and
merged again:

.. code-block:: text

   u_core_reset_sync.stage2_n_reg/QN (DFFASRHQNx1_ASAP7_75t_SL)    51.0
   _088363_/Y (AND3x4_ASAP7_75t_SL)                               275.6
   load_slew546/Y ... load_slew515/Y (26 x BUFx12f)               696.3
   u_link3_clamp.g_bit[39].u_and/Y (AND2x6_ASAP7_75t_SL)          725.3
   u_power_ctrl.timer[10]_reg/D                                  1134.7
   slack (VIOLATED)                                               -78.7

The enable net of 978 clamps was repaired as a daisy chain of 26 buffers down
the channel. The fix gives the clamp enable 16 registers in ``power_ctrl``
(``g_iso[n]``, one always block each, so that every register carries its own
keep attribute) and 16 OR gates with the asynchronous force, each copy serving
about 61 consecutive bits of one link. The global placement script drives
each copy from the middle of its own clamps.

With the enable split, the clamps no longer all sat at the middle of the
channel. The placement script had set each clamp at the mean height of every
net on it, the shared enable included, so every clamp was pulled to the
channel's middle and the legalizer spread them from there. Without the shared
enable, each clamp went to the height of its data net, several hundred
clustered near the write master, and the legalizer could not resolve clusters
in a 2.16 um channel (DPL-0036 on 219 clamps). The script now sorts the clamps
by the height of their data nets and assigns them, in that order, to the
nearest free slot of a grid of four columns, with the strip's clock gate on a
row of its own. The legalizer then moved no clamp more than 0.1 um.

Two further changes came from the project's own checks on the previous
placement: the first and last bits of the link 2 and 3 ports now pass through
the port gates (the four-state run saw them unknown after reset, since the
strip's registers are not reset while its clock is stopped), and chains 6 and
7 leave the strip through two clamps, ``u_scan_clamp``, instead of reaching
``scan_out[7:6]`` through always-on buffers with no clamp.

.. list-table::
   :header-rows: 1

   * - run
     - worst slack (ps)
     - total negative slack (ps)
     - cells
   * - before (flow of 33befc5)
     - -113.8
     - -17,471.8
     - 100,810
   * - reset copies, clamp enable merged by synthesis
     - -78.7
     - -1,819.2
     - 101,318
   * - reset copies, 16 clamp-enable copies, clamp slots
     - -3.6
     - -3.6
     - 100,631

The worst path of the last run is inside link 1's transmit slot
(``u_link1.u_tx.u_ready.head_reg`` to ``tx_slot_data[0][57]``). Hold at SS
with ideal clocks is -7.7 ps, before any clock tree or hold repair. The
figures are from placement with ideal clocks and rest on the typical-only
macro views, so they are estimates.
