# Gray buses of the top, flat

set check_name gray_report
source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] gray_report.tcl]
