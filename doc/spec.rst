ADC calibration corrector
=========================

``adccal`` corrects the output of a 16-slice, 8.5 GS/s time-interleaved SAR
ADC for reference ripple and memory error, and estimates its own trims in the
background. It is built in ASAP7 at a 1.0625 GHz core clock as four hardened
lane partitions (``adccal_lane``) and a top level that holds 14 accumulator
SRAMs, two trim image SRAMs, the update engine, the output bus and the APB3
control port.

This document is the specification. The ports and registers are listed in
the interface description, and the review findings in the design review
table. Where a rule here and the reference model (``model/adccal_model.py``)
differ, this document is right and the model is wrong.

Data flow
---------

Each lane serves four of the 16 slices. On every lane clock it captures four
samples, each of 14 decisions and 14 applied dither bits, and a frame marker,
and it drives 56 PRBS dither bits back to the converter. The samples cross
into the core clock through an 8-entry elastic buffer and leave it as two
samples per core cycle. All four lanes are read at the same sample index, so
one core cycle carries eight consecutive samples to the 112-bit output bus.

Each lane corrects its samples with two identical datapaths. Once every four
core cycles it sends one corrected sample's residue, bins and dither signs to
the top (the estimator feed). The top accumulates the feed into 14 two-port
banks, one per bit, and once per window the update engine turns the
accumulated correlations into a sign-sign trim update, which it loads into the
lanes.

Slice mapping and sample order
------------------------------

The converter samples at 8.5 GS/s. Sample ``t`` is taken by slice
``t mod 16``. Lane ``n`` serves slices ``2n``, ``2n+1``, ``2n+8`` and
``2n+9``. In lane cycle ``q`` the converter presents, on lane ``n``'s port,
the four samples of its slices in the converter period ``16q ... 16q+15``:

=========  ===================  ==================
position   bits of ``adc_dec``   slice (time index)
=========  ===================  ==================
0          ``[13:0]``           ``2n``
1          ``[27:14]``          ``2n+1``
2          ``[41:28]``          ``2n+8``
3          ``[55:42]``          ``2n+9``
=========  ===================  ==================

``adc_dith`` uses the same fields. Within a field, bit ``j`` is the decision
of the bit whose nominal weight is ``2^j`` LSB, so bit 13 is decided first
and bit 0 last. The local slice index of position ``p`` is ``p``.

The elastic buffer is read one sample pair per core cycle: positions 0 and 1
in the first core cycle of an entry, positions 2 and 3 in the second. The
lane output ``lane_dout[13:0]`` carries the pair's even position and
``lane_dout[27:14]`` its odd position. The top concatenates the four lanes
with lane 0 in the low bits, so in output word ``m`` the field
``dout[14*i +: 14]`` holds sample ``8m + i``. No reordering is needed
anywhere, and the first word of a frame carries samples 0 to 7 of it.

Frame marker
------------

``adc_frame`` is high in the lane cycle whose position 0 sample is the first
of a frame. A frame is 16 lane cycles (64 samples of a lane, 256 converter
samples). The converter marks the same time index on every lane. The lanes'
clocks are frequency-locked to CLK_CORE at half its rate, with an unknown and
drifting phase, and the converter keeps the four lanes within 2 lane cycles
of their mean phase either way.

Corrector
---------

Every sample is corrected in the lane, with the trims of its own slice. For a
sample of local slice ``s`` with decisions ``d[13:0]`` and applied dither
bits ``a[13:0]``, and with ``p0`` and ``p1`` the decisions of bits 0 and 1 of
the previous sample of the same slice (that is, the same position of the
previous entry), define the decision history ``x``::

    x[i] = d[i]   for i = 0 .. 13
    x[14] = p0
    x[15] = p1

The load-state bin of bit ``j`` follows from the two decisions taken just
before it, which are ``x[j+1]`` (most recent) and ``x[j+2]``:

==============  =================================
``NUM_BINS``    bin ``b[j]``
==============  =================================
4               ``2*x[j+1] + x[j+2]``
3               ``x[j+1] + x[j+2]``
2               ``x[j+1]``
==============  =================================

Each conversion spans 16 sample periods and the 16 slices convert
concurrently, so the reference and array state a slice carries into a new
conversion is its own. The previous sample of a slice is therefore 16 sample
periods earlier, in the same lane, and no lane needs another lane's
decisions.

The value of the sample, in quarter-LSB units, is::

    v = sum over j of  d[j] * (4 * 2^j + t[s][j][b[j]])
      - sum over j of  (2 * a[j] - 1) * 8

