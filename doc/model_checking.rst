Model checking
==============

Two protocols of ``adccal`` are checked exhaustively with Murphi models and
the rumur model checker: the elastic buffer with the alignment of the lanes,
and the pipeline of the accumulator banks with the window swap and the drain.
The buffer model follows ``lane_ebuf``, ``lane_align`` and ``align_ctrl``
cycle by cycle in CLK_CORE. The bank model is written from the specification.

Running the checks
------------------

You run every check with ``make model`` from the repository root, or with
``make -C formal THREADS=3``. The checks need the Debian package ``rumur``.
Each check copies its model to ``build/formal`` with its own constants,
generates the C verifier, compiles it and runs it with ``THREADS`` threads
and a limit of ``LIMIT`` seconds (300 by default). A check fails on a compile
error, on a time-out, on any error the verifier reports, and on a cover that
was never reached, so a check that cannot run never passes. On a failure the
check prints the failed assertion and the length of the shortest
counterexample in core cycles. The full trace is in
``build/formal/<check>.log``.

=====================  ==============  ============================================
check                  model           configuration
=====================  ==============  ============================================
``ebuf_drift``         ebuf_align.m    phase drift of both lanes over the whole
                                       legal skew, no resets after the start
``ebuf_reset``         ebuf_align.m    core and lane resets at any time, no drift,
                                       phase steps of half a core cycle, every
                                       phase at the start and every start skew
                                       with lane 1 0 to 8 core cycles after lane 0
``ebuf_settle``        ebuf_align.m    drift over the whole legal skew (4 lane
                                       cycles), and the tick must settle once the
                                       phases are at rest
``ebuf_rejoin_drift``  ebuf_align.m    lane 1 held in reset at the start, only
                                       lane 1's reset pin toggled, and both
                                       phases drift over the whole legal skew
                                       while lane 1 is held
``acc_bank``           acc_bank.m      feed, window swap and drain with random
                                       feed and engine timing
=====================  ==============  ============================================

To try another rule set, pass constants on the command line. They are
applied after the check's own constants, for example::

    make -C formal THREADS=3 ebuf_settle CONST="GUARD_LIMIT=10"
    make -C formal THREADS=3 BUILD=$PWD/build/formal_trial ebuf_reset CONST="PLACE_FROM_REPORT=0"

Use a ``BUILD`` folder of its own for a trial, so that the logs of the
regular run are kept.

Elastic buffer and alignment
----------------------------

The model holds two lanes and the tick placement of the top. One rule is one
CLK_CORE edge, and all nondeterminism of a cycle (phase steps, synchronizer
outcome, a reset pin) is a parameter of that rule.

Each lane has its converter phase, the LCLK write side with the 8-entry
ring, and the core side of ``lane_align``. The core side holds the four
registers between the Gray pointer and the read (``stage_first``,
``stage_second``, ``write_count``, ``visible_count``), the marker check on the
newest counted entry, ``frame_seen``, ``marker_entry``, the tick register and
the read state (``reading``, ``read_entry``, ``read_half``, ``pair_index``,
``frame_done``) with the occupancy check of ``read_fail``. The top follows
``align_ctrl``: the collection of the first markers, the countdown to
``frame_tick``, the report windows, the decision 17 cycles after the first
read, the late move, the pull-in, the re-placement and ``withhold``. The
margins are kept relative to the first read cycle instead of the
``countdown`` and ``phase`` counters, which gives the same cycles with fewer
states.

The LCLK side is modelled by the core cycle in which each write lands. The
phase of a lane moves in steps of a third of a core cycle (half a cycle in
``ebuf_reset``). One of the positions puts the LCLK edge inside the
synchronizer's window, and only there can ``stage_first`` take the new
pointer one cycle late. A lane moves at most one step per frame, at its
marker write. The lanes move independently within the legal skew (4 lane
cycles, 8 core cycles, between the two lanes) and together without limit.

A reset takes effect at once on both sides of a lane. On release the core
side starts two core cycles later and the write side at its second LCLK
slot, as ``reset_sync`` gives.

Margins
~~~~~~~

