# SLVT share of the standard cells at each level

set root [file normalize [file join [file dirname [info script]] ..]]
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 0.35}]
set databases [list \
  adccal_lane [expr {[info exists ::env(LANE_ODB)] ? $::env(LANE_ODB) : "$root/build/adccal_lane/6_final.odb"}] \
  adccal [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "$root/build/adccal/6_final.odb"}]]

proc finish {verdict} {
  puts "slvt_share: $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Count each level's cells by threshold flavour
# Blocks, fillers, decaps, taps and end caps carry no logic and are left out.
set problems {}
foreach {level path} $databases {
  if {![file exists $path]} {
    finish "FAIL no database $path for $level"
  }
  puts "slvt_share: $level from $path"
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  array unset count
  array unset area
  foreach flavour {L R SL} {
    set count($flavour) 0
    set area($flavour) 0.0
  }
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      lappend unknown [$master getName]
      continue
    }
    incr count($flavour)
    set area($flavour) [expr {$area($flavour) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  if {$unknown ne ""} {
    finish "FAIL $level has cells of no known flavour: [lrange [lsort -unique $unknown] 0 4]"
  }
  set cells [expr {$count(L) + $count(R) + $count(SL)}]
  set total_area [expr {$area(L) + $area(R) + $area(SL)}]
  if {$cells == 0} {
    finish "FAIL $level has no standard cells"
  }
  set count_share [expr {double($count(SL)) / $cells}]
  set area_share [expr {$area(SL) / $total_area}]
  puts [format "slvt_share: %-12s %6d cells: LVT %d, RVT %d, SLVT %d" $level $cells $count(L) $count(R) $count(SL)]
  puts [format "slvt_share: %-12s SLVT %.1f%% of cells, %.1f%% of %.1f um2 cell area, limit %.0f%%" \
    $level [expr {100 * $count_share}] [expr {100 * $area_share}] $total_area [expr {100 * $limit}]]
  foreach {kind share} [list cells $count_share area $area_share] {
    if {$share > $limit} {
      lappend problems [format "%s SLVT %.1f%% of %s, over %.0f%%" $level [expr {100 * $share}] $kind [expr {100 * $limit}]]
    }
  }
  odb::dbDatabase_destroy $db
}

if {$problems ne ""} {
  finish "FAIL [join $problems {; }]"
}
finish PASS
