# Routed-layout ECO

# Time the three corners that sign-off checks, TT included, because the flow's other stages load only SS and FF.
set ::env(CORNER) {ss tt ff}
source [file join [file dirname [info script]] common.tcl]
set clock_tree_built 1
set eco_script [file normalize [info script]]
set resume [info exists ::env(ECO_RESUME)]
if {$resume} {
  set stage_start $::env(ECO_START)
}
read_db $build_dir/[expr {$resume ? "5_eco.cleared" : "5_route"}].odb
set_wire_parasitics
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $route_adjustment

# Read the route stage's extraction into every corner, then the constraints
# Extracting here would drop the router's patches before they are saved, so the route stage's SPEF is read.
# The SDC picks the reference register of the port budgets on the timing it finds, so it must follow the SPEF.
if {!$resume} {
  foreach corner $corners {
    read_spef -corner $corner $build_dir/5_route.spef
  }
}
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
report_slack stdout

# Record the cells before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Mean SS arrival over pins, in ps
proc mean_arrival {pins} {
  return [lindex [arrival_range $pins ss $::core_clock] 1]
}

# Swap buffers one at a time to a slower flavour while that brings a group's mean SS arrival nearer the target
# The flavour changes the delay and keeps the footprint, pins and routes.
proc delay_group {name buffers measure target} {
  set arrival [{*}$measure]
  set swapped 0
  foreach inst $buffers {
    set master [[$inst getMaster] getName]
    set slower [regsub {_L$} $master _$::eco_delay_flavour]
    if {$slower eq $master} continue
    replace_cell [$inst getName] $slower
    set after [{*}$measure]
    if {abs($after - $target) >= abs($arrival - $target)} {
      replace_cell [$inst getName] $master
      break
    }
    set arrival $after
    incr swapped
  }
  puts [format "eco: %s at %.1f ps at SS after %d buffers swapped, target %.1f ps" $name $arrival $swapped $target]
  return $swapped
}

# Master of the next faster (-1) or slower (+1) flavour, or nothing past the fastest and slowest
proc shifted_flavour {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $index]
}

# Collect the sinks below a clock net, and record each buffer on the way with its depth and sinks
# A clock gate passes its sinks up to the buffer above it.
proc walk_clock {net depth} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[dict exists $::trim_sinks $name]} {
      lappend sinks $name
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set below [walk_clock [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$below ne ""} {
        dict set ::trim_nodes [$inst getName] [list $depth $below]
        lappend sinks {*}$below
      }
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks {*}[walk_clock [[$inst findITerm GCLK] getNet] $depth]
    }
  }
  return $sinks
}

# SS arrival of every sink of the trim that the core clock reaches, by name
# The lanes' lclk pins are listed as core clock sinks too, and have no arrival of it.
proc sink_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {name pin} $::trim_sinks {
    set arrival [clock_arrival_ps $pin ss $::core_clock]
    if {$arrival ne ""} {
      dict set arrivals $name $arrival
    }
  }
  return $arrivals
}

# Mean offset from the target and summed squared offset over sinks
proc trim_offsets {arrivals sinks target} {
  set sum 0.0
  set squares 0.0
  foreach name $sinks {
    set offset [expr {[dict get $arrivals $name] - $target}]
    set sum [expr {$sum + $offset}]
    set squares [expr {$squares + $offset * $offset}]
  }
  return [list [expr {$sum / [llength $sinks]}] $squares]
}

proc sink_slew {sinks} {
  return [tcl::mathfunc::max {*}[lmap name $sinks {get_property [dict get $::trim_sinks $name] slew_max_rise}]]
}

