# CONSTRAINTS THAT MATCH NOTHING
# The constraints are read again with object queries that stop the flow when
# they find nothing. This also restores constraints on pins of the swapped
# scan flip-flops, which the timer drops when their old instances go.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
  rename ::$query ::lenient_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::lenient_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      utl::error FLW 861 "QUERY $args matches nothing in $::env(BDM_SDC)"
    }
    return $found
  }]
}
set failed [catch {source $::env(BDM_SDC)} message]
foreach query $queries {
  rename ::$query {}
  rename ::lenient_$query ::$query
}
if {$failed} {
  error $message
}

# PATH GROUPS
foreach group {acs nco} {
  if {![sta::is_path_group_name $group]} {
    utl::error FLW 862 "path group $group is missing"
  }
}
utl::info FLW 860 "every query of $::env(BDM_SDC) matches"
