# adccal

adccal is the reference-ripple and memory-error corrector of a 16-slice,
8.5 GS/s time-interleaved SAR ADC. It corrects every sample with trims
selected by slice, bit and reference-load bin, removes the applied dither,
and estimates its own trims in the background with a sign-sign update over
14 accumulator SRAMs. It is built in ASAP7 at a 1.0625 GHz core clock as
four hardened lane partitions (`adccal_lane`) and a top level (`adccal`)
with 16 SRAMs.

![Top level after routing, run r15: SRAMs in red along the north edge, the top's logic in green and blue, the four lanes hatched along the south edge, the M7 grid in yellow](runs/img/r15_adccal_final.png)

**Release 1.0 is commit 2cf4387.** Run r15, one uninterrupted `make signoff`
from a clean clone of that commit, gave **SIGNOFF PASS at both levels**
(lane 27 checks, top 30), and every own check passed on its databases
(8 of 8, and each of the 9 checks failed on its bad input). Its record is
`runs/r15_closing_run.rst`, and the table below gives its figures.

What stays open is listed in `signoff/pending`: three mutants that survive
the testbench, each with the reason no port shows it. The thinnest margins
of r15 are the top's CLK_CORE port registers (44.9 ps against 47.1 ps) and
flat hold at FF (+3.0 ps).

RTL freeze: commit e29267a. Every later RTL change names its reason (a model
counterexample, a bench case or a review finding) in its commit.

## Targets and results

Figures of run r15 (commit 2cf4387, release 1.0) unless another run is named.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks | r15, 2cf4387 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | r15, 2cf4387 |
| die area | lane 5,180 um2, top 59,200 um2 | lane 5,173.2 um2, top 59,198.1 um2 | r15, 2cf4387 |
| setup at SS, extracted | 0 | lane +12.8 ps, top +31.4 ps | r15, 2cf4387 |
| hold at SS, TT and FF, extracted | 0 | lane +9.9 ps at FF; top +10.3, +10.3 and +10.1 ps | r15, 2cf4387 |
| flat timing, top with lanes | 0 | func +31.4 ps setup at SS, +3.0 ps hold at FF; shift +320.0 ps and +3.0 ps | r15 (own check) |
| CLK_CORE insertion and skew, all levels | 595 +/- 50 ps, 100 ps | 552.1 to 641.5 ps (mean 594.5), skew 89.5 ps at SS; 308.1 to 377.5 ps, skew 69.5 ps at FF | r15 (own check) |
| port registers from the mean at SS | CLK_CORE 47.1 ps, LCLK 94.1 ps | lane CLK_CORE 7.8 ps, lane LCLK 41.8 ps, top CLK_CORE 44.9 ps | r15, 2cf4387 |
| clock-pin slew at TT | 60 ps | lane 32.0 ps, top 31.4 ps | r15, 2cf4387 |
| Gray-bus spread and launch | 120 ps, 750 ps | 50.7 ps and 101.7 ps at SS, 25.8 ps and 50.7 ps at FF | r15 (own check) |
| static IR drop | 1% lane, 2% top | lane 0.22%, top 0.93% (960 feed points per rail) | r15, 2cf4387 |
| DRC, LVS, routing | clean | pass at both levels (the deck on sign-off's window draw); 0 router markers | r15, 2cf4387 |
| samples per core cycle on `dout` | 8 | 8.000 | bench `workload`, r15 |
| lane pin to `dout` latency | 24 core cycles, equal with no skew | 109 of 109 skew, window and drift cases pass, at most 22.50 | `make latency-sim` on the RTL and both levels' netlists, r15 |
| SLVT share of cells | at most 35% | lane 8.8%, top 6.0% | r15 (own check) |
| utilization | lane 50 to 72% (sized at 56%) | lane 65.6%, top 10.4% of the core outside the macros | r15 (own check) |
| scan shift through every chain | every chain | 2 lane chains and 10 top chains shift their length | r15 (own check) |
| no unknown control output after reset | none | none | four-state reset simulation, r15 |
| mutants caught, top | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 | sign-off `mutants`, r16 (f5742e3, testbench extended) |
| mutants caught, lane | 26 of 30, 14 of 20 in control logic | 30 of 30, 18 of 20 | sign-off `mutants`, r16 (f5742e3, testbench extended) |
| coverage | 90% of lines and branches | top 98.5% and 97.1%, lane 100% | sign-off `coverage`, r16 (f5742e3, testbench extended) |
| power (workload) | none | lane 5.15 mW, top 163.3 mW | r15, 2cf4387 |

Run r11 (commit 3098134, one uninterrupted `make signoff`) failed only the
die-area goals and two slew pins; its record is `runs/r11_first_clean_run.rst`.
Run r12 passed on the content of f6487bc but was finished by hand
(`runs/r12_held_outline.rst`). Run r13 (71d8529) was the first uninterrupted
pass, before the fixes of review cases R2, R3 and R6 (`runs/r13_clean_signoff.rst`).
Run r16, one uninterrupted `make signoff` of f5742e3, which has the RTL, flow
and constraints of release 1.0 and an extended testbench, passed at both
levels with the same figures within 0.1 ps and caught one more mutant at each
level (`runs/r16_bench_rerun.rst`).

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
| `make lane`, `make top` | synthesis, floorplan, power grid and placement of a level, databases in `build/LEVEL/` |
| `make lane-final`, `make top-final` | clock trees, routing, the ECO on the routed layout (repair on extracted wires at SS, TT and FF) and the final layout with its GDS |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, constraints per mode), see `doc/integration.rst` |
| `make gray-report`, `make latency-sim` | the Gray-bus report of the final databases, and the lane latency simulation on the RTL and the final netlists |
| `make own-checks`, `make own-checks-test` | the project's own checks on the final layouts, and each check on its bad input |
| `make signoff` | rebuilds both levels from the sources and runs sign-off and the own checks (hours, outside CI) |
| `make bench` | every run of the testbench in Verilator |
| `make model` | the Murphi models of the buffer protocol and the bank pipeline |

`build/` is local and never committed.

## Lane latency

`make latency-sim` skews the lanes by -2, 0 and +2 lane cycles in every
combination, puts one or two lanes' edges in their synchronizer window, and
drifts all lanes together. In run r15 all 109 cases pass with the same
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