where ``t[s][j][b]`` is the lane's active 8-bit signed trim (quarter-LSB
units, -128 to 127). With ``cfg_trim_en`` low every trim reads as 0. The
dither of each bit moves the comparison threshold by 2 LSB either way, so
its effect is removed by the second sum. ``v`` always fits 18 bits signed.

The corrected output and the residue are::

    y = min(max(floor((v + 2) / 4), 0), 16383)         14 bits, unsigned
    r = min(max(v - 32768, -32768), 32767)             16 bits, signed

Each buffer entry carries decisions 0 and 1 of every position of the entry
written before it, so ``p0`` and ``p1`` are those of the entry before the one
read, whether or not the lane read that entry. After a pull-in, the first
entry of the new frame therefore takes the bits of the entry just before it,
and so does the first entry that the lane reads after it starts running.
Only the first entry written after the buffer's reset has no entry before it;
it carries ``p0 = p1 = 0``.

Estimator feed
--------------

Each frame of a lane holds 64 samples, read in eight slots of eight samples
(four core cycles each). In slot ``k`` of a frame (``k = 0 .. 7``) the lane
picks the sample at position ``k`` of the slot, which is sample ``9k`` of the
frame. The picked sample advances by one slice from slot to slot, so each
slice gets a quarter of the lane's feed and every slice reaches every bank
word. The lane presents the picked sample's local slice, residue ``r``, bins
``b[13:0]`` and dither bits ``a[13:0]`` on ``feed_*`` with ``feed_valid``
high for one core cycle per slot. The feed word is presented five cycles
after the slot's last pair (pair ``4k+3``) is read, so the pulses of a frame
are exactly four core cycles apart. A slot that a pull-in
leaves unfinished is not fed. A feed word still in flight when the lane
raises ``align_err`` and returns to SEARCH may be fed or dropped. The four
lanes are read in lock step, so their ``feed_valid`` pulses fall on the same
cycle.

A sample is fed only when it is also presented on ``lane_dout`` with
``lane_dout_valid`` high.

Accumulators
------------

Bank ``j`` (``j = 0 .. 13``) holds 128 words of 64 bits at address
``{window, lane[1:0], slice[1:0], bin[1:0]}``. A word is
``{count[31:0], sum[31:0]}``. For each fed sample of lane ``n`` and slice
``s``, every bank ``j`` updates the word of bin ``b[j]`` in the open window
``w``::

    sum   = sum + (a[j] ? r : -r)        modulo 2^32
    count = count + 1                     modulo 2^32

The top takes the four lanes' feed words of a slot in the cycle they arrive
and writes them into the banks one per core cycle, lane 0 first, so the
banks do one read-modify-write per cycle. A word gets at most one sample per
16 core cycles, of magnitude at most 2^15, so its sum can reach 2^31 only
after 2^20 core cycles. ``WIN_LEN`` must therefore not exceed 2^19
(524,288), which leaves a factor of two for a window that a drain or
``IMAGE`` accesses keep open beyond ``WIN_LEN``. At the reset value of 2^17
a word gets at most 2^13 samples.

Bank pipeline
~~~~~~~~~~~~~

A feed word is registered, then its address is read from the macro, and in
the next cycle the read data passes the bypass multiplexer and both 32-bit
adders directly into the macro's write port. An operation that takes the
banks' arbiter in cycle ``Y`` therefore reads in ``Y+1`` and writes in
``Y+2``. The bypass selects the word written in the previous cycle when its
address equals the one just read, because the macro's own read of a word
that is written in the same cycle is not relied upon. With one lane per
cycle and four lanes, a feed word revisits an address four cycles later at
the soonest, so the bypass is used only where the drain's first read meets
the last feed write of a closing window (see Window and update).

Window and update
-----------------

After ``rst_core_n`` ends, the update engine writes 0 to all 128 words of
every bank and to all 256 words of both trim images, which takes 256 core
cycles. It then raises ``trim_apply`` on every lane (their trims and shadow
registers were reset to 0, which equals the images), opens window 0 and sets
``STATUS.INIT_DONE``. Feed words that arrive before that are dropped and
counted.

A window stays open for ``WIN_LEN`` core cycles (reset value 131072, least
value 64, greatest value 524288). When it closes, the window bit toggles,
so new feed words go to the other window, whose words are all 0, and
``CTRL.UPD_EN`` and ``CTRL.UPD_STEP`` are sampled and held for the whole
drain. A later write to them acts from the next drain on. Then the engine
drains the closed window:

#. For each lane ``n`` and slice ``s``, it reads bins 0 to 3 of
   ``{w, n, s}`` from all 14 banks in four consecutive cycles, and writes 0
   back to each word in the following cycle. Every drain read takes the
   banks' arbiter for one cycle, and the feed word that would have taken it
   in that cycle is dropped and counted in ``DROP_CNT``.
#. For each bit ``j`` it reads word ``{n, s, j}`` of the active image, and
   for each bin ``b``::

       step    = CTRL.UPD_STEP
       T_new   = T                     if count = 0 or sum = 0
       T_new   = sat12(T - step)       if sum > 0 (as a signed number)
       T_new   = sat12(T + step)       if sum < 0

   where ``T`` is the 12-bit signed image trim and ``sat12`` limits to
   -2048 .. 2047. It writes the new word to the same address of the staged
   image, and writes the top 8 bits of each trim to lane ``n``'s shadow
   registers: ``trim_addr = {s, j}``, ``trim_wdata = {T3[11:4], T2[11:4],
   T1[11:4], T0[11:4]}``.
#. When all 16 lane and slice pairs are done, the engine raises
   ``trim_apply`` on every lane whose trims are loaded, one core cycle after
   a ``frame_tick``, and swaps the roles of the two images. A lane's trims
   count as loaded from the apply of its reload (or the apply after
   ``rst_core_n``) until its own reset, whatever its alignment state, so a
   lane that is in SEARCH or WAIT after ``align_err`` still takes the
   update.
   ``WIN_CNT`` counts the completed windows.

With ``CTRL.UPD_EN`` low, windows still open and close and are drained, but
the images and the lanes' trims are left alone. The 64 drain reads then take
the arbiter in 64 consecutive cycles.

An image word holds ``{16'h0, T3, T2, T1, T0}`` at address
``{lane[1:0], slice[1:0], bit[3:0]}``; bits 14 and 15 are unused.

Swap timing
~~~~~~~~~~~

A feed word takes the window bit of the cycle in which it takes the
banks' arbiter, and the bank registers that bit with the address. If the
last feed word of the closing window takes the arbiter in cycle ``Y``, the
window register changes at the end of ``Y`` and the new bit is read from
``Y+1``. The drain's first read (lane 0, slice 0, bin 0) takes the arbiter
in ``Y+1`` and reads in ``Y+2``, the cycle in which that feed word is
written. When both have the same address, the drain takes the word through
the bypass, so the drained sum holds every fed sample.

A window closes only after the drain of the previous window has ended and
its last clear is written. With ``CTRL.UPD_EN`` high the drain ends with the
swap of the images in step 3, and with it low at its last read. The window
bit toggles no earlier than the cycle in which the last clear is written, so
the first feed word of the reopened window reads its word after that write.
With ``CTRL.UPD_EN`` low a drain that ends in cycle ``L`` (its last read
takes the arbiter in ``L``) allows the next toggle at ``L+2``, so a window
lasts at least 65 core cycles, also with ``WIN_LEN`` at 64.

With ``CTRL.UPD_EN`` high the window also closes only once every lane has
copied the last ``trim_apply``, of an update or of a reload, because the
drain writes lane 0's slice 0 shadow words within its first frame (see Trim
application). The engine follows each lane's copy from the apply to the
first ``frame_tick`` after it and clears its record when the lane goes into
reset. The close can then come in the cycle after that tick at the
earliest. With the tick at its regular spacing this is 32 core cycles after
the apply, and a late move of the tick adds the cycles of the move. While no
tick runs (before the first placement, or after a return to it) the window
stays open until the first tick. The sampled value of ``CTRL.UPD_EN`` is the
one that decides, so a close with updates off never waits.

A window with ``CTRL.UPD_EN`` high therefore lasts at least as long as the
drain before it, the wait for the tick of its apply and the 32 cycles to the
lanes' copy. At ``WIN_LEN`` 64 the windows of the ``rejoin`` run of the
testbench last 446.2 core cycles on average with the wait, against 414.5
cycles in the same run on the RTL without the wait.

Trim application
----------------

Every lane copies its shadow trims into its active trims at the first frame
boundary after ``trim_apply``: the first sample of the next frame read from
the buffer, and every later sample, is corrected with the new trims, and every
earlier sample with the old ones. The lane copies at its next
``frame_tick`` whatever its state, also in SEARCH or WAIT. Because the top
raises ``trim_apply`` one core cycle after a ``frame_tick``, every lane
switches at the same sample index. A trim write that arrives between
``trim_apply`` and that boundary is included in the copy, and the lane would
take that word one update early. The update engine never writes a lane's
shadow words in that interval: it starts a reload only when the lanes to be
reloaded have copied their last apply, and with ``CTRL.UPD_EN`` high it
closes a window only when every lane has (see Window and update). An
assertion in ``lane_trim`` fails in simulation on a shadow write while an
apply waits for its copy.

