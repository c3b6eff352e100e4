# Placement

source [file join [file dirname [info script]] common.tcl]
load_stage 3_pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set global_only [expr {[info exists ::env(GLOBAL_ONLY)] && $::env(GLOBAL_ONLY)}]

# Slack at one corner, in ps
proc corner_slack {corner side} {
  set scene [sta::find_scene $corner]
  return [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
}

proc corner_tns {corner side} {
  set scene [sta::find_scene $corner]
  return [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
}

# Areas of the standard cells (taps apart) and the taps, in um2
proc cell_areas {} {
  set cells 0.0
  set taps 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $taps]
}

proc block_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set area [expr {$area + [$box getDX] * [$box getDY] / double($::dbu * $::dbu)}]
    }
  }
  return $area
}

proc write_report {file} {
  set core [$::block getCoreArea]
  set free_area [expr {[$core dx] * [$core dy] / double($::dbu * $::dbu) - [block_area]}]
  set report [open $file w]
  puts $report [format "setup ss: wns %.1f ps, tns %.1f ps" [corner_slack ss max] [corner_tns ss max]]
  puts $report [format "setup ff: wns %.1f ps, tns %.1f ps" [corner_slack ff max] [corner_tns ff max]]
  puts $report [format "hold ss: wns %.1f ps, tns %.1f ps" [corner_slack ss min] [corner_tns ss min]]
  puts $report [format "hold ff: wns %.1f ps, tns %.1f ps" [corner_slack ff min] [corner_tns ff min]]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {side corner} {max ss min ff} {
      set paths [find_timing_paths -path_group $name -path_delay $side -scenes $corner]
      if {$paths ne ""} {
        set kind [dict get {max setup min hold} $side]
        puts $report [format "%s %s %s: wns %.1f ps" $kind $corner $name [get_property [lindex $paths 0] slack]]
      }
    }
  }
  set cells [llength [$::block getInsts]]
  set slvt [llength [lsearch -all -glob [lmap inst [$::block getInsts] {[$inst getMaster] getName}] *_SL]]
  puts $report [format "cells %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]
  lassign [cell_areas] cells taps
  puts $report [format "cell area %.1f um2, taps %.1f um2" $cells $taps]
  puts $report [format "utilisation %.1f%% of the core outside blocks, taps included" \
    [expr {100.0 * ($cells + $taps) / $free_area}]]
  puts $report [format "runtime %d s" [stage_seconds]]
  close $report
  puts [read [open $file]]
}

# Stop on a block that is loose, off the grid, outside the core or overlapping another
proc check_blocks {} {
  set core [$::block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "place: block $name is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "place: block $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "place: block $name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "place: blocks $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc tied_low {pin} {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# List the pins and ports that no constraint times
# check_setup lists a pin or port that only a set_max_delay from an unclocked port bounds,
# so each one it lists is looked up for a timed path before it counts as unconstrained.
proc check_constraints {name} {
  check_setup -verbose > $::build_dir/$name.setup.txt
  set file [open $::build_dir/$name.setup.txt]
  set gaps {}
  set kind ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} continue
    set pin [string trim $line]
    if {$pin eq ""} continue
    # A spare flop's clock pin is held low by its tie cell, so there is no clock to miss
    if {[string match "*unclocked*" $kind] && [tied_low $pin]} continue
    if {[string match "*unconstrained endpoints*" $kind]} {
      set timed [find_timing_paths -to [get_pins -quiet $pin] -path_delay min_max]
    } elseif {[string match "*missing set_input_delay*" $kind]} {
      set timed [find_timing_paths -from [get_ports -quiet $pin] -path_delay min_max]
    } elseif {[string match "*missing set_output_delay*" $kind]} {
      set timed [find_timing_paths -to [get_ports -quiet $pin] -path_delay min_max]
    } else {
      set timed ""
    }
    if {$timed eq ""} {
      lappend gaps "$kind: $pin"
    }
  }
  close $file
  set file [open $::build_dir/$name.unconstrained.txt w]
  puts -nonewline $file [join $gaps "\n"]
  close $file
  puts "place: [llength $gaps] unconstrained pins and ports"
}

# Place globally, driven by timing and routability
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains by location
source $flow_dir/scan_stitch.tcl
source $flow_dir/scan_enable_tree.tcl

# Add the spare clusters, outside the chains and the clock trees
source $flow_dir/spares.tcl

# Buffer every port, scan outputs included, once the chains are stitched
buffer_ports -inputs -outputs
global_connect
estimate_parasitics -placement

# Fail on loose blocks and unconnected supplies
check_blocks
check_supplies

# Check what the constraints cover and save the global placement
check_constraints 4_place_gp
write_report $build_dir/4_place_gp.rpt
write_db $build_dir/4_place_gp.odb
if {$global_only} {
  exit
}

# Repair slew, load and fanout, then timing at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps

# Legalise
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# Report
report_checks -path_delay max -scenes ss -group_path_count 5 -format end > $build_dir/4_place.setup.txt
report_checks -path_delay max -scenes ss -fields {slew capacitance} > $build_dir/4_place.setup_path.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format end > $build_dir/4_place.hold.txt
write_report $build_dir/4_place.rpt
write_db $build_dir/4_place.odb

# Draw the placement
write_def $build_dir/4_place.def
exec $::env(PYTHON_EXE) $flow_dir/layout_image.py --def $build_dir/4_place.def \
  {*}[concat {*}[lmap lef $lef_files {list --lef $lef}]] --out $build_dir/4_place.png
