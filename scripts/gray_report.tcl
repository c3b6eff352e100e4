# Gray bus arrival spread and launch delay in one session

set out $::env(OUT)
set view $::env(VIEW)
set expected $::env(EXPECTED_BUSES)

# Group the synchronizers' first stages by bus, bit index apart
set buses {}
foreach cell [get_cells -quiet $::env(STAGE_PATTERN)] {
  set name [get_full_name $cell]
  if {![regexp {^(.*stage_first)\[(\d+)\]} $name -> bus bit]} continue
  dict set buses $bus $bit $name
}
set multi {}
dict for {bus bits} $buses {
  if {[dict size $bits] > 1} {
    lappend multi $bus
  }
}
puts "gray_report: $view: [llength $multi] multi-bit synchronizers: $multi"
if {[llength $multi] != $expected} {
  puts "gray_report: FAIL $view has [llength $multi] multi-bit synchronizers, the RTL gives $expected"
  exit 1
}

proc ps {value} {
  if {![string is double -strict $value]} {
    puts "gray_report: FAIL no arrival ($value)"
    exit 1
  }
  return $value
}

# Arrival at each bit's first stage, and the delay from its launching flop's clock pin
set report [open $out w]
puts $report [format "%-44s %4s %10s %10s %10s  %s" bus bit early_ps late_ps launch_ps "launching flop"]
foreach bus $multi {
  set early {}
  set late {}
  set launches {}
  foreach bit [lsort -integer [dict keys [dict get $buses $bus]]] {
    set cell [dict get $buses $bus $bit]
    set pin [get_pins $cell/D]
    set starts [get_fanin -to $pin -startpoints_only -flat]
    set clocks {}
    foreach start $starts {
      if {[get_property $start is_register_clock]} {
        lappend clocks $start
      }
    }
    if {[llength $clocks] != 1} {
      puts "gray_report: FAIL $cell/D is launched from [llength $clocks] register clock pins: [lmap start $starts {get_full_name $start}]"
      exit 1
    }
    set start [lindex $clocks 0]
    set arrival_early [expr {min([ps [get_property $pin arrival_min_rise]], [ps [get_property $pin arrival_min_fall]])}]
    set arrival_late [expr {max([ps [get_property $pin arrival_max_rise]], [ps [get_property $pin arrival_max_fall]])}]
    # An ideal clock reaches the pin at 0, whatever arrival the pin reports.
    set path [find_timing_paths -to $pin -path_delay max]
    if {$path eq ""} {
      puts "gray_report: FAIL no timed path to $cell/D"
      exit 1
    }
    set clock [get_property $path startpoint_clock]
    set clock_late [expr {[get_property $clock is_propagated] ? [ps [get_property $start arrival_max_rise]] : 0.0}]
    set launch [expr {$arrival_late - $clock_late}]
    lappend early $arrival_early
    lappend late $arrival_late
    lappend launches $launch
    puts $report [format "%-44s %4d %10.1f %10.1f %10.1f  %s" $bus $bit $arrival_early $arrival_late $launch \
      [get_full_name [get_cells -of_objects $start]]]
  }
  set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
  set worst [tcl::mathfunc::max {*}$launches]
  puts $report [format "%-44s spread %.1f ps, launch %.1f ps" $bus $spread $worst]
  puts [format "gray_report: result %s %s %.1f %.1f" $view $bus $spread $worst]
}
close $report
