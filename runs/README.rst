Runs
====

Each row is one build of a level from the commit named, with 8 threads. WNS
and TNS are setup at the SS corner, hold is the worst hold slack at FF, all
with ideal clocks until the clock tree exists and with extracted parasitics
and propagated clocks after routing. Overflow is that of global routing and
the DRC count that of the router and the kit's deck. A record of each run that decided something is
beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold FF (ps)
     - overflow
     - DRC
     - area (um2)
   * - r01
     - 8362397
     - adccal_lane
     - placement
     - -0.9
     - -1.9
     - +10.8
     - not routed
     - not routed
     - 2778 cells, die 99.8 x 51.8
   * - r01
     - 8362397
     - adccal
     - placement
     - 0.0
     - 0.0
     - +7.3
     - not routed
     - not routed
     - 2688 cells, die 433.7 x 136.1
   * - r02
     - 7b13a17
     - adccal_lane
     - placement
     - +6.6
     - 0.0
     - +10.8
     - not routed
     - not routed
     - 2816 cells
   * - r02
     - 7b13a17
     - adccal
     - placement
     - -268.7 (scan_en bound); CLK_CORE +70.4
     - -9940.7
     - +8.9
     - not routed
     - not routed
     - 2688 cells
   * - r03
     - 6789d16
     - adccal_lane
     - placement
     - -77.1 (scan_en bound); CLK_CORE +201.0, LCLK +788.0
     - -154840 (scan_en bound only)
     - +10.8
     - not routed
     - not routed
     - 2841 cells, die 99.8 x 51.8
   * - r03
     - 6789d16
     - adccal
     - placement
     - -16.9 (scan_en bound); CLK_CORE +75.5, LCLK0..3 +520.3
     - -17.2 (scan_en bound only)
     - +9.0
     - not routed
     - not routed
     - 2685 cells, die 433.7 x 136.1
   * - r04
     - 7859eb2
     - adccal_lane
     - placement
     - +14.9 (all groups); CLK_CORE +201.0, LCLK +788.0
     - 0.0
     - +10.8
     - not routed
     - not routed
     - 2827 cells, die 99.8 x 51.8
   * - r04
     - 7859eb2
     - adccal
     - placement
     - +69.5 (all groups); LCLK0..3 +520 or more
     - 0.0
     - +8.9
     - not routed
     - not routed
     - 2682 cells, die 433.7 x 136.1
   * - r05
     - e29267a
     - adccal_lane
     - sign-off (SIGNOFF PASS)
     - +18.4 (all groups, extracted)
     - 0.0
     - +2.5
     - 0
     - 0
     - 3392.8 um2 of cells, 20,610 cells, 69.4%
   * - r06
     - e29267a
     - adccal
     - sign-off (SIGNOFF FAIL: slack, clocks, ir)
     - -4.0 (three SRAM write-data endpoints)
     - -4.3
     - -10.4
     - 0
     - 0
     - 3641.8 um2 of cells, 31,205 cells, 51.6% with the macros
   * - r07
     - d5337fa and the next commit's clock stage
     - adccal
     - final, sign-off clocks and slack only (clocks pass, hold fails)
     - +18.4
     - 0.0
     - -9.7
     - 0
     - 0 from the router, the kit's deck not run
     - not measured
   * - r08
     - 1da17da with the chains stitched along the clock tree
     - adccal_lane
     - sign-off (SIGNOFF FAIL on record alone), 3 threads
     - +22.2 (all groups, extracted)
     - 0.0
     - +4.7
     - 0
     - 0
     - 3165.1 um2 of cells, 17,490 cells, 64.8%
   * - r09
     - 1da17da with the SRAM straps and the M7 pitch halved
     - adccal
     - final (3 threads), sign-off ir, grid, routing, lvs and drc only (all pass)
     - +24.4 (flow's final report)
     - 0.0
     - -10.4 (flow's final report, before the ECO stage existed)
     - 0
     - 0 judged; stock-class via markers only
     - 3274.8 um2 of cells, 28,516 cells without fill (flow count)
   * - r10
     - r07's routed layout, ECO and final stages after 1da17da
     - adccal
     - final (4 threads), sign-off clocks and slack only (both pass)
     - +18.2
     - 0.0
     - +6.4 (+3.2 at SS, +10.6 at TT)
     - 0
     - 0 from the router, the kit's deck not run
     - 3290.2 um2 of cells, 28,728 cells without fill (flow count)
   * - r11
     - 3098134, make signoff from a clean clone
     - adccal_lane
     - sign-off (SIGNOFF FAIL on the die-area goal alone)
     - +16.7 (all groups, extracted)
     - 0.0
     - +10.0
     - 0
     - 0
     - 3186.0 um2 of cells, 16,869 cells, 64.9%, die 5,195.6 um2
   * - r11
     - 3098134, make signoff from a clean clone
     - adccal
     - sign-off (SIGNOFF FAIL: electrical, levels, goals); own checks 8 of 8 pass
     - +23.6
     - 0.0
     - +4.2 (+10.5 at SS, +11.9 at TT)
     - 0
     - 0 judged
     - 3176.8 um2 of cells, 24,332 cells, die 59,492 um2
   * - r12
     - f6487bc (clean clone of 232c632, moved on at the lane's ECO stage)
     - adccal_lane
     - sign-off (SIGNOFF PASS, 27 checks)
     - +0.5 (all groups, extracted)
     - 0.0
     - +8.8
     - 0
     - 69 router markers after the ECO; the deck judged none in two draws
     - 3201.4 um2 of cells, 17,020 cells, 65.5%, die 5,173.2 um2
   * - r12
     - f6487bc (clean clone of 232c632, moved on at the lane's ECO stage)
     - adccal
     - sign-off (SIGNOFF PASS, 30 checks)
     - +12.5
     - 0.0
     - +7.2 (+10.7 at SS, +13.0 at TT)
     - 0
     - 0
     - 3217.5 um2 of cells, 24,869 cells, die 59,198.1 um2
   * - r13
     - 71d8529 (one uninterrupted make signoff from a clean clone)
     - adccal_lane
     - sign-off (SIGNOFF PASS, 27 checks)
     - +0.5 (all groups, extracted)
     - 0.0
     - +8.8
     - 0
     - 69 router markers after the ECO; the deck judged none
     - 3201.4 um2 of cells, 17,020 cells, 65.5%, die 5,173.2 um2
   * - r13
     - 71d8529 (one uninterrupted make signoff from a clean clone)
     - adccal
     - sign-off (SIGNOFF PASS, 30 checks)
     - +10.8
     - 0.0
     - +7.1 (+10.2 at SS, +12.4 at TT)
     - 0
     - 0
     - 3216.3 um2 of cells, 24,852 cells, die 59,198.1 um2
   * - r14
     - 2c05bcf (clean clone, stopped at the views stage)
     - adccal
     - ECO and final report only
     - +32.8
     - 0.0
     - -2.2
     - 0
     - 0
     - stopped: SRAM clocks at 529.0 ps at SS, hold -2.2 ps at FF
   * - r15
     - 2cf4387 (one uninterrupted make signoff, release 1.0)
     - adccal_lane
     - sign-off (SIGNOFF PASS, 27 checks)
     - +12.8
     - 0.0
     - +9.9
     - 0
     - 0
     - 3204.1 um2 of cells, 17,136 cells, 65.6%, die 5,173.2 um2
   * - r15
     - 2cf4387 (one uninterrupted make signoff, release 1.0)
     - adccal
     - sign-off (SIGNOFF PASS, 30 checks)
     - +31.4
     - 0.0
     - +10.1 (+10.3 at SS and TT)
     - 0
     - 0
     - 3160.1 um2 of cells, 24,067 cells, die 59,198.1 um2
   * - r16
     - f5742e3 (one uninterrupted make signoff, testbench extended)
     - adccal_lane
     - sign-off (SIGNOFF PASS, 27 checks)
     - +12.8
     - 0.0
     - +9.9
     - 0
     - 0
     - 3204.1 um2 of cells, 17,136 cells, 65.6%, die 5,173.2 um2
   * - r16
     - f5742e3 (one uninterrupted make signoff, testbench extended)
     - adccal
     - sign-off (SIGNOFF PASS, 30 checks)
     - +31.4
     - 0.0
     - +10.1 (+10.4 at SS and TT)
     - 0
     - 0
     - 3160.2 um2 of cells, 24,069 cells, die 59,198.1 um2
   * - r17
     - 7cab4a5 with the 49.68 um upper band (3 threads, r16's lane views)
     - adccal
     - final layout, no sign-off
     - +29.5
     - 0.0
     - +7.2 (+10.5 at SS, +12.3 at TT)
     - 0
     - 0 router markers
     - 3212.3 um2 of cells, 24,839 cells, die 47,922.2 um2
   * - r18
     - e59054a (make signoff, stopped in its latency simulation)
     - adccal_lane
     - sign-off (SIGNOFF PASS, 27 checks)
     - +13.6
     - 0.0
     - +10.0
     - 0
     - 0
     - 3224.0 um2 of cells, 17,282 cells, 66.0%, die 5,173.2 um2
   * - r18
     - e59054a (make signoff, stopped in its latency simulation)
     - adccal
     - sign-off (SIGNOFF FAIL, routing: one M4 corner-spacing marker)
     - +32.2
     - 0.0
     - +3.3 (+5.2 at SS, +10.0 at TT)
     - 0
     - 0 router markers, 1 sign-off marker
     - 3198.0 um2 of cells, 24,748 cells, die 47,922.2 um2
   * - r19
     - 64214a7 (make signoff, stopped after 11 minutes)
     - adccal_lane
     - detailed routing, stopped
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - same stages as r18 up to the stop
   * - r20
     - 181a80c (one uninterrupted make signoff, release 1.1)
     - adccal_lane
     - sign-off (SIGNOFF PASS, 27 checks)
     - +13.6
     - 0.0
     - +10.0
     - 0
     - 0
     - 3224.0 um2 of cells, 17,282 cells, 66.0%, die 5,173.2 um2
   * - r20
     - 181a80c (one uninterrupted make signoff, release 1.1)
     - adccal
     - sign-off (SIGNOFF PASS, 30 checks)
     - +32.2
     - 0.0
     - +3.3 (+5.2 at SS, +10.0 at TT)
     - 0
     - 0
     - 3198.0 um2 of cells, 24,748 cells, die 47,922.2 um2
   * - r21
     - drafts of the patch on r20's top (4 and 6 threads, scratch folders)
     - adccal
     - patch stage, sign-off ``equiv``, ``frozen``, ``rtl`` only
     - -49.1, then +32.2
     - -49.1, then 0.0
     - +0.5, then +3.1
     - 0
     - 0 router markers
     - 38 to 43 spares used, die 47,922.2 um2
   * - r22
     - 6b1933e with the patch stage of e66e3d0 (make signoff in the development folder, base copied from r20)
     - adccal
     - sign-off (SIGNOFF FAIL: testbench ID, slew on the STATUS write decode)
     - +32.2
     - 0.0
     - +3.1 (+5.1 at SS, +10.1 at TT)
     - 0
     - 0
     - 38 spares used, die 47,922.2 um2
   * - r23
     - d9be2de (one uninterrupted make signoff, release 1.2)
     - adccal_lane
     - sign-off (SIGNOFF PASS, 26 checks), release 1.1's lane rebuilt and proved
     - +13.6
     - 0.0
     - +10.0
     - 0
     - 0
     - 3224.0 um2 of cells, 17,282 cells, 66.0%, die 5,173.2 um2
   * - r23
     - d9be2de (one uninterrupted make signoff, release 1.2)
     - adccal
     - sign-off (SIGNOFF PASS, 30 checks with ``frozen``), metal-only change
     - +32.2
     - 0.0
     - +3.1 (+5.1 at SS, +10.1 at TT)
     - 0
     - 0
     - 3198.0 um2 of cells, 24,748 cells, 40 spares used, die 47,922.2 um2
   * - r24
     - 04c7e59 (one uninterrupted make signoff, release 1.2.1)
     - adccal_lane
     - sign-off (SIGNOFF PASS, 27 checks with ``lock``), built from the tree with release 1.1's sums
     - +13.6
     - 0.0
     - +10.0
     - 0
     - 0
     - 3224.0 um2 of cells, 17,282 cells, 66.0%, die 5,173.2 um2
   * - r24
     - 04c7e59 (one uninterrupted make signoff, release 1.2.1)
     - adccal (release 1.1)
     - sign-off (SIGNOFF PASS, 30 checks), built from the tree with release 1.1's sums
     - +32.2
     - 0.0
     - +3.3 (+5.2 at SS, +10.0 at TT)
     - 0
     - 0
     - 3198.0 um2 of cells, 24,748 cells, die 47,922.2 um2
   * - r24
     - 04c7e59 (one uninterrupted make signoff, release 1.2.1)
     - adccal (the change, ``signoff/adccal_eco.toml``)
     - sign-off (SIGNOFF PASS, 30 checks with ``frozen`` and the change's goals), release 1.2's sums
     - +32.2
     - 0.0
     - +3.1 (+5.1 at SS, +10.1 at TT)
     - 0
     - 0
     - 3198.0 um2 of cells, 24,748 cells, 40 spares used, die 47,922.2 um2
   * - r25
     - 18a4171 (one uninterrupted make signoff, release 1.3)
     - adccal_lane
     - sign-off (SIGNOFF PASS, 27 checks with ``lock``), new layout
     - +7.4
     - 0.0
     - +8.5
     - 0
     - 0
     - 3287.4 um2 of cells, 17,616 cells, 67.3%, die 5,173.2 um2
   * - r25
     - 18a4171 (one uninterrupted make signoff, release 1.3)
     - adccal
     - sign-off (SIGNOFF PASS, 30 checks with ``lock``), new layout
     - +29.1
     - 0.0
     - +7.1 (+11.8 at SS, +12.9 at TT)
     - 0
     - 0
     - 3250.8 um2 of cells, 25,479 cells, die 47,922.2 um2
   * - r26
     - f384801, ECO stage of 710323b (development build)
     - adccal_lane
     - final layout (flow's report)
     - +12.5
     - 0.0
     - +5.5
     - 0
     - 0
     - 17,485 cells
   * - r26
     - f384801, ECO stage of 710323b (development build)
     - adccal
     - final layout after three tries of the ECO stage (flow's report)
     - +32.1
     - 0.0
     - +8.1 (+10.5 at SS, +10.7 at TT)
     - 0
     - 0 (10 router markers in the second try)
     - 24,096 cells
   * - r27
     - 710323b (one uninterrupted make signoff, release 1.4)
     - adccal_lane
     - sign-off (SIGNOFF PASS, 27 checks with ``lock``), new layout
     - +12.6
     - 0.0
     - +5.5
     - 0
     - 0
     - 3276.9 um2 of cells, 17,485 cells, 67.1%, die 5,173.2 um2
   * - r27
     - 710323b (one uninterrupted make signoff, release 1.4)
     - adccal
     - sign-off (SIGNOFF PASS, 30 checks with ``lock``), new layout
     - +32.1
     - 0.0
     - +8.1 (+10.5 at SS, +10.7 at TT)
     - 0
     - 0
     - 3149.5 um2 of cells, 24,096 cells, die 47,922.2 um2
   * - r28
     - 8c8836a (one uninterrupted make signoff, testbench case after release 1.4)
     - adccal_lane
     - sign-off (SIGNOFF PASS, 27 checks with ``lock``), release 1.4's layout by its sums
     - +12.6
     - 0.0
     - +5.5
     - 0
     - 0
     - 3276.9 um2 of cells, 17,485 cells, 67.1%, die 5,173.2 um2
   * - r28
     - 8c8836a (one uninterrupted make signoff, testbench case after release 1.4)
     - adccal
     - sign-off (SIGNOFF PASS, 30 checks with ``lock``), release 1.4's layout by its sums
     - +32.1
     - 0.0
     - +8.1 (+10.5 at SS, +10.7 at TT)
     - 0
     - 0
     - 3149.5 um2 of cells, 24,096 cells, die 47,922.2 um2
