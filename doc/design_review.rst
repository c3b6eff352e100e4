Design review
=============

The plan was reviewed twice, against the requirements, before the RTL was
written. Each finding below was shown by a concrete failing case. The table
gives the fix that the specification now carries and the test or run that
covers it. A finding whose covering test has not passed yet is also listed in
the sign-off's pending list.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 105 x 52 um lane at 56% leaves 3,058 um2 for cells, and the scan
       flops of the trims and buffer alone take 1,700 um2, so the other logic
       gets less area per cell than the smallest gate.
     - high
     - Lane outline about 112 x 56 um and die about 490 um wide, both sized
       from the first scan netlist.
     - synthesis area report; placed utilisation in the floorplan check
   * - R2
     - With a tick placed four cycles after the latest marker, lanes at -2
       and +2 lane cycles reach 25 core cycles of latency; with no guard, a
       lane that drifts one lane cycle late reads an entry before it is
       written and replays 32 samples.
     - high
     - Tick one cycle after the latest visible marker, placed from the
       previous frame, moved later when a marker falls in the guard (one
       core cycle, where the plan had one lane cycle, so that an early lane
       at full skew keeps a margin of 9).
     - buffer and alignment model; ``skew`` run
   * - R3
     - The latency table left out the second sample pair of an entry, the
       round trip through ``align_ctrl`` and the synchronizer's worst phase,
       up to three cycles in all.
     - medium
     - New table, worst lane 22 of 24 core cycles, two-flop synchronizer,
       round trip taken off the data path by predicting the tick.
     - ``latency`` and ``skew`` runs
   * - R4
     - A textbook full flag on the write side sees the early lane's read
       pointer only at the edge on which the slot is written again, so it
       either drops four samples or reports a false overflow.
     - medium
     - No read pointer crosses back. Overflow and underflow are detected in
       CLK_CORE from the marker at each tick and the synchronized occupancy.
     - ``skew`` run with ``ALIGN_ERR_CNT`` checked at 0
   * - R5
     - A lane reset alone moves the Gray pointer from 13 to 0 while the
       reader runs, and a core reset alone restarts the reader against a
       running writer at an arbitrary gap.
     - high
     - Both buffer sides reset together through ``reset_sync``, outputs held
       invalid until both are out of reset and the marker search has ended,
       least reset lengths that cover both synchronizers.
     - buffer and alignment model; ``reset_lane``, ``reset_core`` and
       ``reset_all`` runs
   * - R6
     - The first window adds into uncleared bank words and the first update
       reads an unwritten image, so unknown trims reach every lane.
     - high
     - The engine clears every bank and both images after ``rst_core_n``; a
       lane back from its own reset is reloaded before it rejoins.
     - ``reset_core`` and ``window`` runs; four-state reset simulation
   * - R7
     - An APB access to a core held in reset never completes, so a CPU that
       polls status stalls its own bus, and a pending request replays after
       the reset.
     - medium
     - The core reset state is synchronized into PCLK; core accesses
       complete at once with ``apb_pslverr`` and a pending request is
       cancelled.
     - ``reset_core`` and ``apb`` runs
   * - R8
     - Samples leave the buffer in fixed pairs, so a fixed pick of one in
       eight always feeds the same slice, and 168 of the 224 image words get
       no correlation.
     - high
     - The picked sample advances by one slice every slot (sample ``9k`` of
       the frame in slot ``k``).
     - ``window`` run: every slice and bin moves after a window
   * - R9
     - Output is aligned by sample index, so under skew the lanes' pin to
       output latencies differ by their skew and cannot be equal.
     - low
     - The 24-cycle limit holds on every lane; equal figures are shown with
       no skew, and under skew the difference equals the skew.
     - ``latency`` and ``skew`` runs
   * - R10
     - If "previous sample" meant the previous sample in time, a registered
       exchange between lanes would push the early lane to 25 cycles.
     - high if misread
     - None needed. A conversion spans 16 sample periods and the slices
       convert concurrently, so the state a slice carries over is its own.
       The specification says so.
     - specification (corrector); reference model
   * - R11
     - With a minimum input delay of 0 against the LCLK pin, each of about
       113 converter inputs per lane needs hold padding about equal to the
       capture clock's insertion at FF, some 450 cells in the south band.
     - medium
     - Capture flops on a short LCLK branch, padding area kept in the south
       band.
     - hold at FF in both levels' sign-off; placed density of the south band

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The tick could only move later. With the lanes at -2, 0, 0 and +2 lane
       cycles, a common drift of all four lane clocks by 4 core cycles
       earlier makes the early lane's slot be rewritten before its last read,
       and the same tick keeps releasing it, so it fails every frame.
     - high
     - When the earliest lane's marker leads the first read by 10 core
       cycles or more, the tick is re-placed from the current frame's arrivals;
       ``dout_valid`` is held low meanwhile and ``SKIP_CNT`` counts the
       withheld samples.
     - ``drift_early`` run; buffer and alignment model
   * - S2
     - The plan stated neither the converter's slice mapping nor the sample
       in each ``dout`` field, so the joined lane words could reach the
       downconverter out of time order while model and testbench agreed with
       the RTL.
     - high
     - The specification maps lane ``n`` to slices ``2n``, ``2n+1``,
       ``2n+8`` and ``2n+9``, so field ``i`` of output word ``m`` is sample
       ``8m+i`` with no reordering and no extra cycle.
     - ``workload`` run, which checks every field against the sample index
       that the converter model drove
   * - S3
     - After its own reset a lane could mark samples valid, and feed them to
       the accumulators, before its trims were reloaded.
     - high
     - A trims-loaded flag per lane, cleared by the lane's reset and set by
       the apply that ends its reload, gates ``lane_dout_valid`` and
       ``feed_valid``.
     - ``reset_lane`` and ``rejoin`` runs with non-zero trims

