# adccal

adccal is the reference-ripple and memory-error corrector of a 16-slice,
8.5 GS/s time-interleaved SAR ADC. It corrects every sample with trims
selected by slice, bit and reference-load bin, removes the applied dither,
and estimates its own trims in the background with a sign-sign update over
14 accumulator SRAMs. It is built in ASAP7 at a 1.0625 GHz core clock as
four hardened lane partitions (`adccal_lane`) and a top level (`adccal`)
with 16 SRAMs.

![Top level after routing, run r20: SRAMs in red along the north edge, the top's logic in green and blue, the four lanes hatched along the south edge, the M7 grid in yellow](runs/img/r20_adccal_final.png)

**Release 1.1 is commit 181a80c.** Run r20, one uninterrupted `make signoff`
from a clean clone of that commit, gave **SIGNOFF PASS at both levels**
(lane 27 checks, top 30), and every own check passed on its databases
(8 of 8, and each of the 9 checks failed on its bad input). Its record is
`runs/r20_release_1_1.rst`, and the table below gives its figures.

Release 1.1 changes the layouts only. The RTL, constraints and testbench are
those of release 1.0 (commit 2cf4387, tag 1.0, run r15), which stays
buildable from its tag. Since release 1.0:

| change | release 1.0 (r15) | release 1.1 (r20) |
|---|---|---|
| top outline | 435.024 x 136.080 um, 59,198.1 um2 | 435.024 x 110.160 um, 47,922.2 um2 |
| top logic utilization | 10.4% | 16.0% |
| M6 tracks kept free over each lane | nine 1.8 um bands, about 229 of 810 by the wide-spacing count (worked out by hand) | nine 2.16 um bands, 279 of 810 (views stage) |
| spare cells | none | 198 in the lane (18 clusters), 308 in the top (28 clusters), about 1% of the cells, tie cells included |
| CLK_CORE at SS, every sink | 552.1 to 641.5 ps, skew 89.5 ps | 575.6 to 609.3 ps, skew 33.7 ps |
| top CLK_CORE port registers from the mean | 44.9 ps (limit 47.1 ps) | 23.2 ps |
| repeatability | two runs of one commit differed from the lane's clock stage | two builds of one commit gave the same checksum for every stage (run r18) |

What stays open is listed in `signoff/pending`: three mutants that survive
the testbench, each with the reason no port shows it. The thinnest margins
of r20 are hold at FF, +3.3 ps at the top and in flat timing, and hold at SS,
+5.2 ps at the top, both short of the flow's 10 ps hold margin though above
zero.

RTL freeze: commit e29267a. Every later RTL change names its reason (a model
counterexample, a bench case or a review finding) in its commit.

## Targets and results

Figures of run r20 (commit 181a80c, release 1.1) unless another run is named.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks | r20, 181a80c |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | r20, 181a80c |
| die area | lane 5,180 um2, top 59,200 um2 (release 1.1 aims at 48,000 um2) | lane 5,173.2 um2, top 47,922.2 um2 | r20, 181a80c |
| setup at SS, extracted | 0 | lane +13.6 ps, top +32.2 ps | r20, 181a80c |
| hold at SS, TT and FF, extracted | 0 | lane +10.0 ps at FF; top +5.2, +10.0 and +3.3 ps | r20, 181a80c |
| flat timing, top with lanes | 0 | func +32.2 ps setup at SS, +3.3 ps hold at FF; shift +319.1 ps and +3.3 ps | r20 (own check) |
| CLK_CORE insertion and skew, all levels | 595 +/- 50 ps, 100 ps | 575.6 to 609.3 ps (mean 590.3), skew 33.7 ps at SS; 316.9 to 364.7 ps, skew 47.8 ps at FF | r20 (own check) |
| port registers from the mean at SS | CLK_CORE 47.1 ps, LCLK 94.1 ps | lane LCLK 41.5 ps, top CLK_CORE 23.2 ps | r20, 181a80c |
| clock-pin slew at TT | 60 ps | lane 27.6 ps, top 27.2 ps | r20, 181a80c |
| Gray-bus spread and launch | 120 ps, 750 ps | 66.1 ps and 116.5 ps at SS, 32.6 ps and 57.2 ps at FF | r20 (own check) |
| static IR drop | 1% lane, 2% top | lane 0.22%, top 1.35% (800 feed points per rail) | r20, 181a80c |
| DRC, LVS, routing | clean | pass at both levels (the deck on sign-off's window draw); 0 router markers | r20, 181a80c |
| samples per core cycle on `dout` | 8 | 8.000 | bench `workload`, r20 |
| lane pin to `dout` latency | 24 core cycles, equal with no skew | 109 of 109 skew, window and drift cases pass, at most 22.50 | `make latency-sim` on the RTL and both levels' netlists, r20 |
| SLVT share of cells | at most 35% | lane 8.7%, top 6.5% | r20 (own check) |
| utilization | lane 50 to 72% (sized at 56%) | lane 66.0%, top 16.0% of the core outside the macros | r20 (own check) |
| M6 tracks free over each lane | a third, 270 of 810 | 279 | r20 (views stage) |
| spare cells | about 1% of each level's cells | lane 198, top 308 in the final netlists; in the lane's final layout all 18 clusters complete, none on a chain or clock net | r20 (placement reports; floorplan check's spare line, run by hand on the lane's final layout) |
| scan shift through every chain | every chain | 2 lane chains and 10 top chains shift their length | r20 (own check) |
| no unknown control output after reset | none | none | four-state reset simulation, r20 |
| mutants caught, top | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 | sign-off `mutants`, r20 |
| mutants caught, lane | 26 of 30, 14 of 20 in control logic | 30 of 30, 18 of 20 | sign-off `mutants`, r20 |
| coverage | 90% of lines and branches | top 98.5% and 97.1%, lane 100% | sign-off `coverage`, r20 |
| power (workload) | none | lane 5.15 mW, top 162.9 mW | r20, 181a80c |

Run r18 (e59054a) had the same layouts up to the top's ECO and failed one
routing marker at the top and the own clock report on the spare flops
(`runs/r18_first_release_candidate.rst`); commits 64214a7 and 181a80c fix
both. Run r17 judged the new outline on its own (`runs/r17_top_outline.rst`).
Run r15 (2cf4387) is release 1.0 (`runs/r15_closing_run.rst`), and run r16
repeated it with an extended testbench (`runs/r16_bench_rerun.rst`).
Run r11 (commit 3098134, one uninterrupted `make signoff`) failed only the
die-area goals and two slew pins; its record is `runs/r11_first_clean_run.rst`.
Run r12 passed on the content of f6487bc but was finished by hand
(`runs/r12_held_outline.rst`). Run r13 (71d8529) was the first uninterrupted
pass, before the fixes of review cases R2, R3 and R6 (`runs/r13_clean_signoff.rst`).

## Using it

You need the installed tools: `signoff` (the sign-off command; only its
SIGNOFF PASS counts), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Python 3 with pytest, KLayout's Python module (`$PYTHON_EXE`),
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and rumur (Debian
package) for `make model`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | sign-off's lock, design, bench, mutant and coverage checks on both levels, the top's fault copies, the model tests, the lane through global placement with its constraint checks, `signoff run --early` on both levels, and the floorplan check with its bad-input test |
| `make base` | builds release 1.1 (commit 181a80c) in the worktree `build/base` with its own flow at 12 threads, whatever `THREADS` says, and stops unless its stage and lane view checksums equal `runs/r20_release_1_1.checksums.txt`; `build/adccal_lane` then links to its lane |
| `make top-final` | the metal-only change of release 1.1's top (`flow/patch.tcl` with `flow/adccal.patch`): the final layout, netlist, GDS and parasitics in `build/adccal/` |
| `make lane`, `make top` | synthesis, floorplan, power grid and placement of a level from the sources, in `build/LEVEL/` (refused while `build/adccal_lane` is release 1.1's lane) |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, constraints per mode), the lane's from the base, see `doc/integration.rst` |
| `make gray-report`, `make latency-sim` | the Gray-bus report of the final databases, and the lane latency simulation on the RTL and the final netlists |
| `make own-checks`, `make own-checks-test` | the project's own checks on the final layouts, and each check on its bad input |
| `make checksums` | an MD5 of every stage's netlist and database, to compare two runs of one commit |
| `make signoff` | builds and proves the base, applies the change, and runs sign-off and the own checks (hours, outside CI) |
| `make bench` | every run of the testbench in Verilator |
| `make model` | the Murphi models of the buffer protocol and the bank pipeline |

`build/` is local and never committed.

## Lane latency

`make latency-sim` skews the lanes by -2, 0 and +2 lane cycles in every
combination, puts one or two lanes' edges in their synchronizer window, and
drifts all lanes together. In run r20 all 109 cases pass with the same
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
