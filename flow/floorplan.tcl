# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $level
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Swap the flops for their scan twins before sizing
source $flow_dir/scan_replace.tcl
read_sdc $flow_sdc
set_wire_parasitics

proc snap_near {value grid offset} {
  return [expr {round(($value - $offset) / $grid) * $grid + $offset}]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Expand port patterns into names, bus bits in ascending order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {$ports eq ""} {
      error "floorplan: no port matches $pattern"
    }
    set found {}
    foreach port $ports {
      set name [get_full_name $port]
      if {$name ni $names && $name ni $found} {
        lappend found $name
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Place a pin on the die edge, on the nearest track of the pin layer
proc place_edge_pin {name edge x} {
  set grid [$::block findTrackGrid [$::tech findLayer $::pin_layer]]
  lassign [lrange [$grid getGridX] 0 1] first second
  set x [snap_near $x [um [expr {$second - $first}]] [um $first]]
  set length 0.192
  set y [expr {$edge eq "south" ? $length / 2 : $::die_height - $length / 2}]
  place_pin -pin_name $name -layer $::pin_layer -location [list $x $y] \
    -pin_size [list 0.024 $length] -force_to_die_boundary
}

# Spread pins evenly along part of an edge
proc spread_pins {names edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    place_edge_pin $name $edge [expr {$from + ($index + 0.5) * $step}]
    incr index
  }
}

# Collect blocks by master, in index order
proc instances_of {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp $pattern [$inst getName] -> index]} {
      error "floorplan: cannot index [$inst getName] by $pattern"
    }
    lappend found [list $index $inst]
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc place_block {inst x y orient} {
  set x [expr {round(floor($x / $::grid_x + 1e-9) * $::grid_x * $::dbu)}]
  set y [expr {round(floor($y / $::grid_y + 1e-9) * $::grid_y * $::dbu)}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

if {$level eq "adccal_lane"} {
  # Size the core from the scan netlist
  set cell_area [standard_cell_area]
  set core_area [expr {$cell_area / $core_utilisation}]
  set core_width [expr {sqrt($core_area / $core_aspect)}]
  lassign $core_margin margin_x margin_y
  lassign $die_grid grid_x grid_y
  set die_width [snap_near [expr {$core_width + 2 * $margin_x}] $grid_x 0]
  set die_height [snap_near [expr {$core_width * $core_aspect + 2 * $margin_y}] $grid_y 0]
  puts [format "floorplan: %.1f um2 of cells, die %.3f x %.3f um at %.0f%%" $cell_area $die_width $die_height \
    [expr {100 * $core_utilisation}]]

  # Keep the outline of the RTL freeze, which the top's floorplan and the locked area goal rest on
  if {[info exists die_size]} {
    lassign $die_size die_width die_height
    set core_fraction [expr {$cell_area / (($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y))}]
    puts [format "floorplan: die held at %.3f x %.3f um, %.1f%% of the core" $die_width $die_height \
      [expr {100 * $core_fraction}]]
  }

  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
  source $platform_dir/openRoad/make_tracks.tcl
  set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

  # Place converter pins by sample field, clock and marker in the middle
  set south {}
  for {set field 0} {$field < $sample_fields} {incr field} {
    if {$field == $sample_fields / 2} {
      lappend south lclk adc_frame
    }
    for {set bit 0} {$bit < $field_bits} {incr bit} {
      set index [expr {$field * $field_bits + $bit}]
      lappend south "adc_dec\[$index\]" "adc_dith\[$index\]" "adc_prbs\[$index\]"
    }
  }
  spread_pins $south south [expr {0.02 * $die_width}] [expr {0.98 * $die_width}]

  # Place core-side pins on the north edge
  spread_pins [port_names $north_pins] north [expr {0.02 * $die_width}] [expr {0.98 * $die_width}]

  # Keep the south band sparse
  set core [$block getCoreArea]
  set band_top [expr {[$core yMin] + round($south_band_height * $dbu)}]
  set band [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $band_top]
  $band setMaxDensity $south_band_density
  $band setSoft

  # Block M6 between the strap pairs for the top's routes
  # The strap offset places the centre line of the first strap, so each band is centred half a pitch above
  # the middle of its pair.
  set layer [$tech findLayer M6]
  set pitch [dict get $m6_straps pitch]
  set pair_centre [expr {([dict get $m6_straps width] + [dict get $m6_straps spacing]) / 2.0}]
  set centre [expr {[um [$core yMin]] + [dict get $m6_straps offset] + $pair_centre + $pitch / 2.0}]
  set bands 0
  while {$centre + $m6_band_height / 2 < [um [$core yMax]]} {
    set low [expr {round(($centre - $m6_band_height / 2) * $dbu)}]
    set high [expr {round(($centre + $m6_band_height / 2) * $dbu)}]
    odb::dbObstruction_create $block $layer 0 $low [expr {round($die_width * $dbu)}] $high
    set centre [expr {$centre + $pitch}]
    incr bands
  }
  puts "floorplan: $bands M6 bands of $m6_band_height um"
} else {
  # Size the die from the lane row and the macro row
  set lane_master [[ord::get_db] findMaster $lane_block]
  set lane_width [um [$lane_master getWidth]]
  set lane_height [um [$lane_master getHeight]]
  lassign $core_margin margin_x margin_y
  lassign $die_grid grid_x grid_y
  set row_width [expr {4 * $lane_width + 3 * $lane_channel}]
  set die_width [expr {ceil(($row_width + 2 * $margin_x) / $grid_x) * $grid_x}]
  set die_height [snap_near [expr {$port_strip + $lane_height + $upper_height + 2 * $margin_y}] $grid_y 0]
  puts [format "floorplan: lanes %.3f x %.3f um, die %.3f x %.3f um" \
    $lane_width $lane_height $die_width $die_height]

  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
  source $platform_dir/openRoad/make_tracks.tcl
  set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
  set core [$block getCoreArea]

  # Place the lanes in a row along the south edge, above the strip for the port buffers
  set lanes [instances_of $lane_block $lane_pattern]
  if {[llength $lanes] != 4} {
    error "floorplan: expected four lanes, found [llength $lanes]"
  }
  set x [expr {[um [$core xMin]] + ([um [$core dx]] - $row_width) / 2}]
  set lane_y [expr {[um [$core yMin]] + $port_strip}]
  foreach lane $lanes {
    place_block $lane $x $lane_y R0
    set x [expr {$x + $lane_width + $lane_channel}]
  }

  # Place the banks in FN and N pairs, pins facing a shared logic column,
  # with the image pair and the update engine's column among them
  set banks [instances_of fakeregfile_128x64 $bank_pattern]
  set images [instances_of fakeram_256x64 $image_pattern]
  set groups {}
  for {set index 0} {$index < [llength $banks]} {incr index 2} {
    if {$index == 2 * $bank_pairs_west} {
      lappend groups $images
    }
    lappend groups [lrange $banks $index [expr {$index + 1}]]
  }
  set macro_width 0.0
  foreach inst [concat $banks $images] {
    set macro_width [expr {$macro_width + [um [[$inst getMaster] getWidth]]}]
  }
  set column [expr {([um [$core dx]] - $macro_width) / [llength $groups] - 2 * $grid_x}]
  set x [um [$core xMin]]
  foreach group $groups {
    lassign $group west east
    foreach inst [list $west $east] orient {MY R0} {
      set height [um [[$inst getMaster] getHeight]]
      place_block $inst $x [expr {[um [$core yMax]] - $height}] $orient
      set x [expr {$x + [um [[$inst getMaster] getWidth]] + $grid_x}]
      if {$orient eq "MY"} {
        set x [expr {$x + $column}]
      }
    }
  }
  puts [format "floorplan: %d macros in %d pairs, logic columns %.1f um" \
    [expr {[llength $banks] + [llength $images]}] [llength $groups] $column]

  # Place each converter port under the lane pin on its net
  set placed {}
  foreach lane $lanes {
    set lane_bottom [[$lane getBBox] yMin]
    foreach iterm [$lane getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      if {[$box yMin] != $lane_bottom} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        place_edge_pin [$bterm getName] south [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend placed [$bterm getName]
      }
    }
  }
  puts "floorplan: [llength $placed] converter ports under their lanes"

  # Place the north pins: APB at the west, each lane's dout bits above it, clock and controls in the middle
  set lane_x [lmap lane $lanes {um [[$lane getBBox] xMin]}]
  spread_pins [port_names $apb_pins] north [um [$core xMin]] [expr {[lindex $lane_x 0] + 0.3 * $lane_width}]
  for {set index 0} {$index < 4} {incr index} {
    set bits {}
    for {set bit 0} {$bit < $dout_lane_bits} {incr bit} {
      lappend bits "dout\[[expr {$index * $dout_lane_bits + $bit}]\]"
    }
    set from [expr {$index == 0 ? 0.35 : ($index == 2 ? 0.15 : 0.03)}]
    set to [expr {$index == 1 ? 0.85 : 0.97}]
    set left [lindex $lane_x $index]
    spread_pins $bits north [expr {$left + $from * $lane_width}] [expr {$left + $to * $lane_width}]
  }
  spread_pins [port_names $centre_pins] north [expr {[lindex $lane_x 1] + 0.88 * $lane_width}] \
    [expr {[lindex $lane_x 2] + 0.12 * $lane_width}]
}

# Insert well taps and end caps
# Rows cut narrower than 14 um beside a block would get no tap, so they are removed.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# Report
set block_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set block_area [expr {$block_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
}
set report [open $build_dir/2_floorplan.rpt w]
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area [standard_cell_area]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts $report [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
puts $report [format "core %.3f x %.3f um" [um [$core dx]] [um [$core dy]]]
puts $report [format "cells %d, %.1f um2" [llength [$block getInsts]] $cell_area]
puts $report [format "blocks %.1f um2" $block_area]
puts $report [format "utilisation %.1f%% of the area outside blocks" \
  [expr {100.0 * $cell_area / ($core_area - $block_area)}]]
puts $report [format "runtime %d s" [stage_seconds]]
close $report
puts [read [open $build_dir/2_floorplan.rpt]]

write_db $build_dir/2_floorplan.odb