Changes after the RTL freeze
----------------------------

The decisions on the open buffer and bank items were reviewed after the
first full pass, against the requirements, the specification, the models and
the RTL. Rows R1 to R18 are findings against the text of the changed
sections alone. Each was then checked against the RTL, and the severity is
the one found there, with the reviewer's in parentheses where it differs.
Where the RTL was right, only the text was corrected.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With lanes at -2 and +2 lane cycles, the phases at rest and one lane's
       edge in its synchronizer window, the tick alternates between a late
       move and a re-placement at margin 10, and each re-placement withholds
       most of a frame. Re-placing at 11 instead reads the second pair of an
       entry after its slot is written again, and at 12 even a whole-entry
       read meets the rewrite. A re-placement decided at 11 also acts one
       frame late, so a frame read at 11 during a common drift earlier meets
       a phase step, ``align_err`` is raised and 408 samples are lost.
     - high
     - Each entry is read whole in its first core cycle and its second pair
       is held in a register. A running lane's report at margin 11 or more
       pulls the coming tick in at once so that the lane reads at 10, and a
       late move from margins (1, 9) to (2, 10) leaves the tick in place.
     - ``skew`` run (phases at rest, lanes 0 and 3 in their synchronizer
       windows); ``drift_early`` run with its overrun phase, which fails on
       the RTL without the pull-in; ``ebuf_drift`` and ``ebuf_settle`` in
       the buffer and alignment model
   * - C3
     - A lane held in reset while the tick is placed on the others, two lane
       cycles behind them, is released with its marker visible at margin -3.
       At every tick it takes the previous frame's marker, raises
       ``align_err`` and returns to SEARCH, so it never rejoins. A lane that
       rejoins with its marker at margin 0, its edge in the synchronizer
       window and the next entry taken a cycle late raises ``align_err`` at
       legal skew. A lane reset that completes the collection places the
       tick from the completing cycle, so a lane that rejoins later can join
       at margin 12 and raise ``align_err``, or report so early that the
       late move takes a running lane out of both report windows.
     - medium
     - A lane in WAIT joins a tick only at margin 1 or more, with its held
       marker 1 to 7 entries behind ``visible_count`` and no new marker in
       the tick cycle, and otherwise skips it without ``align_err``. Every
       ready lane's margin counts in the decision, so a waiting lane at
       margin ``m`` of 0 or less moves the next tick later by ``1 - m``. The
       first tick is counted from the newest marker report of the
       collection.
     - ``reset_lane`` run (rejoin cases a, b and b2, and the two collection
       cases, which fail on the RTL with the placement from the completing
       cycle); ``ebuf_reset`` in the buffer and alignment model
   * - C2
     - The drain's first read took the arbiter two cycles after the window
       bit toggled, after the closing window's last feed write had landed, so
       the bank bypass was never used and an RTL copy with the bypass
       disabled passed the bench. With ``WIN_LEN`` 64 and ``UPD_EN`` low the
       window also toggled at ``Y+66`` while its last clear was written at
       ``Y+67``.
     - medium
     - The drain's first read takes the arbiter in the cycle in which the
       window bit toggles and reads while the last feed word is written. A
       swap that follows a drain waits until the cycle in which the last
       clear is written.
     - bank model (first read at the swap, cover of the drain read through
       the bypass); bypass sweep of the ``window`` run, which fails with the
       bypass disabled (sign-off fault ``no_bypass``)
   * - R1
     - After ``rst_core_n`` a waiting lane would refuse margin 1, because its
       next marker becomes visible in the tick cycle, so no lane reaches RUN.
     - none (high)
     - No fault. The join refuses only a marker that becomes visible in the
       first read cycle (margin 0), and one visible in the tick cycle is
       already held. Text only.
     - every run, which starts at margin 1 after ``rst_core_n``; rejoin
       cases a, b and b2 of ``reset_lane``
   * - R2
     - Two lanes held in reset while the running lanes drift 9 cycles earlier
       to margin 10 come back 7 cycles ahead. Their report counts for the
       previous tick as -15, the late move of 16 cycles puts the running
       lanes at 26, and they raise ``align_err``. At 6 cycles ahead the
       report falls in the decision cycle and the lanes never join.
     - high
     - A waiting lane's report more than 10 cycles after a first read, up
       to the decision cycle, belongs to the next tick, which the decision
       pulls in so that the lane reads at margin 10. A waiting lane's report
       at 11 to 15 pulls the coming tick in like a running lane's.
     - ``ebuf_rejoin_drift`` in the buffer and alignment model (fails on
       the earlier rules); rejoin with drift in the ``reset_lane`` run,
       lanes 2 and 3 back 7 and 6 cycles ahead and 7 cycles behind (the
       cases ahead fail on the earlier RTL)
   * - R3
     - A lane 3 cycles ahead of running lanes at margin 10 rejoins at 13. The
       WAIT test sees 7 entries and passes, and the first read fails the
       occupancy check.
     - low (medium)
     - Fixed by the pull-in of R2: the lane's report at margin 13 pulls the
       tick in by 3 cycles, and the lane joins at 10. No join bound was
       added, because every model check passes without one.
     - ``ebuf_rejoin_drift`` in the buffer and alignment model
       (counterexample 7, margin 12, on the earlier rules); rejoin with drift in the
       ``reset_lane`` run, lane 3 back 3 cycles ahead (fails on the earlier
       RTL)
   * - R4
     - At a true margin of 11 with the pointer seen late, a step of one
       cycle earlier corrupts an entry that passes the occupancy check.
     - low (medium)
     - Outside the phase-rate assumption. The check is now stated as 1 to 6
       entries modulo 16, and the exception to the phase-rate rule is
       stated. Text only.
     - reasoning
   * - R5
     - A lane reset during its own reload would leave zero shadow words that
       the reload's apply then copies.
     - medium (high)
     - No fault for one lane: the reset drops it from the reload and its
       apply, and it is reloaded afterwards. With two lanes in one reload
       the next lane started at the word where the reset lane stopped, and
       its first slices stayed zero. ``upd_engine`` now restarts the word
       count for every lane.
     - ``reset_lane`` run, second reset of lane 2 during its reload with
       lane 3 in the same reload; on the RTL before the fix lane 3 is wrong
       in 10 frames
   * - R6
     - Shadow writes reach a lane whose apply is not yet copied. The case
       given (lane 1, reloaded and skipping a tick) is safe, since the lane
       copies at its next tick in any state. The drain's first pair (lane 0,
       slice 0) is written within its first frame, so when a window expires
       before the lanes copy the last apply, lane 0 takes those words one
       update early.
     - low (medium)
     - ``upd_engine`` follows each lane's copy from its apply to the next
       ``frame_tick``. With ``UPD_EN`` high a window closes, and a reload
       starts, only after the lanes it writes have copied the last apply,
       32 core cycles after the apply at the regular tick spacing. An
       assertion in ``lane_trim`` fails on a shadow write between an apply
       and its copy.
     - apply copy phase of the ``rejoin`` run (``UPD_STEP`` 15 at
       ``WIN_LEN`` 64 and two ``CTRL.RELOAD``); on the RTL before the fix 130
       frames are wrong at ``dout``, from the first update whose window had
       expired, and with the assertion the run stops there in lane 0
   * - R7
     - A loaded lane that raised ``align_err`` would miss an update's apply
       and rejoin one update behind.
     - none (medium)
     - No fault. The engine applies to every lane whose trims are loaded,
       in any state, and the lane copies at its next tick. Text only.
     - reasoning; no run raises ``align_err`` during an update
   * - R8
     - The feed cycle within a slot was not stated, and a feed at the picked
       sample would overrun the arbiter at the frame boundary.
     - none (medium)
     - No fault. The feed is presented five cycles after the slot's last
       pair, four cycles apart, and an unfinished slot is not fed. Text
       only.
     - ``window`` run (``DROP_CNT`` and every bank word checked)
   * - R9
     - The pull-in had no upper bound, so a report at margin 0 could pull in
       a tick loaded with 31.
     - none (low)
     - No fault. A report before the tick is measured only from
       ``countdown`` 11, so the pull-in acts at 7 to 11. Text only.
     - ``drift_early`` run
   * - R10
     - The 4-bit count since the newest report would wrap for a collection
       completed 16 or more cycles after it.
     - none (low)
     - No fault. A collection is dropped 15 cycles after its first report,
       so the count stays at 15 or less. Text only.
     - collection cases of ``reset_lane``
   * - R11
     - ``UPD_EN`` set during a drain would swap in words one update old.
     - none (low)
     - No fault. ``UPD_EN`` and ``UPD_STEP`` are sampled at the window close
       and held for the drain. Text only.
     - bypass sweep of ``window``, which writes ``CTRL`` between swaps
   * - R12
     - ``WIN_LEN`` had no maximum, and a bank word's sum can wrap from about
       2^20 cycles.
     - low
     - ``WIN_LEN`` is limited to 524288 in the specification and the
       register table. Text only.
     - reasoning
   * - R13
     - With ``UPD_EN`` high the end of a drain was undefined, so the next
       drain could read the image before the swap.
     - none (low)
     - No fault. The engine closes a window only from idle, which it reaches
       after the swap. Text only.
     - ``window`` run
   * - R14
     - The text said a frame is abandoned only at a re-placement, but a
       pull-in abandons it too.
     - low
     - Text only.
     - ``drift_early`` run
   * - R15
     - The rule for returning to the initial placement differed between two
       sections (no lane in WAIT or RUN, against no lane reported).
     - low
     - The RTL and the buffer model use "no lane reported". Text only.
     - buffer and alignment model
   * - R16
     - At 4 lane cycles of skew the measured margins can also be (1, 8) or
       (1, 10), and a waiting lane can need a second one-cycle move.
     - low
     - Text only: true and measured margins are given, and the second move
       is stated.
     - ``skew`` run
   * - R17
     - The first cycle that reads the new window bit had two readings.
     - low
     - A feed word takes the bit of its arbiter cycle, and the new bit is
       read from ``Y+1``. Text only.
     - bank model; bypass sweep of ``window``
   * - R18
     - The requirement asks for equal latency across lanes, which cannot
       hold under skew.
     - none (low)
     - No fault. The Latency section already reads it as equal with no skew
       and differing by exactly the skew (first review, R9).
     - ``latency`` and ``skew`` runs

