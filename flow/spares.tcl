# Spare cells

set spare_core [$block getCoreArea]
set spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Look up the masters in the primary flavour
set spare_tie [[ord::get_db] findMaster ${spare_tie_cell}_ASAP7_75t_$primary_vt]
set spare_kinds {}
set spare_width [$spare_tie getWidth]
foreach {cell count} $spare_mix {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$primary_vt]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_$primary_vt"
  }
  regexp {^(.*?)x[0-9p]+$} $cell -> kind
  lappend spare_kinds [string tolower $kind] $master $count
  set spare_width [expr {$spare_width + $count * [$master getWidth]}]
}

# Bucket the rows by height above the core
array unset spare_rows
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - [$spare_core yMin]) / $spare_row_height}]
  lappend spare_rows($index) [list [$box xMin] [$box xMax] $row]
}

# Collect the fixed cells of each row, the taps among them
array unset spare_fixed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED}} continue
  set box [$inst getBBox]
  set index [expr {([$box yMin] - [$spare_core yMin]) / $spare_row_height}]
  lappend spare_fixed($index) [list [$box xMin] [$box xMax]]
}

# Collect the keep-outs: blocks with their halos, and hard placement blockages
# Soft and partial blockages only thin the placement, so a cluster may stand in them.
set spare_keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend spare_keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {[$blockage isSoft] || ($density > 0 && $density < 100)} continue
  set box [$blockage getBBox]
  lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Return the row that holds a cluster centred at x y with a cluster's width of room on each side
proc spare_row_at {x y} {
  set index [expr {int(floor(($y - [$::spare_core yMin]) / double($::spare_row_height)))}]
  if {![info exists ::spare_rows($index)]} {
    return ""
  }
  set low [expr {$x - $::spare_width}]
  set high [expr {$x + $::spare_width}]
  set found ""
  foreach entry $::spare_rows($index) {
    lassign $entry row_low row_high row
    if {$row_low <= $low && $high <= $row_high} {
      set found $row
    }
  }
  if {$found eq ""} {
    return ""
  }
  set bottom [expr {$y - $::spare_row_height}]
  set top [expr {$y + $::spare_row_height}]
  foreach box $::spare_keepouts {
    lassign $box x0 y0 x1 y1
    if {$low < $x1 && $x0 < $high && $bottom < $y1 && $y0 < $top} {
      return ""
    }
  }
  return $found
}

# Lay a grid over the core, and keep the points where a cluster fits
proc spare_grid {columns lines} {
  set step_x [expr {[$::spare_core dx] / double($columns)}]
  set step_y [expr {[$::spare_core dy] / double($lines)}]
  set points {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$::spare_core xMin] + ($column + 0.5) * $step_x)}]
      set y [expr {round([$::spare_core yMin] + ($line + 0.5) * $step_y)}]
      set row [spare_row_at $x $y]
      if {$row ne ""} {
        lappend points [list $x $y $row]
      }
    }
  }
  return [list $step_x $step_y $points]
}

# Pick the grid with the fewest points that reach the count, among those with cells within 1.5:1 of square
# Blocks cut the grid unevenly, so the count does not fall steadily with the pitch, and every such grid is tried.
set spare_best ""
for {set columns 1} {$columns <= 4 * $spare_clusters} {incr columns} {
  for {set lines 1} {$columns * $lines <= 4 * $spare_clusters} {incr lines} {
    set ratio [expr {([$spare_core dx] / double($columns)) / ([$spare_core dy] / double($lines))}]
    if {$ratio < 2 / 3.0 || $ratio > 1.5 || $columns * $lines < $spare_clusters} continue
    set grid [spare_grid $columns $lines]
    set count [llength [lindex $grid 2]]
    set squareness [expr {abs(log($ratio))}]
    if {$count >= $spare_clusters && ($spare_best eq "" || $count < [lindex $spare_best 0]
        || ($count == [lindex $spare_best 0] && $squareness < [lindex $spare_best 1]))} {
      set spare_best [list $count $squareness $grid]
    }
  }
}
if {$spare_best eq ""} {
  error "spares: no grid fits $spare_clusters clusters"
}
lassign [lindex $spare_best 2] spare_step_x spare_step_y spare_points

