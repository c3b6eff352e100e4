# Clock trees

source [file join [file dirname [info script]] common.tcl]
load_stage 4_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Centre of a list of instance terminals, in um
proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [um [expr {$x / $count}]] [um [expr {$y / $count}]]]
}

# Add a clock buffer between two nets, placed at x y in um
proc add_buffer {name master input output x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Name each net apart from its buffer, since a SPEF node name would otherwise read as a pin of the buffer
proc add_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  return $net
}

# Legalise the new buffers before timing them
# A chain of delay buffers stacked on one spot spreads out in legalisation, and each of its nets then adds 20 ps.
proc refresh_timing {} {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Mean SS arrival over pins, in ps
proc mean_arrival {pins} {
  return [lindex [arrival_range $pins ss] 1]
}

# Put a delay buffer between a buffer and its input net, and return the new buffer
proc delay_ahead {inst name} {
  set input [[$inst findITerm A] getNet]
  set net [add_net $name]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $net
  lassign [$inst getLocation] x y
  return [add_buffer $name $::delay_buffer $input $net [um $x] [um $y]]
}

# Put delay buffers in front of the buffer root until the mean SS arrival at pins reaches the target
# Each buffer goes between the root's input net and the root, so the branch alone is delayed.
proc delay_branch {root pins target name} {
  set added 0
  set step 0.0
  set arrival [mean_arrival $pins]
  while {$arrival + $step / 2 < $target} {
    set root [delay_ahead $root ${name}_delay_$added]
    incr added
    refresh_timing
    set previous $arrival
    set arrival [mean_arrival $pins]
    set step [expr {$arrival - $previous}]
    if {$step <= 0} {
      error "cts: a delay buffer on $name made it no later"
    }
  }
  puts [format "cts: %s delayed by %d buffers to %.1f ps at SS, target %.1f ps" $name $added $arrival $target]
  return $root
}

# Drive a group of sinks from one net through a buffer at their centre
proc drive_group {name master input iterms} {
  set net [add_net $name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [centre_of $iterms] x y
  return [add_buffer $name $master $input $net $x $y]
}

# Find the timing pin of an instance terminal
proc sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "cts: no timing pin $name"
  }
  return $pin
}

# Register clock pins of the core clock, by the net that drives them
proc register_leaves {} {
  set leaves {}
  foreach pin [clock_sink_pins [get_clocks $::core_clock] registers] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  return $leaves
}

# Whether an instance is one of the tree builder's dummy loads, whose outputs drive nothing
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Buffer that drives a net whose every load is one of iterms, or nothing
# The tree builder hangs dummy loads on its leaf nets. Counted as loads, they made the split give each part a
# buffer of its own one level down, and those registers came out 30 to 50 ps late.
proc leaf_buffer {net iterms} {
  set driver ""
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![dummy_load [$iterm getInst]]} {
      incr others
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $others != [llength $iterms]} {
    return ""
  }
  return $driver
}

# Register clock pins in parts, by x, each within a distance of its first
proc register_parts {iterms distance} {
  set parts {}
  set part {}
  foreach iterm [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $iterms] {
    lassign [centre_of [list $iterm]] x y
    if {$part ne "" && abs($x - $first_x) + abs($y - $first_y) > $distance} {
      lappend parts $part
      set part {}
    }
    if {$part eq ""} {
      lassign [list $x $y] first_x first_y
    }
    lappend part $iterm
  }
  lappend parts $part
  return $parts
}

# Keep the first part on a leaf buffer and give each other part a copy of it on the same input net
proc split_leaf {driver parts} {
  set master [[$driver getMaster] getName]
  set input [[$driver findITerm A] getNet]
  for {set index 1} {$index < [llength $parts]} {incr index} {
    drive_group [$driver getName]_$index $master $input [lindex $parts $index]
  }
  lassign [centre_of [lindex $parts 0]] x y
  $driver setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
}

