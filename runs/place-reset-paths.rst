Placement: reset and clamp-enable paths
=======================================

With the strip fenced and legal, placed timing at SS (5% OCV, 33 ps setup
uncertainty, ideal clocks) misses the -55 ps target. The worst endpoints
start at the core reset synchronizer. In the run of the flow of commit
33befc5, 92 of the 115 endpoints worse than -55 ps start there and 18 at
mbist_ctrl's register that holds the functional logic in reset.

.. code-block:: text

   slack_ps  start_unit           end_unit             path
     -112.7  u_core_reset_sync    u_axi_read_master    u_core_reset_sync.stage2_n_reg/QN -> u_axi_read_master.port_addr[0]_reg/D
     -101.6  u_core_reset_sync    u_power_ctrl         u_core_reset_sync.stage2_n_reg/QN -> u_power_ctrl.timer[6]_reg/D

The synchronizer's output is the reset of about 29,000 registers and, through
power_ctrl's asynchronous force, the enable of all 978 clamps. Repair builds
both nets as chains of BUFx16f buffers, each driving 17 loads, so the far end
of the clamp channel sees the enable about 600 ps after the clock. The worst
path continues from a clamp of link 3's read request through the read
master's arbiter into its AR address register.

Three changes were tried. Driving the clamp enable from the middle of the
channel's height kept the chains. A fanout limit of 24 for repair made the
worst slack -212.8 ps. Moving link 0's window column so that its pins face
its logic (which the floorplan check requires) made the reset reach the read
master later, from -69.8 to -112.7 ps.

.. list-table::
   :header-rows: 1

   * - run
     - worst slack (ps)
     - total negative slack (ps)
   * - link 0 and 1 columns facing each other
     - -69.8
     - -2,603.5
   * - link 0 column facing its logic (committed)
     - -112.7
     - -17,560.7
   * - as committed, with a fanout limit of 24
     - -212.8
     - -76,532.2

The cause is in the RTL: one register drives every reset and the clamp
enable across the die in one cycle. A trial on a working copy gave each unit
a registered copy of the reset (kept apart in synthesis by a keep attribute
on the registers, since Yosys merges equal registers and a keep on their
output wire does not stop it) and fed power_ctrl's asynchronous clamp force
from a second reset synchronizer. The copies removed every failing path of
the reset tree but for five, and the bench passed with the units leaving
reset one edge later. The second synchronizer was a mistake: power_ctrl uses
its asynchronous reset in its timer logic too, and the synchronizer was
placed with the clamps at the east edge, so 167 paths from it into
power_ctrl failed by up to 238.5 ps.

.. list-table::
   :header-rows: 1

   * - trial
     - worst slack (ps)
     - endpoints worse than -55 ps
   * - reset copies and a clamp synchronizer
     - -238.5
     - 174 (167 from the clamp synchronizer, 4 from a reset copy)
   * - reset copies alone, clamp force on the core synchronizer
     - -146.9
     - 61 (60 from the core synchronizer into power_ctrl)

With the copies alone, total negative slack fell from -17,560.7 to
-8,199.0 ps, but the core synchronizer now drives only the copies, the port
gates at the north and south edges, the clamp force and power_ctrl, and the
placer put it where power_ctrl's timer, whose logic also reads the
asynchronous reset, is 147 ps short. Neither trial was committed. The next
change is a copy of the reset for power_ctrl's synchronous logic, with the
asynchronous force kept apart from the timer, and a register stage for the
clamped requests at the read master, so the placed-slack target stays open.