# Trim the buffers below a clock net towards a target at the sinks in trim_sinks, and return the swaps kept
proc trim_tree {net target} {
  set ::trim_nodes {}
  walk_clock $net 0
  set depths [lsort -integer -unique [lmap {name entry} $::trim_nodes {lindex $entry 0}]]
  puts "eco: [dict size $::trim_nodes] clock tree buffers over [llength $depths] depths to trim towards $target ps"
  set trimmed 0
  set start [clock seconds]
  for {set pass 0} {$pass < 3} {incr pass} {
    set kept 0
    foreach depth $depths {
      set arrivals [sink_arrivals]
      set tried {}
      dict for {name entry} $::trim_nodes {
        lassign $entry node_depth below
        if {$node_depth != $depth} continue
        lassign [trim_offsets $arrivals $below $target] offset squares
        if {abs($offset) < $::clock_trim_tolerance_ps} continue
        set master [[[$::block findInst $name] getMaster] getName]
        set direction [expr {$offset < 0 ? 1 : -1}]
        set other [shifted_flavour $master $direction]
        if {$other eq ""} continue
        lappend tried [list $name $master $direction $squares [sink_slew $below]]
        replace_cell $name $other
      }
      if {$tried eq ""} continue
      set arrivals [sink_arrivals]
      foreach entry $tried {
        lassign $entry name master direction squares slew
        set below [lindex [dict get $::trim_nodes $name] 1]
        set after [lindex [trim_offsets $arrivals $below $target] 1]
        set new_slew [sink_slew $below]
        if {$after < $squares && ($direction < 0 || $new_slew <= max($slew, $::clock_slew_limit_ps))} {
          incr kept
        } else {
          replace_cell $name $master
        }
      }
    }
    set times [dict values [sink_arrivals]]
    puts [format "eco: trim pass %d kept %d swaps, sinks at %.1f to %.1f ps at SS" $pass $kept \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    incr trimmed $kept
    if {$kept == 0} break
  }
  puts "eco: $trimmed clock tree buffers trimmed by flavour in [expr {[clock seconds] - $start}] s"
  return $trimmed
}

if {[info exists eco_delay_flavour]} {
  # Sort the core clock's sinks into the top's registers, its SRAMs and the lanes' clock pins
  source [file join $root build $lane_block $lane_block.clocks.tcl]
  set lane_insertion [lindex [dict get $clock_insertion $core_clock ss] 1]
  set registers {}
  set srams {}
  set lane_pins {}
  foreach pin [clock_sink_pins [get_clocks $core_clock]] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master getName] eq $lane_block} {
      lappend lane_pins $pin
    } elseif {[$master isBlock]} {
      lappend srams $pin
    } else {
      lappend registers $pin
    }
  }
  set lane_mean [list apply {{pins offset} {expr {[mean_arrival $pins] + $offset}}} $lane_pins $lane_insertion]

  if {!$resume} {
    # Walk the delay chain from the clock port, split where the lanes' tree taps it
    set upper {}
    set lower {}
    set net [$block findNet $core_clock_port]
    while {1} {
      set next ""
      foreach iterm [net_loads $net] {
        if {[regexp {^core_clock_(delay_\d+|tree)$} [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} break
      if {$lower eq "" && [llength [net_loads $net]] == 1} {
        lappend upper $next
      } else {
        lappend lower $next
      }
      set net [[$next findITerm Y] getNet]
    }
    if {$upper eq "" || [llength [net_loads [[[lindex $upper end] findITerm Y] getNet]]] < 2} {
      error "eco: no tap of the lanes' tree on the core clock's delay chain"
    }
    puts "eco: delay chain of [llength $upper] buffers above the lanes' tap and [llength $lower] below it"
    foreach {label pins} [list registers $registers SRAMs $srams] {
      lassign [arrival_range $pins ss $core_clock] low mean high
      puts [format "eco: %s at %.1f to %.1f ps at SS on extracted wires, mean %.1f ps" $label $low $high $mean]
    }
    lassign [arrival_range $lane_pins ss $core_clock] low mean high
    puts [format "eco: lanes' clock pins at %.1f to %.1f ps at SS, with the lanes' own %.1f ps mean %.1f ps" \
      $low $high $lane_insertion [expr {$mean + $lane_insertion}]]

    # Centre the lanes on the core insertion above their tap, then the registers below it
    # The clock stage balanced the tree on placement estimates, which read about 30 ps late against extraction.
    # The SRAMs move with the registers and stay about 15 ps ahead of them, because their read paths have less
    # setup slack than their write paths.
    set swaps [delay_group lanes $upper $lane_mean $core_insertion_ps]
    incr swaps [delay_group registers $lower [list mean_arrival $registers] $core_insertion_ps]
    lassign [arrival_range $srams ss $core_clock] low mean high
    puts [format "eco: SRAMs at %.1f to %.1f ps at SS, mean %.1f ps" $low $high $mean]
    puts "eco: $swaps delay chain buffers swapped to the $eco_delay_flavour flavour"

    # Centre the registers and SRAMs in their insertion window with a hold buffer below the tap
    # Extraction can read the tree 40 ps earlier than the clock stage's estimates, more than the two buffers
    # below the tap make up by flavour, and the SRAMs then fall below the window. In place of a BUFx2 the kit's
    # hold buffers add 8 to 60 ps, so the first buffer below the tap takes the one that puts the middle of the
    # sinks' range nearest the target.
    set first [lindex $lower 0]
    set sinks [concat $registers $srams]
    proc range_offset {pins target} {
      lassign [arrival_range $pins ss $::core_clock] low mean high
      return [expr {($low + $high) / 2.0 - $target}]
    }
    set chosen [[$first getMaster] getName]
    set best [range_offset $sinks $core_insertion_ps]
    foreach cell [list HB1xp67 HB2xp67 HB3xp67 HB4xp67] {
      replace_cell [$first getName] ${cell}_ASAP7_75t_$eco_delay_flavour
      set offset [range_offset $sinks $core_insertion_ps]
      if {abs($offset) < abs($best)} {
        set chosen ${cell}_ASAP7_75t_$eco_delay_flavour
        set best $offset
      }
    }
    replace_cell [$first getName] $chosen
    lassign [arrival_range $sinks ss $core_clock] low mean high
    puts [format "eco: %s as %s, registers and SRAMs at %.1f to %.1f ps at SS" [$first getName] $chosen $low $high]

    # Trim the trees below the delay chain towards the core insertion, one depth at a time from the top
    # Extraction moves each subtree by its own amount against the clock stage's estimates, the SRAM tree by
    # 15 to 25 ps more than the registers'. A swap to the next flavour is kept only where it lowers the squared
    # offset of the buffer's own sinks, and a slower one only where no sink's clock slew goes over the limit.
    set trim_sinks {}
    foreach pin $sinks {
      set iterm [sta::sta_to_db_pin $pin]
      dict set trim_sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $pin
    }
    set trimmed [trim_tree [[[lindex $lower end] findITerm Y] getNet] $core_insertion_ps]

    # Trim the lanes' tree the same way towards the lanes' share of the core insertion
    set trim_sinks {}
    foreach pin $lane_pins {
      set iterm [sta::sta_to_db_pin $pin]
      dict set trim_sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $pin
    }
    incr trimmed [trim_tree [[[lindex $upper end] findITerm Y] getNet] [expr {$core_insertion_ps - $lane_insertion}]]
    lassign [arrival_range $lane_pins ss $core_clock] low mean high
    puts [format "eco: lanes' clock pins at %.1f to %.1f ps at SS, with the lanes' own %.1f ps mean %.1f ps" \
      $low $high $lane_insertion [expr {$mean + $lane_insertion}]]
  }
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}

proc upsize {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+x)(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> stem size suffix tail]} {
    return 0
  }
  foreach larger {2 3 4 5 6 8 10 11 12 13 16 24} {
    if {$larger <= $size} continue
    foreach variant [list $stem$larger$tail $stem${larger}f$tail] {
      if {[[ord::get_db] findMaster $variant] ne "NULL"} {
        replace_cell [$inst getName] $variant
        return 1
      }
    }
  }
  return 0
}

