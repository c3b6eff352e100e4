# adccal_lane_1200: lane partition at the 1,200 MHz grade, the specification's limits
kind = "block"
kit = "asap7"

# planned size, twice the 21,000-cell estimate of one lane
cells = 42000

[limits]
# the lane's share of the 3% per rail
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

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

# the outline of the 1,062.5 MHz grade, so that the faster grade takes the same place in the chip
[[goal]]
figure = "die_area_um2"
max = 5180
