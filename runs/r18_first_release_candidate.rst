r18: spares, bands and the clock trim, first full run
=====================================================

This run is ``make signoff THREADS=12`` on a clean clone of commit e59054a,
the first to carry the 110.16 um top, the 2.16 um M6 bands, the spare cells
and the clock trim together. It started at 00:14. The lane passed sign-off
(27 checks). The top failed one sign-off check, and one own check failed at
both levels, so the commit is not a release. Once the Gray-bus report had
passed, the run was stopped at 01:46 during its latency simulation, to free
the cores for the next run, so ``make latency-sim`` and the run's own
checksum step did not run. The checksums below were taken with
``scripts/stage_checksums.sh`` on its build folder afterwards.

Beside it, a second build of the same commit (``make adccal-final
THREADS=12`` at nice 19, then ``make checksums``) gave the same checksum for
every stage's netlist and database at both levels, from synthesis to the
final layout (20 files). Release 1.0's two runs had first differed at the lane's clock
stage, whose mirroring pass is now gone.

What failed
-----------

The top's routing check found one marker of a rule that sign-off judges::

    FAIL  routing      4 of 5 items passed, 392 s
            fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: feed_residue[57] and scan_enable_l0_9_net at 334.377 61.044 um

The router had reported no marker. The ECO met a pin without access point
after adding 814 cells, so it routed every net again in a new session, and
this pair came out of that route. Because the flow repeats, the next run
meets the same pair, and commit 64214a7 makes the ECO destroy the two nets'
wires and route them again from their guides. On a copy of r18's ECO
database that route ended with 0 router markers. Sign-off's check was not
run on that copy.

The own clock report stopped on the first spare flop::

    clock_report: FAIL spare_00_dffhqn_0/CLK is reached by 0 clocks [adccal_lane_ss]

A spare flop's clock is tied low so that no tree reaches it, and the check
took every register clock pin as a sink. Commit 181a80c leaves out a pin that
a tie cell drives and counts such pins (36 in the lane). Its bad-input test
failed for the same reason.

Figures
-------

Every other check passed: lane sign-off, the top's other 29 checks, own
checks 7 of 8 (clock report as above) and the bad-input tests 8 of 9.

.. list-table::
   :header-rows: 1

   * - figure
     - r16 (release 1.0 content)
     - r18 (e59054a)
   * - top die
     - 59,198.1 um2
     - 47,922.2 um2
   * - setup at SS, lane and top
     - +12.8, +31.4 ps
     - +13.6, +32.2 ps
   * - hold at FF, lane and top
     - +9.9, +10.1 ps
     - +10.0, +3.3 ps
   * - flat timing, func, setup SS and hold FF
     - +31.4, +3.0 ps
     - +32.2, +3.3 ps
   * - CLK_CORE at SS after the ECO, top registers, SRAMs, lanes' registers
     - 564.4 to 641.5, 552.1 to 582.6, 581.0 to 604.2 ps
     - 584.9 to 609.3, 575.6 to 596.1, 581.8 to 597.9 ps
   * - top CLK_CORE port registers from the mean (limit 47.1 ps)
     - 44.9 ps
     - 23.2 ps
   * - top static IR drop
     - 0.93%
     - 1.35%
   * - top power
     - 163.3 mW
     - 162.9 mW
   * - mutants, top and lane
     - 29 of 30, 30 of 30
     - 29 of 30, 30 of 30

The top's hold at FF fell to +3.3 ps, on the write data of the ``acc[9]``
SRAM. The trim moved the SRAM clocks about 22 ps later, and the ECO's route
of every net in a new session changed the wires that its hold repair had
estimated. The ECO repairs hold again only below zero, so the margin was not
restored.

The congestion picture of the top's global route, drawn in this run:

.. image:: img/r18_adccal_grt_congestion.png