# Drive groups of SRAM clock pins, sorted by x, through a binary tree of buffers from input
# Each group is one SRAM's pins and gets a leaf buffer at them; a branch buffer sits below its SRAMs, out of the macros.
proc sram_tree {name groups input} {
  set net [add_net $name]
  set iterms [concat {*}$groups]
  lassign [centre_of $iterms] x y
  if {[llength $groups] == 1} {
    foreach iterm $iterms {
      $iterm connect $net
    }
    add_buffer $name $::sram_clock_buffer $input $net $x $y
    return
  }
  set bottom [tcl::mathfunc::min {*}[lmap iterm $iterms {[[$iterm getInst] getBBox] yMin}]]
  add_buffer $name $::sram_clock_buffer $input $net $x [expr {[um $bottom] - 2.0}]
  set half [expr {([llength $groups] + 1) / 2}]
  sram_tree ${name}_0 [lrange $groups 0 [expr {$half - 1}]] $net
  sram_tree ${name}_1 [lrange $groups $half end] $net
}

# Take the placement's buffers off the scan links
# Removing cells by odb after the resizer has run leaves it stale drivers, and its next repair crashes,
# so the cells are removed here, before the tree, and the restitch after the tree only reconnects.
set scan_restitch [expr {[info exists scan_order] && $scan_order eq "clock_tree"}]
if {$scan_restitch} {
  source $flow_dir/scan_stitch.tcl
}

