# Switch the router's multi-input switching delay on or off. With scan_en held
# at 0 the router finds gate inputs that carry one signal behind the scan
# flip-flops and adds a delay to their arcs; sign-off's timer adds none.
proc count_switching_delay {count} {
  set_joint_inputs [expr {$count ? 1 : 0}]
}
