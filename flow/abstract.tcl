# Abstract and timing views of a hardened block

# Write each timing view from an SDC without drivers, one corner per session.
# write_timing_model would count the clock port's driver into every arc, and with
# both corners loaded the fast view would take the slow clock-to-output.
# A session with MODE set writes that mode's constraints instead.
set clock_tree_built 1
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set ::env(CORNER) ss
  source [file join [file dirname [info script]] common.tcl]
  set flow_sdc $root/constraints/$level.$mode.sdc
  load_stage 6_final
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $build_dir/$level.$mode.sdc
  puts "abstract: $build_dir/$level.$mode.sdc"
  exit
}
if {![info exists ::env(CORNER)] || [llength $::env(CORNER)] != 1} {
  error "abstract: set CORNER to one corner (ss, tt or ff), or MODE to func or shift"
}
set sdc_without_ports 1
source [file join [file dirname [info script]] common.tcl]
load_stage 6_final
set_propagated_clock [all_clocks]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${level}_$corners.spef
puts "abstract: $build_dir/${level}_$corners.spef"

# Write the timing view
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corners -library_name ${level}_$corners -cell_name $level \
  $build_dir/${level}_$corners.lib
puts "abstract: $build_dir/${level}_$corners.lib"

# The abstract is the same at every corner, so only the slow session writes it.
if {$corners ne "ss"} {
  exit
}

# Write the abstract, every used layer blocked
set lef $build_dir/$level.lef
write_abstract_lef -bloat_occupied_layers $lef.full

# Open the M6 bands again for the top's routes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
if {$bands eq ""} {
  error "abstract: the lane has no M6 bands"
}
set die [$block getDieArea]
set rects {}
set low [$die yMin]
foreach band [lsort -integer -index 0 $bands] {
  lassign $band band_low band_high
  if {$band_low > $low} {
    lappend rects [list [$die xMin] $low [$die xMax] $band_low]
  }
  set low $band_high
}
if {$low < [$die yMax]} {
  lappend rects [list [$die xMin] $low [$die xMax] [$die yMax]]
}

set file [open $lef.full]
set text [read $file]
close $file
set m6 "    LAYER M6 ;\n"
foreach rect $rects {
  append m6 [format "     RECT %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rect {expr {$value / double($dbu)}}]]
}
set pattern {[ ]*LAYER M6 ;\n[ ]*RECT [^\n]*\n}
set obs [string first "  OBS" $text]
if {$obs < 0 || ![regexp -indices -start $obs $pattern $text where]} {
  error "abstract: no M6 obstruction in $lef.full"
}
set text [string replace $text {*}$where $m6]
set file [open $lef w]
puts -nonewline $file $text
close $file
file delete $lef.full
puts "abstract: $lef, M6 open in [llength $bands] bands"