Release 1.1 layout plan
-----------------------

The plan for release 1.1 (the top's outline at 110.16 um, wider M6 bands over
the lanes, spare cells and a narrower CLK_CORE window) was reviewed against
the requirements before its first full run, with the trial layout of run r17
at hand. The RTL, constraints and testbench did not change. The reviewer
found the outline's area and utilization, the pin counts, the boundary
budgets, the power plan and the congestion at global route sound.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A spare flop whose clock is tied reads as an unclocked register in
       ``check_setup``, so the placement stage's own list of unconstrained
       pins would not be empty and ``make ci-flow`` would fail. The
       floorplan check also counted every flop off a chain as a fault.
     - high
     - The placement stage skips a clock pin that a TIELO drives, and the
       floorplan check leaves ``spare_`` flops out of the chain count and
       checks them on their own line. Sign-off's ``constrained`` check
       counts no register clock pin without a clock. The flops stay off the
       chains and clock trees, so a later change that uses one must clock it
       from a leaf.
     - lane ``4_place_gp`` in CI; sign-off ``constrained`` and floorplan
       check in run r18
   * - N2
     - The kit spaces a wire from a blockage by the blockage's width
       (``USEMINSPACING OBS OFF``), 72 nm on M6. Nine bands of 1.8 um then
       hold 229 routable tracks, not 252, and a tenth band does not fit
       beside the lane's last strap pair.
     - medium
     - Nine bands of 2.16 um, centred between the strap pairs, with at least
       31 routable tracks each. The views stage and the floorplan check
       count routable tracks at the wide spacing and fail below 270.
     - floorplan check and its 1.8 um bad input; views stage of run r18
   * - N3
     - Moving the SRAM clocks 28 ps later to centre them costs the SRAM read
       paths about 29 ps of setup, and the trial's worst path at global
       route was already a read into ``bypass_word`` at -0.4 ps.
     - medium
     - The ECO trims the SRAM tree towards 595 ps on the extracted wires with
       the registers, and the release run is judged on setup at SS after
       the ECO. No lead is kept.
     - run r18, setup at SS and the clock report
   * - N4
     - The blocks are placed on the 2.16 um grid by rounding down, so the
       lanes sit at y = 6.48 um (a port strip of 5.4 um, not 6.48 um) and the
       banks end 2.04 um below the core's north edge. The lanes' y decides
       where their bands fall against the top's M6 straps in the channels.
     - low
     - The record of run r17 and the integration notes give the placed
       positions, and the views stage counts the bands' tracks on the top's
       own grid, clear of its straps.
     - views stage of run r18