# Build each cluster in a row at its point, behind a tie cell of its own
set spare_insts {}
set spare_nets {}
set cluster 0
foreach point $spare_points {
  lassign $point x y row
  set prefix spare_[format %02d $cluster]
  set row_box [$row getBBox]
  set y [$row_box yMin]

  # Slide the cluster off the fixed cells of its row, a site at a time to either side
  set index [expr {($y - [$spare_core yMin]) / $spare_row_height}]
  set fixed [expr {[info exists spare_fixed($index)] ? $spare_fixed($index) : {}}]
  set start [expr {[$row_box xMin] + ($x - $spare_width / 2 - [$row_box xMin]) / $spare_site_width * $spare_site_width}]
  set sites [expr {$spare_width / $spare_site_width}]
  set x ""
  for {set shift 0} {$shift <= $sites && $x eq ""} {incr shift} {
    foreach side [expr {$shift ? {1 -1} : {1}}] {
      set low [expr {$start + $side * $shift * $spare_site_width}]
      set high [expr {$low + $spare_width}]
      set clear 1
      foreach range $fixed {
        lassign $range fixed_low fixed_high
        if {$low < $fixed_high && $fixed_low < $high} {
          set clear 0
        }
      }
      if {$clear} {
        set x $low
        break
      }
    }
  }
  if {$x eq ""} {
    error "spares: cluster $cluster finds no room beside the fixed cells of its row"
  }

  set tie [odb::dbInst_create $block $spare_tie ${prefix}_tielo]
  set net [odb::dbNet_create $block ${prefix}_tielo_net]
  [$tie findITerm L] connect $net
  set cells [list $tie]
  foreach {kind master count} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect $net
        }
      }
      lappend cells $inst
    }
  }

  # Abut the cells from the left in the row's orientation, fixed, so that legalisation places the logic around them
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend spare_insts $inst
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  lappend spare_nets $net
  incr cluster
}
set cluster_count $cluster

# Connect the supplies before setting dont_touch, because global_connect passes over dont_touch cells
global_connect
foreach object [concat $spare_insts $spare_nets] {
  $object setDoNotTouch 1
}

# Find the centre of each cluster
set spare_centres {}
foreach inst $spare_insts {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  set box [$inst getBBox]
  dict lappend spare_centres $cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {cluster points} $spare_centres {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  dict set spare_centres $cluster [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Sample every eighth row each 2 um for the distance to the nearest cluster
set step [expr {2 * $dbu}]
set farthest 0.0
set farthest_at {0 0}
set total 0.0
set samples 0
foreach index [array names spare_rows] {
  if {$index % 8} continue
  foreach entry $spare_rows($index) {
    lassign $entry low high row
    set y [expr {[[$row getBBox] yMin] + $spare_row_height / 2}]
    for {set x [expr {$low + $step / 2}]} {$x < $high} {incr x $step} {
      set nearest 1e18
      foreach centre [dict values $spare_centres] {
        lassign $centre centre_x centre_y
        set nearest [expr {min($nearest, abs($x - $centre_x) + abs($y - $centre_y))}]
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_at [list $x $y]
      }
      set total [expr {$total + $nearest}]
      incr samples
    }
  }
}

# Write the list and the summary
set um [expr {1.0 / $dbu}]
set summary [format "spares: %d cells in %d clusters, %d of them tie cells, grid pitch %.1f x %.1f um, placeable area within %.1f um of a cluster (mean %.1f um, farthest at %.1f %.1f um)" \
  [llength $spare_insts] $cluster_count $cluster_count [expr {$spare_step_x * $um}] [expr {$spare_step_y * $um}] \
  [expr {$farthest * $um}] [expr {$total / $samples * $um}] [expr {[lindex $farthest_at 0] * $um}] \
  [expr {[lindex $farthest_at 1] * $um}]]
set report [open $build_dir/spares.txt w]
puts $report $summary
dict for {cluster centre} $spare_centres {
  puts $report [format "cluster %s at %.2f %.2f um" $cluster [expr {[lindex $centre 0] * $um}] [expr {[lindex $centre 1] * $um}]]
}
foreach inst $spare_insts {
  lassign [$inst getLocation] x y
  puts $report [format "  %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] [expr {$x * $um}] \
    [expr {$y * $um}] [$inst getOrient]]
}
close $report
puts $summary
