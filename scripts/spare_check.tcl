# Spare cells of each level

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/layout_measures.tcl
set problems {}

proc say {text} {
  puts "spare_check: $text"
}

# Fail at once where an input cannot be read
proc stop {reason} {
  say "FAIL $reason"
  exit 1
}

# Add a level's faults of one kind, the first four by name
proc fault {level kind items} {
  if {$items eq ""} return
  set shown [join [lrange $items 0 3] ", "]
  if {[llength $items] > 4} {
    append shown " and [expr {[llength $items] - 4}] more"
  }
  lappend ::problems "$level $kind: $shown"
}

# Return an environment setting, or the default where it is unset or empty
proc input {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

# Database names escape the brackets of bus bits, and the patch description does not
proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
}

# Tell whether an output pin drives nothing
proc open_output {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc read_lines {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  return $lines
}

# Read a level's settings in an interpreter of its own
proc settings {level} {
  set path $::root/flow/$level.cfg.tcl
  if {![file exists $path]} {
    stop "no settings $path"
  }
  set child [interp create]
  $child eval [list source $path]
  set found {}
  foreach name {spare_clusters spare_mix spare_tie_cell utilisation_bounds} {
    if {![$child eval [list info exists $name]]} {
      stop "$path sets no $name"
    }
    dict set found $name [$child eval [list set $name]]
  }
  interp delete $child
  return $found
}

# Read the spare list that placement wrote: name, master, place and orientation of every cell
proc read_spares {path} {
  if {![file exists $path]} {
    stop "no spare list $path"
  }
  set listed {}
  set summary 0
  foreach line [read_lines $path] {
    if {[string trim $line] eq "" || [regexp {^cluster \d+ at -?[0-9.]+ -?[0-9.]+ um$} $line]} continue
    if {[string match "spares: *" $line]} {
      set summary 1
    } elseif {[regexp {^  (spare_\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+) (\S+)$} $line -> name master x y orient]} {
      dict set listed $name [list $master [format %.3f $x] [format %.3f $y] $orient]
    } else {
      stop "unparsed line in $path: '$line'"
    }
  }
  if {!$summary || [dict size $listed] == 0} {
    stop "$path holds no spare list"
  }
  return $listed
}

# Read the flops of every chain that stitching wrote
proc read_chains {path} {
  if {![file exists $path]} {
    stop "no chain list $path"
  }
  set flops {}
  set chains 0
  foreach line [read_lines $path] {
    if {$line eq ""} continue
    if {[regexp {^chain (\d+): } $line -> chain]} {
      incr chains
    } elseif {$chains > 0 && [regexp {^  (\S+)$} $line -> name]} {
      dict set flops [plain $name] $chain
    } else {
      stop "unparsed line in $path: '$line'"
    }
  }
  if {$chains == 0} {
    stop "$path holds no chain"
  }
  return $flops
}

# Read a patch description into its uses (spare, pins, comment) and moves (cell, pin, new net, old net)
proc read_patch {path} {
  set uses {}
  set moves {}
  set number 0
  foreach line [read_lines $path] {
    incr number
    set where "line $number of $path"
    set comment ""
    set hash [string first "#" $line]
    if {$hash >= 0} {
      set comment [string trim [string range $line [expr {$hash + 1}] end]]
      set line [string range $line 0 [expr {$hash - 1}]]
    }
    set words [regexp -all -inline {\S+} $line]
    if {$words eq ""} continue
    switch -- [lindex $words 0] {
      use {
        set spare [lindex $words 1]
        if {[llength $words] < 3} {
          stop "$where: a use names a spare and at least one PIN=NET"
        }
        if {[dict exists $uses $spare]} {
          stop "$where: $spare is used twice"
        }
        set pins {}
        foreach pair [lrange $words 2 end] {
          if {![regexp {^([^=]+)=([^=]+)$} $pair -> pin net] || [dict exists $pins $pin]} {
            stop "$where: '$pair' is not one PIN=NET of its own"
          }
          dict set pins $pin [plain $net]
        }
        dict set uses $spare [list $pins $comment $number]
      }
      move {
        if {[llength $words] != 5} {
          stop "$where: a move names a cell, its pin, the new net and the old net"
        }
        lassign [lrange $words 1 end] cell pin new old
        lappend moves [list [plain $cell] $pin [plain $new] [plain $old] $number]
      }
      default {
        stop "$where: unknown statement '[lindex $words 0]'"
      }
    }
  }
  return [list $uses $moves]
}

# Return the clock port that CLK_CORE is defined on
proc core_clock_port {level} {
  set path $::root/constraints/$level.func.sdc
  if {![file exists $path]} {
    stop "no constraints $path"
  }
  foreach line [read_lines $path] {
    if {[regexp {^\s*create_clock -name CLK_CORE .*\[get_ports (\w+)\]} $line -> port]} {
      return $port
    }
  }
  stop "$path defines no CLK_CORE on a port"
}

# Tell whether a net is a leaf of the clock from a port: traced to the port and reaching a register's clock pin
proc clock_leaf {net port} {
  if {$net eq "NULL" || [clock_root $net] ne $port} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|ASYNC)} $master]
        && ![string match spare_* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Collect the nets that reach a scan input or scan enable, directly or through buffers and inverters
proc scan_nets {block} {
  set found {}
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    foreach pin {SI SE} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  while {$queue ne ""} {
    set queue [lassign $queue net]
    if {[dict exists $found $net]} continue
    dict set found $net 1
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $found
}

foreach {level prefix} {adccal_lane LANE adccal TOP} {

  # Read the level's settings, lists and patch description
  set config [settings $level]
  set odb [input ${prefix}_ODB $root/build/$level/6_final.odb]
  if {![file exists $odb]} {
    stop "no database $odb for $level"
  }
  set spares_path [input ${prefix}_SPARES [file dirname $odb]/spares.txt]
  set chains_path [input ${prefix}_SCAN_CHAINS [file dirname $odb]/scan_chains.txt]
  set patch_path [input ${prefix}_PATCH ""]
  if {$patch_path ne "" && ![file exists $patch_path]} {
    stop "no patch description $patch_path for $level"
  }
  say "$level from $odb, $spares_path and $chains_path"
  set listed [read_spares $spares_path]
  set chained [read_chains $chains_path]
  if {$patch_path eq ""} {
    say "$level has no patch description, so every spare must be unused"
    set uses {}
    set moves {}
  } else {
    lassign [read_patch $patch_path] uses moves
    say "$level patch description $patch_path: [dict size $uses] spares used, [llength $moves] pins moved"
  }
  set clock_port [core_clock_port $level]

  # Read the database
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Name every cell that the mix and count give
  set expected {}
  for {set cluster 0} {$cluster < [dict get $config spare_clusters]} {incr cluster} {
    set base spare_[format %02d $cluster]
    dict set expected ${base}_tielo [dict get $config spare_tie_cell]
    foreach {cell count} [dict get $config spare_mix] {
      regexp {^(.*?)x[0-9p]+$} $cell -> kind
      for {set index 0} {$index < $count} {incr index} {
        dict set expected ${base}_[string tolower $kind]_$index $cell
      }
    }
  }

  # Clusters complete, each cell of its mix master
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set spares [$inst getName] $inst
    }
  }
  set missing {}
  set extra {}
  set wrong {}
  set broken {}
  dict for {name cell} $expected {
    if {![dict exists $spares $name]} {
      lappend missing $name
      regexp {^spare_(\d+)_} $name -> cluster
      dict set broken $cluster 1
    } elseif {![regexp "^${cell}_ASAP7_75t_(L|R|SL)\$" [[[dict get $spares $name] getMaster] getName]]} {
      lappend wrong "$name is [[[dict get $spares $name] getMaster] getName], not $cell"
    }
  }
  dict for {name inst} $spares {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  set clusters [dict get $config spare_clusters]
  set complete [expr {$clusters - [dict size $broken]}]
  say [format "%s clusters: %d of %d complete, %d spare and tie cells" $level $complete $clusters [dict size $spares]]
  fault $level "cells missing from their clusters" $missing
  fault $level "cells outside the mix" [concat $extra $wrong]

  # Every cell fixed at its listed place, orientation and master
  set moved {}
  dict for {name inst} $spares {
    if {![dict exists $listed $name]} {
      lappend moved "$name is not in the spare list"
      continue
    }
    lassign [dict get $listed $name] master x y orient
    lassign [$inst getLocation] at_x at_y
    set at [list [format %.3f [expr {$at_x / $dbu}]] [format %.3f [expr {$at_y / $dbu}]] [$inst getOrient]]
    if {$at ne [list $x $y $orient]} {
      lappend moved "$name at $at, listed at [list $x $y $orient]"
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend moved "$name is [[$inst getMaster] getName], listed as $master"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend moved "$name is [$inst getPlacementStatus], not fixed"
    }
  }
  dict for {name entry} $listed {
    if {![dict exists $spares $name] && ![dict exists $expected $name]} {
      lappend moved "$name is listed but not in the layout"
    }
  }
  set off_place [llength [lsort -unique [lmap entry $moved {regexp -inline {^[^ /]+} $entry}]]]
  say "$level places: [expr {[dict size $spares] - $off_place}] of [dict size $spares] cells fixed where the spare list puts them"
  fault $level "cells off their places" $moved

  # No spare on a chain, or driving a scan input or scan enable
  # A used spare may read a flop output that also feeds the next scan input, so only its outputs count.
  set chain_faults {}
  set reached [scan_nets $block]
  dict for {name inst} $spares {
    if {[dict exists $chained $name]} {
      lappend chain_faults "$name on chain [dict get $chained $name]"
    }
    foreach iterm [signal_pins $inst] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $reached $net]} {
        lappend chain_faults "$name/[[$iterm getMTerm] getName] drives scan net [plain [$net getName]]"
      }
    }
  }
  say "$level scan: [dict size $chained] chained flops listed, [dict size $reached] nets reach a scan input or enable"
  fault $level "spares on the scan chains" $chain_faults

  # Uses of the description that name no spare of the layout
  set bad_uses {}
  dict for {name use} $uses {
    lassign $use pins comment number
    if {![dict exists $spares $name] || [string match *_tielo $name]} {
      lappend bad_uses "line $number uses $name, which is [expr {[dict exists $spares $name] ? "a tie cell" : "no spare of the layout"}]"
      dict unset uses $name
      continue
    }
    set inst [dict get $spares $name]
    dict for {pin net} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        lappend bad_uses "line $number gives pin $pin, which [[$inst getMaster] getName] does not have"
      }
    }
  }
  fault $level "patch description" $bad_uses

  # Unused spares intact, used spares connected as the description says
  set used {}
  set undeclared {}
  set damaged {}
  set mismatched {}
  set unclocked {}
  set tie_faults {}
  dict for {name inst} $spares {
    if {![regexp {^(spare_\d+)_} $name -> cluster_name] || [string match *_tielo $name]} continue
    set tie_name ${cluster_name}_tielo_net
    if {[dict exists $uses $name]} {
      lassign [dict get $uses $name] pins comment number
      lappend used [list $number $name [[$inst getMaster] getName] $comment]
      foreach iterm [signal_pins $inst] {
        set pin [[$iterm getMTerm] getName]
        set actual [net_name $iterm]
        set shown [expr {$actual eq "" ? "open" : "on $actual"}]
        if {[dict exists $pins $pin]} {
          if {$actual ne [dict get $pins $pin]} {
            lappend mismatched "$name/$pin $shown, the description gives [dict get $pins $pin]"
          }
        } elseif {[$iterm isInputSignal] && $actual ne $tie_name} {
          lappend mismatched "$name/$pin $shown, which the description leaves on $tie_name"
        } elseif {[$iterm isOutputSignal] && ![open_output $iterm]} {
          lappend mismatched "$name/$pin $shown, which the description leaves open"
        }
      }
      if {[regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]]} {
        set clock [$inst findITerm CLK]
        if {![clock_leaf [$clock getNet] $clock_port]} {
          set actual [net_name $clock]
          lappend unclocked "$name/CLK [expr {$actual eq "" ? "open" : "on $actual"}], not a CLK_CORE leaf net from $clock_port"
        }
      }
      continue
    }
    set uses_found {}
    foreach iterm [signal_pins $inst] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set kind [expr {$net ne "NULL" && [clock_net $net] ? "clock net" : "net"}]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          lappend damaged "$name/$pin open, not on $tie_name"
        } elseif {[plain [$net getName]] ne $tie_name} {
          lappend uses_found "$pin on $kind [plain [$net getName]]"
        } elseif {$kind eq "clock net"} {
          lappend damaged "$name/$pin on $tie_name, which is a clock net"
        }
      } elseif {![open_output $iterm]} {
        lappend uses_found "$pin on $kind [plain [$net getName]]"
      }
    }
    if {$uses_found ne ""} {
      lappend undeclared "$name in use but not in the patch description ([join $uses_found {, }])"
    } elseif {![$inst isDoNotTouch]} {
      lappend damaged "$name unused without dont_touch"
    }
  }

  # Tie cells on their own nets, which reach only their clusters' spares
  # Using a spare clears dont_touch on its tie net, so the net must keep it only where no spare of its cluster is used.
  dict for {name inst} $spares {
    if {![regexp {^(spare_\d+)_tielo$} $name -> cluster_name]} continue
    set output [$inst findITerm L]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL" || [$net getName] ne "${cluster_name}_tielo_net"} {
      lappend tie_faults "$name does not drive ${cluster_name}_tielo_net"
      continue
    }
    if {![$inst isDoNotTouch]} {
      lappend tie_faults "$name without dont_touch"
    }
    set in_use 0
    dict for {spare use} $uses {
      if {[string match ${cluster_name}_* $spare]} {
        set in_use 1
      }
    }
    if {!$in_use && ![$net isDoNotTouch]} {
      lappend tie_faults "[$net getName] without dont_touch in a cluster with no spare in use"
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && ![string match ${cluster_name}_* [$load getName]]} {
        lappend tie_faults "[$net getName] reaches [plain [$load getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set logic [expr {[dict size $spares] - [llength [lsearch -all [dict keys $spares] *_tielo]]}]
  set unused [expr {$logic - [llength $used]}]
  set faulty [llength [lsort -unique [lmap entry [concat $undeclared $damaged] {regexp -inline {^[^ /]+} $entry}]]]
  say "$level unused: [expr {$unused - $faulty}] of $unused unused spares tied, open and dont_touch"
  fault $level "spares in use" $undeclared
  fault $level "unused spares" $damaged
  fault $level "tie cells" $tie_faults
  fault $level "used spares" $mismatched
  fault $level "used flops" $unclocked

  # Moved pins on their new nets
  set move_faults {}
  foreach move $moves {
    lassign $move cell pin new old number
    set inst [find_inst $block $cell]
    if {$inst eq "NULL"} {
      lappend move_faults "line $number moves a pin of $cell, which is not in the layout"
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      lappend move_faults "line $number moves a pin of the spare $cell, which a use gives in full"
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      lappend move_faults "line $number moves $cell/$pin, which is not a pin of [[$inst getMaster] getName]"
      continue
    }
    set actual [net_name $iterm]
    if {$actual ne $new || $new eq $old} {
      lappend move_faults "$cell/$pin [expr {$actual eq "" ? "open" : "on $actual"}], the description moves it from $old to $new"
    }
  }
  fault $level "moved pins" $move_faults

  # List the used spares with what each implements
  say "$level use: [llength $used] of $logic spares used"
  foreach entry [lsort -integer -index 0 $used] {
    lassign $entry number name master comment
    say [format "%s   %-20s %-22s %s" $level $name $master [expr {$comment eq "" ? "(no comment)" : $comment}]]
  }

  # Utilisation without the fill, against the level's bounds
  set figures [cell_utilisation $block]
  set ratio [expr {[dict get $figures cells] / [dict get $figures free]}]
  lassign [dict get $config utilisation_bounds] low high
  say [format "%s utilisation: %.1f%% of %.1f um2 outside the blocks, bounds %.0f to %.0f%%, %d fill and decap cells left out, %d unplaced" \
    $level [expr {100 * $ratio}] [dict get $figures free] [expr {100 * $low}] [expr {100 * $high}] \
    [dict get $figures spacers] [dict get $figures unplaced]]
  if {$ratio < $low || $ratio > $high || [dict get $figures unplaced] > 0} {
    lappend problems [format "%s utilisation %.1f%% outside %.0f to %.0f%% or with unplaced cells" \
      $level [expr {100 * $ratio}] [expr {100 * $low}] [expr {100 * $high}]]
  }
  odb::dbDatabase_destroy $db
}

if {$problems ne ""} {
  say "FAIL [join $problems {; }]"
  exit 1
}
say PASS
