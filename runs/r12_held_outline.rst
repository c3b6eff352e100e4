r12: the lane held at its outline, and the ECO's slew repair
============================================================

This run built both levels from a clean clone with the fixes of run r11:
the lane held at its RTL-freeze outline of 99.792 x 51.84 um, and the ECO
upsizing drivers over the slew limit. It also carries the reload fix of the
design review (R5).

How it ran
----------

``make signoff THREADS=12`` started on a clean clone of commit 232c632. Its
lane ECO stopped in detailed routing::

    [ERROR DRT-1231] Pin trim.slices\[3\].bits\[0\].shadow_row\[25\]$_DFF_P_/SI does not have access point

The run was stopped there. The clone was fast-forwarded to commit f6487bc,
which changes only ``flow/eco.tcl``, a file that no finished stage had read,
and make's remaining steps were run by hand in the same order from that
stage on, except that the lane's sign-off ran beside the top's layout
stages. Every database of this run therefore comes from the content of
f6487bc, but not from one uninterrupted ``make signoff``.

The lane ECO
------------

On the held outline the lane leaves routing at -11.1 ps setup at SS and
+4.2 ps hold at FF, so its ECO adds 99 cells. The router keeps the access
points that unchanged cells had in the first route, and next to a new hold
buffer the SI pin of one scan flop lost its access point. Padding the new
cells by a site each side did not change this. Clearing only that net's
wires and routing again left 62 router markers, and clearing every signal
wire and routing again along the kept guides left 69 (36 shorts, 16
end-of-line keep-outs, 7 metal spacing and 10 others), mostly where
``scan_enable`` tree nets meet clock and data nets.

Sign-off's routing and LVS checks pass on this layout, and its DRC deck,
on its default draw of 36 of the lane's 60 windows, judged no marker. The
router's markers are not explained by that, and they stand as an open item
until the windows that the draw left out are checked and the ECO routes
clean.

Verdicts
--------

::

    SIGNOFF PASS adccal_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adccal: 30 passed; not applicable: frozen, antenna, rebuilt, record

A second draw of the lane's deck (``--only drc --seed 2``) also passed.

.. image:: img/r12_adccal_final.png

Figures against r11
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r12
   * - lane die area (goal 5,180 um2)
     - 5,195.6 um2
     - 5,173.2 um2
   * - top die area (goal 59,200 um2)
     - 59,492 um2
     - 59,198.1 um2
   * - top pins over the SS slew limit
     - 2
     - 0
   * - setup at SS, lane and top
     - +16.7 ps, +23.6 ps
     - +0.5 ps, +12.5 ps
   * - hold, lane at FF; top at SS, TT, FF
     - +10.0 ps; +10.5, +11.9, +4.2 ps
     - +8.8 ps; +10.7, +13.0, +7.2 ps
   * - CLK_CORE at SS over every sink (own check)
     - 554.2 to 631.5 ps, skew 77.3 ps
     - 546.4 to 636.0 ps, skew 89.6 ps
   * - CLK_CORE port registers, lane and top
     - 43.5 ps, 36.9 ps
     - 46.8 ps (LCLK, limit 94.1 ps), 29.2 ps (limit 47.1 ps)
   * - flat timing, func setup at SS and hold at FF
     - +23.6 ps, +2.5 ps
     - +12.5 ps, +1.6 ps
   * - Gray-bus spread and launch at SS
     - 51.2 ps, 95.6 ps
     - 74.6 ps, 127.8 ps
   * - static IR drop, lane and top
     - 0.30%, 1.52%
     - 0.20%, 1.47%
   * - lane utilization, cells
     - 64.9%, 16,869
     - 65.5%, 17,020

The held outline costs the lane its setup margin: it leaves routing at
-11.1 ps and the ECO brings it to +0.5 ps. The earliest CLK_CORE sink (an SRAM read
clock) lies 1.4 ps inside the 545 ps edge of its window. The ECO could not pull
the lanes' registers in: they came out at 614.4 ps against 595 ps, and the
delay chain can only add delay. These margins pass, but they are thin.

Own checks
----------

``make own-checks`` passed 8 of 8 on the final databases (SLVT share,
utilization, clock report, Gray-bus spread, flat timing, latency on the RTL,
scan shift through all 12 chains, four-state reset), and
``make own-checks-test`` saw each of its 9 checks fail on its bad input.
Flat hold at FF is +1.6 ps, the thinnest margin of the run.
``make gray-report`` wrote ``runs/gray_report.txt`` from this run, and
``make latency-sim`` passed all 109 cases on the RTL, on the RTL top over the
lane's netlist and on both levels' netlists, with the same table in each.
The steps of make signoff that were run by hand ended with
``signoff: 7 passed, 0 failed``.
