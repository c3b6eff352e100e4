r15: the closing run, release 1.0
==================================

This run is ``make signoff THREADS=12`` on a clean clone of commit 2cf4387,
with ``build/`` linked to an empty folder under ``/var/cache``. It ran
without a stop or a hand step from 11:39 to 12:56 and ended with
``signoff: 7 passed, 0 failed``. Commit 2cf4387 is release 1.0.

It carries the fixes of design-review cases R2, R3 (waiting lanes' report
windows and pull-in) and R6 (the window close waits for the lanes' copy),
and two ECO changes: a route of every net in a new session when the
router finds a pin without access point, and the centring of the top's
registers and SRAMs described below.

Run r14 (commit 2c05bcf) was stopped at its views stage, because its top
ECO report already showed two misses: hold at FF of -2.2 ps on
``u_lane3/scan_in[0]`` after the new cells were routed, and the SRAMs' read
clocks at 529.0 ps at SS, below the 545 ps edge of their window. Both are
fixed in commit 2cf4387.

Verdicts
--------

::

    SIGNOFF PASS adccal_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adccal: 30 passed; not applicable: frozen, antenna, rebuilt, record
    own-checks: 8 passed, 0 failed
    own-checks-test: 9 passed, 0 failed

``make gray-report`` met both limits, and ``make latency-sim`` passed 109 of
109 cases on the RTL and on the netlists.

.. image:: img/r15_adccal_final.png

The ECO
-------

The lane's ECO added 75 cells and routed them clean (0 router markers, no
pin without access point), so the pending row on the lane's markers is
closed. The top's ECO reported::

    eco: registers at 566.3 ps at SS after 2 buffers swapped, target 595.0 ps
    eco: core_clock_delay_0 as HB2xp67_ASAP7_75t_R, registers and SRAMs at 550.0 to 639.6 ps at SS
    eco: hold at -3.0 ps on the extracted routes, repairing again
    eco: 7 cells added, 0 resized to another width

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r13 (71d8529)
     - r15 (2cf4387)
   * - setup at SS, lane and top
     - +0.5 ps, +10.8 ps
     - +12.8 ps, +31.4 ps
   * - hold, lane at FF; top at SS, TT, FF
     - +8.8 ps; +10.2, +12.4, +7.1 ps
     - +9.9 ps; +10.3, +10.3, +10.1 ps
   * - flat timing, func setup at SS and hold at FF
     - +10.8 ps, +1.0 ps
     - +31.4 ps, +3.0 ps
   * - CLK_CORE at SS over every sink (own check)
     - 546.0 to 635.3 ps, mean 608.7, skew 89.3 ps
     - 552.1 to 641.5 ps, mean 594.5, skew 89.5 ps
   * - CLK_CORE at FF over every sink (own check)
     - 306.4 to 381.6 ps
     - 308.1 to 377.5 ps
   * - port registers at SS: lane LCLK, lane CLK_CORE, top CLK_CORE
     - 46.8, 6.6, 29.1 ps
     - 41.8, 7.8, 44.9 ps (limits 94.1, 47.1, 47.1 ps)
   * - Gray-bus spread and launch at SS
     - 74.6 ps, 127.8 ps
     - 50.7 ps, 101.7 ps
   * - static IR drop, lane and top
     - 0.20%, 1.47%
     - 0.22%, 0.93%
   * - lane router markers after the ECO
     - 69
     - 0
   * - power (workload at TT), lane and top
     - 5.19 mW, 163.7 mW
     - 5.15 mW, 163.3 mW

Thin margins
------------

The top's CLK_CORE port registers now lie 44.9 ps from their mean against
47.1 ps, because the centring moves the top's registers later while the
lanes stay at their tap. The latest sink is 3.5 ps inside the 645 ps edge
of the window and the earliest 7.1 ps inside the 545 ps edge. Flat hold at
FF is +3.0 ps, against the 4 to 6 ps by which flat timing can read a
block's hold worse than the block alone.

The top's static drop fell from 1.47% to 0.93% with the same grid and feed
points. Sign-off's drop files of r13 and r15, compared after the run, show
why. In r13 the root of the top's own CLK_CORE tree (``core_clock_tree``)
and four delay buffers sat on the VDD rail of ``lane_clock_root``, in a row
segment that ends at x = 206.55 um, and that rail read 10.0 mV. In r15
``core_clock_tree`` landed two rows higher, on another rail, and
``lane_clock_root`` read 6.5 mV. The power of the block stayed at 163.3 to
163.7 mW, so the change comes from placement alone.
