r23: release 1.2
================

This run is ``make signoff THREADS=12`` on a clean clone of commit d9be2de,
from 08:03 to 09:23, without a stop. It ended ``signoff: 9 passed, 0
failed``, with SIGNOFF PASS at both levels (lane 26 checks, top 30, the
top's ``frozen`` check among them), own checks 9 of 9, bad-input tests 10 of
10, the Gray-bus report and 109 of 109 latency cases. The commit is release
1.2.

.. image:: img/r23_adccal_patch.png
   :alt: The changed top, with the 40 used spares and the five cells whose pins moved in white

The base
--------

``make base`` checked commit 181a80c out in ``build/base`` and built both
levels with that commit's flow in 2,381 s::

    build_release: 181a80c built in 2381 s
    base: all 33 sums equal release 1.1's (runs/r20_release_1_1.checksums.txt)
    base: build/adccal_lane is release 1.1's lane

The 33 sums are the 20 stage files of the issue's list, which run r20 and a
second run of 181a80c on another machine gave alike, and the lane's 13
views. Before this run, ``make base`` had also rebuilt the base from an
empty worktree in the development folder (07:18 to 08:03), with the same 33
sums.

The change
----------

``flow/adccal.patch`` (MD5 ``bb5b44daa0cd5c14c8d04c4d58e25146``) used 40
spares, moved five pins and touched 77 nets, which routed clean in 284 s::

    patch: 40 spares used, 5 pins moved, 77 nets touched
    [INFO DRT-0199]   Number of violations = 507.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    patch: antenna violations 0
    route_diff: 78 signal nets and 0 supply nets routed differently
    route_diff: layers changed: M1 M2 M3 M4 M5 M6 VIA12 VIA23 VIA34 VIA45 VIA56

The router also moved one net beside them (``net2611``, a buffered copy of
the core reset). Every changed shape lies between x = 9.3 and 205.2 um and
y = 60.8 and 109.9 um, north of the lanes. The new nets themselves run on
M1 to M4 only. M5 and M6 change because 11 of the touched nets had segments
there in release 1.1 and are routed again whole. Sign-off's ``frozen``
check gives::

    PASS  frozen       14 of 14 items passed, 78 s
            note: clock_tree: frozen.except allows 4 changes

with cells added, removed, resized and moved all 0 and 78 nets routed again.
Ports, pins, pin order, outline, placement, base layers and M7 to M9 with
their vias are unchanged. The clock tree's only changes are the four spare
flops as new sinks. ``equiv`` proved the final netlist against the new
synthesis (6 of 6 items) and ``rtl`` against the RTL.

The changed top's database and netlist were the same, to the checksum, as
those of the patch stage run in the development folder at 12 threads and in
a scratch folder at 3 threads.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r20)
     - release 1.2 (r23)
   * - sign-off, lane and top
     - PASS, 27 and 30 checks
     - PASS, 26 and 30 checks (no lock compared, see below)
   * - setup at SS, lane and top
     - +13.6, +32.2 ps
     - +13.6, +32.2 ps
   * - hold at SS, TT and FF, top
     - +5.2, +10.0, +3.3 ps
     - +5.1, +10.1, +3.1 ps
   * - hold at FF, lane
     - +10.0 ps
     - +10.0 ps
   * - flat timing, func setup at SS and hold at FF
     - +32.2, +3.3 ps
     - +32.2, +3.1 ps
   * - CLK_CORE at SS, every sink (clock report)
     - 20,731 sinks, 575.6 to 609.3 ps, mean 590.3, skew 33.7 ps
     - 20,735 sinks, 578.3 to 609.2 ps, mean 590.3, skew 30.9 ps
   * - CLK_CORE at FF
     - 316.9 to 364.7 ps, skew 47.8 ps
     - 317.7 to 364.7 ps, skew 47.0 ps
   * - top CLK_CORE port registers from the mean (sign-off)
     - 12.2 ps
     - 11.1 ps
   * - clock-pin slew at TT, lane and top
     - 27.6, 27.2 ps
     - 27.6, 27.2 ps
   * - worst signal slew at SS, top
     - 288.7 ps (``place2489/Y``)
     - 293.9 ps (``_25426_/B``, on ``_09977_``, which now also reaches the STATUS write decode in cluster 07)
   * - static IR drop, top VDD and VSS
     - 0.92%, 1.35%
     - 0.92%, 1.35%
   * - power, lane and top
     - 5.15 mW, 162.9 mW
     - 5.15 mW, 162.9 mW
   * - die area, top
     - 47,922.2 um2 (goal 59,200)
     - 47,922.2 um2 (goal 48,000)
   * - Gray-bus spread and launch at SS
     - 66.1, 116.5 ps
     - 66.1, 116.5 ps
   * - mutants, top and lane
     - 29 of 30 (20 of 20), 30 of 30 (18 of 20)
     - 29 of 30 (20 of 20), 30 of 30 (18 of 20)
   * - coverage, top lines and branches
     - 98.5%, 97.1%
     - 98.46%, 97.14%
   * - spares used, top
     - none
     - 40 of 280, 9 clusters; 240 unused, tied, open and dont_touch
   * - scan chains, top
     - 10 chains, 3,252 flops
     - the same; the 4 flag flops are on none

Hold at FF fell by 0.2 ps at the top, on the same path as in release 1.1
(``acc[9]``'s ``bypass_word[37]`` into the SRAM's ``wdata_in[37]``), and
the earliest CLK_CORE sink moved 2.7 ps later. Neither path nor clock net
was touched, so both come from the new wires' coupling in the extraction.

Checksums
---------

``make signoff`` ended with these sums. The lane's are release 1.1's. The
top's are those of the new synthesis, the patch stage's database (written
again as the final database) and the final netlist::

    adccal 1_synth.v 0859b7728dfbbd5865519fddf1557f80
    adccal 6_patch.odb 0c2816bcb81550b047c78b5076b0200d
    adccal 6_final.odb 0c2816bcb81550b047c78b5076b0200d
    adccal 6_final.v 44aae57495cace758e3c74b4390ff46f

What was not checked
--------------------

The clone lay in ``/tmp``, where sign-off finds no locked limits beside the
project, so both runs said ``N/A lock`` and count one check fewer than
release 1.1's run. ``signoff lock`` passed on the same ``signoff/`` files in
the development checkout. The DRC deck ran on sign-off's default draw of
windows. No fault simulation was run for the scan coverage that the four
flag flops give up.
