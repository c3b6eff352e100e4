# adccal

adccal is the reference-ripple and memory-error corrector of a 16-slice,
8.5 GS/s time-interleaved SAR ADC. It corrects every sample with trims
selected by slice, bit and reference-load bin, removes the applied dither,
and estimates its own trims in the background with a sign-sign update over
14 accumulator SRAMs. It is built in ASAP7 at a 1.0625 GHz core clock as
four hardened lane partitions (`adccal_lane`) and a top level (`adccal`)
with 16 SRAMs.

![Top level after routing, run r12: SRAMs in red along the north edge, the top's logic in green and blue, the four lanes hatched along the south edge, the M7 grid in yellow](runs/img/r12_adccal_final.png)

Run r12 gave **SIGNOFF PASS at both levels** (lane 27 checks, top 30) on the
content of commit f6487bc, rebuilt from a clean clone, and the own checks
passed on its databases (8 of 8). It was not one uninterrupted `make signoff`: the run
was stopped at the lane's ECO stage, the clone was moved on by one commit that
changes only `flow/eco.tcl`, and make's remaining steps were run by hand in
order (see `runs/r12_held_outline.rst`). The design is therefore not yet
signed off by the project's own rule, and no release has been declared. A
clean `make signoff` of the closing commit is the next run.

Known weaknesses and open cases stand in `signoff/pending`: the lane's ECO
leaves 69 router markers that sign-off's deck did not judge in the windows it
drew, and design-review cases R2 and R3 are real faults of the lane
alignment that no run yet covers.

RTL freeze: commit e29267a. Every later RTL change names its reason (a model
counterexample, a bench case or a review finding) in its commit.

## Targets and results

Figures of run r12 (content of commit f6487bc) unless another run is named.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks | r12, f6487bc |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | r12, f6487bc |
| die area | lane 5,180 um2, top 59,200 um2 | lane 5,173.2 um2, top 59,198.1 um2 | r12, f6487bc |
| setup at SS, extracted | 0 | lane +0.5 ps, top +12.5 ps | r12, f6487bc |
| hold at SS, TT and FF, extracted | 0 | lane +8.8 ps at FF; top +10.7, +13.0 and +7.2 ps | r12, f6487bc |
| flat timing, top with lanes | 0 | func +12.5 ps setup at SS, +1.6 ps hold at FF; shift +312.6 ps and +1.6 ps | r12 (own check) |
| CLK_CORE insertion and skew, all levels | 595 +/- 50 ps, 100 ps | 546.4 to 636.0 ps (mean 610.0), skew 89.6 ps at SS; 306.6 to 382.6 ps, skew 76.0 ps at FF | r12 (own check) |
| CLK_CORE port registers | 47.1 ps from the mean | lane 46.8 ps, top 29.2 ps | r12, f6487bc |
| clock-pin slew at TT | 60 ps | lane 31.6 ps, top 31.4 ps | r12, f6487bc |
| Gray-bus spread and launch | 120 ps, 750 ps | 74.6 ps and 127.8 ps at SS, 37.6 ps and 62.9 ps at FF | r12 (own check) |
| static IR drop | 1% lane, 2% top | lane 0.20%, top 1.47% (960 feed points per rail) | r12, f6487bc |
| DRC, LVS, routing | clean | pass at both levels (the deck on sign-off's window draw); 69 router markers left in the lane | r12, f6487bc |
| samples per core cycle on `dout` | 8 | 8.000 | bench `workload`, r12 |
| lane pin to `dout` latency | 24 core cycles, equal with no skew | 13.50 on every lane with no skew, at most 22.50 in 109 skew, window and drift cases | `make latency-sim` on the RTL and both levels' netlists, r12 |
| SLVT share of cells | at most 35% | lane 8.6%, top 5.2% | r12 (own check) |
| utilization | lane 50 to 72% (sized at 56%) | lane 65.5%, top 10.5% of the core outside the macros | r12 (own check) |
| scan shift through every chain | every chain | 2 lane chains and 10 top chains shift their length | r12 (own check) |
| no unknown control output after reset | none | none | four-state reset simulation, r12 |
| mutants caught, top | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | sign-off `mutants`, r12 |
| mutants caught, lane | 26 of 30, 14 of 20 in control logic | 30 of 30, 17 of 20 | sign-off `mutants`, r12 |
| coverage | 90% of lines and branches | top 97.6% and 96.2%, lane 100% | sign-off `coverage`, r12 |
| power (workload) | none | lane 5.19 mW, top 163.7 mW | r12, f6487bc |

Run r11 (commit 3098134, one uninterrupted `make signoff`) failed only the
die-area goals and two slew pins; its record is `runs/r11_first_clean_run.rst`.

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
drifts all lanes together. In run r12 all 109 cases pass with the same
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
