# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(BDM_SDC)
estimate_parasitics -placement

# Scan inputs whose hold slack, at the worst corner, is under the margin.
proc short_scan_links {} {
  set short 0
  set margin $::env(HOLD_SLACK_MARGIN)
  foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $margin} { incr short }
  }
  return $short
}

# SCAN ORDER
set short [short_scan_links]
source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement
utl::info FLW 835 "scan inputs under the hold margin: $short before the new order, [short_scan_links] after"

# REPAIR
# A layout may leave repair to global routing (BDM_CTS_REPAIR = 0).
if {![info exists ::env(BDM_CTS_REPAIR)] || $::env(BDM_CTS_REPAIR)} {
  repair_timing_helper
  detailed_placement
}
