# Scan enable fanout tree

# The resizer splits a high-fanout net for slew into a chain of buffers in
# series, which spent 326 ps of the lane's scan enable bound. Build a placed
# tree of buffers by location instead, before the resizer sees the net.
set scan_enable_group 24
set scan_enable_buffer BUFx12f_ASAP7_75t_L

proc scan_enable_level {block master sinks group prefix} {
  set count [llength $sinks]
  set groups [expr {($count + $group - 1) / $group}]
  set rows [expr {max(1, int(ceil(sqrt($groups))))}]
  set per_row [expr {($count + $rows - 1) / $rows}]
  set drivers {}
  set index 0

  # Cut the sinks into rows by y, then into groups by x within each row
  set by_y [lsort -real -index 2 $sinks]
  for {set row 0} {$row < $count} {incr row $per_row} {
    set row_sinks [lsort -real -index 1 [lrange $by_y $row [expr {$row + $per_row - 1}]]]
    for {set first 0} {$first < [llength $row_sinks]} {incr first $group} {
      set members [lrange $row_sinks $first [expr {$first + $group - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      set x [expr {int($sum_x / [llength $members])}]
      set y [expr {int($sum_y / [llength $members])}]

      # Drive each group from a buffer at its centre
      set name "${prefix}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm Y] connect $net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend drivers [list [$buffer findITerm A] $x $y]
      incr index
    }
  }
  return $drivers
}

set scan_enable_block [ord::get_db_block]
set scan_enable_master [[ord::get_db] findMaster $scan_enable_buffer]
set scan_enable_net [[$scan_enable_block findBTerm scan_en] getNet]

# Collect every scan enable pin with its place, taking out the buffers that
# timing-driven placement put on the net
proc scan_enable_collect {block net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      set sinks [concat $sinks [scan_enable_collect $block $output]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      continue
    }
    set location [$inst getLocation]
    lappend sinks [list $iterm [lindex $location 0] [lindex $location 1]]
  }
  return $sinks
}

set scan_enable_sinks [scan_enable_collect $scan_enable_block $scan_enable_net]
puts "scan_enable_tree: [llength $scan_enable_sinks] pins on scan_en"

# Add levels until the port drives one group
set level 0
while {[llength $scan_enable_sinks] > $scan_enable_group} {
  set scan_enable_sinks [scan_enable_level $scan_enable_block $scan_enable_master \
    $scan_enable_sinks $scan_enable_group "scan_enable_l$level"]
  puts "scan_enable_tree: level $level, [llength $scan_enable_sinks] buffers"
  incr level
}
foreach sink $scan_enable_sinks {
  set iterm [lindex $sink 0]
  $iterm disconnect
  $iterm connect $scan_enable_net
}
