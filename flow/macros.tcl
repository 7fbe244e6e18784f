source [file join [file dirname [info script]] common.tcl]

lassign [core_box] core_lx core_ly core_ux core_uy

# The west strip holds the input registers, and each SRAM has a channel on its
# pin side (east) for its 64 read and write bits and the hold buffers there.
set strip 8.0
set channel 8.0
set ram_width 16.72
set ram_height 42.0
set site 0.054

# The flow sources this file inside a proc, so slot_x takes its sizes as
# arguments.
proc slot_x {slot core_lx strip channel ram_width site} {
  set x [expr {$strip + $slot * ($ram_width + $channel)}]
  expr {$core_lx + ceil($x / $site) * $site}
}

# REPLAY SRAMS
# North row: lane 0's pair, then lane 1's first SRAM. South row: lane 2's
# pair, then lane 1's second. All are mirrored (MY), so pins face east.
set slots {
  0 0 {north 0}
  0 1 {north 1}
  1 0 {north 2}
  2 0 {south 0}
  2 1 {south 1}
  1 1 {south 2}
}
set replay [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [insts_of_master fakeram_256x64]]
foreach {lane pair place} $slots {
  set ours {}
  foreach inst $replay {
    if {[lane_of [$inst getName]] == $lane} { lappend ours $inst }
  }
  if {[llength $ours] != 2} {
    utl::error FLW 801 "lane $lane has [llength $ours] replay SRAMs, not 2"
  }
  set inst [lindex $ours $pair]
  lassign $place row slot
  set y [expr {$row eq "north" ? $core_uy - $ram_height : $core_ly}]
  place_macro -macro_name [$inst getName] -location [list [slot_x $slot $core_lx $strip $channel $ram_width $site] $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
}

# CONTEXT SRAM
# In the middle band between the rows, against the input strip, pins east.
set context [insts_of_master fakeram7_128x64]
if {[llength $context] != 1} {
  utl::error FLW 802 "found [llength $context] context SRAMs, not 1"
}
set context_height 21.6
set context_y [expr {round((($core_ly + $core_uy - $context_height) / 2) / 0.048) * 0.048}]
place_macro -macro_name [[lindex $context 0] getName] -location [list [slot_x 0 $core_lx $strip $channel $ram_width $site] $context_y] -orientation MY -exact
[lindex $context 0] setPlacementStatus FIRM

# KEEP-OUTS
# Soft blockages over the pin-side channels keep the global placer from
# filling them, while repair may still put buffers there.
foreach inst [concat $replay $context] {
  set box [$inst getBBox]
  create_blockage -soft -region [list [um [$box xMax]] [um [$box yMin]] [expr {[um [$box xMax]] + $channel}] [um [$box yMax]]]
}
