# Top level constraints

# The shift mode sources this file with sdc_mode set to shift.
if {![info exists sdc_mode]} {
    set sdc_mode func
}
set shift [expr {$sdc_mode eq "shift"}]
set core_period [expr {$shift ? 10000.0 : 941.176}]
set lane_period [expr {$shift ? 10000.0 : 1882.352}]
set apb_period 10000.0

# Clocks
create_clock -name CLK_CORE -period $core_period [get_ports clk_core]
create_clock -name PCLK -period $apb_period [get_ports pclk]
for {set lane 0} {$lane < 4} {incr lane} {
    create_clock -name LCLK$lane -period $lane_period [get_ports lclk$lane]
}
set_clock_uncertainty -setup 30 [get_clocks CLK_CORE]
set_clock_uncertainty -setup 55 [get_clocks LCLK*]
set_clock_uncertainty -setup 300 [get_clocks PCLK]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate for on-chip variation, and the memories' typical-only views by 10%
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# Hold the scan enable high while shifting
if {$shift} {
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads, left out when a timing view is written
if {![info exists sdc_without_ports] || !$sdc_without_ports} {
    source [file join [file dirname [info script]] adccal.ports.sdc]
}

source /opt/signoff/sdc.tcl

# Converters
# Budgets count from each LCLK pin, because the converter forwards LCLK with its data.
for {set lane 0} {$lane < 4} {incr lane} {
    set inputs [get_ports [list adc${lane}_dec* adc${lane}_dith* adc${lane}_frame]]
    set_input_delay -clock LCLK$lane -max 750 $inputs
    set_input_delay -clock LCLK$lane -min 0 $inputs
    set_output_delay -clock LCLK$lane -max 850 [get_ports adc${lane}_prbs*]
    set_output_delay -clock LCLK$lane -min 0 [get_ports adc${lane}_prbs*]
}

# Downconverter
set outside [at_mean_arrival CLK_CORE]
set_output_delay {*}$outside -max 470 [get_ports {dout* dout_valid}]
set_output_delay {*}$outside -min 0 [get_ports {dout* dout_valid}]

# APB
set apb [at_mean_arrival PCLK]
set_input_delay {*}$apb -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan
for {set lane 0} {$lane < 4} {incr lane} {
    set lane_outside [at_mean_arrival LCLK$lane]
    set_input_delay {*}$lane_outside -max [expr {0.4 * $lane_period}] [get_ports "scan_in\[[expr {2 * $lane}]\]"]
    set_input_delay {*}$lane_outside -min 0 [get_ports "scan_in\[[expr {2 * $lane}]\]"]
    set_output_delay {*}$lane_outside -max [expr {0.4 * $lane_period}] [get_ports "scan_out\[[expr {2 * $lane}]\]"]
    set_output_delay {*}$lane_outside -min 0 [get_ports "scan_out\[[expr {2 * $lane}]\]"]
}
set core_chains [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[8]}]
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] $core_chains
set_input_delay {*}$outside -min 0 $core_chains
set core_chains [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[8]}]
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] $core_chains
set_output_delay {*}$outside -min 0 $core_chains
set_input_delay {*}$apb -max [expr {0.4 * $apb_period}] [get_ports {scan_in[9]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$apb -max [expr {0.4 * $apb_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[9]}]

# Crossings
set first_stages [get_pins *stage_first*/D]

# Bound the launch to every synchronizer's first stage and drop its hold check, because the clocks have no fixed phase.
set_max_delay 750 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# The resets are asynchronous and reach only synchronizers, here and inside the lanes.
set_max_delay 750 -ignore_clock_latency -from [get_ports {rst_core_n rst_lane*_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n rst_lane*_n presetn}]

# The APB request is held in PCLK registers until the core has taken it, and the answer in CLK_CORE registers until PCLK has read it.
set request [get_cells {u_apb_regs.request_addr* u_apb_regs.request_write* u_apb_regs.request_wdata*}]
set_max_delay 750 -ignore_clock_latency -from $request -to [get_clocks CLK_CORE]
set_false_path -hold -from $request -to [get_clocks CLK_CORE]
set_max_delay 750 -ignore_clock_latency -from [get_cells u_apb_regs.answer_data*] -to [get_clocks PCLK]
set_false_path -hold -from [get_cells u_apb_regs.answer_data*] -to [get_clocks PCLK]

# scan_en is static in function and reaches every domain, so its tree is bounded rather than timed against one clock.
set_max_delay 750 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
