# Final outputs

# Save the database, DEF and netlist
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

# Stream the DEF out with the cells' and blocks' GDS
# A memory has no GDS of its own and stays an empty cell, which the stream-out allows by name.
set gds_files [glob $platform_dir/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]
foreach block_name $synth_blackboxes {
  lappend gds_files $root/build/$block_name/6_final.gds
}
set stream {
import sys
import klayout.db as db

def_file, out_file, top_name, tech_file, lefs, gds_files = sys.argv[1:7]
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)

# Replace the cells' abstracts by their layouts
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(layout.cell(top_name))
empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
missing = [name for name in empty if not name.startswith("fake")]
print("stream: %d cells, empty: %s" % (result.cells(), " ".join(sorted(empty)) or "none"))
if missing:
    sys.exit("stream: no layout for " + " ".join(sorted(missing)))
result.write(out_file)
print("stream: wrote " + out_file)
}
puts [exec $::env(PYTHON_EXE) -c $stream $build_dir/6_final.def $build_dir/6_final.gds $level \
  $platform_dir/KLayout/asap7.lyt [join $lef_files] [join $gds_files] 2>@1]

# Draw the layout
exec $::env(PYTHON_EXE) $flow_dir/layout_image.py --def $build_dir/6_final.def \
  {*}[concat {*}[lmap lef $lef_files {list --lef $lef}]] --out $build_dir/6_final.png

# Extract and read the parasitics into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# ASAP7 has one set of RC rules, so the SPEF of every corner is the same extraction.
write_spef $build_dir/6_final_ss.spef
foreach corner {tt ff} {
  file copy -force $build_dir/6_final_ss.spef $build_dir/6_final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}

# Estimate the static drop at the slow corner, fed over the supply pins
# The activity is the tool's default, so sign-off's workload figure is the one that counts.
set drops {}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner ss -voltage_file $build_dir/6_final.$net.voltage.csv
  set worst 0.0
  set handle [open $build_dir/6_final.$net.voltage.csv]
  foreach line [lrange [split [read $handle] "\n"] 1 end] {
    set volts [lindex [split $line ","] end]
    if {![string is double -strict $volts]} continue
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $handle
  lappend drops [format "static drop %s: %.2f mV, %.2f%% at default activity" $net [expr {$worst * 1e3}] \
    [expr {100.0 * $worst / $supply_volts}]]
}

# Record the clock insertion, which the top reads for the lanes' clock pins
set file [open $build_dir/6_final.clocks.tcl w]
foreach clock [all_clocks] {
  set pins [clock_sink_pins $clock]
  if {$pins eq ""} continue
  foreach corner $corners {
    puts $file [format "dict set clock_insertion %s %s {%s}" [get_name $clock] $corner \
      [lmap value [arrival_range $pins $corner [get_name $clock]] {format %.1f $value}]]
  }
}
close $file

# Report
report_checks -path_delay max -scenes ss -group_path_count 5 -format end > $build_dir/6_final.setup.txt
report_checks -path_delay max -scenes ss -fields {slew capacitance} > $build_dir/6_final.setup_path.txt
file delete $build_dir/6_final.hold.txt
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $build_dir/6_final.hold.txt
}
set markers 0
set drc [open $drc_report]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $drc
set report [open $build_dir/6_final.rpt w]
report_slack $report
report_clock_insertion $report
puts $report "router markers $markers"
puts $report [join $drops "\n"]
report_area $report
puts $report [format "runtime %d s" [stage_seconds]]
close $report
puts [read [open $build_dir/6_final.rpt]]
