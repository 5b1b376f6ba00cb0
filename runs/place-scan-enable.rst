Placement: scan enable at speed
===============================

The flow's own view of the functional mode leaves ``scan_en`` free, so that
shift paths get hold repair. The first repair at placement then started from
a worst slack of -2.93 ns at a scan enable pin.

.. code-block:: text

   0* | ... | -2934.321 | -45050.2 | -28112256.0 | 28682 | u_link3.u_rx.port_data\[25\]_reg/SE

``scan_en`` fans out to all 29,000 scan flops and was timed from its port at
the 1.111 ns clock, although it is held at 0 in every at-speed mode and timed
at 10 ns in scan_shift. The flow's SDC now drops setup from ``scan_en`` and
keeps its hold checks. The sign-off SDCs are unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - worst slack before repair
     - worst endpoint
   * - scan_en timed at speed
     - -2,934 ps
     - u_link3.u_rx.port_data[25]_reg/SE
   * - setup from scan_en dropped
     - -801 ps
     - u_power_ctrl.controls[4]_reg/D
