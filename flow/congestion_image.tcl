# Congestion picture at global route

source [file join [file dirname [info script]] common.tcl]
read_db $build_dir/5_grt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route the saved placement again, since the database keeps no congestion
# The stage's own route was timing-driven and this one is not, so a few nets can take other paths.
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $route_adjustment
global_route -allow_congestion

# Dump the heat map and draw it over the die
gui::set_display_controls "*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Instances/*" visible true
gui::dump_heatmap Routing $build_dir/5_grt.congestion.csv
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 800 $build_dir/5_grt.congestion.png

# Summarise the usage of the gcells outside blocks
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}
set handle [open $build_dir/5_grt.congestion.csv]
gets $handle
set counts {all 0 over90 0 over100 0}
set peak 0.0
while {[gets $handle line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set inside 0
  foreach box $blocks {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      set inside 1
      break
    }
  }
  if {$inside} continue
  dict incr counts all
  if {$value >= 90} { dict incr counts over90 }
  if {$value > 100} { dict incr counts over100 }
  set peak [expr {max($peak, $value)}]
}
close $handle
if {[dict get $counts all] == 0} {
  error "congestion: no gcells outside the blocks in the heat map"
}
puts [format "congestion: %d gcells outside blocks, %d at 90%% or more, %d over 100%%, peak %.1f%%" \
  [dict get $counts all] [dict get $counts over90] [dict get $counts over100] $peak]
puts "congestion: picture in $build_dir/5_grt.congestion.png"