A lane keeps a trims-loaded flag. Its reset clears the flag, and the copy that
follows a ``trim_apply`` sets it, at the frame boundary. While the flag is low, the lane holds
``lane_dout_valid`` and ``feed_valid`` low, so uncorrected samples are never
marked valid and never reach the accumulators.

After a lane's own reset ends, the top reloads that lane: once the update
engine is idle, it reads the lane's 56 words from the active image, writes
them to the lane's shadow registers and raises that lane's ``trim_apply`` one
cycle after the next ``frame_tick``. A reload requested while an update is
loading trims waits for the update's apply, and then for the lanes' copy of
it. The engine takes a pending reload before it closes another window, so a
reload waits for one drain and the copy of its apply at most. With
``CTRL.UPD_EN`` high and a lane whose reset ends within a few cycles of the
end of a window's length, it is free whether that lane's reload comes before
the window's close or after the update's apply. Either way the lane takes the
update's trims at the same frame as the other lanes.
``CTRL.RELOAD`` requests the same for all four lanes.

A lane reset during a reload drops that lane from it and cancels its
``trim_apply``, and a reset after the apply clears the lane's pending copy.
The lane is reloaded once its reset has ended. The other lanes of the reload
are each loaded from word 0 and receive their apply as usual.

Elastic buffer and alignment
----------------------------

Buffer
~~~~~~

