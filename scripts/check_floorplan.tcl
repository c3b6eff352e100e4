# Floorplan and scan check

set level $::env(LEVEL)
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/$level.cfg.tcl
source $root/scripts/layout_measures.tcl
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$root/build/$level/4_place.odb"}]
puts "check_floorplan: $level from $odb"
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc result {ok name detail} {
  puts [format "check_floorplan: %-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

# Utilisation of the standard cells, outside the blocks and without the fill
set utilisation [cell_utilisation $block]
set ratio [expr {[dict get $utilisation cells] / [dict get $utilisation free]}]
set unplaced [dict get $utilisation unplaced]
lassign $utilisation_bounds low high
result [expr {$unplaced == 0 && $ratio >= $low && $ratio <= $high}] utilisation \
  [format "%.1f%% within %.0f to %.0f%%, %d unplaced" [expr {100 * $ratio}] \
    [expr {100 * $low}] [expr {100 * $high}] $unplaced]

# M6 bands kept free over a third of the lane
# A track counts when its wire fits inside a band, spaced from its edges as from a wide shape, and clears
# every strap. At most 40% of the lane's height may be blocked.
if {$level eq "adccal_lane"} {
  set m6 [$tech findLayer M6]
  set lane [$block getDieArea]
  set bands {}
  set band_area 0.0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set across [expr {[$box xMin] <= [$lane xMin] && [$box xMax] >= [$lane xMax]}]
    if {[[$box getTechLayer] getName] eq "M6" && $across} {
      lappend bands [list [$box yMin] [$box yMax]]
      set band_area [expr {$band_area + [area $box]}]
    }
  }
  set straps {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
        set gap [$m6 getSpacing [expr {min([$wire getDX], [$wire getDY])}] 0]
        lappend straps [list [expr {[$wire yMin] - $gap}] [expr {[$wire yMax] + $gap}]]
      }
    }
  }
  set tracks [[$block findTrackGrid $m6] getGridY]
  set half_width [expr {[$m6 getWidth] / 2}]
  set bands [lsort -integer -index 0 $bands]
  set gaps [lmap lower [lrange $bands 0 end-1] upper [lrange $bands 1 end] {expr {[lindex $upper 0] - [lindex $lower 1]}}]
  set spacing [$m6 getSpacing [tcl::mathfunc::min {*}$gaps] 0]
  set free 0
  foreach y $tracks {
    set wire_low [expr {$y - $half_width}]
    set wire_high [expr {$y + $half_width}]
    set inside 0
    foreach band $bands {
      lassign $band low high
      if {$wire_low - $spacing >= $low && $wire_high + $spacing <= $high} {
        set inside 1
      }
    }
    foreach strap $straps {
      lassign $strap low high
      if {$low < $wire_high && $high > $wire_low} {
        set inside 0
      }
    }
    incr free $inside
  }
  set needed [expr {([llength $tracks] + 2) / 3}]
  set share [expr {$band_area / [area $lane]}]
  result [expr {$free >= $needed && $share <= 0.40}] keep-outs \
    [format "%d M6 bands, %d of %d tracks free (%d needed), %.1f%% of the lane" [llength $bands] $free \
      [llength $tracks] $needed [expr {100 * $share}]]
}

# Pin sides, converter pins south and the core side north
set die [$block getDieArea]
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [expr {[matches $name $south_ports] ? "south" : "north"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [expr {$side eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
      if {!$edge} {
        lappend wrong "$name (not $side)"
      }
    }
  }
  incr count
}
result [expr {$wrong eq ""}] "pin sides" \
  "[expr {$count - [llength $wrong]}] of $count pins on their edge[expr {$wrong eq "" ? "" : ": [lrange $wrong 0 4]"}]"

# Macros placed, inside the core, facing their pairs
if {$level eq "adccal"} {
  set core [$block getCoreArea]
  set macros {}
  set bad {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fake* $master]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend bad "[$inst getName] outside the core or not fixed"
    }
    lappend macros [list [$box xMin] [$inst getOrient] [$inst getName]]
  }
  set macros [lsort -integer -index 0 $macros]
  foreach {west east} $macros {
    if {[lindex $west 1] ne "MY" || [lindex $east 1] ne "R0"} {
      lappend bad "[lindex $west 2] [lindex $west 1] and [lindex $east 2] [lindex $east 1]"
    }
  }
  result [expr {[llength $macros] == 16 && $bad eq ""}] "macros" \
    "[llength $macros] macros in FN and N pairs[expr {$bad eq "" ? "" : ": [lrange $bad 0 3]"}]"
}

