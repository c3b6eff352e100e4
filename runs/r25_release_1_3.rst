r25: release 1.3
================

This run is ``make signoff THREADS=12`` on a clean clone of commit 18a4171,
placed beside the locked limits, from 04:44 to 06:03 without a stop. It
ended ``signoff: 8 passed, 0 failed``, with SIGNOFF PASS for the lane (27 checks) and
the top (30), ``lock`` passing in each. Own checks passed 9 of 9, the bad-input tests 10 of 10, and the latency
simulation 109 of 109 cases. The commit is release
1.3.

.. image:: img/r25_adccal.png
   :alt: The top of release 1.3, with the SRAMs along the north edge and the four lanes along the south edge

Cause and fix
-------------

Three faults of the lane were found at its ports after release 1.2.1
(design review N20 to N22):

* A pull-in of 3 cycles or more starts the new frame within two cycles of
  slot 6's last pair. ``lane_feed`` read a slot's bins, signs and valid flag
  from a bank by slot parity four cycles after that pair, and the new
  frame's first pick had overwritten bank 0 by then. The slot's fields and
  flag are now taken from the bank two cycles after its last pair.
* ``lane_corr`` loaded ``p0`` and ``p1`` only from the samples that it
  presented, so after a pull-in the new frame's first entry took the bits of
  the last entry presented. The entries that a pull-in leaves unread are too
  old to read again safely, so each buffer entry now carries decisions 0
  and 1 of the entry written before it (121 bits a slot).
* The assertion in ``lane_trim`` also fired on a trim write registered
  together with its own apply. It now flags only a write while an earlier
  apply waits for its copy.

The testbench's ``rejoin`` run now starts with a lane probe that drives a
second lane at its ports (see the testbench notes, Lane probe). Before the
release run, sign-off's ``bench`` check ran on three copies of the tree that
each kept one old piece (``lane_feed``, the previous-sample path of
``lane_ebuf``, ``lane_align``, ``lane_corr`` and ``adccal_lane``, or
``lane_trim``). Each failed the ``rejoin`` run and passed the other 11::

    probe: feed word of slot 6 in cycle 337: slice 2 residue d6f9 bin_field 6dbffd2 signs 2d10, due 2 d6f9 499bdbf 0ebe
    probe: feed_valid 1 in cycle 753, due 0
    probe: lane_dout 5155_2327 in cycle 247 (frame pair 1, entry 0), due 5110_2327
    %Error: lane_trim.v:70: Assertion failed in adccal_tb.probe.trim: 'assert' failed.

The RTL also carries release 1.2's ``STATUS.ALIGN_ERR``, and ``ID`` reads
``0xADCA0002``. Both levels were laid out anew from the tree, so the four
flag registers are ordinary scan flops.

Layout
------

``make views`` built both levels and their hand-off views at 12 threads in
46 minutes (lane 04:44 to 04:59, top to 05:30). The stage times were::

    adccal_lane  1_synth 9 s, 2_floorplan 12 s, 3_pdn 20 s, 4_place 58 s, 5_cts 65 s,
                 5_grt 31 s, 5_route 324 s, 5_eco 228 s, 6_final 68 s, views 97 s
    adccal       1_synth 22 s, 2_floorplan 13 s, 3_pdn 39 s, 4_place 82 s, 5_cts 376 s,
                 5_grt 136 s, 5_route 424 s, 5_eco 540 s, 6_final 103 s, views 105 s

The lane has 14,050 cells after synthesis (5,601 flops) and 17,616 placed,
the top 17,613 and 25,479. A development build of the same commit's RTL,
flow and constraints, made earlier in the session, gave the same sums for
every stage database up to both final databases.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane (r25)
     - top (r25)
     - top of release 1.2.1 (r24)
   * - sign-off
     - PASS, 27 checks
     - PASS, 30 checks
     - PASS, 30 checks
   * - setup at SS
     - +7.4 ps
     - +29.1 ps
     - +32.2 ps
   * - hold at SS, TT and FF
     - +28.6, +16.8, +8.5 ps
     - +11.8, +12.9, +7.1 ps
     - +5.1, +10.1, +3.1 ps
   * - port registers from the mean at SS
     - LCLK 45.3 ps, CLK_CORE 7.8 ps
     - CLK_CORE 8.8 ps
     - CLK_CORE 11.1 ps
   * - clock-pin slew at TT, worst signal slew at SS
     - 32.4 ps, 247.8 ps
     - 31.1 ps, 268.2 ps
     - 27.2 ps, 293.9 ps
   * - static IR drop, power
     - 0.33%, 5.36 mW
     - 0.93%, 164.0 mW
     - 1.35%, 162.9 mW
   * - die area, cell area
     - 5,173.2 um2, 3,287.4 um2
     - 47,922.2 um2, 3,250.8 um2
     - 47,922.2 um2, 3,198.0 um2
   * - mutants (control), coverage lines and branches
     - 30 of 30 (18 of 20), 100%, 100%
     - 29 of 30 (20 of 20), 98.49%, 97.22%
     - 29 of 30 (20 of 20), 98.46%, 97.14%

The lane's setup path at SS runs from ``scan_en`` to the test input of a
trim clock gate, and its hold path at FF from the capture register into a
buffer slot. The top's hold path at FF runs from ``acc[6]``'s
``bypass_word[35]`` into its SRAM's ``wdata_in[35]``, as in the earlier
releases, now at +7.1 ps. The lane's setup margin at SS is +7.4 ps, against
+13.6 ps in release 1.1's lane.

Own checks
----------

``make own-checks`` passed 9 of 9 on the final layouts, and ``make
own-checks-test`` saw each of the 10 checks fail on its bad input.

.. list-table::
   :header-rows: 1

   * - own check
     - r25
   * - CLK_CORE at SS, every sink
     - 20,847 sinks, 577.1 to 610.7 ps, mean 595.1, skew 33.6 ps
   * - flat timing, func setup at SS and hold at SS and FF
     - +29.1, +11.8, +7.1 ps
   * - Gray buses, spread and launch at SS
     - 85.6 ps and 127.7 ps
   * - spare check
     - lane 198 cells in 18 clusters, top 308 in 28, none used
   * - scan shift
     - 2 lane chains and 10 top chains shift their length; the top's own
       chains hold 3,169 and 87 flops, the four ``align_err_flag``
       registers among them
   * - SLVT share, utilization, reset simulation
     - lane 7.0% and 67.3%, top 6.2% and 16.3%; no unknown control output

The latency simulation passed 109 of 109 cases on the RTL, on the RTL top
over the lane's netlist and on both levels' final netlists, at most 22.50
core cycles, with the figures of run r24.

``make sums`` wrote the 33 sums of the stage files and the lane's views,
committed as ``runs/r25_release_1_3.checksums.txt``. ``make checksums``
compares a build with that list, and it failed as it should on a copy of the
list with one sum changed.

What was not checked
--------------------

The DRC deck ran on sign-off's default draw of windows. The record check had
nothing to compare, because ``--record`` wrote this run's figures to
``runs/signoff.csv``. No fault simulation was run for scan. The three
mutant survivors in ``signoff/pending`` stand as they were.
