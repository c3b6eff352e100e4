r07: the top's CLK_CORE tree rebuilt
====================================

r06 missed sign-off's clocks check at the top because the SRAM leaf buffers,
moved up the register tree, loaded its upper nets and made the register
leaves about 150 ps late. This run took the top from r06's placement (commit
d5337fa) through the clock tree stage of the next commit, routing and the
final stage, in a scratch build, with the lanes of r05. Only the clocks and
slack checks of sign-off were run on it.

.. image:: img/r07_adccal_final.png

Cause
-----

Two faults stacked. The tree builder's own tree spread the registers over
125 ps at SS before any SRAM was hung (230 to 355 ps): a few leaves ran up
to 115 um along the macro row and came 60 ps late, and some registers hung
straight on upper nets. Then each SRAM's leaf buffer, moved up the register
tree, loaded it further. The delay chains were also timed before they were
legalised, and a chain stacked on one spot spread out afterwards, adding
about 20 ps a net.

Fix
---

* The SRAM clock pins get a binary tree of their own off the clock port,
  one BUFx8 leaf an SRAM and branch buffers below the macro row, delayed to
  the registers' mean.
* At the top, register leaves wider than a cluster are split, registers on
  upper nets get leaves of their own, leaves whose clock-pin slew exceeds
  75 ps at SS are halved (221 in all), and every leaf earlier than 55 ps
  below the latest gets a delay buffer (435).
* New buffers are legalised before they are timed, and the lanes' tree root
  sits beside the delay chain it taps.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
     - limit
   * - CLK_CORE port registers, spread at SS
     - 77.6 ps
     - 36.7 ps
     - 47.1 ps
   * - clock-pin slew at TT
     - 78.1 ps
     - 31.2 ps
     - 60 ps
   * - clock skew (sign-off)
     - 123.1 ps
     - 59.9 ps
     -
   * - CLK_CORE, every sink of top and lanes at SS (own check)
     - 546.0 to 680.1 ps, skew 134.1 ps
     - 534.7 to 603.0 ps, skew 68.2 ps
     - 595 +/- 50 ps, skew 100 ps
   * - setup at SS
     - -4.0 ps
     - +18.4 ps
     - 0
   * - hold at FF
     - -10.4 ps
     - -9.7 ps
     - 0

::

    PASS  clocks       16 of 16 items passed
    FAIL  slack        30 of 36 items passed
            fail hold/func/FF: -0.009735 ns, scan_in[2] to u_lane1/scan_in[0]
            fail hold/func/SS: -0.0049 ns, image_wdata_shared[29] to data_word[62]/SI (three endpoints)

What is weak or unchecked
-------------------------

* The tree is tuned on placement estimates, which read about 30 ps high
  against extracted timing, so the mean came out at 565 ps, not 595 ps.
  The earliest sink, an SRAM read clock, is at 534.7 ps, 10 ps outside the
  own check's 50 ps tolerance. One or two more chain buffers would centre it.
* Hold still misses on ``scan_in[2]``, which the flow's own timing reads at
  +18 ps so that its repair never sees it, and on three scan inputs at SS.
* Only clocks and slack were run. IR drop, DRC and the rest were not run on
  this layout, and the lane was not rebuilt with the changed stage (its
  shared timing refresh now legalises first, which changes its capture
  branch's timing slightly).