# Scan chains from scan_in to scan_out, one clock each, every flop on one
proc follow {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend found [list block [[$inst findITerm "scan_out\[$index\]"] getNet]]
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      set ::chain_cells($inst) 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[follow [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

array set on_chain {}
array set chain_cells {}
set problems {}
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set flops 0
  set clocks {}
  set last ""
  set end ""
  while {$net ne "NULL" && $end eq ""} {
    set next [follow $net]
    if {[llength $next] != 1} {
      lappend problems "chain $index branches or stops after $flops flops at net [$net getName]"
      break
    }
    lassign [lindex $next 0] kind item
    switch $kind {
      flop {
        if {[info exists on_chain($item)]} {
          lappend problems "chain $index loops at [$item getName]"
          break
        }
        set on_chain($item) $index
        incr flops
        set last $item
        set clocks [lsort -unique [concat $clocks [clock_root [[$item findITerm CLK] getNet]]]]
        set net [[$item findITerm QN] getNet]
      }
      block {
        set net $item
      }
      port {
        set end $item
      }
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend problems "chain $index ends at '$end'"
  }
  if {[llength $clocks] > 1} {
    lappend problems "chain $index has clocks $clocks"
  }
  if {$last ne "" && [string match $scan_first_stage [$last getName]]} {
    lappend problems "chain $index ends on the synchronizer stage [$last getName]"
  }
  puts "check_floorplan:      chain $index: $flops flops, clock [expr {$clocks eq "" ? "(in blocks)" : $clocks}], out to $end"
  incr chains
}
set flops 0
set off 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master] && ![string match spare_* [$inst getName]]} {
    incr flops
    if {![string match SDFH* $master] || ![info exists on_chain($inst)]} {
      incr off
    }
  }
}
if {$off > 0} {
  lappend problems "$off flops not on a chain"
}
result [expr {$chains > 0 && $problems eq ""}] "scan chains" \
  "$chains chains, $flops flops[expr {$problems eq "" ? "" : ": [lrange $problems 0 3]"}]"

# Spare cells fixed, off the chains and off the clock nets
set spares 0
set clusters {}
set used 0
set bad {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  incr spares
  regexp {^spare_(\d+)_} $name -> cluster
  dict incr clusters $cluster
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend bad "$name not fixed"
  }
  if {[info exists on_chain($inst)] || [info exists chain_cells($inst)]} {
    lappend bad "$name on a chain"
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[clock_net $net]} {
      lappend bad "$name/[[$iterm getMTerm] getName] on clock net [$net getName]"
    }
    if {[$iterm isInputSignal] ? ![tie_net $net] : ![string match TIE* [[$inst getMaster] getName]]} {
      set free 0
    }
  }
  if {!$free} {
    incr used
  }
}
set wanted 0
set size 1
if {[info exists spare_clusters]} {
  set wanted $spare_clusters
  foreach {cell count} $spare_mix {
    incr size $count
  }
}
set complete [llength [lsearch -all -exact [dict values $clusters] $size]]
result [expr {$complete >= $wanted && $complete == [dict size $clusters] && $bad eq ""}] spares \
  "$spares cells, $complete of $wanted clusters complete, $used in use[expr {$bad eq "" ? "" : ": [lrange $bad 0 3]"}]"

# Routing layers, the supply grid included
set top_layer [[$tech findLayer $max_routing_layer] getRoutingLevel]
set setting [$block getMaxRoutingLayer]
set highest 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
result [expr {$setting == $top_layer && $highest <= $top_layer}] "routing layers" \
  "routing to level $setting, grid and pins to level $highest, limit $max_routing_layer"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
