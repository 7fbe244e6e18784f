source [file join [file dirname [info script]] pre_global_route.tcl]

# REPAIR ON GLOBAL ROUTES
# Setup is repaired first and hold after it. The hold pass alone may use the
# HB delay cells, which the platform bars with every other xp cell. At FF an
# HB3xp67 gives about 33 ps for 0.087 um2, against 14 ps for a BUFx2 of
# 0.073 um2.
source $::env(REPAIR_SETTINGS)

if {[info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
}

proc repair_timing_helper {args} {
  flow_repair_timing_helper -setup {*}$args

  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  if {[llength $delay_cells] == 0} {
    error "repair: no HB delay cells in the libraries"
  }
  unset_dont_use $delay_cells
  flow_repair_timing_helper -hold -setup_margin $::env(HOLD_REPAIR_SETUP_MARGIN) {*}$args
  set_dont_use $delay_cells
}
