# adccal_1200: top level at the 1,200 MHz grade, the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic, twice its 17,000-cell estimate
cells = 34000

[limits]
# 3% per rail in total: 2% at the top, 1% inside each lane
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[timing]
# launch to first synchronizer on every crossing
max_delay_ns = 0.75

# functional clocks: a 9.6 GS/s converter, so CLK_CORE at 1,200 MHz and LCLKn at 600 MHz;
# uncertainty stays in picoseconds, as the clock sources' jitter does not scale with the period
[[timing.clock]]
name = "CLK_CORE"
modes = ["func"]
period_ns = 0.833333
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "LCLK*"
modes = ["func"]
period_ns = 1.666667
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = "PCLK"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift at 100 MHz on every clock pin
[[timing.clock]]
name = "CLK_CORE"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "LCLK*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = "PCLK"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# converter: LCLKn is forwarded with the data, so the budget is against the clock pin
[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.85]
against = "pin"

# downconverter, clocked at the same 595 ps insertion
[[timing.port]]
name = "dout*"
modes = ["func"]
output_ns = [0.0, 0.47]

# APB3
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# sustained throughput of the workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

# the outline of the 1,062.5 MHz grade, so that the faster grade takes the same place in the chip
[[goal]]
figure = "die_area_um2"
max = 48000
