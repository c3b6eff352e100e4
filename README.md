# adccal

adccal is the reference-ripple and memory-error corrector of a 16-slice,
8.5 GS/s time-interleaved SAR ADC. It corrects every sample with trims
selected by slice, bit and reference-load bin, removes the applied dither,
and estimates its own trims in the background with a sign-sign update over
14 accumulator SRAMs. It is built in ASAP7 at a 1.0625 GHz core clock as
four hardened lane partitions (`adccal_lane`) and a top level (`adccal`)
with 16 SRAMs.

![Top level of release 1.4, run r27: SRAMs along the north edge, the top's logic, and the four lanes along the south edge](runs/img/r27_adccal.png)

**Release 1.4 is commit 710323b.** It is a new layout of both levels from
the tree. It mends one fault of the lane partition: the first entry that a
lane read after it started running was corrected with `p0 = p1 = 0`,
although the entry carries decisions 0 and 1 of the entry written before
it. The bins of bits 12 and 13 of its samples, and those of slot 0's feed
word, were therefore chosen from zeros. At the top this happened to each
lane's first frame after every core reset, whose slot-0 sample went into a
wrong bin word, and to a lane's first frame after its own reset where its
reload was copied at or before its join. The lane now always takes the bits
that come with the entry, and only the first entry written after the
buffer's reset carries zeros. `ID` reads `0xADCA0003` (base revision 3).
The design review lists the fault as N23, and the testbench's lane probe
covers it.

Run r27, one uninterrupted `make signoff` from a clean clone of that commit
beside the locked limits, built both levels with their hand-off views and
gave **SIGNOFF PASS for the lane (27 checks) and the top (30)**, `lock`
passing in each. Every own check passed on the final layouts, and each
failed on its bad input. The 33 stage and lane view sums are in
`runs/r27_release_1_4.checksums.txt`. Its record is
`runs/r27_release_1_4.rst`, and the table below gives its figures.

## Releases

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | 2cf4387 | r15 | the first sign-off at the requirements' targets |
| 1.1 | 181a80c | r20 | the layouts: top 47,922 um2 (was 59,198 um2), 2.16 um M6 bands, spare cells, CLK_CORE skew 33.7 ps at SS, repeatable builds |
| 1.2 | d9be2de | r23 | a metal-only change of the top on 1.1's spares: `STATUS.ALIGN_ERR` and `ID` `0xADCA0011` |
| 1.2.1 | 04c7e59 | r24 | release 1.2's layouts by checksum, with the change in `eco/` |
| 1.3 | 18a4171 | r25 | the lane's feed word and previous-sample bits after a pull-in, and the trim assertion, mended; `STATUS.ALIGN_ERR` in the RTL; `ID` `0xADCA0002`; new layouts of both levels |
| 1.4 | 710323b | r27 | the first entry after a lane starts running corrected with the bits it carries; `ID` `0xADCA0003`; new layouts of both levels |

The repository carries no tags, so a release is named by its commit. To
build an older one, run `scripts/build_release.sh COMMIT FOLDER` from a full
clone (not a shallow one). It checks the commit out as a git worktree in
FOLDER and builds both levels' final layouts there with that commit's own
flow, at 12 threads unless a third argument says otherwise. `make -C FOLDER
signoff THREADS=12` then runs that release's own full sign-off. Release
1.1's sums are in `runs/r20_release_1_1.checksums.txt`, release 1.2's in
`runs/r23_release_1_2.checksums.txt`, release 1.3's in
`runs/r25_release_1_3.checksums.txt` and release 1.4's in
`runs/r27_release_1_4.checksums.txt`, which `make checksums` compares with
a build of the tree.

Release 1.2's metal-only change stays in `eco/`: its RTL and testbench
patches, its spare map, the stage that applies it and its sign-off
configuration. They are outside the build and CI, since releases 1.3 and
1.4 carry the change in their RTL. They run at commit 04c7e59 (release 1.2.1), where
`make eco` builds the change on release 1.1's top and `make signoff` signs
it off.

Since release 1.3:

| item | release 1.3 (r25) | release 1.4 (r27) |
|---|---|---|
| `ID` | `0xADCA0002` | `0xADCA0003` |
| `p0` and `p1` of the first entry read after the lane starts running | 0 | decisions 0 and 1 of the entry written before it, as for every other entry |
| slot 0's feed word in that frame | bins of bits 12 and 13 chosen from zeros | chosen from the entry before |
| start-frame test vectors (`tests/cases/*_start*.hex`) | ten files | none, since they equal the plain files |
| ECO routing where the router leaves markers or loses a pin's access point | every signal net routed again from a new global route | only the marked nets, routed again in a new session along their kept guides |
| layouts | new at both levels | new at both levels |

The tree differs from release 1.4 in its testbench and the top's sign-off
configuration only. The `reset_lane` run has a case `dropped`, in which a
ready lane reports a frame after the first report, so the collection must
be dropped 15 cycles after that report and the tick placed from the next
reports with no tick move. Sign-off's fault `collection_kept` plants a
collection that is never dropped and requires that run to fail (design
review N24). Run r28 (`runs/r28_collection_case.rst`), one uninterrupted
`make signoff` of commit 8c8836a, gave SIGNOFF PASS at both levels with
the 33 sums of release 1.4 and r27's figures, except the top's coverage
below.

What stays open: the three mutants in `signoff/pending` that survive the
testbench, each with the reason no port shows it. The thinnest margins are
hold at FF, +5.5 ps in the lane (the capture register's `decisions[29]`
into a buffer slot) and +8.1 ps at the top (`acc[9]`'s `bypass_word[0]`
into its SRAM's `wdata_in[0]`), +6.4 ps in flat timing, and the top's worst
signal slew, 310.3 ps at SS against 320 ps. All are above their limits.
The hold margins are short of the flow's 10 ps hold margin.

RTL freeze: commit e29267a. Every later RTL change names its reason (a model
counterexample, a bench case, a review finding or a release's change) in its
commit.

## Targets and results

Figures of run r27 (commit 710323b, release 1.4) unless another run is named.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks, `lock` among them | r27, 710323b |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `lock` among them | r27, 710323b |
| die area | lane 5,180 um2, top 48,000 um2 | lane 5,173.2 um2, top 47,922.2 um2 | r27, 710323b |
| setup at SS, extracted | 0 | lane +12.6 ps, top +32.1 ps | r27, 710323b |
| hold at SS, TT and FF, extracted | 0 | lane +29.8, +16.4 and +5.5 ps; top +10.5, +10.7 and +8.1 ps | r27, 710323b |
| flat timing, top with lanes | 0 | func +29.3 ps setup at SS, +6.4 ps hold at FF; shift +315.3 ps and +6.4 ps | r27 (own check) |
| CLK_CORE insertion and skew, all levels | 595 +/- 50 ps, 100 ps | 565.8 to 609.8 ps (mean 593.7), skew 44.0 ps at SS over 20,839 sinks; 325.8 to 366.3 ps, skew 40.5 ps at FF | r27 (own check) |
| port registers from the mean at SS | CLK_CORE 47.1 ps, LCLK 94.1 ps | lane LCLK 48.0 ps and CLK_CORE 3.9 ps, top CLK_CORE 4.2 ps | r27, 710323b |
| clock-pin slew at TT | 60 ps | lane 30.7 ps, top 29.8 ps | r27, 710323b |
| signal slew at SS | 320 ps | lane 228.6 ps, top 310.3 ps | r27, 710323b |
| Gray-bus spread and launch | 120 ps, 750 ps | 56.6 ps and 108.4 ps at SS, 28.4 ps and 53.3 ps at FF | r27 (own check) |
| static IR drop | 1% lane, 2% top | lane 0.26%, top 1.08% (800 feed points per rail) | r27, 710323b |
| DRC, LVS, routing | clean | pass at both levels (the deck on sign-off's window draw); 0 router markers | r27, 710323b |
| samples per core cycle on `dout` | 8 | 8.000 | bench `workload`, r27 |
| lane pin to `dout` latency | 24 core cycles, equal with no skew | 109 of 109 skew, window and drift cases pass, at most 22.50 | `make latency-sim` on the RTL and both levels' netlists, r27 |
| SLVT share of cells | at most 35% | lane 7.1%, top 7.1% | r27 (own check) |
| utilization | lane 50 to 72% (sized at 56%) | lane 67.1%, top 15.8% of the core outside the macros | r27 (own check) |
| M6 tracks free over each lane | a third, 270 of 810 | 279 | r27 (views stage) |
| spare cells | about 1% of each level's cells | lane 198 with 18 complete clusters, top 308 with 28, none used, every unused spare tied and open | r27 (spare check) |
| scan shift through every chain | every chain | 2 lane chains and 10 top chains shift their length | r27 (own check) |
| no unknown control output after reset | none | none | four-state reset simulation, r27 |
| mutants caught, top | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 | sign-off `mutants`, r27 |
| mutants caught, lane | 26 of 30, 14 of 20 in control logic | 30 of 30, 18 of 20 | sign-off `mutants`, r27 |
| coverage | 90% of lines and branches | top 98.71% and 97.43%, lane 100% | sign-off `coverage`, r28 (8c8836a, release 1.4's RTL with the `dropped` case) |
| power (workload) | none | lane 5.29 mW, top 163.4 mW | r27, 710323b |

Run r28 (8c8836a, `runs/r28_collection_case.rst`) signed off release 1.4's
layouts again with the `dropped` case in the testbench. Run r26 (`runs/r26_eco_route_trials.rst`) tried release 1.4's layouts
before the ECO stage's routing was mended. Run r25 (18a4171) is release 1.3
(`runs/r25_release_1_3.rst`), run r24 (04c7e59) release 1.2.1
(`runs/r24_release_1_2_1.rst`), and run r23 (d9be2de) release 1.2
(`runs/r23_release_1_2.rst`). Runs r21 and r22
tried release 1.2's change (`runs/r21_patch_trials.rst`,
`runs/r22_first_patch_signoff.rst`). Run r20 (181a80c) is release 1.1
(`runs/r20_release_1_1.rst`), run r18 (e59054a) its first candidate, and
run r17 judged its outline. Run r15 (2cf4387) is release 1.0
(`runs/r15_closing_run.rst`), and run r16 repeated it with an extended
testbench. Run r11 (3098134) was the first uninterrupted `make signoff`, and
run r13 (71d8529) the first that passed.

## Using it

You need the installed tools: `signoff` (the sign-off command; only its
SIGNOFF PASS counts), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Python 3 with pytest, KLayout's Python module (`$PYTHON_EXE`),
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and rumur (Debian
package) for `make model`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | sign-off's lock, design, bench, mutant and coverage checks on the lane and the top, the top's fault copy, the model and document tests, the lane through global placement with its constraint checks, `signoff run --early` on both levels, and the floorplan check with its bad-input test |
| `make`, `make lane-final`, `make top-final` | the layouts of both levels from the tree, in `build/adccal_lane/` and `build/adccal/`, with the layout stages at 12 threads whatever `THREADS` says |
| `make views` | the hand-off views of the lane and the top (GDS, LEF, Liberty, netlists, SPEF, constraints per mode), see the integration notes |
| `make gray-report`, `make latency-sim` | the Gray-bus report of the final databases, and the lane latency simulation on the RTL and the final netlists |
| `make own-checks`, `make own-checks-test` | the project's own checks on the final layouts, and each check on its bad input |
| `make sums`, `make checksums` | an MD5 of every stage's netlist and database and of the lane's views, and their comparison with release 1.4's list |
| `make signoff` | builds both levels with their views and runs sign-off on each, the own checks, the Gray report, the latency simulation and the sums (hours, outside CI) |
| `make bench` | every run of the testbench in Verilator |
| `make model` | the Murphi models of the buffer protocol and the bank pipeline |

`build/` is local and never committed.

CI runs all 12 testbench runs, with the mutants and coverage, on the lane's
and on the top's configuration.

## Lane latency

`make latency-sim` skews the lanes by -2, 0 and +2 lane cycles in every
combination, puts one or two lanes' edges in their synchronizer window, and
drifts all lanes together. In run r27 all 109 cases pass with the same
figures on the RTL, on the RTL top over the lane's netlist, and on both
levels' final netlists, in core cycles from the capturing LCLK edge to
`dout`:

| case | lane 0 | lane 1 | lane 2 | lane 3 | result |
|---|---|---|---|---|---|
| no skew | 13.50 | 13.50 | 13.50 | 13.50 | pass |
| -2, 0, 0, +2 | 21.50 | 17.50 | 17.50 | 13.50 | pass, as all 81 combinations |
| +2 in its window, 0, 0, -2 | 14.00 | 17.95 | 17.95 | 21.95 | pass, as all 20 cases with one lane in its window |
| +2 and -2 both in their windows | 14.00 | 17.95 | 17.95 | 22.00 | pass with one late move, as all 4 such cases |
| -2, 0, 0, +2 after a drift of 3.5 core cycles later | 21.02 | 17.02 | 17.02 | 13.01 | pass |
| -2, 0, 0, +2 after a drift of 4 core cycles earlier | 22.50 | 18.50 | 18.50 | 14.50 | pass, 312 samples withheld while the tick moves |

The integration notes give the full summary.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and
  budgets.
- `doc/interface.rst`: ports, registers and what happens where requests
  meet.
- `doc/design_review.rst`: the review findings and what covers them.
- `doc/model_checking.rst`: the Murphi models.
- `doc/integration.rst`: what you need to place the block in the SoC, and
  the hand-off views.
- `runs/README.rst`: the run table and records.
