source [file join [file dirname [info script]] check_supply.tcl]
source [file join [file dirname [info script]] check_endpoints.tcl]
source [file join [file dirname [info script]] report_paths.tcl]
