# Hand-off views of a hardened level

# Write each timing view from an SDC without drivers, one corner per session.
# write_timing_model would count the clock port's driver into every arc, and with
# both corners loaded the fast view would take the slow clock-to-output.
# A session with MODE set writes that mode's constraints for integration instead.
set clock_tree_built 1
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  unset -nocomplain ::env(CORNER)
  source [file join [file dirname [info script]] common.tcl]
  source $flow_dir/handoff_sdc.tcl

  # Read the final database and its extraction at both corners, before the constraints
  read_db $build_dir/6_final.odb
  foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final_$corner.spef
  }

  # Read the mode's constraints as the flow does, noting where each command came from
  # The reference pins of the port budgets are picked over both corners, so one file serves either.
  handoff::wrap
  set sdc_mode $mode
  set sdc_without_ports 0
  set_wire_parasitics
  source [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/$level.$mode.sdc"}]
  handoff::unwrap
  set_propagated_clock [all_clocks]

  # Write them with their reasons
  set path [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build_dir/$level.$mode.sdc"}]
  lassign [handoff::write $path "$level constraints, mode $mode"] written reasons
  handoff::check_coverage
  set handle [open $path a]
  puts $handle "\n# The built clock trees are timed as they are"
  puts $handle "set_propagated_clock \[all_clocks\]"
  close $handle
  puts "abstract: $path, $written commands, $reasons exceptions with their reasons"
  exit
}
if {![info exists ::env(CORNER)] || [llength $::env(CORNER)] != 1} {
  error "abstract: set CORNER to one corner (ss, tt or ff), or MODE to func or shift"
}
set sdc_without_ports 1
source [file join [file dirname [info script]] common.tcl]

# Read the final database and its extraction, then the constraints
# ASAP7 has one set of RC rules, so the final stage extracts once and names the result for each corner.
# The SDC picks the reference registers of its port budgets on the timing it finds, so it follows the SPEF.
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final_$corners.spef
read_sdc $flow_sdc
set_wire_parasitics
set_propagated_clock [all_clocks]

# Pass the extraction on
file copy -force $build_dir/6_final_$corners.spef $build_dir/${level}_$corners.spef
puts "abstract: $build_dir/${level}_$corners.spef"

# Report the clock insertion that the view carries, and record it for the level above
# The SDC is read without ports here, so the insertion counts from the clock pins, where the level above
# brings its own buffers. Each corner session replaces only its own lines.
set clocks_path $build_dir/$level.clocks.tcl
set figures {}
if {[file exists $clocks_path]} {
  set handle [open $clocks_path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^dict set clock_insertion \S+ (\S+) } $line -> corner] && $corner ne $corners} {
      lappend figures $line
    }
  }
  close $handle
}
foreach clock [all_clocks] {
  set pins [clock_sink_pins $clock]
  if {$pins eq ""} continue
  set range [arrival_range $pins $corners [get_name $clock]]
  lassign $range low mean high
  puts [format "abstract: %s at %s, %d sinks, insertion %.1f to %.1f ps, mean %.1f ps" \
    [get_name $clock] $corners [llength $pins] $low $high $mean]
  lappend figures [format "dict set clock_insertion %s %s {%s}" [get_name $clock] $corners \
    [lmap value $range {format %.1f $value}]]
}
set handle [open $clocks_path w]
puts $handle "# $level clock insertion from its clock pins, min mean max in ps, written by flow/abstract.tcl"
puts $handle [join [lsort $figures] "\n"]
close $handle
puts "abstract: $clocks_path"

# Write the timing view
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corners -library_name ${level}_$corners -cell_name $level \
  $build_dir/${level}_$corners.lib
puts "abstract: $build_dir/${level}_$corners.lib"

# The layout views are the same at every corner, so only the slow session writes them.
if {$corners ne "ss"} {
  exit
}

# Write the netlists, logic only and with supplies and physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/$level.v
write_verilog -include_pwr_gnd $build_dir/$level.pg.v
puts "abstract: $build_dir/$level.v, $build_dir/$level.pg.v"

# Pass the final GDS on
file copy -force $build_dir/6_final.gds $build_dir/$level.gds
puts "abstract: $build_dir/$level.gds"

# Find the M6 bands kept free for routes from above
# The lane blocks them for its own router. The top keeps its routes and straps out of the lanes' bands,
# which run on across the channels, so there they are opened wherever the top has no M6 shape.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bands {}
if {$synth_blackboxes eq ""} {
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
} else {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $synth_blackboxes} continue
    set box [$inst getBBox]
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    set low 0
    set blocked {}
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] eq "M6"} {
        lappend blocked [list [$obstruction yMin] [$obstruction yMax]]
      }
    }
    foreach range [lsort -integer -index 0 $blocked] {
      lassign $range range_low range_high
      if {$range_low > $low} {
        set band [expr {$flipped ? [list [expr {[$box yMax] - $range_low}] [expr {[$box yMax] - $low}]] \
          : [list [expr {[$box yMin] + $low}] [expr {[$box yMin] + $range_low}]]}]
        if {$band ni $bands} {
          lappend bands $band
        }
      }
      set low [expr {max($low, $range_high)}]
    }
  }
}
if {$bands eq ""} {
  error "abstract: $level has no M6 bands"
}
set bands [lsort -integer -index 0 $bands]

