# Flat timing of one mode and corner

set check_name flat_timing
source [file join [file dirname [info script]] flat_load.tcl]
set out $::env(OUT)

# Worst slack of each check, and the paths behind it
set report $out/${mode}_$corner.txt
report_checks -path_delay max -group_path_count 3 -format end > $report
report_checks -path_delay min -group_path_count 3 -format end >> $report
report_checks -path_delay max >> $report
report_checks -path_delay min >> $report
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "flat_timing: result %s %s setup %.1f hold %.1f" $mode $corner $setup $hold]