Release 1.2 metal-only change
-----------------------------

The register change of release 1.2 (``STATUS.ALIGN_ERR`` and ``ID``
``0xADCA0011``), the patch plan on release 1.1's spare cells and the proof
of the base were reviewed against the requirements after the trials of run
r21 on scratch copies and while run r22, the first ``make signoff`` of the
change, ran. Every finding was fixed or answered before the release run
r23.
The review traced every gate of the third draft of ``flow/adccal.patch`` (now ``eco/adccal.spares``)
through release 1.1's final netlist with the kit's cell functions and found
the flags' next values, the STATUS write decode, the flag outputs and the ID
read equal to the RTL. The STATUS read term equals it only with one-hot
states and the answer register's clock gate, as intended.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N5
     - ``make signoff`` removes ``build/adccal``, and the patch stage wrote
       neither ``spares.txt`` nor ``scan_chains.txt`` back, so the spare check
       and the scan shift simulation could not run on the changed top.
     - high
     - The patch stage copies both lists from the base's top, since the
       change moves no cell.
     - spare check and scan shift simulation in the release run
   * - N6
     - The testbench still expected ``ID`` ``0xADCA0001`` after the RTL
       change, so the bench, coverage and mutant checks failed (seen in run
       r22).
     - high
     - The testbench's STATUS and ID cases land with the RTL change, before
       the release run.
     - sign-off ``bench``, ``mutants`` and ``coverage`` at both levels in the
       release run
   * - N7
     - The proof of the base was ``build/base/build/checksums.txt``, a file
       that release 1.1's own ``make signoff`` writes, so a copied or old
       build folder passed as proved without any comparison.
     - high
     - The proof is ``build/base.proof``, outside the worktree. Every ``make
       base`` runs the release's build (up to date in seconds once built),
       sums the files again and compares them with the committed list.
     - ``make base`` in the development folder from an empty worktree
       before the release run, and in the release run
   * - N8
     - Through the ``build/adccal_lane`` link, the lane's from-source stages
       could write into the proved base, and without the link the top's
       change could read another lane.
     - medium
     - Every OpenROAD and synthesis stage refuses a level whose folder is a
       link, the link is made where the proof is written, and the patch
       stage stops unless ``build/adccal_lane`` is the base's lane.
     - ``make lane`` on the linked folder stops; patch stage's check
   * - N9
     - The requirements keep an ECO's RTL and scripts as they are and put
       its RTL and test changes in ``eco/`` with a sign-off configuration of
       its own. Release 1.2 changes the RTL and testbench in place, and the
       base needs the full git history.
     - medium
     - Closed by release 1.2.1. The tree's RTL, testbench, constraints and
       the lane's and top's configurations are release 1.1's again, and
       ``make`` builds both levels from the checkout, proved against release
       1.1's 33 sums. The change is ``eco/rtl.patch`` and ``eco/tb.patch``,
       applied to a copy in ``build/eco/``, and the spare map with its stage
       in ``eco/``, writing to ``build/adccal_eco/``. It has its own
       configuration, ``signoff/adccal_eco.toml``, with the top's locked
       limits, a ``[frozen]`` table and its own goals.
     - run r24 (``make signoff`` of release 1.2.1)
   * - N10
     - The proof covered the 20 stage files only. The top's sign-off and GDS
       read the lane's LEF, Liberty, SPEF, constraints and GDS, and a reused
       worktree was not checked for local changes.
     - medium
     - The list holds the lane's 13 views as well (the GDS summed with its
       time stamps set to zero, the SPEF without its date line; run r18's
       lane gave the same sums), and a worktree with local changes is
       refused.
     - ``make base`` in the release run
   * - N11
     - "A pulse in the same cycle as the clear" did not say whether the pulse
       is taken at the input or after the register, nor in which cycle a
       write takes effect, and requests that meet had no row for it.
     - medium
     - The interface document gives the write's effective core cycle, the
       outcome for a pulse in that cycle, the one before and any earlier
       one, and a row under "Where requests meet". It tells software to read
       ``ALIGN_ERR_CNT`` after a clear.
     - testbench case of a clear in the cycle of a new pulse and its
       neighbours
   * - N12
     - The four flag flops are spares with no scan input, against full scan,
       and the miss was only in the integration notes.
     - medium
     - Listed in the README and in the integration notes with its figures
       (4 of 3,256 flops, and 23 cells whose faults scan cannot reach).
     - scan shift simulation of the 10 top chains (unchanged); not covered
       by any fault simulation
   * - N13
     - The read term follows the new synthesis's choice, which a later
       synthesis of other RTL could change, and the 77 rerouted nets include
       four clock leaf nets and reset nets, with new wires of 140 to 170 um
       on x1 drivers.
     - medium
     - The patch header states the reliance. Sign-off's ``equiv`` compares
       the change with the netlist that each run synthesises, so a
       different choice fails the run. The long flag lines are driven by
       spare buffers, and sign-off's timing, slew and clock checks judge
       the rest.
     - sign-off ``equiv``, ``electrical``, ``slack`` and the clock report in
       the release run
   * - N14
     - Only ``ID[7:4]`` was described, and releases 1.0 and 1.1 read the
       same value.
     - low
     - The interface document gives ``ID`` as a table of fields and says
       why 1.0 and 1.1 read alike.
     - testbench ``ID`` checks
   * - N15
     - The base is built at 12 threads whatever ``THREADS`` says.
     - low
     - Stated in the Makefile and the README. The base's checksums were
       taken at 12 threads.
     - none needed

