r05: the lane through GDS and sign-off
======================================

The lane was built from placement to GDS with the new clock tree, routing
and final stages (8 threads), on the RTL of commit e29267a, and the views
the top reads were written from its final database. The flow scripts are
those of commit ee91177. ``signoff run signoff/adccal_lane.toml --record``
then passed every check.

Clock trees
-----------

Both trees are built by the tree builder from a BUFx12f root with BUFx4f to
BUFx12f buffers, clusters of 20 sinks and clock wires estimated on M5. The
113 converter capture
registers (``rx.*``) hang on a branch of their own, eight leaf buffers set
45 ps ahead of the LCLK mean, so that the hold padding at the converter
inputs stays in the south band. The figures are from the final database with
extracted parasitics:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion min / mean / max (ps)
     - skew (ps)
     - limit
   * - CLK_CORE
     - SS
     - 174.9 / 183.0 / 190.2
     - 15.2
     - the top makes up the 595 ps
   * - CLK_CORE
     - FF
     - 102.2 / 107.2 / 112.1
     - 9.9
     -
   * - LCLK
     - SS
     - 110.3 / 155.7 / 165.4
     - 55.1
     - 350 ps, 80 ps
   * - LCLK
     - FF
     - 61.4 / 92.1 / 102.5
     - 41.1
     -

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS WNS (ps)
     - hold FF WNS (ps)
     - cells
     - utilisation
   * - placement
     - +17.8
     - +10.8
     - 15,106
     - 58.0%
   * - clock tree
     - +11.3
     - +8.5
     - 20,545
     - 69.3%
   * - global route
     - +13.2
     - +7.4
     - 20,610
     - 69.4%
   * - final
     - +18.4
     - +2.5
     - 20,610
     - 69.4%

Global routing had no overflow, and the detailed router left no marker.

Sign-off excerpt::

    PASS  slack        30 of 30 items passed, 44 s
    PASS  clocks       16 of 16 items passed, 118 s
    PASS  drc          3 of 3 items passed, 259 s
    PASS  ir           2 of 2 items passed, 266 s
    SIGNOFF PASS adccal_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Figures: setup +18.4 ps at SS (``scan_en`` to a clock gate, inside its
300 ps bound), hold +2.5 ps at FF, IR drop 0.21% (1.5 mV), 5.06 mW, port
skew 45.5 ps, clock slew 30.4 ps at TT.

What is weak or unchecked
-------------------------

* The tree cost 4,173 hold buffers, which took the utilisation from 58% to
  69%, against the 56% that the specification sizes the lane from. Most
  are on scan paths between clock-gate subtrees, which lose about 8 ps of
  hold to the derates once the tree is built. A shallower tree under the
  gates was not tried.
* Hold at FF is +2.5 ps. Flat timing of the whole chip can read hold inside
  a block a few ps worse than the block alone, so the lane's 10 ps flow
  margin is not kept at sign-off.
* The floorplan stage of this build read the SDC one edit older (the scan
  ports on LCLK were timed against the clock pin, not its mean arrival).
  That stage places pins and macros by query and does not time paths, but
  the database was not rebuilt to show it makes no difference. The record in
  ``runs/signoff.csv`` comes from this build.
* ASAP7 has one set of RC rules, so the three corner SPEF files are one
  extraction.
