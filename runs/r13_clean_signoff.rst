r13: the first uninterrupted make signoff that passes
======================================================

This run is ``make signoff THREADS=8`` on a clean clone of commit 71d8529,
with ``build/`` linked to an empty folder under ``/var/cache``. It ran
without a stop or a hand step from 07:32 to 09:07 and ended with
``signoff: 7 passed, 0 failed``. Its content is that of run r12, rebuilt
with 8 threads in place of 12.

Verdicts
--------

::

    SIGNOFF PASS adccal_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adccal: 30 passed; not applicable: frozen, antenna, rebuilt, record

``make own-checks`` passed 8 of 8, ``make own-checks-test`` saw each of its
9 checks fail on its bad input, ``make gray-report`` met both limits and
``make latency-sim`` passed 109 of 109 cases on the RTL and on the netlists.

.. image:: img/r13_adccal_final.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - setup at SS, lane and top
     - +0.5 ps, +12.5 ps
     - +0.5 ps, +10.8 ps
   * - hold, lane at FF; top at SS, TT, FF
     - +8.8 ps; +10.7, +13.0, +7.2 ps
     - +8.8 ps; +10.2, +12.4, +7.1 ps
   * - flat timing, func setup at SS and hold at FF
     - +12.5 ps, +1.6 ps
     - +10.8 ps, +1.0 ps
   * - CLK_CORE at SS over every sink (own check)
     - 546.4 to 636.0 ps, skew 89.6 ps
     - 546.0 to 635.3 ps, skew 89.3 ps
   * - CLK_CORE at FF over every sink (own check)
     - 306.6 to 382.6 ps
     - 306.4 to 381.6 ps
   * - Gray-bus spread and launch at SS
     - 74.6 ps, 127.8 ps
     - 74.6 ps, 127.8 ps
   * - static IR drop, lane and top
     - 0.20%, 1.47%
     - 0.20%, 1.47%
   * - die area, lane and top
     - 5,173.2 um2, 59,198.1 um2
     - 5,173.2 um2, 59,198.1 um2
   * - power (workload at TT), lane and top
     - 5.19 mW, 163.7 mW
     - 5.19 mW, 163.7 mW

The lane is the same layout as in r12, to the router markers. Its ECO again
stopped on DRT-1231 at the same SI pin and routed every net again along the
kept guides, which left the same 69 markers (see `Open items`_).

Port registers
--------------

The records of r11 and r12 and the README gave the lane's port-register
figure as 46.8 ps against the CLK_CORE limit of 47.1 ps. That was a
misreading of sign-off's ``clocks`` check: 46.8 ps is the lane's LCLK
spread, whose limit is 94.1 ps, and the lane's CLK_CORE port registers lie
within 6.6 ps of their mean. The figures of this run at SS are:

.. list-table::
   :header-rows: 1

   * - level, clock
     - spread from the mean
     - limit
   * - lane, LCLK
     - 46.8 ps
     - 94.1 ps
   * - lane, CLK_CORE
     - 6.6 ps
     - 47.1 ps
   * - top, CLK_CORE
     - 29.1 ps
     - 47.1 ps

Open items
----------

The design-review cases R2, R3 and R6 are open in this commit. The lane's
ECO markers are open as well: later work showed that a route of every net in
a new session ends clean on this database (0 markers, setup at SS +14.0 ps),
which commit 08f58ea puts into the ECO. The thinnest margins are the lane's
setup at SS (+0.5 ps), flat hold at FF (+1.0 ps) and the earliest CLK_CORE
sink, an SRAM read clock at 546.0 ps against the 545 ps edge of its window.
