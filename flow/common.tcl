# Shared platform setup

set stage_start [clock seconds]

set level $::env(LEVEL)
set root [file normalize [file join [file dirname [info script]] ..]]
set flow_dir $root/flow
# A variant of a level, such as a change of its layout, builds in a folder of its own
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? [file normalize $::env(BUILD_DIR)] : "$root/build/$level"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
file mkdir $build_dir

source $flow_dir/$level.cfg.tcl
set flow_sdc $root/constraints/$level.func.sdc

# Every stage reads all three flavours, so the netlist may hold any of them.
# LVT comes first because it gives the flops, tap cells and clock buffers.
set vt_flavours {L R SL}
set primary_vt [lindex $vt_flavours 0]
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Build a list of a corner's Liberty files for every flavour
proc cell_libraries {corner} {
  set files {}
  foreach vt $::vt_flavours {
    lappend files \
      $::lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      [ungated_seq_library $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
  }
  return $files
}

# Copy a SEQ Liberty file to the build folder without the clock gates' arc conditions
# The kit conditions every ICG clock-to-output arc on (ENA) + (!ENA * SE), and with scan_en set to 1 OpenSTA passes
# no clock edge through it, so in shift the registers behind the gates went untimed. Sign-off reads these arcs
# without the condition. The pulse-width and power conditions stay.
proc ungated_seq_library {source} {
  set folder $::root/build/liberty
  file mkdir $folder
  set target $folder/[file tail $source]

  set handle [open $source]
  set lines [split [read $handle] "\n"]
  close $handle
  set group ""
  set type ""
  set removed 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> group]} {
      set type ""
    }
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    if {$group eq "timing" && [string match combinational* $type]
        && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
      lset lines $index [string range $line 0 [expr {[string first when $line] - 1}]]
      incr removed
    }
  }
  if {$removed == 0} {
    error "no clock gate arc condition found in $source"
  }

  # Rename the copy into place, because stages and checks may write it side by side
  set partial $target.[pid]
  set handle [open $partial w]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
  file rename -force $partial $target
  return $target
}

# Technology, cells, macros and hardened blocks
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavours {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $synth_macros {
  lappend lef_files $platform_dir/lef/$macro.lef
}
foreach block $synth_blackboxes {
  lappend lef_files $root/build/$block/$block.lef
}

# Silence the platform's known Liberty warnings
# The fast and slow views of a few cells differ in their timing groups, and some give a group from an output.
suppress_message STA 1111
suppress_message STA 1212

# Load the slow and fast corners, or the one named in CORNER
# The SRAM models are typical only, so the same view serves both corners.
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach file [cell_libraries $tag] {
    read_liberty -corner $corner $file
  }
  foreach macro $synth_macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach block $synth_blackboxes {
    read_liberty -corner $corner $root/build/$block/${block}_$corner.lib
  }
}

# Remove clock reconvergence pessimism
# Sign-off times with it, so repair and the views must too, or the derates charge every register pair for
# the clock path that both share.
set ::sta_crpr_enabled 1
set ::sta_crpr_mode same_pin

# Set wire parasitics on a linked design
# Clock nets are routed on M5 and above, far below the platform's default clock resistance.
proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Read the database of an earlier stage and its constraints
# The database holds the technology and cells, so the LEFs are read only for the floorplan.
proc load_stage {name} {
  read_db $::build_dir/$name.odb
  read_sdc $::flow_sdc
  set_wire_parasitics
}

# Fail on a supply pin left off its net
proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "$unconnected supply pins unconnected"
  }
}

proc stage_seconds {} {
  return [expr {[clock seconds] - $::stage_start}]
}

# Slack and total negative slack at one corner, in ps
proc worst_slack_ps {corner side} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}

proc total_slack_ps {corner side} {
  return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side] * 1e12}]
}

# Rising clock arrival of a clock at a pin and corner, midway between early and late, in ps
proc clock_arrival_ps {pin corner {clock ""}} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] eq $corner && [string match "*(clock prop)*" $tag]
          && ($clock eq "" || [lindex $tag 3] eq $clock)} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {$times eq "" && $clock ne ""} {
    return ""
  }
  if {$times eq ""} {
    error "no propagated clock arrival at [get_full_name $pin] for $corner"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [expr {($low + $high) / 2 * 1e12}]
}

# Clock pins of the registers and macros on a clock, clock gates left out
proc clock_sink_pins {clock {kind all}} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} continue
    set macro [$master isBlock]
    if {($kind eq "registers" && $macro) || ($kind eq "macros" && !$macro)} continue
    lappend pins $pin
  }
  return $pins
}

# Minimum, mean and maximum clock arrival over pins, in ps
proc arrival_range {pins corner {clock ""}} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    lappend times {*}[clock_arrival_ps $pin $corner $clock]
  }
  if {$times eq ""} {
    error "no propagated arrival of $clock at $corner on [llength $pins] pins"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Write one line per clock and corner with its insertion and skew
proc report_clock_insertion {channel} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [clock_sink_pins $clock]
    if {$pins eq ""} continue
    foreach corner $::corners {
      lassign [arrival_range $pins $corner $name] low mean high
      puts $channel [format "clock %s %s: %d pins, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
        $name $corner [llength $pins] $low $mean $high [expr {$high - $low}]]
    }
  }
}

# Write worst and total slack at both corners
proc report_slack {channel} {
  foreach corner $::corners {
    foreach side {max min} {
      set kind [dict get {max setup min hold} $side]
      puts $channel [format "%s %s: wns %.1f ps, tns %.1f ps" $kind $corner \
        [worst_slack_ps $corner $side] [total_slack_ps $corner $side]]
    }
  }
}

# Write cell count, standard cell area and utilisation outside the blocks
proc report_area {channel} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set block_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set size [expr {[$box getDX] * [$box getDY] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set block_area [expr {$block_area + $size}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set free [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $block_area}]
  puts $channel [format "cells %d, area %.1f um2, utilisation %.1f%% of the core outside blocks" \
    $cells $area [expr {100.0 * $area / $free}]]
}
