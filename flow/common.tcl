# Shared platform setup

set stage_start [clock seconds]

set level $::env(LEVEL)
set root [file normalize [file join [file dirname [info script]] ..]]
set flow_dir $root/flow
set build_dir $root/build/$level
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
      $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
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
