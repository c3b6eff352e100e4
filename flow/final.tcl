# Final layout

# Time the three corners that sign-off checks
set ::env(CORNER) {ss tt ff}
source [file join [file dirname [info script]] common.tcl]
set clock_tree_built 1
read_db $build_dir/5_eco.odb
set_wire_parasitics
set block [ord::get_db_block]

# Read the ECO's extraction before the constraints, so that the port budgets count from a register picked on it
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_eco.spef
}
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# Fill every row
set fill_cells {}
foreach vt $vt_flavours {
  foreach master $fill_masters {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement
global_connect
check_supplies

# Rename inner nets that carry a port's name without reaching the port
# Scan stitching leaves the tie net of an RTL scan output under that output's name, and the netlist
# writer would then print the port for it.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  set name [$net getName]
  $net rename ${name}_inner
  puts "final: net $name renamed ${name}_inner"
}

# Write the outputs, counting the markers of the ECO's routing
set drc_report $build_dir/5_eco.drc.rpt
source $flow_dir/final_outputs.tcl
