# Lane partition constraints

# The shift mode sources this file with sdc_mode set to shift.
if {![info exists sdc_mode]} {
    set sdc_mode func
}
set shift [expr {$sdc_mode eq "shift"}]
set core_period [expr {$shift ? 10000.0 : 941.176}]
set lane_period [expr {$shift ? 10000.0 : 1882.352}]

# Clocks
create_clock -name CLK_CORE -period $core_period [get_ports clk_core]
create_clock -name LCLK -period $lane_period [get_ports lclk]
set_clock_uncertainty -setup 30 [get_clocks CLK_CORE]
set_clock_uncertainty -setup 55 [get_clocks LCLK]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the scan enable high while shifting
if {$shift} {
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads, left out when a timing view is written
if {![info exists sdc_without_ports] || !$sdc_without_ports} {
    source [file join [file dirname [info script]] adccal_lane.ports.sdc]
}

source /opt/signoff/sdc.tcl

# Converter
# Budgets count from the LCLK pin, because the converter forwards LCLK with its data.
# The top's wiring adds 50 ps to the converter's 750 and 850 ps.
set_input_delay -clock LCLK -max 800 [get_ports {adc_dec* adc_dith* adc_frame}]
set_input_delay -clock LCLK -min 0 [get_ports {adc_dec* adc_dith* adc_frame}]
set_output_delay -clock LCLK -max 900 [get_ports adc_prbs*]
set_output_delay -clock LCLK -min 0 [get_ports adc_prbs*]

# Core side
# The lane registers every port, so it keeps 40% of the period and the top the rest.
set outside [at_mean_arrival CLK_CORE]
set core_budget [expr {0.6 * 941.176}]
set core_inputs [get_ports {frame_tick trim_wen trim_addr* trim_wdata* trim_apply cfg_trim_en}]
set core_outputs [get_ports {lane_dout* lane_dout_valid feed_* frame_seen lane_aligned align_err}]
set_input_delay {*}$outside -max $core_budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $core_budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Scan
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports {scan_in[1]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports {scan_out[1]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[1]}]
set lane_outside [at_mean_arrival LCLK]
set_input_delay {*}$lane_outside -max [expr {0.4 * $lane_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$lane_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$lane_outside -max [expr {0.4 * $lane_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$lane_outside -min 0 [get_ports {scan_out[0]}]

# Crossings
set first_stages [get_pins *stage_first*/D]

# Bound the launch to every synchronizer's first stage and drop its hold check, because the clocks have no fixed phase.
set_max_delay 750 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# The resets and the dither enable are asynchronous and reach only synchronizers.
set_max_delay 750 -ignore_clock_latency -from [get_ports {rst_lane_n rst_core_n cfg_dither_en}]
set_false_path -hold -from [get_ports {rst_lane_n rst_core_n cfg_dither_en}]

# The lane number is tied at the top and seeds the LCLK side PRBS, so it never changes in operation.
set_max_delay 750 -ignore_clock_latency -from [get_ports cfg_lane_id*]
set_false_path -hold -from [get_ports cfg_lane_id*]

# Buffer entries are read in CLK_CORE only after the synchronized write pointer has passed them.
set_max_delay 750 -ignore_clock_latency -from [get_cells *slot_data*] -to [get_clocks CLK_CORE]
set_false_path -hold -from [get_cells *slot_data*] -to [get_clocks CLK_CORE]

# scan_en is static in function and reaches every domain, so its tree is bounded rather than timed against one clock.
# The lane takes 300 ps of the 750 ps, so that the top's tree to four lanes fits in the rest.
set_max_delay 300 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
