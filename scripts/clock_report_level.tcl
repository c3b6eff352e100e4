# Clock arrival at every sink of one level

set check_name clock_report
set without_ports [expr {$::env(LEVEL) eq "adccal_lane"}]
source [file join [file dirname [info script]] level_load.tcl]
set out $::env(OUT)

# Register clock pins, and the clock pins of memories and lanes
set sinks [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk clk_core lclk}} {
      lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

# Whether a tie cell drives the pin's net, as on the spare flops
proc tied {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Write each sink's clock and its latency, midway between early and late
set file [open $out w]
set count 0
set largest 0
set tied_pins 0
array set seen {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[info exists seen($name)]} continue
  set seen($name) 1
  if {[tied $pin]} {
    incr tied_pins
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts "clock_report: FAIL $name is reached by [llength $clocks] clocks"
    exit 1
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "clock_report: FAIL no clock arrival at $name"
    exit 1
  }
  puts $file [format "%s %s %.2f %.2f" [get_name [lindex $clocks 0]] $name $early $late]
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    set largest [expr {max($largest, [llength [get_pins -quiet -of_objects $net]])}]
  }
  incr count
}
close $file
puts "clock_report: $tied_pins register clock pins tied low, left out"
puts "clock_report: result sinks $count fanout $largest"
