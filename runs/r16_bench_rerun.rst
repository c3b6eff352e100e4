r16: the closing run again, with the extended testbench
========================================================

This run is ``make signoff THREADS=12`` on a clean clone of commit f5742e3,
with ``build/`` linked to an empty folder under ``/var/cache``. It ran
without a stop or a hand step from 17:09 to 18:42 and ended with
``signoff: 7 passed, 0 failed``.

Commit f5742e3 has the RTL, constraints, flow and sign-off configuration of
release 1.0 (commit 2cf4387). It extends the testbench: the ``reset_lane``
run now ends with lanes 0 and 3 rejoining at the placement, where they wait
at the first tick with the previous frame's marker 13 entries back. The
bound of 7 entries on the held marker must refuse that marker, so the
mutant that removes the bound now fails the run. The bench's three image
generators were also merged into one, with the same output in every run.

Verdicts
--------

::

    SIGNOFF PASS adccal_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adccal: 30 passed; not applicable: frozen, antenna, rebuilt, record
    own-checks: 8 passed, 0 failed
    own-checks-test: 9 passed, 0 failed

``make gray-report`` met both limits, and ``make latency-sim`` passed 109 of
109 cases on the RTL and on the netlists, with the figures of r15.

.. image:: img/r16_adccal_final.png

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (2cf4387)
     - r16 (f5742e3)
   * - lane mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 18 of 20
   * - top mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - top coverage, lines and branches
     - 98.5%, 96.8%
     - 98.5%, 97.1%

Mutants 96 of the lane and 99 of the top, the removed bound in
``lane_align``, are caught by ``test=reset_lane,seed=3``. The survivors are
98 and 103 of the lane (``end_stage`` of ``lane_feed`` without its reset,
the write-side reset synchronizer held out of reset) and 0 of the top
(``feed_valid`` of ``acc_bank`` reset to 1). Their reasons are in
``signoff/pending``.

Layout
------

The lane's layout is the same as in r15: its ECO report and picture match
byte for byte. The top's differs a little. Its clock stage mirrored 10,172
cells against 10,173 in r15, at the same thread count, and the ECO's second
hold round then added 9 cells against 7. The cause of the difference in the
clock stage was not traced. Every sign-off figure of the top agrees with r15
within 0.1 ps:

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - top hold at SS, TT and FF
     - +10.35, +10.33, +10.05 ps
     - +10.42, +10.39, +10.06 ps
   * - top CLK_CORE port registers at SS (limit 47.06 ps)
     - 44.93 ps
     - 44.93 ps
   * - top cells and cell area
     - 24,067, 3160.1 um2
     - 24,069, 3160.2 um2

Setup, the clock reports, flat timing, the Gray-bus figures, IR drop and
power are the same as in r15 to the printed digit. The committed excerpts
``runs/signoff.csv`` and ``runs/gray_report.txt`` stay those of r15, the
run of release 1.0.