# Collect the level's own M6 shapes in the bands, widened by the spacing each needs from a signal wire
# A via counts by its M6 box, placed from the corner of the via's outline. The straps are wider than the
# first width of the spacing table and need 72 nm.
set m6 [[ord::get_db_tech] findLayer M6]
set spacing [$m6 getSpacing]
set taken {}
set crossings {}
proc note_m6 {shape} {
  set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL" && [catch {$shape getBlockVia} via]} {
      set via [$shape getVia]
    }
    set boxes [$via getBoxes]
    set origin_x [expr {[$shape xMin] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]}]
    set origin_y [expr {[$shape yMin] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]
    set rect {}
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M6"} {
        set rect [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
          [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
      }
    }
    if {$rect eq ""} return
  } elseif {[[$shape getTechLayer] getName] ne "M6"} {
    return
  }
  lassign $rect x_low y_low x_high y_high
  set gap [$::m6 getSpacing [expr {min($x_high - $x_low, $y_high - $y_low)}] 0]
  foreach band $::bands {
    lassign $band low high
    if {$y_high + $gap > $low && $y_low - $gap < $high} {
      dict lappend ::taken $band [list [expr {$x_low - $gap}] [expr {$x_high + $gap}]]
      lappend ::crossings [list [expr {$y_low - $gap}] [expr {$y_high + $gap}]]
    }
  }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      note_m6 $box
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      note_m6 [$path_shape cget -shape]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      note_m6 $box
    }
  }
}

# Block M6 outside the bands, and in them only where the level has a shape
set rects {}
set low [$die yMin]
set open 0
foreach band $bands {
  lassign $band band_low band_high
  if {$band_low > $low} {
    lappend rects [list [$die xMin] $low [$die xMax] $band_low]
  }
  set spans [lsort -integer -index 0 [expr {[dict exists $taken $band] ? [dict get $taken $band] : {}}]]
  set x [$die xMin]
  foreach span $spans {
    lassign $span span_low span_high
    set span_low [expr {max($span_low, [$die xMin])}]
    set span_high [expr {min($span_high, [$die xMax])}]
    if {$span_high <= $x} continue
    if {$span_low > $x} {
      incr open [expr {$span_low - $x}]
      set x $span_low
    }
    lappend rects [list $x $band_low $span_high $band_high]
    set x $span_high
  }
  incr open [expr {[$die xMax] - $x}]
  set low $band_high
}
if {$low < [$die yMax]} {
  lappend rects [list [$die xMin] $low [$die xMax] [$die yMax]]
}
puts [format "abstract: %d M6 bands of %.3f um, %.1f%% of their length open, %d shapes of %s in them" \
  [llength $bands] [expr {([lindex $bands 0 1] - [lindex $bands 0 0]) / double($dbu)}] \
  [expr {100.0 * $open / ([llength $bands] * double([$die dx]))}] \
  [tcl::mathop::+ 0 {*}[lmap {band spans} $taken {llength $spans}]] $level]

# Count the M6 tracks left free across the whole width in the bands
# A track is free when its wire and its spacing fit inside a band and clear every M6 shape of the level.
# A third of the tracks over a lane are needed, counted on this level's own track grid.
set half_width [expr {[$m6 getWidth] / 2}]
set tracks [[$block findTrackGrid $m6] getGridY]
set lane_box $die
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $synth_blackboxes} {
    set lane_box [$inst getBBox]
    break
  }
}
set lane_tracks 0
foreach y $tracks {
  if {$y >= [$lane_box yMin] && $y < [$lane_box yMax]} {
    incr lane_tracks
  }
}
set needed [expr {($lane_tracks + 2) / 3}]

# Space wires from the band edges as from a wide shape, because the blockages between the bands are wide
set gaps [lmap lower [lrange $bands 0 end-1] upper [lrange $bands 1 end] {expr {[lindex $upper 0] - [lindex $lower 1]}}]
set edge_spacing [$m6 getSpacing [tcl::mathfunc::min {*}$gaps] 0]
set per_band {}
foreach band $bands {
  lassign $band band_low band_high
  set count 0
  foreach y $tracks {
    set wire_low [expr {$y - $half_width}]
    set wire_high [expr {$y + $half_width}]
    if {$wire_low - $edge_spacing < $band_low || $wire_high + $edge_spacing > $band_high} continue
    set clear 1
    foreach crossing $crossings {
      lassign $crossing shape_low shape_high
      if {$shape_low < $wire_high && $shape_high > $wire_low} {
        set clear 0
        break
      }
    }
    incr count $clear
  }
  lappend per_band $count
}
set free [tcl::mathop::+ 0 {*}$per_band]
puts [format "abstract: %d of %d M6 tracks over the lane free in the bands (%s), %d needed" \
  $free $lane_tracks [join $per_band " "] $needed]
if {$free < $needed} {
  error "abstract: $level keeps $free M6 tracks free in its bands, below the $needed of a third of the lane"
}

# Write the abstract, every used layer blocked, then replace its M6 blockage
set lef $build_dir/$level.lef
write_abstract_lef -bloat_occupied_layers $lef.full
set file [open $lef.full]
set text [read $file]
close $file
set m6_text "    LAYER M6 ;\n"
foreach rect $rects {
  append m6_text [format "     RECT %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rect {expr {$value / double($dbu)}}]]
}
set pattern {[ ]*LAYER M6 ;\n[ ]*RECT [^\n]*\n}
set obs [string first "  OBS" $text]
if {$obs < 0 || ![regexp -indices -start $obs $pattern $text where]} {
  error "abstract: no M6 obstruction in $lef.full"
}
set text [string replace $text {*}$where $m6_text]
file delete $lef.full

# Keep the abstract as it is when nothing changed, so that the top's floorplan stays up to date
set old ""
if {[file exists $lef]} {
  set file [open $lef]
  set old [read $file]
  close $file
}
if {$old eq $text} {
  puts "abstract: $lef unchanged"
} else {
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  puts "abstract: $lef written"
}
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
puts "abstract: $lef, supply pins [join $supplies {, }]"