Review of release 1.2
---------------------

A review of release 1.2 after its release run r23 reported the findings
below. Release 1.2.1 answers them, and N9 above is closed by it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N16
     - Run r23's clone lay where sign-off found no locked limits, so both of
       its sign-off runs printed ``N/A`` for ``lock``.
     - medium
     - The release run's clone lies beside the locked limits, and ``lock``
       must pass in each of its three configurations.
     - run r24
   * - N17
     - Two port tables of the interface document and one table of the
       testbench notes did not render. Rendering every document showed two
       more such tables in the specification.
     - low
     - Tables realigned. ``tests/test_docs.py`` renders every document and
       fails on any docutils warning.
     - ``tests/test_docs.py`` in CI
   * - N18
     - CI did not run the change's sources through sign-off.
     - medium
     - Closed by release 1.3, whose RTL and testbench carry the change. CI
       runs ``lock``, ``design``, ``bench``, ``mutants`` and ``coverage`` on
       the top's configuration.
     - ``make ci``
   * - N19
     - Hold at the top is thin: +3.1 ps at FF and +5.1 ps at SS, on SRAM
       write data. A metal-only change cannot add hold buffers.
     - low
     - Listed in the README with its path. Release 1.3's new layout gives
       +7.1 ps at FF and +11.8 ps at SS, and release 1.4's +8.1 ps at FF
       and +10.5 ps at SS, still short of the flow's 10 ps hold margin at
       FF.
     - sign-off ``slack``, runs r24, r25 and r27