if {!$resume} {
  # Repair setup, then hold at every corner, on the extracted wires
  global_route -start_incremental
  if {[worst_slack_ps ss max] < $setup_margin_ps} {
    repair_timing -setup -setup_margin $setup_margin_ps
  }
  repair_timing -hold -hold_margin $hold_margin_ps

  # Upsize drivers over the slew limit, then repair hold again
  # Hold buffers load drivers that the earlier stages sized on estimates, and a few then break the slew limit.
  # repair_design cannot run here: it stops on the new nets, which have no global route yet (RSZ-0074).
  for {set round 0} {$round < 3} {incr round} {
    set violators [slew_violators]
    if {$violators eq ""} break
    set upsized 0
    set drivers {}
    foreach name $violators {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
      }
    }
    foreach inst [dict values $drivers] {
      incr upsized [upsize $inst]
    }
    puts "eco: [llength $violators] pins over the slew limit, $upsized drivers upsized"
    if {$upsized == 0} break
  }
  repair_timing -hold -hold_margin $hold_margin_ps
  report_slack stdout
}

# Find a net by the name that the router reports, with or without the escapes of its brackets
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# Route the changed nets, and route again in a new session where the router leaves markers or loses a pin
# Next to new cells the router can leave shorts on M2 that no iteration removes (10 next to hold buffers at
# the top), or lose the access point of an unchanged pin (DRT-1231, on a scan flop's SI pin in the lane and its
# SE pin at the top). A second detailed_route in the same session leaves such markers where they were, also
# after clearing every net. A new session that reads the saved database, with the wires of the marked signal
# nets cleared, routes them along their kept guides and ends clean. Clock nets keep their wires. Two such
# sessions are tried.
proc route_changed {block} {
  set log $::build_dir/logs/5_eco.detailed_route.log
  set command [list detailed_route -output_drc $::build_dir/5_eco.drc.rpt -droute_end_iter $::route_iterations -verbose 1]
  set names {}
  set pin ""
  if {[catch {tee -file $log $command} result]} {
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {$result ne "DRT-1231" || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      error "eco: detailed_route stopped with $result"
    }
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set names [[$iterm getNet] getName] 1
    }
    puts "eco: no access point on $pin"
  } else {
    set handle [open $::build_dir/5_eco.drc.rpt]
    set text [read $handle]
    close $handle
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      dict set names $name 1
    }
    if {[dict size $names] == 0} {
      return
    }
  }

  # Clear the wires of the signal nets named
  set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 0}]
  set cleared {}
  if {$rounds < 2} {
    foreach name [dict keys $names] {
      set net [find_net $block $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend cleared [$net getName]
    }
  }
  if {$cleared eq ""} {
    if {$pin ne ""} {
      error "eco: detailed_route stopped with $result"
    }
    return
  }

  # Save the database and route the cleared nets in a new session, which finishes the stage
  puts "eco: routing [llength $cleared] nets again in a new session: [join $cleared]"
  write_db $::build_dir/5_eco.cleared.odb
  set handle [open $::build_dir/5_eco.cleared.tcl w]
  puts $handle "set added_count $::added_count"
  puts $handle "set resized_count $::resized_count"
  if {[info exists ::swaps]} {
    puts $handle "set swaps $::swaps"
    puts $handle "set trimmed $::trimmed"
  }
  close $handle
  set ::env(ECO_RESUME) 1
  set ::env(ECO_ROUNDS) [expr {$rounds + 1}]
  set ::env(ECO_START) $::stage_start
  exec openroad -exit -no_init -threads [ord::thread_count] $::eco_script >@ stdout 2>@ stderr
  exit
}

