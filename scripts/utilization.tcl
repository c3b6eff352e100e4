# Utilisation of each level against its floorplan bounds

set root [file normalize [file join [file dirname [info script]] ..]]
set databases [list \
  adccal_lane [expr {[info exists ::env(LANE_ODB)] ? $::env(LANE_ODB) : "$root/build/adccal_lane/6_final.odb"}] \
  adccal [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "$root/build/adccal/6_final.odb"}]]

proc finish {verdict} {
  puts "utilization: $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Read a level's bounds and starting figure from its flow settings
# UTILIZATION_BOUNDS_<level> in the environment replaces the bounds.
proc bounds {level} {
  set settings $::root/flow/$level.cfg.tcl
  if {![file exists $settings]} {
    finish "FAIL no settings $settings"
  }
  set child [interp create]
  $child eval [list source $settings]
  if {![$child eval {info exists utilisation_bounds}]} {
    finish "FAIL $settings sets no utilisation_bounds"
  }
  set found [$child eval {set utilisation_bounds}]
  set ::starting($level) [$child eval {expr {[info exists core_utilisation] ? $core_utilisation : ""}}]
  interp delete $child
  set name UTILIZATION_BOUNDS_$level
  if {[info exists ::env($name)]} {
    puts "utilization: $level bounds $::env($name) from $name, in place of $found"
    set found $::env($name)
  }
  return $found
}

# Standard-cell area over the core less the blocks
# Fillers and decaps are left out, so that a filled layout reads the same as before fill.
set problems {}
foreach {level path} $databases {
  lassign [bounds $level] low high
  if {![string is double -strict $low] || ![string is double -strict $high]} {
    finish "FAIL unreadable bounds '$low $high' for $level"
  }
  if {![file exists $path]} {
    finish "FAIL no database $path for $level"
  }
  puts "utilization: $level from $path"
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0.0
  set taps 0.0
  set blocks 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set blocks [expr {$blocks + [$box getDX] * [$box getDY] / ($dbu * $dbu)}]
      continue
    }
    if {$type eq "CORE_SPACER"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {$type eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set die [$block getDieArea]
  puts [format "utilization: %-12s die %.3f x %.3f um, %.1f um2" $level [expr {[$die dx] / $dbu}] \
    [expr {[$die dy] / $dbu}] [expr {[$die dx] * [$die dy] / ($dbu * $dbu)}]]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
  set free [expr {$core_area - $blocks}]
  if {$free <= 0} {
    finish "FAIL $level has no core area outside its blocks"
  }
  set with_taps [expr {($cells + $taps) / $free}]
  set without_taps [expr {$cells / $free}]
  puts [format "utilization: %-12s core %.1f um2, blocks %.1f um2, cells %.1f um2 (%d), taps %.1f um2" \
    $level $core_area $blocks $cells $count $taps]
  puts [format "utilization: %-12s %.1f%% with taps, %.1f%% without, bounds %.0f to %.0f%%" \
    $level [expr {100 * $with_taps}] [expr {100 * $without_taps}] [expr {100 * $low}] [expr {100 * $high}]]
  if {[info exists starting($level)] && $starting($level) ne ""} {
    puts [format "utilization: %-12s %+.1f points from the %.0f%% starting figure that sized the core" \
      $level [expr {100 * ($with_taps - $starting($level))}] [expr {100 * $starting($level)}]]
  } else {
    puts "utilization: $level is sized by its floorplan, with no starting figure"
  }
  if {$with_taps < $low || $with_taps > $high} {
    lappend problems [format "%s at %.1f%%, outside %.0f to %.0f%%" $level [expr {100 * $with_taps}] [expr {100 * $low}] [expr {100 * $high}]]
  }
  odb::dbDatabase_destroy $db
}

if {$problems ne ""} {
  finish "FAIL [join $problems {; }]"
}
finish PASS