Every margin in this document and in the model is counted in RTL core
cycles. The margin of a lane is ``m = R - V``, where ``V`` is the edge at
which ``visible_count`` first includes the lane's marker entry (the edge at
which ``frame_seen`` rises) and ``R`` is the edge that starts the first read
cycle of the frame. For a write that lands in core cycle ``c``, the pointer
passes the four registers at ``c+1`` to ``c+4``, so ``V = c+4``, or ``c+5``
when the synchronizer takes it late. ``align_ctrl`` stores the margin two
edges after ``V``, ``frame_tick`` leaves the top at ``R-2`` and the lane's
tick register takes it at ``R-1``. In ``align_ctrl`` the stored margin is
``m + 16``, which is ``countdown + 20`` before the tick and ``19 - phase``
after it.

The placement puts the latest lane at margin 1. A lane reads its marker at
margin 0, and at -1 the marker is not yet visible. The upper limit comes from
the ring, because entry ``e+8`` lands in the slot of entry ``e`` 16 cycles
after it:

======================================  ==============  ======================
read of an entry                        phases at rest  phase step in the frame
======================================  ==============  ======================
both pairs from the slot (RTL today)    10              9
whole entry in its first cycle          11              10
======================================  ==============  ======================

A phase step during the frame can move a later write into the previous core
cycle, so the second column is the limit that holds while the phases drift.
A re-placement decided from a frame's margins takes effect only at the next
tick, so the frame that shows the margin has already been read at it. This
is why a running lane's margin of 11 must act on the coming tick (the
pull-in below) and not only on the decision.

Sizes
~~~~~

Two lanes are enough because every margin and every alignment error is a
relation between two lanes, and the lanes differ only in phase. Note that a
pair at 8 core cycles of skew is legal for two lanes, while four lanes must
also stay within 2 lane cycles of their mean, so the model allows some
rejoin positions that four legal lanes cannot reach. The ring keeps its 8
entries and the frame its 16 entries. Pointers and sample indices are kept
modulo 32, two frames, so a lane that slips by a whole frame is seen. The
lane's own checks use the 4-bit pointer only.

``ebuf_reset`` starts with lane 1 at or after lane 0 (``SKEW_FROM=0``), which
halves its state space. With the full range of -8 to +8 core cycles it
passes too, but needs 345 s (see Results), above the limit of the regular
run. The part left out is a start with lane 1 earlier than lane 0. The
reset pins of both lanes are toggled in either order in the regular check,
so the earlier lane and the later lane are each reset and rejoined. What
the cut loses is only the order in which the model treats the two lanes
within one cycle when lane 1 is the earlier one.

``ebuf_rejoin_drift`` lets the phases drift only while lane 1's reset pin is
held, toggles only that pin (no core reset, no reset of lane 0) and starts
with lane 1 held (``HELD_START=1 DRIFT_HELD=1``). It needs 244 s at 3
threads (see Results), so drift at any time together with resets of both
lanes was not tried. While lane 1 is held, lane 0 runs alone, drifts freely
and is pulled in, and lane 1 drifts to any place within the legal skew of
it, so lane 1 comes back anywhere from 8 cycles behind to 8 cycles ahead of
a running lane at any margin. The cut leaves out drift during the rejoin
itself, from the release until lane 1 reads in RUN, and drift between a
rejoin and the next reset. A rejoin of lane 0 is the same case with the
lanes exchanged, except for the order within one cycle, as for
``ebuf_reset``.

Rule sets
~~~~~~~~~

The constants select the rule set. The defaults are the rule set that passes
every check, described in RTL terms in the next section.

======================  =======  ==========================================
constant                default  meaning
======================  =======  ==========================================
``PLACE_MARGIN``        1        margin of the latest lane at the placement
``MOVE_STEP``           1        late move of the tick when a running lane
                                 is at margin 0 or less
``GUARD_LIMIT``         11       the tick is re-placed when the largest
                                 margin at the decision reaches this value,
                                 and with ``PULL_IN`` a running lane's report
                                 at this value pulls the coming tick in
``OCCUPANCY``           6        ``read_fail`` when ``visible_count`` is more
                                 than this many entries past ``read_entry``
``WHOLE_READ``          1        read each entry whole in its first cycle and
                                 hold the second pair, with the occupancy
                                 check in that cycle only
