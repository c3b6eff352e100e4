r03: scan enable budget between the lane and the top
====================================================

Both levels were built to placement from the same RTL as r02, with the lane's
``scan_en`` bound cut from 750 ps to 300 ps (8 threads, ``make top``).

Cause
-----

In r02 the top missed its only failing group, the 750 ps bound on
``scan_en``, by 268.7 ps. The lane's timing view put 705 ps of setup on its
``scan_en`` pin, because the lane had spent almost the whole bound on its own
tree to 5,445 scan enable pins::

    Startpoint: scan_en (input port)
    Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by LCLK0)
    313.42   data arrival time
    -705.33  44.67   library setup time
    -268.75  slack (VIOLATED)

``scan_en`` is static in function mode, and sign-off keeps it free there, so
the 750 ps bound holds flat from the top's port to every flop. The lane now
takes 300 ps of it.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - lane CLK_CORE setup at SS (ps)
     - +192.7
     - +201.0
   * - lane ``scan_en`` bound (ps)
     - met at 750
     - -77.1 at 300
   * - top CLK_CORE setup at SS (ps)
     - +70.4
     - +75.5
   * - top ``scan_en`` bound (ps)
     - -268.7
     - -16.9
   * - hold at FF, lane / top (ps)
     - +10.8 / +8.9
     - +10.8 / +9.0

The lane's tree is still a chain: ``repair_design`` fixed slew by splitting
the net into 13 buffers in series (326 ps to the farthest pin), where a
fanout tree would need about four levels. The scan enable needs a designed
buffer tree, built by script after global placement, before the next pass.
``repair_design -buffer_gain 4.0`` was tried on the lane and stopped with
EST-0104, so it is not used.

Not checked: anything after placement (no clock tree, no routing).

.. image:: img/r03_adccal_place.png
