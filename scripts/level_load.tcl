# One level's database at one corner, for openroad

set root [file normalize [file join [file dirname [info script]] ..]]
set odb $::env(ODB)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "estimate"}]

proc level_fail {reason} {
  puts "$::check_name: FAIL $reason"
  exit 1
}

if {![info exists ::env(CORNER)] || [llength $::env(CORNER)] != 1} {
  level_fail "set CORNER to one corner"
}
if {![file exists $odb]} {
  level_fail "no database $odb"
}
source $root/flow/common.tcl
read_db $odb
puts "$check_name: $level at $corners from $odb"

# Constraints without the port drivers, because the level above drives these pins itself
set sdc_without_ports [expr {[info exists without_ports] && $without_ports}]
set ::clock_tree_built 1
read_sdc $root/constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# Parasitics from SPEF, or estimated from placement until the layout is extracted
set_wire_parasitics
if {$spef eq "estimate"} {
  estimate_parasitics -placement
  puts "$check_name: wire parasitics estimated from placement, no SPEF"
} elseif {[file exists $spef]} {
  read_spef $spef
  puts "$check_name: parasitics from $spef"
} else {
  level_fail "no SPEF $spef"
}
