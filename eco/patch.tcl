# Metal-only change: the spare map applied to the base's final top, written to the change's own folder
# LEVEL names the level, BUILD_DIR the change's folder, and PATCH_BASE the base's final database (by default the
# level's own final database, which the tree builds as release 1.1).

set ::env(CORNER) {ss tt ff}
set eco_dir [file normalize [file dirname [info script]]]
source [file join $eco_dir .. flow common.tcl]
set clock_tree_built 1
set base_odb [file normalize [expr {[info exists ::env(PATCH_BASE)] ? $::env(PATCH_BASE) : "$root/build/$level/6_final.odb"}]]
set patch_file $eco_dir/$level.spares

# Never write into the base's folders
foreach folder [list [file dirname $base_odb] $root/build/$level $root/build/adccal_lane] {
  if {[file normalize $build_dir] eq [file normalize $folder]} {
    error "patch: the change would write into the base's folder $folder; give it a BUILD_DIR of its own"
  }
}

# Take the lane that the base was built with
set base_lane [file dirname [file dirname $base_odb]]/adccal_lane/6_final.odb
if {[file normalize $root/build/adccal_lane/6_final.odb] ne [file normalize $base_lane]} {
  error "patch: build/adccal_lane is not the base's lane [file dirname $base_lane]"
}
read_db $base_odb
set block [ord::get_db_block]
puts "patch: $patch_file on $base_odb"

# Keep the base's spare and chain lists beside the new database, since the change moves no cell
foreach list {spares.txt scan_chains.txt} {
  file copy -force [file dirname $base_odb]/$list $build_dir/$list
}

# Record every cell's master, place and orientation
proc cell_record {block} {
  set record {}
  foreach inst [$block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}
set before [cell_record $block]

# Take the router's view of the routed nets before any connection changes
# The touched nets are routed on M2 to M4 only, so that the change leaves M7 and the M6 bands over the lanes as
# they are and adds no wire beside the clock trunks above. The leaf clock nets were on M1 to M3 already.
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
set_global_routing_layer_adjustment M2-M4 $route_adjustment
set_global_routing_layer_adjustment M5-$max_routing_layer 1.0
global_route -start_incremental

# Find a cell by its netlist name, whose brackets the database escapes
proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Move a pin to a net, making the net where it is new
proc connect_pin {inst pin name touched_name} {
  upvar $touched_name touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match patch_* $name]} {
      error "patch: no net $name"
    }
    set net [odb::dbNet_create $::block $name]
  }
  $net setDoNotTouch 0
  if {[$iterm isOutputSignal]} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        error "patch: $name is driven by [[$other getInst] getName] and [$inst getName]"
      }
    }
  }
  $iterm connect $net
  dict set touched $name $net
}

# Apply the description
set touched {}
set used {}
set moved 0
set moved_cells {}
set handle [open $patch_file]
foreach line [split [read $handle] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  set kind [lindex $words 0]
  set name [lindex $words 1]
  set inst [find_cell $name]
  if {$inst eq "NULL"} {
    error "patch: no cell $name"
  }
  switch $kind {
    use {
      if {![string match spare_* $name]} {
        error "patch: $name is not a spare"
      }
      if {[dict exists $used $name]} {
        error "patch: $name is used twice"
      }
      dict set used $name 1
      $inst setDoNotTouch 0
      foreach pair [lrange $words 2 end] {
        if {![regexp {^(\w+)=(\S+)$} $pair -> pin net]} {
          error "patch: cannot read '$pair' in '$line'"
        }
        connect_pin $inst $pin $net touched
      }
      $inst setDoNotTouch 1
    }
    move {
      if {[llength $words] != 5} {
        error "patch: cannot read '$line'"
      }
      lassign [lrange $words 2 end] pin new old
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old} {
        error "patch: $name/$pin is not on $old"
      }
      connect_pin $inst $pin $new touched
      incr moved
      lappend moved_cells $name
    }
    default {
      error "patch: unknown statement '$line'"
    }
  }
}
close $handle

# Leave every cell as it was
set after [cell_record $block]
if {$after ne $before} {
  error "patch: the cells changed"
}
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0} {
    error "patch: net $name is left without pins"
  }
}
puts "patch: [dict size $used] spares used, $moved pins moved, [dict size $touched] nets touched"

# Route the touched nets again
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/6_patch.congestion.rpt
set drc_report $build_dir/6_patch.drc.rpt
tee -file $build_dir/logs/6_patch.detailed_route.log \
  [list detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1]
set antennas [check_antennas -report_file $build_dir/6_patch.antenna.txt]
puts "patch: antenna violations $antennas"
write_db $build_dir/6_patch.odb

# Time the extraction before the outputs
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
source $flow_dir/final_outputs.tcl

# Draw the layout with the used spares and the cells whose pins moved
set handle [open $build_dir/6_patch.cells.txt w]
foreach name [concat [dict keys $used] $moved_cells] {
  puts $handle $name
}
close $handle
exec $::env(PYTHON_EXE) $flow_dir/layout_image.py --def $build_dir/6_final.def \
  {*}[concat {*}[lmap lef $lef_files {list --lef $lef}]] --out $build_dir/6_patch.png --mark $build_dir/6_patch.cells.txt

# List the nets and layers whose wiring changed
puts [exec $::env(PYTHON_EXE) $root/scripts/route_diff.py [file rootname $base_odb].def $build_dir/6_final.def \
  --report $build_dir/6_patch.routes.txt]
