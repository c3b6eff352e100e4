# adccal

adccal is the reference-ripple and memory-error corrector of a 16-slice,
8.5 GS/s time-interleaved SAR ADC. It corrects every sample with trims
selected by slice, bit and reference-load bin, removes the applied dither,
and estimates its own trims in the background with a sign-sign update over
14 accumulator SRAMs. It is built in ASAP7 at a 1.0625 GHz core clock as
four hardened lane partitions (`adccal_lane`) and a top level (`adccal`)
with 16 SRAMs.

![Top level after the metal-only change, run r23: SRAMs in red along the north edge, the top's logic in green and blue, the four lanes hatched along the south edge, the M7 grid in yellow, and the 40 used spares and 5 cells whose pins moved in white](runs/img/r23_adccal_patch.png)

**Release 1.2.1 is commit 04c7e59.** It has release 1.2's layouts, byte
for byte, with the change kept in the requirements' ECO form. The tree holds
release 1.1 as frozen: `rtl/`, the testbench, the constraints and the lane's
and top's sign-off configurations are release 1.1's, and `make` builds both
levels from the checkout. The change lives in `eco/`: its RTL and testbench
patches, applied to a copy in `build/eco/`, and its spare map with the stage
that applies it to release 1.1's final top, writing to `build/adccal_eco/`.
It has its own sign-off configuration, `signoff/adccal_eco.toml`.

Run r24, one uninterrupted `make signoff` from a clean clone of that commit
beside the locked limits, built the lane and release 1.1's top, found all 33
stage and lane view checksums equal to release 1.1's list, applied the
change, found its 4 checksums equal to release 1.2's, and gave **SIGNOFF
PASS in all three configurations**: the lane (27 checks), release 1.1's top
(30) and the change (30, with `frozen` and the change's goals), `lock`
passing in each. Every own check passed on the released layouts and on
release 1.1's top, and each failed on its bad input. Its record is
`runs/r24_release_1_2_1.rst`, and the table below gives its figures.

Release 1.2 adds `STATUS.ALIGN_ERR`, one write-1-to-clear bit a lane that
tells software which lane lost its alignment, and reads `ID` as
`0xADCA0011` (metal revision 1). The lanes and the top's cells, places and
fill are release 1.1's. The change uses 40 of the top's 280 spares, moves
five pins and routes 77 nets again (plus one that the router moved beside
them) on M1 to M6. M7 to M9, the supply grid and the M6 bands over the lanes
are unchanged. The hand-off views of the released top are the change's, in
`build/adccal_eco/`. The integration notes describe the change.

## Releases

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | 2cf4387 | r15 | the first sign-off at the requirements' targets |
| 1.1 | 181a80c | r20 | the layouts: top 47,922 um2 (was 59,198 um2), 2.16 um M6 bands, spare cells, CLK_CORE skew 33.7 ps at SS, repeatable builds |
| 1.2 | d9be2de | r23 | a metal-only change of the top on 1.1's spares: `STATUS.ALIGN_ERR` and `ID` `0xADCA0011` |
| 1.2.1 | 04c7e59 | r24 | release 1.2's layouts by checksum, with the change in `eco/` and its own sign-off configuration, and the tree back at release 1.1 |

The repository carries no tags, so a release is named by its commit. To
build one, run `scripts/build_release.sh COMMIT FOLDER` from a full clone
(not a shallow one). It checks the commit out as a git worktree in FOLDER
and builds both levels' final layouts there with that commit's own flow,
at 12 threads unless a third argument says otherwise. `make -C FOLDER
signoff THREADS=12` then runs that release's own full sign-off. Release
1.1's sums are in `runs/r20_release_1_1.checksums.txt` and release 1.2's in
`runs/r23_release_1_2.checksums.txt`. Release 1.2.1 needs no worktree: a
clone of its commit builds release 1.1 and the change by itself, and `make
checksums` compares all 37 sums with both lists.

Since release 1.1:

| change | release 1.1 (r20) | releases 1.2 (r23) and 1.2.1 (r24) |
|---|---|---|
| `STATUS[15:12]` | reads 0 | ALIGN_ERR, set by each lane's `align_err`, write 1 to clear |
| `ID` | `0xADCA0001` | `0xADCA0011` |
| used spares (top) | none | 40 of 280, in 9 clusters; 4 flops are new CLK_CORE sinks off the scan chains |
| layers whose wiring changed | none | M1 to M6 and V1 to V5, all north of the lanes |
| testbench | release 1.0's cases | adds the ALIGN_ERR and ID cases (`eco/tb.patch` in 1.2.1) |

What stays open: the three mutants in `signoff/pending` that survive the
testbench, each with the reason no port shows it, and a listed miss of
release 1.2. The four ALIGN_ERR flag registers are spare flops with no scan
input, so scan does not cover them or 19 gates around them (23 cells). The
thinnest margins are hold at FF, +3.1 ps at the top and in flat timing
(`acc[9]`'s `bypass_word[37]` into its SRAM's `wdata_in[37]`), and hold at
SS, +5.1 ps at the top (`acc[12]`'s `drain_positive` into
`bypass_word[35]`). Both are above zero but short of the flow's 10 ps hold
margin, and a metal-only change cannot add hold buffers.

RTL freeze: commit e29267a. Every later RTL change names its reason (a model
counterexample, a bench case, a review finding or a release's change) in its
commit.

## Targets and results

Figures of run r24 (commit 04c7e59, release 1.2.1) unless another run is named. The top's figures are the change's, the released top.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks, `lock` among them | r24, 04c7e59 |
| sign-off, release 1.1's top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | r24, 04c7e59 |
| sign-off, the change | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `frozen` against release 1.1's top and the change's 7 goals among them | r24, 04c7e59 |
| metal-only change | cells added, removed, moved and resized 0; M7 to M9, supply grid and lanes' M6 bands unchanged | 0, 0, 0, 0; 78 nets routed again (goal at most 80); wiring changed on M1 to M6 and V1 to V5, all at y = 60.8 um or above | r24 (sign-off `frozen` and goals, `scripts/route_diff.py`) |
| base is release 1.1 | every stage and lane view checksum equal | 33 of 33 | r24 (`make base`) |
| the change is release 1.2 | the changed top's synthesis, databases and netlist equal r23's | 4 of 4 | r24 (`make checksums`) |
| die area | lane 5,180 um2, top 48,000 um2 | lane 5,173.2 um2, top 47,922.2 um2 | r24, 04c7e59 |
| setup at SS, extracted | 0 | lane +13.6 ps, top +32.2 ps | r24, 04c7e59 |
| hold at SS, TT and FF, extracted | 0 | lane +10.0 ps at FF; top +5.1, +10.1 and +3.1 ps | r24, 04c7e59 |
| flat timing, top with lanes | 0 | func +32.2 ps setup at SS, +3.1 ps hold at FF; shift +319.1 ps and +3.1 ps | r24 (own check) |
| CLK_CORE insertion and skew, all levels, the used spare flops included | 595 +/- 50 ps, 100 ps | 578.3 to 609.2 ps (mean 590.3), skew 30.9 ps at SS over 20,735 sinks; 317.7 to 364.7 ps, skew 47.0 ps at FF | r24 (own check) |
| port registers from the mean at SS | CLK_CORE 47.1 ps, LCLK 94.1 ps | lane LCLK 41.5 ps, top CLK_CORE 11.1 ps | r24, 04c7e59 |
| clock-pin slew at TT | 60 ps | lane 27.6 ps, top 27.2 ps | r24, 04c7e59 |
| signal slew at SS | 320 ps | lane 284.0 ps, top 293.9 ps | r24, 04c7e59 |
| Gray-bus spread and launch | 120 ps, 750 ps | 66.1 ps and 116.5 ps at SS, 32.6 ps and 57.2 ps at FF | r24 (own check) |
| static IR drop | 1% lane, 2% top | lane 0.22%, top 1.35% (800 feed points per rail) | r24, 04c7e59 |
| DRC, LVS, routing | clean | pass at both levels (the deck on sign-off's window draw); 0 router markers | r24, 04c7e59 |
| samples per core cycle on `dout` | 8 | 8.000 | bench `workload`, r24 |
| lane pin to `dout` latency | 24 core cycles, equal with no skew | 109 of 109 skew, window and drift cases pass, at most 22.50 | `make latency-sim` on the change's RTL and both levels' netlists, r24 |
| SLVT share of cells | at most 35% | lane 8.7%, top 6.5% | r24 (own check) |
| utilization | lane 50 to 72% (sized at 56%) | lane 66.0%, top 16.0% of the core outside the macros | r24 (own check) |
| M6 tracks free over each lane | a third, 270 of 810 | 279 | r20 (views stage; the change leaves the bands as they were) |
| spare cells | about 1% of each level's cells | lane 198 with 18 complete clusters, none used; top 308 with 28 complete clusters, 40 used as the spare map says, 240 unused spares tied and open | r24 (spare check) |
| scan shift through every chain | every chain | 2 lane chains and 10 top chains shift their length; the 4 flag flops are on none (listed miss) | r24 (own check) |
| no unknown control output after reset | none | none | four-state reset simulation, r24 |
| mutants caught, top | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 | sign-off `mutants`, r24 |
| mutants caught, lane | 26 of 30, 14 of 20 in control logic | 30 of 30, 18 of 20 | sign-off `mutants`, r24 |
| coverage | 90% of lines and branches | top 98.46% and 97.14%, lane 100% | sign-off `coverage`, r24 |
| power (workload) | none | lane 5.15 mW, top 162.9 mW | r24, 04c7e59 |

Run r23 (d9be2de) is release 1.2 (`runs/r23_release_1_2.rst`), whose
layouts r24 repeated by checksum. Runs r21 and r22 tried the change on run r20's top and in a first
`make signoff` (`runs/r21_patch_trials.rst`, `runs/r22_first_patch_signoff.rst`).
Run r20 (181a80c) is release 1.1 (`runs/r20_release_1_1.rst`), run r18
(e59054a) its first candidate, and run r17 judged its outline. Run r15
(2cf4387) is release 1.0 (`runs/r15_closing_run.rst`), and run r16 repeated
it with an extended testbench. Run r11 (3098134) was the first uninterrupted
`make signoff`, and run r13 (71d8529) the first that passed.

## Using it

You need the installed tools: `signoff` (the sign-off command; only its
SIGNOFF PASS counts), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Python 3 with pytest, KLayout's Python module (`$PYTHON_EXE`),
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and rumur (Debian
package) for `make model`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | sign-off's lock, design, bench, mutant and coverage checks on the lane and on the change's patched copy, lock, design, bench and the fault copy on release 1.1's top, the model and document tests, the lane through global placement with its constraint checks, `signoff run --early` on both levels, and the floorplan check with its bad-input test |
| `make`, `make lane-final`, `make top-final` | release 1.1's layouts of both levels from the tree, in `build/adccal_lane/` and `build/adccal/`, with the layout stages at 12 threads whatever `THREADS` says |
| `make base` | builds release 1.1's lane with its views and top, and stops unless the 33 stage and lane view checksums equal `runs/r20_release_1_1.checksums.txt`; the change needs its proof |
| `make eco-copy` | the change's sources: `rtl/` and `tb/` with `eco/rtl.patch` and `eco/tb.patch` applied, and a `design.json` naming them, in `build/eco/` |
| `make eco-final`, `make eco-views` | the change's synthesis and layout (`eco/patch.tcl` with `eco/adccal.spares` on release 1.1's final top), and the released top's hand-off views, in `build/adccal_eco/` |
| `make views` | the hand-off views of the lane and of release 1.1's top (GDS, LEF, Liberty, netlists, SPEF, constraints per mode), see the integration notes |
| `make gray-report`, `make latency-sim` | the Gray-bus report of the final databases, and the lane latency simulation on the RTL and the final netlists |
| `make own-checks`, `make own-checks-test` | the project's own checks on the lane and the change (`OWN_TOP=base`: release 1.1's top), and each check on its bad input |
| `make checksums` | an MD5 of every stage's netlist and database and of the change's, compared with release 1.1's and release 1.2's lists |
| `make signoff` | builds and proves release 1.1, applies the change, and runs sign-off on the lane, release 1.1's top and the change, and the own checks (hours, outside CI) |
| `make bench` | every run of the testbench in Verilator |
| `make model` | the Murphi models of the buffer protocol and the bank pipeline |

`build/` is local and never committed.

CI runs all 12 testbench runs on the lane's RTL, on release 1.1's top and on
the change's patched copy. The top's mutants and coverage run on the change's
copy alone, which is the released RTL and differs from release 1.1's in
`apb_regs` only; `make signoff` runs them on release 1.1's top as well. This
keeps CI near 20 minutes.

## Lane latency

`make latency-sim` skews the lanes by -2, 0 and +2 lane cycles in every
combination, puts one or two lanes' edges in their synchronizer window, and
drifts all lanes together. In run r24 all 109 cases pass with the same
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
