ECO: what the repair sees on the nets it touches
================================================

The trial that took the hot-spot trial's routed database through the ECO
and sign-off (run record "Routing hot spot beside the clamp channel") ended
its ECO's repair at +25.2 ps of setup at SS in the repair's own view, and
at -16.9 ps on one endpoint after the ECO's detailed route and extraction,
``reset_copy_ingress_reg/QN`` to ``u_wq_ingress.ready_q_reg/D``. Signoff
read the same -16.9 ps. The ECO of af16d43 had lost 50 ps the same way
(from +0.1 to -50.1 ps). This record finds where the loss on that endpoint
comes from.

Runs
----

All runs are read-only sessions on the trial's databases
(``/var/cache/brayer_trialso/build/flow``), at three threads, with the
flow's own ``flow/setup.tcl`` of 12057a0. Each opens the route stage's
database with its SPEF at SS and FF, opens the global router's incremental
mode and runs ``repair_slew 10`` and ``repair_timing -setup -setup_margin
25`` as ``flow/eco.tcl`` does. The slew repair of 12057a0 also bounds fanout
at 48 loads, which the trial's ECO did not, so it buffered 25 to 37 nets
where the trial's buffered 18, and the sizing moves differ in number from
the trial's (91 to 113 instances against 82). The timing reports of the
worst path were read at each step. ``scripts/eco_view.tcl`` is that probe
(``ECO_ENDPOINT`` names the endpoint, ``ECO_ESTIMATE`` the estimate source
of the two variants below); the runs here were made with scratch copies of
it that printed the same reports.

The path before and after the ECO
---------------------------------

Routed and extracted, before the ECO, the path is -13.7 ps. Its stage that
matters is one net, ``_24807_``: ``_96036_`` (AO21x2 at x 121, y 79 um)
drives ``_96037_/B`` (OA211x2 at x 62, y 115 um) and one more input, about
95 um away, with 24.0 fF of wire.

.. code-block:: text

   route stage's SPEF, before the repair
        2   24.9005  111.3219   52.3742 1295.5756 v _96036_/Y (AO21x2_ASAP7_75t_SL)
                     143.9026   33.9335 1329.5090 v _96037_/B (OA211x2_ASAP7_75t_SL)
        1    0.6238   24.8700   71.2719 1400.7809 v _96037_/Y (OA211x2_ASAP7_75t_SL)
                                         -13.7372   slack (VIOLATED)