Faults found after release 1.2.1
--------------------------------

Three faults of the lane partition were found at its ports after release
1.2.1. Release 1.3 mends them in a new layout of both levels.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N20
     - A pull-in of 3 cycles or more starts the new frame within two cycles
       of slot 6's last pair. The new frame's first pick overwrites bank 0
       of ``lane_feed`` before slot 6's word takes it, so the word carries
       slot 6's residue with the bins and signs of the new frame's sample 0.
       If that tick copies the lane's first trims, the word is also fed from
       a frame read without trims.
     - high
     - ``lane_feed`` takes the slot's bins, signs and valid flag from its
       bank two cycles after the slot's last pair, before the next frame's
       first pick can land there.
     - lane probe in the ``rejoin`` run
   * - N21
     - After a pull-in the new frame's first entry is corrected with ``p0``
       and ``p1`` of the last entry that the lane presented, not of the
       entry just before it. A pull-in of one cycle, which the drift makes
       about once per core cycle, changes positions 2 and 3; a longer one
       changes every position.
     - high
     - Each buffer entry carries decisions 0 and 1 of the entry written
       before it, and the corrector takes them from the entry it reads.
     - lane probe in the ``rejoin`` run
   * - N22
     - The assertion in ``lane_trim`` fails when ``trim_wen`` and
       ``trim_apply`` come in the same cycle, a meeting that the interface
       defines.
     - low
     - The assertion flags only a write while an earlier apply waits for its
       copy.
     - lane probe in the ``rejoin`` run

