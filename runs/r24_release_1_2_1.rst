r24: release 1.2.1
==================

This run is ``make signoff THREADS=12`` on a clean clone of commit 04c7e59,
placed beside the locked limits, from 13:20 to 15:13 without a stop. It
ended ``signoff: 11 passed, 0 failed``, with SIGNOFF PASS in all three
configurations. They are the lane (27 checks), release 1.1's top (30) and
the change (30, with ``frozen`` and the change's goals). ``lock`` passed in each. Own checks
passed 9 of 9 on the released layouts and 9 of 9 on release 1.1's top, the
bad-input tests 10 of 10, and the latency simulation 109 of 109 cases. The
commit is release 1.2.1.

The changed top's layout picture (``build/adccal_eco/6_patch.png``) is
byte for byte the one of run r23 (MD5 ``0b2a7916da889e11d2f12d5c559b00cc``),
so the record shows that one.

.. image:: img/r23_adccal_patch.png
   :alt: The changed top, with the 40 used spares and the five cells whose pins moved in white

Release 1.1 from the tree
-------------------------

``make base`` built both levels of release 1.1 from the checkout, with the
layout stages at 12 threads, from 13:20 to 14:11 (3,025 s), and summed them::

    base: all 33 sums equal release 1.1's (runs/r20_release_1_1.checksums.txt)

The 33 sums are the 20 stage files of both levels and the lane's 13 views.
No worktree and no git history were used. Before this run the same build in
a scratch copy of the working tree, and the development folder that took its
databases, gave the same 33 sums. In that folder the lane and release 1.1's
top passed sign-off, and the change passed every check but ``record``,
because ``runs/signoff.csv`` had no row for it until this run wrote one. CI
(``bash .ci/run`` in a fresh clone with an empty home) passed at 04c7e59 in
934 s.

The change
----------

``make eco`` patched a copy of ``rtl/`` and ``tb/`` in ``build/eco/``,
synthesised it in 22 s and applied ``eco/adccal.spares`` (MD5
``bb5b44daa0cd5c14c8d04c4d58e25146``, the content of release 1.2's
``flow/adccal.patch``) to ``build/adccal/6_final.odb`` in 304 s::

    eco_copy: eco/rtl.patch applied
    eco_copy: eco/tb.patch applied
    patch: 40 spares used, 5 pins moved, 77 nets touched
    [INFO DRT-0199]   Number of violations = 507.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    patch: antenna violations 0
    route_diff: 78 signal nets and 0 supply nets routed differently
    route_diff: layers changed: M1 M2 M3 M4 M5 M6 VIA12 VIA23 VIA34 VIA45 VIA56

Every changed shape lies between y = 60.8 and 109.9 um, north of the lanes,
as in run r23. Sign-off's ``frozen`` check on ``signoff/adccal_eco.toml``
gave::

    PASS  frozen       14 of 14 items passed, 110 s
            note: clock_tree: frozen.except allows 4 changes

and the change's goals::

    cells_added 0 (at most 0)       cells_removed 0 (at most 0)
    cells_resized 0 (at most 0)     cells_moved 0 (at most 0)
    nets_rerouted 78 (at most 80)   wire_length_M7_um 2.368 (at most 2.37)
    wire_length_upper_um 0 (at most 0)

Checksums
---------

``make checksums`` compared all 37 sums with release 1.1's and release
1.2's lists::

    adccal_lane 1_synth.v bcf56dfdf01d9f1092eb9bc421d78eba
    adccal_lane 2_floorplan.odb 14c9db0842fab2be880ee785bc30794d
    adccal_lane 3_pdn.odb ea610c2641d35cca807b171df5874d55
    adccal_lane 4_place.odb 7fd44b4b2a39b2ca314c7020eebca419
    adccal_lane 5_cts.odb fc052916ed61fc703363a3a993ebbaad
    adccal_lane 5_grt.odb 4a6d273313b2c96d16c3a1bfab90c6d8
    adccal_lane 5_route.odb 9cbc448f4d60e9c53d556d2f554d135e
    adccal_lane 5_eco.odb 6e7ad948123d1c16cbd01f979ffdb50c
    adccal_lane 6_final.odb c50a3a9c272f0910965ab2994a1ce934
    adccal_lane 6_final.v 19c8031b934c69718b2a7ce20f58a443
    adccal_lane 6_final.gds aa4bbbecff5b01d38bdc7a15e1b0e7b7
    adccal_lane adccal_lane.lef 40c020d1de670427793d711561ccb768
    adccal_lane adccal_lane.v 19c8031b934c69718b2a7ce20f58a443
    adccal_lane adccal_lane.pg.v 3f92022b78b42574d4343a494073e85f
    adccal_lane adccal_lane.clocks.tcl 2d4968197d342dab236c2dd08cb02693
    adccal_lane adccal_lane.func.sdc a352d13725a7ecfaa0529970ad530c84
    adccal_lane adccal_lane.shift.sdc ba190d9c9808f377f0b2a75ff3b6a1df
    adccal_lane adccal_lane_ss.lib b576b75d56e267913ea62b0a1e8d9c2f
    adccal_lane adccal_lane_tt.lib 59fce60c3520a72d3e41e1e5851e0449
    adccal_lane adccal_lane_ff.lib 73c51bf60de3ada8592120355b78e603
    adccal_lane adccal_lane_ss.spef e249e7a3726c8d4235a46871e848d7c7
    adccal_lane adccal_lane_tt.spef e249e7a3726c8d4235a46871e848d7c7
    adccal_lane adccal_lane_ff.spef e249e7a3726c8d4235a46871e848d7c7
    adccal 1_synth.v 2aa0fa27272e575368362e9511b65036
    adccal 2_floorplan.odb 21dfef1f52f9afed2477dfbcf62a1f22
    adccal 3_pdn.odb 5295c66d139292e3589a2e22ef6b0c99
    adccal 4_place.odb 68692fa22e3190c572eabb1e100499f2
    adccal 5_cts.odb 5e56658f0d4f224118767eb0a5a2fe4a
    adccal 5_grt.odb c857892e1074fc287da642c6519d33c2
    adccal 5_route.odb cc871d0c71c26055e11f7f8ccb122917
    adccal 5_eco.odb b66082dbb80bc4f3dee3cafe577282ad
    adccal 6_final.odb 61abbe7df2597ef1be418909989d9818
    adccal 6_final.v 8966dcc22e6a4bf2c995eaf88b5185d2
    adccal_eco 1_synth.v 0859b7728dfbbd5865519fddf1557f80
    adccal_eco 6_patch.odb 0c2816bcb81550b047c78b5076b0200d
    adccal_eco 6_final.odb 0c2816bcb81550b047c78b5076b0200d
    adccal_eco 6_final.v 44aae57495cace758e3c74b4390ff46f

The change's four sums equal run r23's, which built the same files in the
top's own folder. The base's equal run r20's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1's top (r24)
     - the change (r24)
     - release 1.2 (r23)
   * - sign-off
     - PASS, 30 checks
     - PASS, 30 checks
     - PASS, 30 checks (lock not compared)
   * - setup at SS
     - +32.2 ps
     - +32.2 ps
     - +32.2 ps
   * - hold at SS, TT and FF
     - +5.2, +10.0, +3.3 ps
     - +5.1, +10.1, +3.1 ps
     - +5.1, +10.1, +3.1 ps
   * - top CLK_CORE port registers from the mean at SS
     - 12.2 ps
     - 11.1 ps
     - 11.1 ps
   * - worst signal slew at SS
     - 288.7 ps (``place2489/Y``)
     - 293.9 ps (``_25426_/B``)
     - 293.9 ps
   * - static IR drop, power
     - 1.35%, 162.9 mW
     - 1.35%, 162.9 mW
     - 1.35%, 162.9 mW
   * - die area
     - 47,922.2 um2 (goal 48,000)
     - 47,922.2 um2
     - 47,922.2 um2
   * - mutants (control), coverage lines and branches
     - 29 of 30 (20 of 20), 98.45%, 97.11%
     - 29 of 30 (20 of 20), 98.46%, 97.14%
     - 29 of 30 (20 of 20), 98.46%, 97.14%

The lane gave SIGNOFF PASS with 27 checks: setup +13.6 ps at SS, hold
+10.0 ps at FF, die 5,173.2 um2, IR drop 0.22%, 5.15 mW, mutants 30 of 30
(18 of 20), coverage 100%, as in r23.

Own checks
----------

``make own-checks`` judged the lane and the change (the released layouts)
with the change's RTL, and ``make own-checks OWN_TOP=base`` the lane and
release 1.1's top with the tree's RTL. Both passed 9 of 9, and ``make
own-checks-test`` saw each of the 10 checks fail on its bad input.

.. list-table::
   :header-rows: 1

   * - own check
     - the change
     - release 1.1's top
   * - CLK_CORE at SS, every sink
     - 20,735 sinks, 578.3 to 609.2 ps, mean 590.3, skew 30.9 ps
     - 20,731 sinks, 575.6 to 609.3 ps, mean 590.3, skew 33.7 ps
   * - flat timing, func setup at SS and hold at SS and FF
     - +32.2, +5.1, +3.1 ps
     - +32.2, +5.2, +3.3 ps
   * - spare check, top
     - 40 used as ``eco/adccal.spares`` says, 240 unused, tied and open
     - none used
   * - SLVT share, utilization, scan shift, reset simulation, Gray buses
     - top 6.5%, 16.0%; 10 chains shift; no unknown control output; spread 66.1 ps at SS
     - the same

The latency simulation passed 109 of 109 cases on the change's RTL, on the
RTL top over the lane's netlist and on both levels' final netlists, with the
figures of run r23.

What was not checked
--------------------

The DRC deck ran on sign-off's default draw of windows. No fault simulation
was run for the scan coverage that the four flag flops give up. The record
check had nothing to compare, because ``--record`` wrote this run's figures
to ``runs/signoff.csv``; the change's row there is new. The hand-off views
of release 1.1's top were not written, since the released top is the
change. ``scripts/build_release.sh``, which builds releases 1.0, 1.1 and
1.2 from their commits in worktrees, was run on 2cf4387, 181a80c and d9be2de
only as far as the lane's synthesis (the same netlist sum,
``bcf56dfdf01d9f1092eb9bc421d78eba``, from each), not to their final
layouts.
