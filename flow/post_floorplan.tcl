source [file join [file dirname [info script]] scan_replace.tcl]
source [file join [file dirname [info script]] check_sdc.tcl]