Fault found after release 1.3
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N23
     - The first entry that the lane reads after it starts running is
       corrected with ``p0 = p1 = 0``, although it carries decisions 0 and 1
       of the entry written before it. Its bins of bits 12 and 13, and those
       of the slot-0 feed word that picks one of its samples, are chosen from
       zeros. At the top this happens to each lane's first frame after every
       core reset, whose slot-0 sample is then accumulated in a wrong bin
       where the previous sample's decisions 0 and 1 are not both 0, and to a
       lane's first frame after its own reset where its reload is copied at
       or before its join.
     - medium
     - ``lane_corr`` always takes the bits that come with the entry. Only the
       first entry written after the buffer's reset carries zeros, since
       none was written before it. The reference model and its test vectors
       follow the same rule.
     - lane probe in the ``rejoin`` run (a join with trims already loaded), run r27

Test gap found after release 1.4
--------------------------------

This finding concerns the testbench alone. The RTL and the layouts of
release 1.4 stay as they are, and the testbench and sign-off have a case
for it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N24
     - A collection of marker reports that is not complete 15 cycles after
       its first report must be dropped. A bench in which the ready lanes
       always report within 15 cycles, or a lane reset completes the
       collection, cannot tell it from an ``align_ctrl`` that never drops
       it, where a later report completes the collection with reports of
       an earlier frame and the tick is placed from the wrong report.
     - medium
     - The ``reset_lane`` run's case ``dropped`` (see the testbench notes,
       Lane reset during the collection) has lane 0 ready but reporting a
       frame after lane 1, and requires the placement at margin 1 with no
       tick move. Sign-off's fault ``collection_kept`` plants a collection
       that is never dropped and requires that run to fail.
     - ``reset_lane`` run and sign-off ``faults``
