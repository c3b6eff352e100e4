r28: the collection case
========================

This run is ``make signoff THREADS=12`` on a clean clone of commit 8c8836a,
placed beside the locked limits, from 22:00 to 23:16 without a stop. It
ended ``signoff: 8 passed, 0 failed``, with SIGNOFF PASS for the lane (27
checks) and the top (30), ``lock`` passing in each. Own checks passed 9 of
9, the bad-input tests 10 of 10, and the latency simulation 109 of 109
cases. The commit changes the testbench and the top's sign-off
configuration from release 1.4 (710323b), not the RTL, the constraints or
the flow.

.. image:: img/r27_adccal.png
   :alt: The top, with the SRAMs along the north edge and the four lanes along the south edge

The picture is run r27's file: the one that this run drew
(``build/adccal/6_final.png``) has the same MD5 sum, and so has the lane's.

What the commit adds
--------------------

The ``reset_lane`` run has a case ``dropped`` (design review N24): lanes 2
and 3 are held through a core reset, lane 1 reports first, lane 0 is ready
but reports only a frame later, and no lane pin is stepped. The collection
started by lane 1's report must be dropped 15 cycles after it, and the tick
placed from the next reports with lane 1 at margin 1. The case line of this
run::

    15942.300 ns: lane 1 1.75 lane cycles behind lane 0, no lane reset, so the collection of lane 1 is dropped
    16402.300 ns: STATUS 00000133 with lanes 2 and 3 held
    16842.300 ns: collection dropped: 0 tick moves before the release of lanes 2 and 3, 0 after, lane 1 latency 13.13 core cycles

Margin 1 gives 14 - 0.875 = 13.125 core cycles for lane 1, whose edge lies
seven eighths into the core cycle.

Sign-off's fault ``collection_kept`` (``tests/faults/collection_kept.patch``)
removes ``collecting <= 1'b0`` after 15 cycles of an incomplete collection
in ``align_ctrl``. In this run's ``faults`` check it was caught by the
``reset_lane`` run::

    collection_kept pass caught by bench:run/test=reset_lane,seed=3: BENCH FAIL 1 checks failed,
      first: 3 tick moves after the core reset, expected none

Beside this run, sign-off's ``bench`` check ran on a copy of the tree with
the same line removed: with release 1.4's testbench every run passed, and
with this commit's testbench ``reset_lane`` failed and the other 11 runs
passed. On
that copy the output, ``ALIGN_ERR_CNT`` and ``STATUS`` of the case are the
same as on the tree; only ``TICK_MOVE_CNT`` differs.

Layout and figures
------------------

``make views`` built both levels at 12 threads. The 33 stage and lane view
sums equal ``runs/r27_release_1_4.checksums.txt``, so the layouts are
release 1.4's, and every timing, power, IR, area and own-check figure
equals run r27's (setup at SS +12.6 ps lane and +32.1 ps top, hold at FF
+5.5 and +8.1 ps, flat timing +29.3 and +6.4 ps, CLK_CORE skew 44.0 ps at
SS, Gray-bus spread 56.6 ps at SS). ``--record`` left ``runs/signoff.csv``
unchanged. The testbench changes only these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - r27
     - r28
   * - top coverage, lines
     - 98.47%
     - 98.71% (841 of 852)
   * - top coverage, branches
     - 97.17%
     - 97.43% (379 of 389)
   * - top ``faults``
     - 1 of 1 (``no_bypass``)
     - 2 of 2 (``no_bypass``, ``collection_kept``)
   * - top mutants (control)
     - 29 of 30 (20 of 20)
     - 29 of 30 (20 of 20)
   * - lane mutants (control), coverage
     - 30 of 30 (18 of 20), 100%
     - 30 of 30 (18 of 20), 100%

What was not checked
--------------------

The case reaches the drop at one phase of the lanes only, with lane 1 1.75
lane cycles behind lane 0. The DRC deck ran on sign-off's default draw of
windows. No fault simulation was run for scan. The three mutant survivors
in ``signoff/pending`` stand as they were.
