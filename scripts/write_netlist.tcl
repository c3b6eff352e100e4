# Netlist and estimated parasitics of a placed level

set check_name write_netlist
set out $::env(OUT)
source [file join [file dirname [info script]] level_load.tcl]
file mkdir $out
write_verilog $out/$level.v
puts "write_netlist: $out/$level.v"

# Write the placement estimate as SPEF, for flat runs before extraction
estimate_parasitics -placement -spef_file $out/${level}_$corners.spef
puts "write_netlist: $out/${level}_$corners.spef, estimated from placement"
