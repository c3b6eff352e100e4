r27: release 1.4
================

This run is ``make signoff THREADS=12`` on a clean clone of commit 710323b,
placed beside the locked limits, from 09:39 to 11:23 without a stop. It
ended ``signoff: 8 passed, 0 failed``, with SIGNOFF PASS for the lane (27
checks) and the top (30), ``lock`` passing in each. Own checks passed 9 of
9, the bad-input tests 10 of 10, and the latency simulation 109 of 109
cases. The commit is release 1.4.

.. image:: img/r27_adccal.png
   :alt: The top of release 1.4, with the SRAMs along the north edge and the four lanes along the south edge

Cause and fix
-------------

The lane corrected the first entry that it read after it started running
with ``p0 = p1 = 0`` (design review N23). ``lane_corr`` kept a flag for
each of its two slices, cleared while the lane was not running, and
registered the previous-sample bits that came with an entry only once its
slice had read a sample since the start. Since release 1.3 every entry
carries decisions 0 and 1 of the entry written before it, so the flags only
threw those bits away. They are gone, and ``lane_corr`` always registers
the bits of the entry it reads. The first entry written after the buffer's
reset carries zeros, because none was written before it.

The reference model held the same exception for a lane that starts at a
later frame. It now takes the history from the entry before that frame's
first. The ten start-frame vector files then equal the plain ones, so they
are dropped, and the vector test flags any file that the generator does
not write. ``ID`` reads ``0xADCA0003``.

The ``rejoin`` run's lane probe has a fourth phase. The lane is reset, and
no tick follows its marker reports. Random trims are written and applied,
and the first tick copies them as the lane joins, so the first frame is
read loaded and checked. Sign-off's ``bench`` check on a copy of the tree
with the old RTL failed that run and passed the other 11::

    probe: lane_dout 9358_6069 in cycle 981 (frame pair 0, entry 0), due 9333_6082
    probe: lane_dout 7156_9480 in cycle 982 (frame pair 1, entry 0), due 7141_9486
    probe: feed word of slot 0 in cycle 984: slice 0 residue ded2 bin_field 09bdbd0 signs 31b0, due 0 df06 99bdbd0 31b0

With the mend all 12 runs passed. The model's test of a start at frame 1
failed on the old model. The ECO stage's routing was mended after the
development build of run r26, which also built these layouts.

Layout
------

``make views`` built both levels and their hand-off views at 12 threads in
54 minutes (lane 09:39 to 09:53, top to 10:33). The stage times were::

    adccal_lane  1_synth 10 s, 2_floorplan 11 s, 3_pdn 17 s, 4_place 45 s, 5_cts 60 s,
                 5_grt 28 s, 5_route 298 s, 5_eco 218 s, 6_final 68 s, views 97 s
    adccal       1_synth 18 s, 2_floorplan 11 s, 3_pdn 34 s, 4_place 65 s, 5_cts 251 s,
                 5_grt 60 s, 5_route 484 s, 5_eco 1188 s, 6_final 159 s, views 134 s

The top's ECO stage lost the access point of a scan flop's SE pin as in
r26, and routed the 200 changed nets and that pin's net in a new session
with 0 markers. The lane has 13,906 cells after synthesis (5,599 flops) and
17,485 placed, the top 17,444 and 24,096. The development build of r26 gave
the same 33 sums.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane (r27)
     - top (r27)
     - lane and top of release 1.3 (r25)
   * - sign-off
     - PASS, 27 checks
     - PASS, 30 checks
     - PASS, 27 and 30 checks
   * - setup at SS
     - +12.6 ps
     - +32.1 ps
     - +7.4 ps, +29.1 ps
   * - hold at SS, TT and FF
     - +29.8, +16.4, +5.5 ps
     - +10.5, +10.7, +8.1 ps
     - lane +28.6, +16.8, +8.5 ps; top +11.8, +12.9, +7.1 ps
   * - port registers from the mean at SS
     - LCLK 48.0 ps, CLK_CORE 3.9 ps
     - CLK_CORE 4.2 ps
     - lane 45.3 and 7.8 ps, top 8.8 ps
   * - clock-pin slew at TT, worst signal slew at SS
     - 30.7 ps, 228.6 ps
     - 29.8 ps, 310.3 ps
     - lane 32.4 and 247.8 ps, top 31.1 and 268.2 ps
   * - static IR drop, power
     - 0.26%, 5.29 mW
     - 1.08%, 163.4 mW
     - lane 0.33%, 5.36 mW; top 0.93%, 164.0 mW
   * - die area, cell area
     - 5,173.2 um2, 3,276.9 um2
     - 47,922.2 um2, 3,149.5 um2
     - lane 3,287.4 um2, top 3,250.8 um2 of cells
   * - mutants (control), coverage lines and branches
     - 30 of 30 (18 of 20), 100%, 100%
     - 29 of 30 (20 of 20), 98.47%, 97.17%
     - lane as r27; top 98.49%, 97.22%

The lane's setup path at SS runs from ``scan_en`` to the test input of a
trim clock gate, as in r25. Its hold path at FF runs from the capture
register's ``decisions[29]`` into a buffer slot, now at +5.5 ps. The top's
hold path at FF runs from ``acc[9]``'s ``bypass_word[0]`` into its SRAM's
``wdata_in[0]``. The top's worst signal slew at SS is on ``place2339/Y``,
9.7 ps inside the limit.

Own checks
----------

``make own-checks`` passed 9 of 9 on the final layouts, and ``make
own-checks-test`` saw each of the 10 checks fail on its bad input.

.. list-table::
   :header-rows: 1

   * - own check
     - r27
   * - CLK_CORE at SS, every sink
     - 20,839 sinks, 565.8 to 609.8 ps, mean 593.7, skew 44.0 ps
   * - flat timing, func setup at SS and hold at SS and FF
     - +29.3, +10.5, +6.4 ps (FF path inside each lane, into a buffer slot)
   * - Gray buses, spread and launch at SS
     - 56.6 ps and 108.4 ps
   * - spare check
     - lane 198 cells in 18 clusters, top 308 in 28, none used
   * - scan shift
     - 2 lane chains and 10 top chains shift their length
   * - SLVT share, utilization, reset simulation
     - lane 7.1% and 67.1%, top 7.1% and 15.8%; no unknown control output

The latency simulation passed 109 of 109 cases on the RTL, on the RTL top
over the lane's netlist and on both levels' final netlists, at most 22.50
core cycles, with the figures of run r25.

``make sums`` wrote the 33 sums of the stage files and the lane's views,
committed as ``runs/r27_release_1_4.checksums.txt``. ``make checksums``
compares a build with that list, and it failed as it should on a copy of
the list with one sum changed.

What was not checked
--------------------

The DRC deck ran on sign-off's default draw of windows. The record check had
nothing to compare, because ``--record`` wrote this run's figures to
``runs/signoff.csv``. No fault simulation was run for scan. The three
mutant survivors in ``signoff/pending`` stand as they were. The design is
built at ``NUM_BINS`` 4 only, so the lane probe sees the mend at that bin
count alone. The testbench's own corrector is checked against the model's
vectors for 2 and 3 bins as well. The top's output checker now accepts zero
previous-sample bits only next to a reset, but no top-level run failed on
the old RTL, because none has a lane join with non-zero trims already
loaded, so that narrower check has not been seen failing.