# Detach what the tree builder must not balance
# The SRAM clock pins would go on a macro tree of their own, clocked apart from the registers,
# and the lanes' clk_core pins need an arrival that only the top knows.
set capture {}
if {$capture_clock ne ""} {
  foreach pin [clock_sink_pins [get_clocks $capture_clock] registers] {
    if {[regexp $capture_flops [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      lappend capture $pin
    }
  }
}
set detached {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {($master in $synth_macros && $pin in $sram_clock_pins)
        || ([[$inst getMaster] isBlock] && $pin in $lane_core_clock_pins)} {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
foreach pin $capture {
  set iterm [sta::sta_to_db_pin $pin]
  lappend detached [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: [llength $detached] clock pins detached, [llength $capture] of them capture flops"

# Build the trees
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
refresh_timing

# Balance the register leaves, where the level sets a window for them
if {[info exists register_window_ps]} {
  # Split the register leaves that spread wider than a cluster
  # The tree builder strews a few leaves along the macro row, up to 115 um wide, and their wires make them 60 ps late.
  # Each part beyond the first gets a copy of the leaf buffer on the same input net. Registers hung straight on an
  # upper net get leaf buffers of their own, part by part.
  set split 0
  dict for {net_name iterms} [register_leaves] {
    set net [$block findNet $net_name]
    set driver [leaf_buffer $net $iterms]
    set parts [register_parts $iterms $cts_cluster_diameter]
    if {$driver eq ""} {
      for {set index 0} {$index < [llength $parts]} {incr index} {
        drive_group leaf_split_${split}_$index $cts_leaf_buffer $net [lindex $parts $index]
      }
    } elseif {[llength $parts] > 1} {
      split_leaf $driver $parts
    } else {
      continue
    }
    incr split
  }
  refresh_timing

  # Split in two the leaves whose registers see a slow clock edge
  # The clock pins' slew limit binds at TT, which reads about a third faster than SS.
  dict for {net_name iterms} [register_leaves] {
    set slew [tcl::mathfunc::max {*}[lmap iterm $iterms {get_property [sta_pin $iterm] slew_max_rise}]]
    if {$slew <= $clock_slew_limit_ps || [llength $iterms] < 2} continue
    set driver [leaf_buffer [$block findNet $net_name] $iterms]
    if {$driver eq ""} continue
    set half [expr {[llength $iterms] / 2}]
    set ordered [lindex [register_parts $iterms 1e9] 0]
    split_leaf $driver [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]]
    incr split
  }
  puts "cts: $split register leaves split"

  # Delay the early register leaves into a window below the latest
  # Gated branches come out of the tree builder up to 100 ps apart.
  refresh_timing
  set leaf_arrivals {}
  dict for {net_name iterms} [register_leaves] {
    dict set leaf_arrivals $net_name [mean_arrival [lmap iterm $iterms {sta_pin $iterm}]]
  }
  set floor [expr {[tcl::mathfunc::max {*}[dict values $leaf_arrivals]] - $register_window_ps}]
  set delayed 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set early 0
    dict for {net_name iterms} [register_leaves] {
      if {[mean_arrival [lmap iterm $iterms {sta_pin $iterm}]] >= $floor} continue
      delay_ahead [leaf_buffer [$block findNet $net_name] $iterms] leaf_delay_$delayed
      incr delayed
      incr early
    }
    if {$early == 0} break
    refresh_timing
  }
  lassign [arrival_range [clock_sink_pins [get_clocks $core_clock] registers] ss $core_clock] low mean high
  puts [format "cts: %d leaf delay buffers, registers at %.1f to %.1f ps at SS, mean %.1f ps" $delayed $low $high $mean]
}

# Sort the detached pins by kind
set sram_pins {}
set lane_pins {}
set capture_pins {}
foreach entry $detached {
  lassign $entry iterm net_name
  set master [[$iterm getInst] getMaster]
  if {[$master getName] in $synth_macros} {
    lappend sram_pins $entry
  } elseif {[$master isBlock]} {
    lappend lane_pins $entry
  } else {
    lappend capture_pins $entry
  }
}

# Give the SRAM clock pins a tree of their own off the clock port, delayed to the registers' mean
# Hanging them on the register tree loaded its upper nets and made its leaves late against the clock gates'.
if {$sram_pins ne ""} {
  set target [mean_arrival [clock_sink_pins [get_clocks $core_clock] registers]]
  set srams {}
  foreach entry $sram_pins {
    dict lappend srams [[lindex $entry 0] getInst] [lindex $entry 0]
  }
  set groups [lsort -command {apply {{a b} {
    expr {[[[lindex $a 0] getBBox] xMin] - [[[lindex $b 0] getBBox] xMin]}
  }}} [dict values $srams]]
  sram_tree sram_clock $groups [$block findNet $core_clock_port]
  set sram_root [$block findInst sram_clock]
  set macro_pins [lmap entry $sram_pins {sta_pin [lindex $entry 0]}]
  refresh_timing
  delay_branch $sram_root $macro_pins $target sram_clock
  lassign [arrival_range $macro_pins ss $core_clock] low mean high
  puts [format "cts: %d SRAM clock pins at %.1f to %.1f ps at SS, registers' mean %.1f ps" \
    [llength $macro_pins] $low $high $target]
}

# Give the capture flops a short branch that leads the rest of their clock by a set amount
if {$capture_pins ne ""} {
  set clock_net [$block findNet [lindex $capture_pins 0 1]]
  set others [clock_sink_pins [get_clocks $capture_clock] registers]
  set iterms [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} [lmap entry $capture_pins {lindex $entry 0}]]
  set leaf_net [add_net capture_clock]
  set groups [expr {([llength $iterms] + $capture_group_size - 1) / $capture_group_size}]
  set size [expr {([llength $iterms] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    drive_group capture_clock_$group $capture_leaf_buffer $leaf_net \
      [lrange $iterms [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
  }
  lassign [centre_of [lmap entry $capture_pins {lindex $entry 0}]] x y
  set capture_root [add_buffer capture_clock_root $cts_root_buffer $clock_net $leaf_net $x $y]
  refresh_timing
  set target [expr {[mean_arrival $others] - $capture_lead_ps}]
  delay_branch $capture_root $capture $target capture_clock
  puts "cts: [llength $capture_pins] capture flops in $groups groups"
}

# Drive each lane's clock pin late enough that its own tree ends at the core insertion
if {$lane_pins ne ""} {
  # Take the lanes' insertion from their views, which count it from the clk_core pin. The lane's own
  # 6_final.clocks.tcl includes the BUFx4 that its SDC puts on the port, and the top drives the pin itself.
  set lane_clocks [file join $root build $lane_block $lane_block.clocks.tcl]
  source $lane_clocks
  set lane_insertion [lindex [dict get $clock_insertion $core_clock ss] 1]
  puts [format "cts: lanes' own insertion %.1f ps at SS, from %s" $lane_insertion $lane_clocks]
  set port_net [$block findNet $core_clock_port]

  # Delay the top's own trees, SRAMs included, to the core insertion
  # The tree builder gives the clock gates a tree of their own beside the registers', so the delay goes
  # in front of every load of the port.
  set tree_net [add_net core_clock_tree]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tree_net
  }
  lassign [centre_of $loads] x y
  set tree_root [add_buffer core_clock_tree $lane_clock_buffer $port_net $tree_net $x $y]
  refresh_timing
  set registers [clock_sink_pins [get_clocks $core_clock] registers]
  delay_branch $tree_root $registers $core_insertion_ps core_clock

  # Build an H-tree from a root at the lanes' centre, one buffer above each lane's pin
  set iterms [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} [lmap entry $lane_pins {lindex $entry 0}]]
  set trunk [add_net lane_clock_trunk]
  set branch_index 0
  foreach pair [list [lrange $iterms 0 1] [lrange $iterms 2 3]] {
    set branch [add_net lane_clock_branch_$branch_index]
    foreach iterm $pair {
      lassign [centre_of [list $iterm]] x y
      set net [add_net lane_clock_[[$iterm getInst] getName]]
      $iterm connect $net
      add_buffer lane_clock_[[$iterm getInst] getName] $lane_clock_buffer $branch $net $x [expr {$y + 2.0}]
    }
    lassign [centre_of $pair] x y
    add_buffer lane_clock_branch_$branch_index $lane_clock_buffer $trunk $branch $x [expr {$y + 4.0}]
    incr branch_index
  }
  # Put the root beside the delay chain, so that its tap loads the chain with a pin and not a long wire
  lassign [$tree_root getLocation] x y
  set lane_root [add_buffer lane_clock_root $lane_clock_buffer $port_net $trunk [um $x] [um $y]]
  set lane_clock_pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]

  # Tap the lane tree off the delay chain as late as the target allows, then trim it with buffers of its own
  # Sharing the chain keeps most of the insertion common to the lanes and the top, so the derates cost little.
  set target [expr {$core_insertion_ps - $lane_insertion}]
  set tap $port_net
  for {set index 0} {[$block findNet core_clock_delay_${index}_net] ne "NULL"} {incr index} {}
  for {set index [expr {$index - 1}]} {$index >= 0} {incr index -1} {
    set net [$block findNet core_clock_delay_${index}_net]
    [$lane_root findITerm A] disconnect
    [$lane_root findITerm A] connect $net
    refresh_timing
    if {[mean_arrival $lane_clock_pins] > $target} {
      break
    }
    set tap $net
  }
  [$lane_root findITerm A] disconnect
  [$lane_root findITerm A] connect $tap
  refresh_timing
  puts "cts: lane clock tree tapped at [$tap getName]"
  delay_branch $lane_root $lane_clock_pins $target lane_clock
}

# Buffer clock ports that still drive a block pin directly
foreach port $buffered_clock_ports {
  set net [[$block findBTerm $port] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![[[[lindex $iterms 0] getInst] getMaster] isBlock]} continue
  set iterm [lindex $iterms 0]
  set output [add_net ${port}_buffered]
  $iterm disconnect
  $iterm connect $output
  lassign [centre_of [list $iterm]] x y
  add_buffer ${port}_buffer $lane_clock_buffer $net $output $x [expr {$y - 2.0}]
}
refresh_timing

# Stitch the chains again along the built tree, leaf by leaf
if {$scan_restitch} {
  source $flow_dir/scan_stitch.tcl
  if {$scan_removed > 0} {
    error "cts: the restitch after the tree removed $scan_removed cells"
  }
  refresh_timing
}

# Time the port budgets against the tree
set clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair against the propagated clocks and legalise
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# Report
report_checks -path_delay max -scenes ss -group_path_count 5 -format end > $build_dir/5_cts.setup.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format end > $build_dir/5_cts.hold.txt
set report [open $build_dir/5_cts.rpt w]
report_slack $report
report_clock_insertion $report
if {$lane_pins ne ""} {
  foreach corner $corners {
    lassign [arrival_range $lane_clock_pins $corner] low mean high
    puts $report [format "lane %s pins %s: arrival min %.1f mean %.1f max %.1f ps" $core_clock $corner $low $mean $high]
    lassign [dict get $clock_insertion $core_clock $corner] lane_low lane_mean lane_high
    lassign [arrival_range [clock_sink_pins [get_clocks $core_clock]] $corner $core_clock] top_low top_mean top_high
    set first [expr {min($top_low, $low + $lane_low)}]
    set last [expr {max($top_high, $high + $lane_high)}]
    puts $report [format "clock %s %s with the lanes' registers: insertion min %.1f max %.1f ps, skew %.1f ps" \
      $core_clock $corner $first $last [expr {$last - $first}]]
  }
}
report_area $report
puts $report [format "runtime %d s" [stage_seconds]]
close $report
puts [read [open $build_dir/5_cts.rpt]]

write_db $build_dir/5_cts.odb
