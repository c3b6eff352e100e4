# Lane crossings in the flat view

foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set first_stages [get_pins $lane/*stage_first*/D]
  if {[llength $first_stages] == 0} {
    error "flat_lanes: $lane has no synchronizer stages"
  }

  # Bound the launch to each synchronizer's first stage and drop its hold check, because the clocks have no fixed phase.
  set_max_delay 750 -ignore_clock_latency -to $first_stages
  set_false_path -hold -to $first_stages

  # Buffer entries are read in CLK_CORE only after the synchronized write pointer has passed them.
  set slots [get_cells $lane/*slot_data*]
  set_max_delay 750 -ignore_clock_latency -from $slots -to [get_clocks CLK_CORE]
  set_false_path -hold -from $slots -to [get_clocks CLK_CORE]
}
