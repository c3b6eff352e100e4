# Gray buses of one level from its database

set check_name gray_report
source [file join [file dirname [info script]] level_load.tcl]
source [file join [file dirname [info script]] gray_report.tcl]
