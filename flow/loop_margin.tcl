# LOOP MARGIN FOR REPAIR
# The add-compare-select and NCO recurrences must keep 25 ps of setup slack at
# SS, and the repair stops at zero. Their capturing registers therefore get
# 30 ps more setup uncertainty while the flow repairs after the tree and at
# global route. Sign-off and the hand-off views read the committed
# constraints, which do not have it.
source $::env(BDM_FUNC_SDC)

set loop_clock_pins {}
foreach pattern {*path_metric*/CLK *nco_phase*/CLK} {
  set loop_clock_pins [concat $loop_clock_pins [get_pins -hierarchical $pattern]]
}
if {[llength $loop_clock_pins] == 0} {
  error "loop margin: no loop register clock pins found"
}
set_clock_uncertainty -setup [expr {35 + 30}] $loop_clock_pins
