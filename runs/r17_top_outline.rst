r17: the top at 110.16 um
=========================

This run builds the top alone at its new height, from commit 7cab4a5 with
``upper_height`` set to 49.68 um, on release 1.0's lane views (run r16). It
ran the stages one at a time with 3 threads, from the floorplan to the final
layout. Neither the views, the sign-off command nor the own checks were run
on it, so its figures only judge the outline.

Release 1.0 sized the upper band at 75.6 um, which left a band of 20 to
35 um between the lane row and the logic under the SRAMs with almost no
cells in it. The images (42 um tall) set the band now, with 15 um of rows
under the banks and 8.6 um under the images. The lanes sit at y = 6.48 um and
the macros' origins on the 2.16 um grid of rows and M4 tracks, so the banks
end 2.04 um below the core's north edge and the images 0.12 um below it.

.. image:: img/r17_adccal_final.png

Global route
------------

Global routing had no overflow. The heat map (``make adccal-congestion``)
shows the crowding along the lanes' north edges, where the lane pins' buses
turn towards the banks, and under the image pair::

    congestion: 66995 gcells outside blocks, 257 at 90% or more, 0 over 100%, peak 100.0%

.. image:: img/r17_adccal_grt_congestion.png

The worst setup paths at global route are the bank's one-cycle
read-add-write into the bypass register, as in release 1.0::

    acc[3].u_acc_bank.bypass_word[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1481.83 1482.22   -0.39 (VIOLATED)
    acc[3].u_acc_bank.bypass_word[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1472.83 1471.38    1.44 (MET)
    acc[2].u_acc_bank.ram.macro/wdata_in[63] (fakeregfile_128x64) 1524.99 1521.04    3.96 (MET)

The lane-to-bank feed is far from critical. Its worst path, from ``u_lane3``
to ``u_acc_arb.slot_lane[0]``, has +390.5 ps at SS on placement estimates.

Figures
-------

Release 1.0's column is run r16, which has r15's layout figures within
0.1 ps. Utilization and die area are from ``scripts/utilization.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - r16 (75.6 um band)
     - r17 (49.68 um band)
   * - die
     - 435.024 x 136.080 um, 59,198.1 um2
     - 435.024 x 110.160 um, 47,922.2 um2
   * - top logic utilization, taps included
     - 10.4%
     - 16.1%
   * - setup at SS: placement, clock tree, global route
     - +70.4, +4.7, +1.1 ps
     - +48.8, +3.6, -0.4 ps
   * - global route overflow
     - 0
     - 0
   * - detailed route: setup at SS, hold at FF, router markers
     - +31.4 ps, -16.4 ps, 0
     - +29.1 ps, -8.0 ps, 0
   * - after the ECO: setup at SS; hold at SS, TT, FF
     - +31.4 ps; +10.4, +10.3, +10.1 ps
     - +29.5 ps; +10.5, +12.3, +7.2 ps
   * - CLK_CORE at SS after the ECO: registers, SRAMs, lanes' registers
     - 564.4 to 641.5, 552.1 to 582.6, 581.0 to 604.2 ps
     - 570.5 to 637.9, 577.7 to 614.6, 583.2 to 606.1 ps

The outline routes and keeps setup within 2 ps of release 1.0 after the ECO.
Hold at FF ended at +7.2 ps on a bank's write data, short of the flow's
10 ps margin but above zero. The clock window is not yet 10 ps inside its
edges at the late end (637.9 ps), and the clock balancing changes of the
release run address it.
