# Routing

source [file join [file dirname [info script]] common.tcl]
set clock_tree_built 1
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
if {$step ni {global detailed}} {
  error "route: ROUTE_STEP must be global or detailed"
}
load_stage [dict get {global 5_cts detailed 5_grt} $step]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $dont_use_cells

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $route_adjustment

# Count the markers in a router report
proc drc_count {file} {
  set count 0
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}

proc write_stage_report {name extra} {
  set report [open $::build_dir/$name.rpt w]
  report_slack $report
  report_clock_insertion $report
  report_area $report
  foreach line $extra {
    puts $report $line
  }
  puts $report [format "runtime %d s" [stage_seconds]]
  close $report
  puts [read [open $::build_dir/$name.rpt]]
}

if {$step eq "global"} {
  # Route globally, stopping on overflow
  set congestion $build_dir/5_grt.congestion.rpt
  file delete $congestion
  if {[catch {global_route -congestion_report_file $congestion -congestion_iterations 50 -verbose} message]} {
    write_db $build_dir/5_grt.failed.odb
    error "route: global routing failed, congestion in $congestion: $message"
  }

  # Repair on the routed wire lengths, then route the moved cells again
  estimate_parasitics -global_routing
  set repairs {}
  repair_design
  if {[worst_slack_ps ss max] < 0 || [worst_slack_ps ff max] < 0} {
    repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
    lappend repairs setup
  }
  if {[worst_slack_ps ss min] < $hold_margin_ps || [worst_slack_ps ff min] < $hold_margin_ps} {
    repair_timing -hold -hold_margin $hold_margin_ps
    lappend repairs hold
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/5_grt.incremental.rpt
  check_placement -verbose
  global_connect
  check_supplies

  # Check antennas on the global routes
  set antennas [check_antennas -report_file $build_dir/5_grt.antenna.txt]
  set overflow [expr {[file exists $congestion] ? [drc_count $congestion] : 0}]
  estimate_parasitics -global_routing
  report_checks -path_delay max -scenes ss -group_path_count 5 -format end > $build_dir/5_grt.setup.txt
  report_checks -path_delay min -scenes ff -group_path_count 5 -format end > $build_dir/5_grt.hold.txt
  write_stage_report 5_grt [list "overflow markers $overflow" "antenna violations $antennas" \
    "timing repair after global route: [expr {$repairs eq {} ? {none} : [join $repairs {, }]}]"]
  write_db $build_dir/5_grt.odb
  exit
}

# Route in detail
detailed_route -output_drc $build_dir/5_route.drc.rpt \
  -droute_end_iter $route_iterations -verbose 1

# Repair antennas, routing the repaired nets again
set antennas [check_antennas -report_file $build_dir/5_route.antenna.txt]
if {$antennas > 0} {
  repair_antennas -iterations 3
  detailed_route -output_drc $build_dir/5_route.drc.rpt \
    -droute_end_iter $route_iterations -verbose 1
  set antennas [check_antennas -report_file $build_dir/5_route.antenna.txt]
}
global_connect
check_supplies

set markers [drc_count $build_dir/5_route.drc.rpt]
write_db $build_dir/5_route.odb

# Report on extracted parasitics, after the database is saved because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_route.spef
}
report_checks -path_delay max -scenes ss -group_path_count 5 -format end > $build_dir/5_route.setup.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format end > $build_dir/5_route.hold.txt
write_stage_report 5_route [list "router markers $markers" "antenna violations $antennas"]
