# adccal

adccal is the reference-ripple and memory-error corrector of a 16-slice,
8.5 GS/s time-interleaved SAR ADC. It corrects every sample with trims
selected by slice, bit and reference-load bin, removes the applied dither,
and estimates its own trims in the background with a sign-sign update over
14 accumulator SRAMs. It is built in ASAP7 at a 1.0625 GHz core clock as
four hardened lane partitions (`adccal_lane`) and a top level (`adccal`)
with 16 SRAMs.

![Top level after placement, run r04](runs/img/r04_adccal_place.png)

The design is **not signed off**. Both levels are placed at the target
clocks; clock trees, routing, GDS and the full sign-off runs are not done
yet. The open items are listed in `signoff/pending`.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, placed, lane CLK_CORE | no worse than -47 ps at placement, 0 at sign-off | +201.0 ps | r04, 7859eb2 |
| setup at SS, placed, lane LCLK | no worse than -94 ps at placement, 0 at sign-off | +788.0 ps | r04, 7859eb2 |
| setup at SS, placed, top CLK_CORE | no worse than -47 ps at placement, 0 at sign-off | +69.5 ps (LCLK0..3 +520 ps or more) | r04, 7859eb2 |
| `scan_en` bound at SS, placed | 750 ps flat (lane 300, top 450) | met: +14.9 ps lane, +69.5 ps or more top | r04, 7859eb2 |
| hold at FF, placed | 0 | +10.8 ps lane, +8.9 ps top | r04, 7859eb2 |
| samples per core cycle on `dout` | 8 | 8.000 | bench `workload`, 75841e1 |
| lane pin to `dout` latency | 24 core cycles, equal with no skew | 13.14 on every lane with no skew; 21.98 early lane at -2/+2 lane cycles (differences equal the skew); 22.03 after a common early drift | bench `latency`, `skew`, `drift_early`, 75841e1 |
| SLVT share of cells | at most 35% | 8.4% lane, 4.9% top | r04, 7859eb2 |
| lane cells (estimate 21,000) | none | 13,768 at NUM_BINS 4, the largest setting | r04 synthesis, 7859eb2 |
| top's own cells (estimate 17,000) | none | 17,589 | r04 synthesis, 7859eb2 |
| skew and insertion, CLK_CORE and LCLK | 100/595 ps, 80/350 ps | not measured: no clock tree yet | |
| Gray-bus spread and launch | 120 ps, 750 ps | not measured: no routed layout yet | |
| static IR drop | 1% lane, 2% top | not measured | |
| mutants caught, top | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 | sign-off `mutants`, baa7d5c |
| mutants caught, lane | 26 of 30, 14 of 20 in control logic | 29 of 30, 16 of 20 | sign-off `mutants`, baa7d5c |
| sign-off | SIGNOFF PASS at both levels | not run in full | |

## Using it

You need the installed tools: `signoff` (the sign-off command; only its
SIGNOFF PASS counts), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Python 3 with pytest, KLayout's Python module (`$PYTHON_EXE`),
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and rumur (Debian
package) for `make model`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | sign-off's lock, design, bench and mutant checks on both levels, the model tests, the lane through global placement with its constraint checks, `signoff run --early` on both levels, and the floorplan check with its bad-input test |
| `make lane`, `make top` | synthesis, floorplan, power grid and placement of a level, databases in `build/LEVEL/` |
| `make bench` | every run of the testbench in Verilator |
| `make model` | the Murphi models of the buffer protocol and the bank pipeline |

`build/` is local and never committed.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and
  budgets.
- `doc/interface.rst`: ports, registers and what happens where requests
  meet.
- `doc/design_review.rst`: the review findings and what covers them.
- `doc/model_checking.rst`: the Murphi models.
- `runs/README.rst`: the run table and records.