The repair swapped the inputs of ``_96037_`` so that the net lands on pin C
(``Swapped pins on 7 instances`` in the trial's ECO, 8 in this run), and in
its own view the wire was then free:

.. code-block:: text

   after repair_timing, in the repair's view
        2   24.5088  109.6488   52.1951 1295.3965 v _96036_/Y (AO21x2_ASAP7_75t_SL)
                     109.6488    0.0000 1295.3965 v _96037_/C (OA211x2_ASAP7_75t_SL)
        1    0.6238   23.0749   65.7978 1361.1942 v _96037_/Y (OA211x2_ASAP7_75t_SL)
                                          26.2340   slack (MET)

The swap took the net's parasitics away from the SPEF. In the global
router's incremental mode, with no ``estimate_parasitics`` in the session,
the touched net was timed with a wire capacitance (23.7 fF) but no wire
delay, and the driver's slew reached the far pin unchanged. Which model the
resizer used for it was seen only in these reports, not read in its
source. That gave 33.9 ps of wire
delay and 5.5 ps of the OA211's delay, about 40 ps, which the routed
extraction took back: after the ECO signoff reads ``_96037_/Y`` at 108.4 ps
from C, and the path at -16.9 ps. No cell of the path changed size.

Two ways to give the touched nets an estimate were tried in the same
session, before the SPEF is read again:

- ``estimate_parasitics -global_routing``: the endpoint reads +7.3 ps by
  the global routes' estimate, 21 ps better than the extraction, and the slew
  repair then stops on a net without a complete route tree
  (``[ERROR RSZ-0074] Failed to build tree from global routes for pin
  '_87190_/Y' and net 'u_axi_read_master.take_addr[6]' ... found route to 1
  pins, expected 2``), the error that had kept the ECO to sizing before
  9c1e007;
- ``estimate_parasitics -placement``: the endpoint reads +41.0 ps by that
  estimate alone, and the repairs run to +25.2 ps. After the pin swap the net's
  estimated wire is 16.6 fF against 24.0 fF extracted, so the repair's view
  of the touched nets stays optimistic, by less.

The closing run of 12057a0
--------------------------

The closing run of 12057a0 (run record "Closing run of 12057a0") showed the
same loss at its worst endpoint. Its route stage read -34.3 ps at
``u_link3.u_tx.tx_slot_data[0][61]_reg/D``, the ECO's repair +25.6 ps over
the whole design, and the extraction after the ECO's route -36.8 ps at the
same endpoint. Of the path's cells the ECO changed only ``fanout2539``
(BUFx2 to BUFx3) and swapped the inputs of ``u_link3.gate_7229``, whose
input net from ``u_link3.gate_4825`` carries 57.4 ps of wire delay and
reaches the OR5 at 182.8 ps of slew in the route stage's extraction:

.. code-block:: text

   route stage's SPEF, before the ECO
                   88.8    7.7 1084.7 v u_link3.gate_4825/A (BUFx3_ASAP7_75t_SL)
       10   27.5   83.4   43.9 1128.6 v u_link3.gate_4825/Y (BUFx3_ASAP7_75t_SL)
                  182.8   57.4 1186.0 v u_link3.gate_7229/B (OR5x2_ASAP7_75t_SL)
        1   14.0   82.4  111.2 1297.2 v u_link3.gate_7229/Y (OR5x2_ASAP7_75t_SL)
                                -34.3   slack (VIOLATED)

   after the ECO's route and extraction
                   88.8    7.7 1081.1 v u_link3.gate_4825/A (BUFx3_ASAP7_75t_SL)
       10   28.3   86.0   43.8 1124.9 v u_link3.gate_4825/Y (BUFx3_ASAP7_75t_SL)
                  186.5   58.6 1183.6 v u_link3.gate_7229/A (OR5x2_ASAP7_75t_SL)
        1   14.3   83.3  115.5 1299.0 v u_link3.gate_7229/Y (OR5x2_ASAP7_75t_SL)
                                -36.8   slack (VIOLATED)

The repair's view of this path after its moves was not printed in that
run, so the share of the pin swap is inferred from the trial's case, not
measured here.

Findings
--------

- The ECO's loss between its repair and the extraction after its route
  comes from the nets that the repair touches. In both cases the worst
  endpoint after the ECO is one whose long input net the repair moved by a
  pin swap. The swap took the net off the routed SPEF, and the repair then
  timed it with no wire delay: about 40 ps at the trial's endpoint, as large
  as the 25 ps margin and the miss together. Whether resizes and new
  buffers do the same to their nets was not checked.
- The placement estimate and the global routes' estimate both read long
  nets better than the extraction (16.6 against 24.0 fF; +7.3 against
  -13.7 ps at the trial's endpoint), so neither alone makes the repair's view exact.

Sizing only: the ECO trial on the route database of 12057a0
-----------------------------------------------------------

The second of the ways listed at the end of this record was taken, with the
third of the moves that change a net's pins left out as well:
``repair_timing -setup -setup_margin 25 -skip_pin_swap -skip_gate_cloning
-skip_buffering -skip_buffer_removal`` (commit f7b058f), so that setup is
repaired by resizing and threshold swaps only, and a resized cell keeps its
nets' extracted wires. The slew and hold repairs are as before.

The trial ran ``flow/eco.tcl`` of f7b058f in a session of its own at eight
threads on a copy of the closing run's route database of 12057a0
(``/var/cache/brayer_ecotrial``, 16:43 to 17:11 UTC on 2026-12-27): the
repair, the ECO's incremental global route, detailed routing and extraction
of the whole stage, as ``make`` runs it. The figures are the flow's
``report_slack`` lines of that session (SS setup, SS and FF hold, flow
SDC):

.. list-table::
   :header-rows: 1

   * - step
     - ECO of 12057a0 (every move)
     - trial (sizing and threshold only)
   * - routed, before the ECO
     - -34.3 ps, 27 endpoints
     - -34.3 ps, 27 endpoints
   * - moves of the setup repair
     - 79 resized (34 up, 45 threshold), 9 pin swaps, 4 split-load buffers
     - 86 resized (34 up, 52 threshold)
   * - repair's own view
     - +25.6 ps
     - +25.6 ps
   * - nets routed again
     - 395
     - 285
   * - detailed routing
     - 0 violations
     - 0 violations (11 min 44 s, 28.0 GB peak)
   * - extracted, after the ECO
     - **-36.8 ps**, 6 endpoints; hold +15.3 (SS), +4.7 (FF)
     - **+24.8 ps**, none failing; hold +15.3 (SS), +4.8 (FF)

With sizing only, the repair's view and the extraction after the ECO's
route agree within 0.8 ps, against 62.4 ps with every move. The worst
endpoint before the ECO, ``u_link3.u_tx.tx_slot_data[0][61]_reg/D``, was
held at +12.7 ps through most of the repair and ended above the margin. This
settles the question left open above: a resize keeps its nets' extracted
parasitics in this session; a pin swap, a buffer's new nets, a clone or a
removed buffer do not. The 15 buffers of the slew repair and the 3 hold
buffers still come in with nets that have no wire until they are routed;
since no path failed after the trial's extraction, their share of the
0.8 ps was not measured.

The closing run of f7b058f takes its ECO from this change; its figures are
in its own run record.

Not done
--------

Up to 12057a0 no change was in the flow and no ECO with a change was
routed, since the closing run of 12057a0 needed the machine's memory for its
detailed routes. The ways that record listed for the next attempt, each to
be judged on the routed and extracted ECO (the second was taken in f7b058f,
above):

- set an estimate source in the ECO session before reading the SPEF
  (``-placement``, which runs), with wire resistance and capacitance per
  micron taken from the extraction of the route stage's long nets;
- leave pin swaps out of the ECO (``-skip_pin_swap``), since a swap moves a
  net to the far side of a cell without changing its wire;
- a second repair on the ECO's own extraction when the first ends short,
  with the nets it touches routed again.