``WAIT_JOIN``           1        a lane in WAIT joins a tick only at margin 1
                                 or more, otherwise it skips the tick without
                                 ``align_err``, and its margin counts in the
                                 decision, so a WAIT lane at margin ``m`` of 0
                                 or less moves the next tick by ``1 - m``
``PULL_IN``             1        a running lane's marker report at
                                 ``GUARD_LIMIT`` or more pulls the coming
                                 tick in at once so that the lane reads at
                                 ``GUARD_LIMIT - 1``
``WAIT_PULL_IN``        1        with ``PULL_IN``, a WAIT lane's report
                                 pulls the tick in the same way
``WAIT_SPLIT``          10       a WAIT lane's report more than this many
                                 cycles after a first read, up to the
                                 decision, belongs to the next tick, and
                                 the decision places that tick so that the
                                 earliest such lane reads at
                                 ``GUARD_LIMIT - 1`` (0 keeps the windows
                                 of running lanes)
``PLACE_FROM_REPORT``   1        count the placement from the newest marker
                                 report, not from the cycle in which the
                                 collection completes
``JOIN_LIMIT``          0        trial: a WAIT lane also skips above this
                                 margin, measured by the lane from
                                 ``frame_seen`` (0 for no limit)
``HELD_START``          0        start with lane 1 held in its reset, and
                                 toggle only lane 1's reset pin
``DRIFT_HELD``          0        let the phases drift only while a lane's
                                 reset pin is held, instead of only outside
                                 resets
``SKEW_FROM``           full     first skew at the start, in phase steps
                                 (positive puts lane 1 later)
``SKEW_TO``             full     last skew at the start
======================  =======  ==========================================

The RTL before the buffer change was ``WHOLE_READ=0 GUARD_LIMIT=10
WAIT_JOIN=0 PULL_IN=0 PLACE_FROM_REPORT=0 WAIT_PULL_IN=0 WAIT_SPLIT=0``. The
rules decided for the RTL change, as written, were ``PULL_IN=0
PLACE_FROM_REPORT=0 WAIT_PULL_IN=0 WAIT_SPLIT=0``, and the RTL of run r12
had ``WAIT_PULL_IN=0 WAIT_SPLIT=0``. The RTL now follows the defaults, with
two differences that the specification states (Tick placement): a running
lane below margin 0 moves the tick by one cycle, which is the same at legal
skew, and the split of the windows takes a lane as waiting while its
``lane_aligned`` is low and it was not placed, which equals the model's WAIT
state for every lane whose trims are loaded. ``JOIN_LIMIT`` has no effect in
any check with the defaults, because a WAIT lane never reaches a tick above
margin 10 there (the cover of that skip is never hit), so it is not part of
the rule set.

With ``PULL_IN=1 WAIT_PULL_IN=1`` every margin of 11 or more is pulled in
when it is measured, so the re-placement at the decision and the return to
the collection for ``most`` 11 or more can no longer be taken. The model
asserts this in both branches, every check passes with the assertion, and
the RTL has neither branch.

Alignment rules
---------------

This is the rule set of the model's defaults, written for ``lane_align``
and ``align_ctrl``. ``lane_ebuf`` does not change. Margins are given as
``m`` and, where ``align_ctrl`` compares them, as the stored value
``m + 16``.