# Legalise the cells that a repair added or resized around the others, and route their nets again
proc route_edits {before first} {
  set block $::block
  set added {}
  set resized {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $inst
      dict set changed $name 1
    } elseif {[[$inst getMaster] getWidth] != [[dict get $before $name] getWidth]} {
      lappend resized $inst
      dict set changed $name 1
    }
  }
  puts "eco: [llength $added] cells added, [llength $resized] resized to another width"
  incr ::added_count [llength $added]
  incr ::resized_count [llength $resized]
  if {$added eq "" && $resized eq ""} {
    global_route -end_incremental
    if {$first} {
      file copy -force $::build_dir/5_route.drc.rpt $::build_dir/5_eco.drc.rpt
    }
    return [check_antennas -report_file $::build_dir/5_eco.antenna.txt]
  }

  # Hold the other cells where they are
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }

  # Pad the new cells by a site on each side, so that none abuts a neighbour's pin and blocks its access
  set added_names [lmap inst $added {$inst getName}]
  if {$added_names ne ""} {
    set_placement_padding -instances $added_names -left 1 -right 1
  }
  detailed_placement
  if {$added_names ne ""} {
    set_placement_padding -instances $added_names -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Clear the routes of every net whose pins were added or moved, and route them again
  set nets {}
  foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set nets [dict values $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $::build_dir/5_eco.congestion.rpt
  route_changed $block

  # Repair antennas on the new routes
  set antennas [check_antennas -report_file $::build_dir/5_eco.antenna.txt]
  if {$antennas > 0} {
    repair_antennas -iterations 3
    route_changed $block
    set antennas [check_antennas -report_file $::build_dir/5_eco.antenna.txt]
  }
  return $antennas
}

# Save the database, then extract it and read the result into every corner
define_process_corner -ext_model_index 0 X
proc save_and_extract {} {
  global_connect
  check_supplies
  set ::markers 0
  set drc [open $::build_dir/5_eco.drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr ::markers
    }
  }
  close $drc
  write_db $::build_dir/5_eco.odb
  file delete $::build_dir/5_eco.cleared.odb $::build_dir/5_eco.cleared.tcl
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/5_eco.spef
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/5_eco.spef
  }
}

