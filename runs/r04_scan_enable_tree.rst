r04: scan enable fanout tree
============================

Both levels were built to placement from commit 7859eb2 (8 threads,
``make top``), which adds a stage that builds the scan enable as a placed
tree after the chains are stitched.

Cause
-----

In r03 the lane missed its 300 ps ``scan_en`` bound by 77.1 ps on every one
of its 5,445 scan flops. The path showed 13 buffers in series, each named by
the resizer's slew repair::

    v input1001/Y (BUFx16f_ASAP7_75t_SL)       28.46
    v load_slew353/Y (BUFx24_ASAP7_75t_SL)     54.49
    ...
    v load_slew304/Y (BUFx24_ASAP7_75t_SL)    320.60
    -77.08   slack (VIOLATED)

Timing-driven global placement had already split the net into 26 buffered
branches, and slew repair then chained them.

Fix
---

``flow/scan_enable_tree.tcl`` takes every buffer off the scan enable net,
then groups the 5,568 pins (scan flops and clock gates) by rows and columns,
24 pins a group, and drives each group from a BUFx12f at its centre, with a
second level of 12 buffers under the port. The same stage at the top drives
the four lanes' pins and the top's own flops.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r04
   * - lane ``scan_en`` arrival, farthest pin (ps)
     - 326.0
     - 232.3
   * - lane worst setup at SS, all groups (ps)
     - -77.1
     - +14.9
   * - top worst setup at SS, all groups (ps)
     - -16.9
     - +69.5
   * - hold at FF, lane / top (ps)
     - +10.8 / +9.0
     - +10.8 / +8.9

The top's hold margin of 8.9 ps is below the flow's 10 ps target. Not
checked: everything after placement, and the top's timing of paths inside
the lanes, which the lane's placed timing view with ideal clocks gives only
approximately.

.. image:: img/r04_adccal_place.png
