# Lane partition constraints, scan shift

set sdc_mode shift
source [file join [file dirname [info script]] adccal_lane.func.sdc]
