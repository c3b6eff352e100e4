r06: the top's first full pass
==============================

The top was built from placement to GDS with the four lanes of r05 as hard
blocks (their abstract, timing views and GDS), on the RTL of commit e29267a,
8 threads. ``signoff run signoff/adccal.toml --record`` then ran every check.
The layout passes DRC, LVS, routing, macros, grid and the lanes' level check,
and the netlist passes equiv, rtl, gatesim, structure and crossings. Timing,
clocks and IR drop miss.

.. image:: img/r06_adccal_final.png

Clock tree
----------

The stage builds the register and clock-gate trees with the tree builder,
with the SRAM clock pins and the lanes' ``clk_core`` pins detached. Each
SRAM then gets a leaf buffer of its own beside the nearest ungated leaf,
moved up the tree until its arrival matches the registers' mean. A delay
chain at the port brings the top's own sinks to the core insertion, and the
lanes' pins are tapped off that chain through an H-tree so that each lane's
pin arrives at 595 ps less the lane's own 183 ps.

The lanes' pins came out at 422 ps at SS, against 412 ps, but the top's own
registers spread from about 575 to 790 ps. Moving the SRAM buffers up the
tree loaded its upper nets (one reached 96 fF and 10 loads), so the register
leaves end about 150 ps after the clock-gate tree. Sign-off reads the port
registers' spread and the clock slew from that:

::

    fail port_skew/func/SS/CLK_CORE: 0.07758 ns (at most 0.047059), dout[95]$_DFF_P_/CLK at 0.6801, mean 0.6025
    fail slew/func/TT: 78.1 ps (at most 60), u_upd_engine.trim_wen[3]$_SDFF_PN0_/CLK; 3 of 3233 pins over

The project's clock report, over every register and SRAM clock pin of the
top and of the four lanes, gives CLK_CORE 546.0 to 680.1 ps at SS (skew
134.1 ps against 100 ps) and 315.8 to 400.8 ps at FF (85.0 ps). Each LCLKn
is 122.3 to 177.9 ps at SS (55.6 ps) and 70.3 to 111.6 ps at FF (41.3 ps),
inside 350 ps and 80 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS WNS / TNS (ps)
     - hold FF WNS / TNS (ps)
   * - placement
     - +30.9 / 0
     - +9.2 / 0
   * - clock tree
     - -13.3 / -32
     - -93.0 / -6,725
   * - global route
     - -20.1 / -60
     - -17.6 / -248
   * - final
     - -4.0 / -4.3
     - -10.4 / -10.4

Global routing had no overflow (6.8% of the resources used), and the
detailed router left no marker. The tree took 1,170 hold buffers and the
repair after global routing 803 more.

Sign-off
--------

::

    FAIL  slack        31 of 36 items passed
    FAIL  clocks       11 of 16 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.1656 % (at most 2), 15.2 mV at acc[13].u_acc_bank.ram.macro (428.404, 116.304)
    SIGNOFF FAIL adccal (not signed off): 26 passed; failed: ir, slack, clocks

Figures: setup -4.0 ps at SS (three SRAM ``wdata_in`` endpoints), hold
-10.4 ps at FF (``scan_in[2]`` into lane 1), 163.2 mW, 31,205 placed cells,
16,533 logic cells, 51.6% utilisation with the macros, no DRC or router
violation. The own checks on this layout: flat timing -4.0 ps setup at SS
and +3.5 ps hold at FF, Gray-bus spread 78.4 ps and launch 121.5 ps at SS,
SLVT 4.4% of the top's cells and 7.3% of the lane's, scan shift through all
ten chains, latency 13.14 core cycles on every lane and 21.98 on the early
lane under skew, and no unknown control output after reset.

Next
----

* Feed the SRAM leaf buffers from taps near the root, or build the register
  tree again after hanging them, so that the register leaves stay at the
  core insertion and the clock slew drops under 60 ps.
* Give ``scan_in[2]`` to ``scan_in[7]`` hold buffers at the top, as the
  converter inputs have inside the lanes.
* The IR miss is at the east edge, by the SRAM farthest from the centre. The
  specification states no feed points for the chip's grid above, so
  sign-off fed the grid over all its M7 straps. The feed points and the
  grid's density around the SRAM row need a decision.

What is weak or unchecked
-------------------------

* Deadlines forced the last stages to run with ``make -o``: the top's
  placement predates additions to ``flow/common.tcl`` that the later stages
  use, so a fresh ``make top-final`` can differ from this run.
* ``make signoff`` was written but not run this time: it rebuilds both
  levels from nothing and takes hours.