Reading the buffer (``lane_align``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. In the cycle in which ``reading`` is high and ``read_half`` is low, the
   slot of ``read_entry`` is read for all 120 data bits. Positions 0 and 1
   leave in that cycle, and positions 2 and 3 (60 bits) are registered at
   its end and leave in the next cycle, in which the slot is not read.
#. ``read_fail`` is evaluated only in the cycle with ``read_half`` low:
   ``visible_count - read_entry`` (4 bits) must be 1 to 6.

Joining a tick (``lane_align``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. A lane in RUN starts a frame at every tick, as today. A tick that comes
   before ``frame_done`` cuts the frame short without ``align_err``.
#. In the cycle in which the tick register is high, a lane in WAIT starts a
   frame only if ``marker_found`` is low and ``visible_count -
   marker_entry`` (4 bits) is 1 to 7. This is margin 1 or more. A marker
   of the previous frame lies 0 or 8 to 15 entries back and is refused.
#. A lane in WAIT that does not start stays in WAIT and raises no
   ``align_err``.

Placing the tick (``align_ctrl``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. The collection of the first markers is kept (up to 15 cycles). A 4-bit
   counter is cleared in every collection cycle with a report (``seen &
   lane_ready`` not zero) and counts up otherwise.
#. At ``collect_done``, ``countdown`` is loaded with 28 minus that counter,
   and with 28 when ``collect_done`` falls in a cycle with a report. The
   latest lane is then at margin 1 also when the collection completes
   because a lane went into reset.

Measuring the margins (``align_ctrl``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. The report of every ready lane is measured, whether it is placed, in
   RUN or in WAIT, in the windows of margin 15 to 0 before the tick's first
   read and 0 to -15 after it. A lane whose report comes from SEARCH enters
   WAIT at the same edge.
#. Split. A waiting lane (not placed, ``aligned`` low) reported in
   ``phase`` 14 to 19, 11 to 16 cycles after the first read, is not
   measured for this tick. Its bit is kept in ``early``, and the first such
   report keeps ``phase - 14`` (0 to 5) in ``early_count``.
#. Pull-in. When any lane is accepted before the tick with ``countdown`` of
   7 or more (margin 11 to 15), ``countdown`` is loaded with 5 instead of
   being decremented, so that this lane reads at margin 10. Every margin
   already stored for this tick is reduced by the same pull
   (``countdown - 6``), ``withhold_hold`` is set and ``tick_moved`` pulses.

Deciding the next tick (``align_ctrl``, at ``phase`` 19)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The least margin ``least`` is taken over every lane that reported in the
windows of this tick, WAIT lanes included. The first case that applies is
taken:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - action
   * - a lane split off in this tick (``early``, or a split report in the
       decision cycle)
     - ``countdown`` = ``early_count`` (5 for a report in the decision
       cycle), so that the first of those lanes reads at margin 10,
       ``withhold_hold`` and ``tick_moved``. Those lanes are reported for
       the next tick at a stored margin of 26 (margin 10).
   * - no lane reported
     - return to the collection
   * - ``least`` 0 or less
     - ``countdown`` = ``12 - least``, a move later by ``1 - least``, and
       ``tick_moved``
   * - otherwise
     - ``countdown`` = 11

In stored values, ``12 - least`` is ``28 - margin_min``, and it fits the
5-bit ``countdown`` for every margin of the windows.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - meaning
   * - read of an overwritten or unwritten entry, read of a slot while it is
       written
     - every read of a slot takes the entry it means to read, written in this
       lap and not written again in the capturing cycle
   * - lanes read different samples
     - lanes read the same sample index together
   * - entry out of order, second pair out of order, frame start behind
     - each lane reads every sample once and in order between resets
   * - output skips or repeats, output resumes off a frame start
     - ``dout`` words follow each other, and after a gap resume at the same
       sample or at the start of the next frame
   * - align_err at legal skew
     - no lane raises ``align_err`` (``read_fail`` or the marker order check)
   * - tick inside a frame without re-placement, second marker report,
       running lane's marker report outside both windows
     - a lane is cut short only by a re-placement or a pull-in, reports one
       marker per tick window, and a running lane's report is never dropped
   * - decision above the guard limit with every lane pulling in, waiting
       lane for the next tick below the guard limit, pulled tick in the past
     - with every lane pulling in, the decision never sees a margin of 11 or
       more, and a split report always needs a pull that the countdown can
       still take
   * - no aligned output long after the last reset
     - ``dout_valid`` returns within 8 frames of the last reset release,
       whatever the drift
   * - tick keeps moving with the phases at rest (``ebuf_settle`` only)
     - at most two tick moves follow the last phase step

Covers make sure that the tick is moved later and pulled in, that a frame
is abandoned, that the skew reaches the legal limit, that a lane rejoins a
running tick, that a lane in WAIT skips a tick (also at margin 0), that a
WAIT lane three cycles behind moves the tick by four cycles, and in
``ebuf_rejoin_drift`` that a WAIT lane pulls the tick in and that a WAIT
lane's report is taken for the next tick.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The trims, the sample values, the estimator feed and the counters
``TICK_MOVE_CNT`` and ``SKIP_CNT`` are not modelled, and ``trims_loaded`` is
taken as high, so a lane in RUN counts in the decision at once. The output
is withheld from the decision of a re-placement, three cycles later than
``withhold`` in ``out_bus``, which changes no order check. In ``ebuf_reset``
the phases stay where they start, a lane pin is released only while the
other lane runs or is held, and lane 1 starts at or after lane 0. In
``ebuf_rejoin_drift`` the phases drift only while lane 1 is held (see
Sizes). Four lanes are covered only as pairs.

Accumulator bank
----------------

The model holds one bank (every bank sees the same addresses and timing)
with 2 lanes, one word per lane and window, and 2 windows. A word is a count
and a sum modulo 8, and each fed sample adds 1 to the count and 1 or 3 to
the sum. The feed words of both lanes arrive together every second cycle and
are written one per cycle, lane 0 first, so the banks are busy every cycle as
with four lanes. The pipeline is the one of the specification: feed register,
macro read, and in the next cycle the bypass, the adders and the write. The
macro's read of a word written in the same cycle returns an undefined value,
which fails the check if it is ever used. After the start the engine clears
every word, then opens window 0. A window lasts 5 or 6 cycles, chosen
freely at every swap, so the swap falls on every feed phase. The drain reads
each word of the closed window and clears it in the next cycle. Its first
read follows the swap at once, as in the RTL, and it can idle for up to 3
cycles before each later read, which covers the engine's waits for the
update and for ``IMAGE`` accesses and lets a drain outlast its window. Once
the drain has ended and the window has expired, the swap can also be held
for up to 3 cycles (``CLOSE_HOLD_MAX``), which stands for the wait until the
lanes have copied the last apply. Longer holds add only idle cycles of the
same kind.

The model checks that every drained word equals the count and sum of the
feed samples that reached its window, that a window opens with all its words
at 0, that no feed word reaches the window under drain, that the macro's
read of a word written in the same cycle is never used, and that every
window closes within 32 cycles. Covers make sure that a feed word is dropped
for the drain, that the drain reads a word through the bypass, that a
window is held open for the drain, and that a swap is held for the copy.

The trim update, the images, ``DROP_CNT`` and the reset during a window are
not modelled.

Results
-------

The regular run is ``make -k -C formal THREADS=3`` on the defaults. The
other runs are trials with ``CONST`` and a ``BUILD`` folder of their own,
also with 3 threads. The last column gives the shortest counterexample in
core cycles after the start.

.. list-table::
   :header-rows: 1
   :widths: 14 34 14 8 30

   * - check
     - rules
     - states
     - time (s)
     - result
   * - ``ebuf_drift``
     - defaults
     - 876,943
     - 11
     - passed
   * - ``ebuf_reset``
     - defaults
     - 6,067,845
     - 191
     - passed
   * - ``ebuf_settle``
     - defaults
     - 1,092,187
     - 13
     - passed
   * - ``ebuf_rejoin_drift``
     - defaults
     - 12,132,269
     - 244
     - passed
   * - ``acc_bank``
     - as in the specification
     - 145,841
     - 2
     - passed
   * - ``acc_bank``
     - without the hold for the copy (``CLOSE_HOLD_MAX=0``)
     - 52,376
     - 1
     - no error, cover of the held swap never hit
   * - ``ebuf_reset``
     - defaults, full start skew (``SKEW_FROM=-SKEW_LIMIT``, ``LIMIT=900``)
     - 11,880,027
     - 345
     - passed, above the regular limit
   * - ``ebuf_reset``
     - defaults, ``HELD_START=1``
     - 1,470,815
     - 26
     - passed
   * - ``ebuf_reset``
     - defaults with ``JOIN_LIMIT=10``, full start skew (``LIMIT=1500``)
     - 11,924,811
     - 358
     - no error, cover of the join limit never hit

The bank model fails on each of these changes to its rules, all run with
the hold for the copy in place:

.. list-table::
   :header-rows: 1
   :widths: 40 48 12

   * - rule changed
     - result
     - cycles
   * - window bit taken at the feed register (``WINDOW_AT_READ`` 0) with
       the first drain read one cycle late (``FIRST_READ_DELAY`` 1)
     - feed word reaches the window under drain
     - 9
   * - no bypass
     - macro read of a word written in the same cycle
     - 10
   * - first drain read one cycle after the swap (``FIRST_READ_DELAY`` 1)
     - cover "drain read through the bypass" not hit
     - none
   * - swap in the cycle after the last drain read (no check that the last
       clear is written)
     - window opens with words not cleared
     - 13

These counterexamples are one cycle shorter than the table gave before the
hold was added. The model without the hold gives the same 10 cycles for the
missing bypass with the installed rumur, so the hold does not change them.

Runs of the earlier rule sets, on the same model with other constants, some
with one thread:

.. list-table::
   :header-rows: 1
   :widths: 14 34 14 8 30

   * - check
     - rules
     - states
     - time (s)
     - result
   * - ``ebuf_drift``
     - RTL today
     - 550,050
     - 18
     - read of a slot while it is written, 509
   * - ``ebuf_settle``
     - RTL today
     - 665,480
     - 22
     - tick keeps moving with the phases at rest, 505
   * - ``ebuf_reset``
     - RTL today
     - 878,851
     - 47
     - align_err at legal skew, 49
   * - ``ebuf_drift``
     - decided
     - 524,235
     - 6
     - read of a slot while it is written, 604
   * - ``ebuf_settle``
     - decided
     - 713,204
     - 8
     - read of a slot while it is written, 636
   * - ``ebuf_reset``
     - decided
     - 870,480
     - 18
     - align_err at legal skew, 49
   * - ``ebuf_reset``
     - decided, ``HELD_START=1``, lane 1 0 to 4 cycles later
     - 744,091
     - 41
     - no error, only the cover of the skew limit not reached
   * - ``ebuf_reset``
     - decided with ``JOIN_LIMIT=10 PULL_IN=1``
     - 4,721,606
     - 280
     - running lane's marker report outside both windows, 75
   * - ``ebuf_reset``
     - as above and ``PLACE_FROM_REPORT=1``, ``LIMIT=300``
     - 10,540,000
     - 300
     - time limit reached (undecided)
   * - ``ebuf_rejoin_drift``
     - RTL of run r12 (``WAIT_PULL_IN=0 WAIT_SPLIT=0``)
     - 8,522,097
     - 175
     - align_err at legal skew, 650

Runs on a bad input
~~~~~~~~~~~~~~~~~~~

Each check was run once on the defaults with one rule made worse, and each
failed:

=====================  ==========================  ====================================  ======
check                  bad input                   result                                cycles
=====================  ==========================  ====================================  ======
``ebuf_drift``         ``GUARD_LIMIT=12``          read of a slot while it is written    636
``ebuf_settle``        ``GUARD_LIMIT=10``          tick keeps moving with the phases at  538
                                                   rest
``ebuf_reset``         ``PLACE_FROM_REPORT=0``     align_err at legal skew               49
``ebuf_rejoin_drift``  ``WAIT_PULL_IN=0``          align_err at legal skew               650
                       ``WAIT_SPLIT=0``
=====================  ==========================  ====================================  ======

The logs are in ``build/formal_bad``, and the ``ebuf_rejoin_drift`` log in
``build/formal_old``. The ``ebuf_reset`` trace is counterexample 3 below,
and the ``ebuf_rejoin_drift`` trace is counterexample 7.

Counterexamples as testbench scenarios
--------------------------------------

Each counterexample of the earlier rule sets is given as a directed
testbench run. Lane skews are in lane cycles (two core cycles), cycles are
core cycles after ``rst_core_n`` is released, and a lane that is named as
later has its LCLK edges that much after lane 0. Where the model uses two
lanes, lanes 2 and 3 are held in reset for the whole run unless stated.

#. Overrun at the re-placement bound. Start lanes 0 and 1 at 3.5 lane
   cycles of skew, lane 1 later. Drift every lane earlier together by a
   third of a core cycle per two frames until lane 0 is read at margin 11
   (10 with the RTL of today), with lane 1 at 3. During that frame, step
   lane 0 earlier once more at its next marker so that its edge enters the
   synchronizer window of the core edge before it. Entry ``e+8`` then lands
   in the cycle that captures entry ``e``, and ``read_fail`` does not see
   it. Expect every sample on ``dout`` once and in order.
#. Tick that never settles. Lanes 0 and 2 at -2 lane cycles, lanes 1 and 3
   at +2 lane cycles, phases at rest, with the edges of lane 0 and lane 1
   inside their synchronizer windows. Expect ``dout_valid`` never to drop
   after settling, ``TICK_MOVE_CNT`` to stop counting, and every lane to stay
   within 24 core cycles. The RTL of today cycles through margins (8, 0), a
   late move, (10, 2), a re-placement, (9, 0) and so on.
#. Tick kept after its lanes left. Lane 1 1.75 lane cycles later than lane
   0, edges out of the windows. Lane 1 reports its marker at cycle 7.
   Assert ``rst_lane0_n`` at cycle 14, before lane 0 reports, so that the
   collection completes on lane 1 alone. Assert ``rst_lane1_n`` at cycle 26
   and release ``rst_lane0_n`` at cycle 27. With the placement counted from
   the collection, lane 0 (marker visible at cycle 35) joins the orphaned
   tick at margin 12 and raises ``align_err`` at cycle 49. Expect no
   ``align_err`` and lane 0 in RUN.
#. Rejoin behind the tick, case (a). Lanes 0 to 2 together, lane 3 2 lane
   cycles later, edges of lane 0 and lane 3 inside their windows. Hold
   ``rst_lane3_n`` and release ``rst_core_n``, so that the tick is placed on
   lanes 0 to 2 at margin 1. Release ``rst_lane3_n`` at cycle 95. Lane 3
   waits from cycle 103, and at the tick of cycle 133 its margin is -3.
   Expect lane 3 to skip that tick without ``align_err``, the next tick to
   move 4 cycles later with ``dout_valid`` low for those cycles only, and
   lane 3 to join at margin 1.
#. Rejoin on the guard cycle, case (b). As case (a) with lane 3 half a lane
   cycle later than lanes 0 to 2, ``rst_lane3_n`` released at cycle 92, and
   lane 3's synchronizer taking its marker write one cycle late (cycle
   129), which gives margin -1. Expect a skip, a move of 2 cycles and a
   join at margin 1.
#. Late move far beyond the skew. Lane 1 3 lane cycles later than lane 0,
   lane 1's edge inside its window. Lane 1 reports at cycle 9. Assert
   ``rst_lane0_n`` at cycle 19, which completes the collection, and release
   it at cycle 59. With the placement counted from cycle 19, lane 1 runs at
   margin 10, lane 0 rejoins with its marker 15 cycles after the first read
   (margin -15, really 17 cycles early for the next tick), the tick moves 16
   cycles later and lane 1's report at cycle 75 falls outside both windows.
   Expect lane 0 to join within the skew and every report of lane 1 to be
   measured.
#. Rejoin ahead after a drift. Hold lane 1 in reset from the start, so
   that the tick is placed on lane 0 alone at margin 1. While lane 1 is
   held, drift lane 0 earlier by 3 core cycles (margin 4) and lane 1 by
   about 7.7 cycles more. Release lane 1 at cycle 629. Its marker is
   visible at margin 12, it passes the WAIT join, and its first read fails
   the occupancy check at cycle 650. Expect lane 1 to pull the tick in and
   join at margin 10 without ``align_err``.

Each check stops at its first counterexample, so "not reached" below marks
a scenario that lies beyond an earlier failure of the same rule set. The
trial is the decided rules with ``JOIN_LIMIT=10 PULL_IN=1``.

=====  ===========  ===========  ===========  ==========
case   RTL today    decided      trial        defaults
=====  ===========  ===========  ===========  ==========
1      fails        fails        passes       passes
2      fails        not reached  passes       passes
3      fails        fails        not found    passes
4      fails        passes       not reached  passes
5      fails        passes       not reached  passes
6      not reached  not reached  fails        passes
7      not run      not run      not run      passes
=====  ===========  ===========  ===========  ==========

Case 7 fails on the rules of run r12, the only earlier rule set on which
``ebuf_rejoin_drift`` was run.

For the trial, case 3 lies within the 74 cycles that ``ebuf_reset``
explored before it stopped at case 6, and no error was found there. With
the defaults, cases 1 and 2 lie within ``ebuf_drift`` and ``ebuf_settle``,
and cases 3 to 6 within ``ebuf_reset`` (lane 1 is the later lane in each).

Decisions
---------

The models encode these rules. Each is given as a sentence for the
specification.

#. WAIT and the occupancy check. "In WAIT the lane keeps the newest visible
   marker entry without checking occupancy. The visibility and occupancy
   checks apply from the first read after ``frame_tick``."
#. Joining a tick. "A lane in WAIT starts reading at ``frame_tick`` only at
   margin 1 or more. Otherwise it skips that tick without ``align_err``."
#. Rejoining lanes move the tick. "The margins of lanes in WAIT count in the
   decision. A WAIT lane at margin ``m`` of 0 or less moves the next tick
   later by ``1 - m``."
#. Whole-entry read. "Each entry is read whole in its first core cycle, and
   its second sample pair is held in a register."
#. Pull-in. "When a running lane's marker is measured at margin 11 or more,
   the coming tick is pulled in at once so that the lane reads at margin
   10." The decided re-placement at 11 acts one frame too late, which
   counterexample 1 shows.
#. Placement. "The first tick is counted from the newest marker report of
   the collection, so that the latest lane is at margin 1 also when a lane
   reset completes the collection."
#. Margin windows. "A marker report belongs to the tick whose first read
   cycle it precedes by up to 15 cycles or follows by up to 15 cycles. The
   tick is decided 17 cycles after its first read cycle, and a report
   outside both windows is ignored."
#. Rejoin ahead. "A waiting lane's report at margin 11 or more pulls the
   tick in like a running lane's. A waiting lane's report more than 10
   cycles after a first read belongs to the next tick, which the decision
   pulls in so that the lane reads at margin 10."
#. Losing every lane. "If no lane reported a marker when a tick is decided,
   the top returns to the initial placement."
#. Phase rate. "The phase of each lane moves by less than one core cycle
   within two frames."
#. Window bit of a feed word. "A feed word takes the window bit of the cycle
   in which its address is read from the banks." The model takes the
   arbiter and the read in one step, so in the RTL this is the cycle in
   which the word takes the banks' arbiter, one cycle before the macro
   read.
#. Slow drain. "A window closes only after the drain of the previous window
   has finished and its last clear is written; until then it stays open, so
   ``WIN_LEN`` is the least length of a window."
#. Dropped feed words. "A feed word is dropped when the drain reads the banks
   in the cycle in which the word would be read."
#. First drain read. "The drain's first read takes the banks' arbiter in the
   cycle in which the window bit toggles, so it meets the closing window's
   last feed write through the bypass." The constant ``FIRST_READ_DELAY``
   holds the drain back by that many more cycles.

Open findings
-------------

Drift and resets are combined only in ``ebuf_rejoin_drift``, with the cut
given under Sizes. Drift during the rejoin itself and resets of both lanes
while the phases drift are not checked.

The WAIT join refuses a marker that ``visible_count`` lies more than 7
entries past. A join limit of fewer entries (``JOIN_LIMIT``) has no effect
in the checks and is not needed.

The marker check in RUN compares 4-bit pointers, and with 16-entry frames
every marker entry has the same pointer, so that check can never fail. A
slipped frame is caught by the visibility and occupancy checks instead.

Testbench cases for the bank
----------------------------

#. Window swap. Choose ``WIN_LEN`` so that a window closes in the cycle after
   a slot's feed words are registered. Expect the last lanes' words in the
   new window and every drained sum to match the reference.
#. Bypass at the swap. Arrange for the drain's first read to fall in the
   cycle in which the closing window's last feed operation writes the same
   word. Expect the drained sum to include that sample, and the run to fail
   with the bypass disabled. The window run of the testbench does this in its
   bypass sweep.
#. Slow drain. Hold the engine with an ``IMAGE`` access during a drain past
   ``WIN_LEN``. Expect the window to stay open, the next window to start at
   0, and every lost feed word to be counted in ``DROP_CNT``.
