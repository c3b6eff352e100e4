r20: the closing run, release 1.1
=================================

This run is ``make signoff THREADS=12`` on a clean clone of commit 181a80c,
with ``build/`` linked to an empty folder under ``/var/cache``. It ran
without a stop or a hand step from 01:45 to 03:16 and ended with
``signoff: 9 passed, 0 failed``. Commit 181a80c is release 1.1.

It differs from run r18 (e59054a) in two fixes: the ECO routes again the two
nets that broke M4's corner spacing in r18, and the own clock report leaves
out the spare flops' tied clock pins. Run r19 (64214a7), which had the first
fix only, was stopped after 11 minutes, once r18's own clock report had
failed on the spare flops.

Verdicts
--------

::

    SIGNOFF PASS adccal_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adccal: 30 passed; not applicable: frozen, antenna, rebuilt, record
    own-checks: 8 passed, 0 failed
    own-checks-test: 9 passed, 0 failed

``make gray-report`` met both limits (spread 66.1 ps and launch 116.5 ps at
SS), and ``make latency-sim`` passed 109 of 109 cases on the RTL and on the
netlists, with the same table as in r15.

.. image:: img/r20_adccal_final.png

.. image:: img/r20_adccal_lane_final.png

Repeatable stages
-----------------

Of the 20 stage files that ``make checksums`` lists, 18 have r18's checksum:
every file of the lane, and the top's from synthesis to detailed routing and
its final netlist. The top's ECO and final databases differ, because the ECO
now routes two nets again. With r18's second build, three builds at 12
threads gave the same databases up to that step, so the global-route picture
of r18 (``img/r18_adccal_grt_congestion.png``) is also r20's. The run writes
its checksums to ``build/checksums.txt``.

The ECO
-------

The top's ECO trimmed the clock tree and then met a pin without access
point, so it routed every net again in a new session, as in r18, and then
the two listed nets::

    eco: lanes at 610.4 ps at SS after 0 buffers swapped, target 595.0 ps
    eco: registers at 584.5 ps at SS after 2 buffers swapped, target 595.0 ps
    eco: core_clock_delay_0 as HB1xp67_ASAP7_75t_R, registers and SRAMs at 567.0 to 622.5 ps at SS
    eco: 233 clock tree buffers trimmed by flavour in 53 s
    eco: lanes' clock pins at 431.2 to 437.9 ps at SS, with the lanes' own 162.8 ps mean 597.0 ps
    eco: 814 cells added, 1 resized to another width
    eco: no access point on u_upd_engine.image_wdata_shared\[29\]$_SDFFE_PP0P_/SI, routing all 24771 signal nets again in a new session
    eco: routing 2 listed nets again

Sign-off's routing check then passed (5 of 5 items, 0 judged markers).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (release 1.0)
     - r20 (release 1.1)
   * - top die
     - 435.024 x 136.080 um, 59,198.1 um2
     - 435.024 x 110.160 um, 47,922.2 um2
   * - top logic utilization (own check)
     - 10.4%
     - 16.0%
   * - free M6 tracks over each lane, counted at the wide spacing
     - about 229 of 810
     - 279 of 810
   * - spare cells, lane and top
     - none
     - 198 and 308
   * - setup at SS, lane and top
     - +12.8, +31.4 ps
     - +13.6, +32.2 ps
   * - hold, lane at FF; top at SS, TT, FF
     - +9.9; +10.3, +10.3, +10.1 ps
     - +10.0; +5.2, +10.0, +3.3 ps
   * - flat timing, func, setup SS and hold FF
     - +31.4, +3.0 ps
     - +32.2, +3.3 ps
   * - CLK_CORE at SS over all 20,731 sinks
     - 552.1 to 641.5 ps, skew 89.5 ps
     - 575.6 to 609.3 ps, skew 33.7 ps
   * - CLK_CORE at FF
     - 308.1 to 377.5 ps, skew 69.5 ps
     - 316.9 to 364.7 ps, skew 47.8 ps
   * - top CLK_CORE port registers from the mean (limit 47.1 ps)
     - 44.9 ps
     - 23.2 ps
   * - static IR drop, lane and top, worst rail
     - 0.22%, 0.93%
     - 0.22%, 1.35%
   * - power, lane and top
     - 5.15, 163.3 mW
     - 5.15, 162.9 mW
   * - SLVT share, lane and top
     - 8.8%, 6.0%
     - 8.7%, 6.5%
   * - mutants, top and lane
     - 29 of 30 (r16), 30 of 30 (r16)
     - 29 of 30, 30 of 30

Every CLK_CORE sink now lies at least 30.6 ps inside the 545 to 645 ps
window at SS. The earliest are the image SRAMs' clocks (575.6 ps) and the
latest the update engine's ``decision_negative[8]`` (609.3 ps).

The views stage counted 279 of 810 M6 tracks free over the lane. The
floorplan check, run by hand on the lane's final layout after the run, found
all 18 spare clusters complete, fixed and off the chains and clock nets (its
utilization line fails there, because it counts the fill it is not meant
for). The top's final netlist holds its 308 spare cells.

What is thin or unchecked
-------------------------

Hold at the top is +3.3 ps at FF and +5.2 ps at SS, short of the flow's
10 ps margin. The worst paths end on the SRAMs' write data, whose clocks the
trim moved later, and the ECO repairs hold on its last extraction only below
zero. Flat timing reads the same +3.3 ps. The DRC deck ran on sign-off's
default draw of windows. The top's static drop rose from 0.93% to 1.35%,
at ``lane_clock_root``, with 800 feed points a rail in place of 960.

Checksums
---------

The run's ``make checksums`` list, with the lane's 13 views summed later
from the same build folder, is ``runs/r20_release_1_1.checksums.txt``. It is
release 1.1's list. A second ``make signoff`` of 181a80c at 12 threads on
another machine of the same kind (03:46 to 05:13 on 2026-12-25, ending
``signoff: 9 passed, 0 failed`` with r20's figures) gave the same sums for
all 20 stage files, and nothing differed. The lane views' sums of run r18,
whose lane stages were the same, equal r20's once the GDS time stamps and
the SPEF date line are left out. Release 1.2's ``make base`` rebuilt
181a80c twice, in the development folder and in run r23, and each time all
33 sums equalled the list.
