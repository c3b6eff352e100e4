# Scan netlist and chain trace for the shift simulation

set level $::env(LEVEL)
set odb $::env(ODB)
set out $::env(OUT)
puts "scan_shift_sim: reading $odb"
if {![file exists $odb]} {
  puts "scan_shift_sim: FAIL no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
file mkdir $out

# Chains of the lane, needed where the top's chains pass through a lane
array set lane_chain {}
if {[info exists ::env(LANE_CHAINS)] && $::env(LANE_CHAINS) ne ""} {
  set file [open $::env(LANE_CHAINS)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) (\d+) (\d+)$} $line -> index flops inversions]} {
      set lane_chain($index) [list $flops $inversions]
    }
  }
  close $file
}

# Write the netlist, physical-only cells left out
write_verilog $out/$level.v
puts "scan_shift_sim: wrote $out/$level.v"

set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
set file [open $out/$level.masters w]
puts $file [join [lsort [dict keys $masters]] "\n"]
close $file

# Find the chain ends that a net reaches through buffers and inverters
# A flop's output also drives functional logic through buffers and inverters, so every branch is searched and only SI pins, lane scan inputs and scan_out ports count. Hold repair can string dozens of buffers on a scan net, hence the deep limit.
proc chain_loads {net inversions depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      }
    } elseif {[[$inst getMaster] isBlock]} {
      if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list block $inst $inversions $index]
      }
    } elseif {$depth < 64 && [regexp {^(BUF|HB|INV)} $master]} {
      set next [expr {$inversions + [string match INV* $master]}]
      foreach iterm_out [$inst getITerms] {
        if {[$iterm_out isOutputSignal] && [$iterm_out getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$iterm_out getNet] $next [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  return $found
}

# Trace every chain, counting flops and inversions
set report [open $out/$level.chains w]
set problems 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  set end ""
  set steps 0
  while {$net ne "NULL" && $end eq "" && $steps < 100000} {
    incr steps
    set loads [chain_loads $net 0 0]
    if {[llength $loads] != 1} {
      puts "scan_shift_sim: chain $index reaches [llength $loads] chain inputs from net [$net getName]"
      break
    }
    set load [lindex $loads 0]
    incr inversions [lindex $load 2]
    switch [lindex $load 0] {
      flop {
        incr flops
        incr inversions
        set net [[[lindex $load 1] findITerm QN] getNet]
      }
      block {
        lassign $load kind inst path_inversions lane_index
        if {![info exists lane_chain($lane_index)]} {
          puts "scan_shift_sim: chain $index enters [$inst getName] chain $lane_index, which was not traced"
          break
        }
        lassign $lane_chain($lane_index) lane_flops lane_inversions
        incr flops $lane_flops
        incr inversions $lane_inversions
        set net [[$inst findITerm "scan_out\[$lane_index\]"] getNet]
      }
      port {
        set end [lindex $load 1]
      }
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    puts "scan_shift_sim: chain $index does not reach scan_out\[$index\] (ends at '$end')"
    incr problems
    continue
  }
  puts $report "chain $index $flops [expr {$inversions % 2}]"
  puts "scan_shift_sim: chain $index traced, $flops flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
}
close $report
if {$problems > 0} {
  puts "scan_shift_sim: FAIL $problems chains could not be traced"
  exit 1
}