if {$resume} {
  # Route the cleared nets along their kept guides, then repair antennas
  source $build_dir/5_eco.cleared.tcl
  route_changed $block
  set antennas [check_antennas -report_file $build_dir/5_eco.antenna.txt]
  if {$antennas > 0} {
    repair_antennas -iterations 3
    route_changed $block
    set antennas [check_antennas -report_file $build_dir/5_eco.antenna.txt]
  }
} else {
  set added_count 0
  set resized_count 0
  set antennas [route_edits $before 1]
}

# Route again the nets that the level lists, keeping their guides
if {[info exists reroute_nets] && $reroute_nets ne ""} {
  foreach name $reroute_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name to route again"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: routing [llength $reroute_nets] listed nets again"
  route_changed $block
}
save_and_extract

# Repair hold once more where the extracted routes of the new cells miss it
# The repair estimated the new cells' wires from placement, and on a long port net into a lane the route then
# read 12 ps faster at FF than the estimate.
set hold_worst [tcl::mathfunc::min {*}[lmap corner $corners {worst_slack_ps $corner min}]]
if {$hold_worst < 0} {
  puts [format "eco: hold at %.1f ps on the extracted routes, repairing again" $hold_worst]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin_ps
  set antennas [route_edits $before 0]
  save_and_extract
}

# Report on the new extraction
report_checks -path_delay max -scenes ss -group_path_count 5 -format end > $build_dir/5_eco.setup.txt
file delete $build_dir/5_eco.hold.txt
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $build_dir/5_eco.hold.txt
}
set report [open $build_dir/5_eco.rpt w]
report_slack $report
report_clock_insertion $report
if {[info exists eco_delay_flavour]} {
  foreach corner $corners {
    foreach {label pins} [list registers $registers SRAMs $srams] {
      lassign [arrival_range $pins $corner $core_clock] low mean high
      puts $report [format "%s %s %s: arrival min %.1f mean %.1f max %.1f ps" $core_clock $label $corner $low $mean $high]
    }

    # Add the lanes' own insertion at the corners their clock figures give
    if {![dict exists $clock_insertion $core_clock $corner]} continue
    lassign [arrival_range $lane_pins $corner $core_clock] low mean high
    lassign [dict get $clock_insertion $core_clock $corner] lane_low lane_mean lane_high
    puts $report [format "%s lanes' registers %s: arrival min %.1f mean %.1f max %.1f ps" $core_clock $corner \
      [expr {$low + $lane_low}] [expr {$mean + $lane_mean}] [expr {$high + $lane_high}]]
  }
  puts $report "delay chain buffers swapped $swaps"
  puts $report "clock tree buffers trimmed $trimmed"
}
puts $report "cells added $added_count, resized $resized_count"
puts $report "router markers $markers"
puts $report "antenna violations $antennas"
report_area $report
puts $report [format "runtime %d s" [stage_seconds]]
close $report
puts [read [open $build_dir/5_eco.rpt]]