``lane_ebuf`` writes one 121-bit entry (four samples, decisions 0 and 1 of
the previous entry's four samples, and the marker) per lane cycle into an 8-entry ring, at the write pointer, one lane cycle after the
capture register takes the sample from the pins. The 4-bit write pointer
(index and wrap bit) crosses to CLK_CORE in Gray code through a two-flop
synchronizer. No read pointer returns to LCLK, and there is no full check on
the write side.

In CLK_CORE, ``lane_align`` converts the synchronized pointer back to binary
and registers it twice more, as ``write_count`` and then ``visible_count``.
An entry whose write lands in core cycle ``c`` (the cycle in which the
writing LCLK edge falls) is visible from cycle ``c+4``. When the LCLK edge
falls inside the synchronizer's window, the first stage can take the new
pointer one cycle late, and the entry is then visible from ``c+5``.

A lane reads each entry whole in the first of its two core cycles and holds
positions 2 and 3 in a register (``second_pair``) for the second cycle. The
slot of an entry is written again 16 core cycles after its write lands, so a
read is safe up to 15 cycles after the write.

Marker search and release
~~~~~~~~~~~~~~~~~~~~~~~~~

The marker of the newest entry is checked from ``write_count``, one cycle
ahead, so ``frame_seen`` pulses in the cycle in which a marker entry becomes
visible. The lane remembers that entry. The lane states are:

==========  ======================================================
state       behaviour
==========  ======================================================
SEARCH      discards visible entries until one carries the marker
WAIT        holds the newest visible marker entry at the head
RUN         reads one entry per two core cycles, 16 per frame
==========  ======================================================

On ``frame_tick`` a lane in RUN moves its read pointer to the newest visible
marker entry and reads the next 16 entries, one sample pair per core cycle,
starting in the cycle after the tick as seen at its input register. A lane in
WAIT does the same only at a margin of 1 or more (see Tick placement), that
is, when its held marker entry was already visible in the cycle in which its
input register shows the tick. Otherwise it skips the tick without
``align_err`` and keeps waiting. The previous frame's marker entry has the
same 4-bit pointer as the current one, so the lane takes the held entry as
this frame's only while ``visible_count`` is 1 to 7 entries past it and no
new marker entry becomes visible in the first read cycle, the cycle after
the tick cycle. A marker that becomes visible in the tick cycle is already
held there, so a waiting lane joins at margin 1. A marker of the previous
frame lies 0 or 8 to 15 entries back and is refused.

A lane in RUN that has read all 16 entries of the previous frame checks that
this entry is the one after the last it read; if it is not, it raises
``align_err``. The check compares 4-bit pointers, so an entry 16 after the
expected one passes it. A frame whose marker is missing, or not yet visible
at the tick, is read from the entry after the last one read, and a tick
missed while the lane runs skips a frame. Neither raises ``align_err``.
After a failure of this check the lane reads the 16 entries from the new
marker and keeps its samples valid, so ``dout`` can carry that lane's samples
of other periods until the next marker. ``p0`` and ``p1`` are free for the
samples in flight at the failure and for the first entry after it.

A lane in RUN that receives ``frame_tick`` before it has read all 16 entries
abandons the rest of the frame (this happens only when the top pulls the
tick in). ``lane_aligned`` is high in RUN once the lane's trims are loaded.

The lane also checks the synchronized occupancy whenever it reads an entry
whole. ``visible_count`` less the entry's pointer, modulo 16, must be 1 to 6,
that is, the entry is visible and at most 6 entries behind the newest
visible one. A failure raises ``align_err`` and returns the lane to SEARCH.

Tick placement
~~~~~~~~~~~~~~

``align_ctrl`` sees only when each lane's marker becomes visible. All margins
are counted in core cycles. The margin of lane ``n`` in a frame is
``m = R - V``, where ``R`` is the core cycle in which the lanes read the
frame's first entry and ``V`` the cycle in which lane ``n``'s marker entry
became visible. At margin 0 the first read falls four core cycles after the
write lands, which is the earliest a lane can read. A lane reads its frame
correctly for margins 0 to 11. At 11 every read falls 15 cycles after its
write, and at 12 the slot is written again in the cycle of the read.

After ``rst_core_n``, ``align_ctrl`` waits until every lane that is out of
reset has reported a marker, then places ``frame_tick`` so that the latest
lane's margin is 1, using the previous frame's arrivals (the marker period,
32 core cycles, is far longer than the round trip through the partition
ports). The placement is counted from the newest report of the collection,
not from the cycle in which the collection completes, because a lane that
goes into reset before it reports also completes the collection. A 4-bit
counter is cleared in every collection cycle with a report and counts up in
the others, and ``countdown`` is loaded with 28 less the number of cycles
since the newest report (28 when the collection completes in a cycle with a
report). A collection that has not completed 15 cycles after its first
report is dropped and starts again at the next report, so the count never
exceeds 15 and ``countdown`` is loaded with 13 to 28. From then on the tick
comes every 32 core cycles.

The report of every lane that is out of reset is measured, whether the lane
runs or waits. A marker report belongs to the tick whose first read it
precedes or follows by at most 15 cycles. The one exception is a waiting
lane's report more than 10 cycles after a first read, up to and including
the decision cycle, which belongs to the next tick. A lane counts as running
while its ``lane_aligned`` is high, and a lane that took part in the initial
placement also counts until its own reset. Every other ready lane counts as
waiting.

A report at margin ``m`` of 4 to 15 arrives while ``countdown`` is
``m - 4``, so it is measured only once the decision or the placement has
loaded ``countdown``. When a lane reports at margin 11 to 15 (``countdown``
7 to 11), the coming tick is pulled in at once so that this lane reads at
margin 10. ``countdown`` is loaded with 5, every margin already stored for
this tick is reduced by the same pull, and the output is withheld until the
new frame. This holds for running and waiting lanes alike. A re-placement
decided after the first read would act only at the tick after, when the
frame at 11 has already been read, and a phase step during that frame can
land a write in a slot that is still to be read.

A waiting lane whose report falls 11 to 16 cycles after the first read
(phase 14 to 19) is 16 to 21 cycles ahead of a tick 32 cycles later. The top
keeps the phase of the first such report, and at the decision it pulls the
next tick in to 10 cycles after that report, so that this lane reads at
margin 10. The report is stored at margin 10 for the next tick, like the
report that started a pull-in.

The next tick is decided 17 cycles after ``R`` (phase 19). The least margin
(``least``) is taken over all lanes measured for this tick. The first row
that applies is taken:

=======================================  ==========================================
reports                                  next tick
=======================================  ==========================================
a waiting lane reported for the next     pulled in to 10 cycles after the first
tick                                     of those reports (``countdown`` loaded
                                         with ``p - 14`` for a report in phase
                                         ``p``)
no lane reported                         none, the top returns to the initial
                                         placement
``least`` 0 or less                      ``1 - m`` cycles later for the least
                                         waiting lane at ``m`` of 0 or less,
                                         otherwise 1 cycle later
otherwise                                32 cycles after this one
=======================================  ==========================================

Every margin of 11 or more is pulled in when it is measured, so the decision
never sees one. After a late move the lanes that have read their frame idle
for the moved cycles, so ``dout_valid`` is low for those cycles and no sample
is lost. At a pull-in the lanes abandon the rest of the frame they are
reading, and ``dout_valid`` is held low from the detection until the first
word of the new frame. While a lane waits, ``dout_valid`` is low anyway,
because the output needs every lane. ``TICK_MOVE_CNT`` counts every late
move and every pull-in once, whatever its length. ``SKIP_CNT`` counts the
output samples withheld by a pull-in.

The synchronizer can only make a marker look later, so a measured margin is
never larger than the true one. The latest running lane runs at margin 1, or
at 2 after a late move, because it moves only when its marker is seen one
cycle late at margin 0. At legal skew the earliest lane is at most 8 core
cycles ahead of the latest, so with the phases at rest every running lane
stays at 10 or less. At exactly 4 lane cycles of skew, with the edges of both
lanes in their synchronizer windows, the placement gives true margins
(1, 9) or (2, 10). Each lane can measure its margin one cycle less, so the
measured pairs also include (1, 8) and (1, 10). A late move takes (1, 9) to
(2, 10), and there the tick stays put.
While the phases drift earlier, the earliest lane is pulled in each time it
shows 11, about once per core cycle of drift.

The bound of 11 comes from the ring and the latency limit together. At
margin 11 an entry is read 15 cycles after its write, the last safe cycle,
and the lane's latency reaches the limit of 24 core cycles (see Latency). A
shorter fixed path would lower the latency but not the ring bound, so it
would not move the bound.

The late move of a running lane is one core cycle, not one lane cycle,
because the lanes time their reads from the tick and need no particular
phase. At legal skew a running lane is late only at margin 0, where this
equals the buffer model's move of ``1 - least``. Below 0, where only a
misplaced marker puts a running lane, the RTL still moves by one cycle. With a move of two cycles the latest lane would run at a
margin of 3 after a late sight, and an early lane at the full skew would
reach 11.

A lane back from its own reset is waiting. Its margin counts in the decision
like that of a running lane, so a waiting lane at margin ``m`` of 0 or less
moves the tick by ``1 - m`` and joins at the next tick at margin 1, or 2
if its report was seen late. If the synchronizer takes the next marker late
instead, the lane measures 0 again, skips that tick too and the tick moves
one more cycle. A waiting lane at legal skew is at most 8 core cycles behind
the earliest running lane, so the move keeps every running lane at 10 or
less.

A waiting lane can also come back ahead of the running lanes, when the
phases drifted earlier while it was held in reset and the pull-in holds the
running lanes at 10. At legal skew it is then at most 8 cycles ahead, at a
margin of 11 to 18, or 19 when a running lane's report was seen late. At 11
to 15 its report pulls the coming tick in. At 16 to 19 the report falls 13
to 16 cycles after the first read and pulls the next tick in. In both cases the
waiting lane joins at margin 10, and every running lane is then at 2 or
more. Before these rules such a lane joined at 12 to 14 and raised
``align_err`` at its first read, never joined at 16, and at 17 or more
counted for the previous tick, whose late move took the running lanes past
the ring bound (see Design review, Changes after the RTL freeze, R2 and
R3).

Because a waiting lane joins only at margin 1 or more, a marker at margin 0
whose next entry the synchronizer takes one cycle late can no longer fail
the read of that entry.

``align_ctrl`` takes a lane as running from ``lane_aligned`` or from the
initial placement, while the buffer model takes every lane in RUN. The two
agree for every lane whose trims are loaded. A lane that rejoined and reads
in RUN before its trims are loaded counts as waiting in ``align_ctrl``. This
matters only for the split of the report windows, and only for a report more
than 10 cycles after a first read, which a lane in RUN makes only with a
misplaced marker.

Rules settled by model checking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Murphi models of the buffer protocol and of the bank pipeline (see
Model checking) settled these rules:

* In WAIT the lane keeps the newest visible marker entry without an
  occupancy check. The visibility and occupancy checks apply from the first
  read after ``frame_tick``.
* If no lane reported a marker for a tick when it is decided, the top
  returns to the initial placement.
* A report at margin 11 or more, from a running or a waiting lane, pulls
  the coming tick in so that the lane reads at 10.
* A waiting lane's report more than 10 cycles after a first read belongs to
  the next tick, which is placed so that the lane reads at 10.
* The first tick is counted from the newest marker report of the collection.
* The converter's phase moves by less than one core cycle within two frames.
  This is an assumption about the converter, and the block relies on it.
  A faster move can pass a rewritten entry undetected.
* A feed word takes the window bit of the cycle in which it takes the
  banks' arbiter, so the last lane's word of a slot never lands in the
  window being drained.
* A window closes only after the drain of the previous window has ended and
  its last clear is written, so ``WIN_LEN`` is the least length of a window.
  A swap that waits longer, for the lanes' copy of the last apply, keeps
  every property of the bank model.

Latency
-------

Latency is counted from the LCLK edge that captures a sample at lane ``n``'s
pins to the CLK_CORE edge that presents it on ``dout``.

===================================================  ===========
step                                                 core cycles
===================================================  ===========
capture register to buffer write                     2
write pointer synchronizer and compare, worst phase  4
guard before ``frame_tick``                          1
buffer read and corrector, to the lane output        5
second sample pair of an entry                       1
lane output register to ``dout`` register            1
latest lane, margin 1                                14
lane 4 lane cycles ahead of the latest, margin 9     22
the same lanes after a late move, margins 2 and 10   15 and 23
===================================================  ===========

A lane at margin ``m`` measures ``13 + m`` core cycles at worst phase, so
the limit of 24 is reached at margin 11. With no skew every lane measures
the same figure. Under skew the lanes' figures differ by exactly their skew,
since the output is aligned by sample index. The limit applies to every lane.
More pipelining cannot lower the early lane's figure.

Clocks
------

=============  =============  ==========  ==================
clock          port           period      setup / hold unc.
=============  =============  ==========  ==================
CLK_CORE       ``clk_core``   941.176 ps  30 / 8 ps
LCLK0..LCLK3   ``lclk0..3``   1882.352    55 / 8 ps
PCLK           ``pclk``       10000 ps    300 / 8 ps
=============  =============  ==========  ==================

At the lane level the lane clock is LCLK on port ``lclk``. All clocks are
asynchronous to one another. In shift mode every clock runs at 10 ns and
``scan_en`` is 1.

Every crossing goes through a wrapper: ``cdc_sync`` (two flops),
``reset_sync``, the Gray write pointer of the elastic buffer, and a
four-phase handshake from APB into the core. The configuration signals into a
lane (``cfg_*``) are static: they are written by APB and change only while
the function they control is idle, and the lane clock side takes
``cfg_dither_en`` through ``cdc_sync``.

Resets
------

The resets ``rst_core_n``, ``rst_lane0_n`` to ``rst_lane3_n`` and
``presetn`` are active low and asynchronous at the pins. Each is synchronized
by ``reset_sync`` in every domain it clears, and used synchronously, since no
ASAP7 scan flop has an asynchronous reset.

==================  ================================================  ===============
reset               clears                                            least length
==================  ================================================  ===============
``rst_core_n``      all CLK_CORE logic of the top and of every lane,  32 core cycles
                    the LCLK side of every lane's buffer, and the
                    core side of the APB handshake
``rst_laneN_n``     lane N: its LCLK logic, its buffer, its core-     8 core cycles
                    side logic, its trims and trims-loaded flag
``presetn``         the PCLK logic of the APB block                   3 PCLK cycles
==================  ================================================  ===============

The least lengths cover two synchronizer stages and one cycle of phase in the
slowest clock that each reset must reach: 4 LCLK cycles for a lane reset, and
3 PCLK cycles for the core reset, whose state the APB block samples in PCLK.

A reset of one domain alone does the following:

* ``rst_laneN_n`` alone: lane N stops writing its buffer, returns to SEARCH,
  drops its trims and its trims-loaded flag, and holds ``lane_dout_valid``,
  ``feed_valid`` and ``lane_aligned`` low. The other lanes run on. Since
  ``dout_valid`` needs every lane, ``dout_valid`` is low until lane N has
  rejoined with its trims reloaded.
* ``rst_core_n`` alone: the top and the core side of every lane restart, and
  so does the LCLK side of every buffer (through ``reset_sync``), so the two
  sides of each buffer restart together. The PRBS and capture registers keep
  running. APB accesses to core registers and ``IMAGE`` set up from the
  third PCLK cycle of the reset through the first two PCLK cycles after
  ``rst_core_n`` rises complete in their first access cycle with
  ``apb_pslverr`` high, because the APB block takes the reset through its own
  two-stage PCLK synchronizer. One set up in the first two PCLK cycles of the
  reset is handed to the core as a request. A request that the core has
  not performed when its reset takes effect is cancelled, with
  ``apb_pslverr`` high. One that the core has already performed completes
  normally, because the core's answer is kept through its reset and the APB
  block waits two PCLK cycles for it before it cancels. A write performed so
  is in force only until the reset clears the register, two core cycles
  after ``rst_core_n`` falls. The engine then initializes the banks and
  images as above.
* ``presetn`` alone: the APB block returns to idle. A request already handed
  to the core completes there, and its answer is discarded.

The lane holds ``lane_aligned``, ``lane_dout_valid`` and ``feed_valid`` low
until both sides of its buffer are out of reset, its marker search has
finished and its trims are loaded. It takes ``trim_wen`` and ``trim_apply``
from the second core cycle after ``rst_laneN_n`` and ``rst_core_n`` are both
high, and ignores earlier ones whole.

Scan and clock gating
---------------------

Scan is full and mux-D, with ``SDFH`` flops and one clock per chain. A lane
has two chains, chain 0 on LCLK and chain 1 on CLK_CORE. The top has ten
chains: chains ``2n`` and ``2n+1`` are lane ``n``'s, chain 8 is on CLK_CORE
and chain 9 on PCLK. No chain ends on a synchronizer's first stage. Clock
gates are ``ICGx*`` cells behind the ``clk_gate`` wrapper with the test
enable on ``scan_en``.

Sizing
------

``NUM_BINS`` is 2, 3 or 4, and it is 4. The first synthesis of the lane at
the SS corner gave 10,201 cells at 2 bins, 12,935 at 3 and 13,746 at 4, so 4
comes nearest the 21,000-cell estimate. The top's own logic came to 17,589
cells against its 17,000-cell estimate. No function was added or cut to
reach a count.

The lane is 99.8 x 51.8 um, sized from the scan netlist at 56% starting
utilisation with a 2:1 aspect. The top is 435.0 x 110.2 um (47,922 um2): the
four lanes in a row with 10.8 um channels, a strip for the converter port
buffers below them, and a 49.7 um band above them, which the 42 um images
set, for the macros and the shared logic. Release 1.0 had a 75.6 um band
(435.0 x 136.1 um), which left a band of rows above the lanes almost empty.

Each level carries spare cells for metal-only changes, about 1% of its cells
in clusters of NAND2, NOR2, inverter, buffer, AO22 and plain flops with
their inputs tied low. The lanes keep nine M6 bands of 2.16 um free for the
top's routes, at least 279 of the 810 M6 tracks over a lane.

Budgets
-------

Port budgets are set in the SDC of each level and mode. Every input is
driven by a BUFx4 (``BUFx4_ASAP7_75t_L``) and every output carries 5 fF at the
top and 3 fF at the lane. The lane's timing views are written without the
driving cells, so that the top times its own drivers.

===========================  ==================  ========================================
ports                        level               budget outside the block
===========================  ==================  ========================================
``adc*`` inputs              top                 0 to 750 ps after the LCLK pin
``adc*_prbs``                top                 0 to 850 ps after the LCLK pin
``adc_*`` inputs, outputs    lane                800 and 900 ps: the top's 750 and 850 ps
                                                 and 50 ps for the top's wiring
``dout``, ``dout_valid``     top                 470 ps, against the mean CLK_CORE arrival
``apb_*``                    top                 5 ns in and out of PCLK
core-side lane ports         lane                565 ps (60% of the period) outside, so
                                                 the lane keeps 40%
``scan_in``, ``scan_out``    both, shift mode    40% of the 10 ns shift period outside
``scan_en``                  both, function      750 ps from the top's port to every pin,
                                                 300 ps of it inside the lane
===========================  ==================  ========================================

The CLK_CORE tree reaches every register and macro clock pin 595 ps after
the ``clk_core`` port, to match the downconverter, with at most 100 ps of
skew across the top and the four lanes. Each lane builds its own tree, and
the top drives each lane's ``clk_core`` pin at 595 ps less the lane's own
insertion, delaying its own tree to the same arrival. Each LCLK tree stays
in its lane's south band with at most 350 ps of insertion and 80 ps of
skew, and the capture flops hang on a short branch so that the hold padding
at the converter inputs stays small.

The static IR drop of 3% per rail is shared as 1% inside a lane and 2% at
the top, because the drops of the two levels add. The macros are taken at
2.5 mW for each 128x64 and 2 mW for each 256x64.

The chip's grid lands on every M7 strap of the top along its whole length.
Its M8 straps cross the top every 10.8 um for each rail, VDD at 5.4 um plus a
multiple of 10.8 um from the die's lower edge and VSS at multiples of
10.8 um, and sign-off feeds each rail at those crossings only
(``signoff/adccal.feeds.toml``, written from the layout by
``scripts/feed_points.tcl``). The top's M7 straps are 0.544 um wide, in VDD
and VSS pairs every 5.4 um across the die. At the workload each 128x64 SRAM
draws about 12 mA from an 8.4 x 33.6 um footprint, far more than the logic
around it, so each SRAM has M5 straps of its own, a pair every 1.08 um, which
join every one of its M4 supply rails at that spacing. The top puts no strap
on M5 or M6 over a lane, which leaves the lanes' M6 bands free for the
neighbouring converters' buses.
