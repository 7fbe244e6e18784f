source [file join [file dirname [info script]] .. common.tcl]

lassign [core_box] core_lx core_ly core_ux core_uy

# The west strip holds the input registers, and each SRAM has a channel on its
# pin side (east) for its 64 read and write bits and the hold buffers there.
set strip 8.0
set channel 8.0
set ram_width 16.72
set ram_height 42.0
set context_height 21.6
set site 0.054
set track 0.048

# The flow sources this file inside a proc, so slot_x takes its sizes as
# arguments.
proc slot_x {slot core_lx strip channel ram_width site} {
  set x [expr {$strip + $slot * ($ram_width + $channel)}]
  expr {$core_lx + ceil($x / $site) * $site}
}

# REPLAY SRAMS
# Three rows at the west end, one lane's pair in each: lane 0 flush with the
# north core edge, lane 2 flush with the south edge and lane 1 at the middle.
# All are mirrored (MY), so pins face east.
set replay {}
foreach inst [insts_of_master fakeram_256x64] {
  set lane [lane_of [$inst getName]]
  if {$lane < 0} {
    utl::error FLW 803 "replay SRAM [$inst getName] belongs to no lane"
  }
  lappend replay [list $lane [$inst getName] $inst]
}
set replay [lsort -integer -index 0 [lsort -index 1 $replay]]
set lanes [lsort -unique [lmap entry $replay { lindex $entry 0 }]]
if {$lanes ne {0 1 2} || [llength $replay] != 6} {
  utl::error FLW 801 "[llength $replay] replay SRAMs in lanes $lanes, not two in each of lanes 0 to 2"
}
utl::info FLW 800 "3 lanes, 6 replay SRAMs"

# Row bottoms on the M4 track grid, so that the SRAM pins sit on track.
set middle_y [expr {round((($core_ly + $core_uy - $ram_height) / 2) / $track) * $track}]
set row_y [list [expr {$core_uy - $ram_height}] $middle_y $core_ly]
set slot {0 0 1 0 2 0}
foreach entry $replay {
  lassign $entry lane name inst
  set x [slot_x [dict get $slot $lane] $core_lx $strip $channel $ram_width $site]
  place_macro -macro_name $name -location [list $x [lindex $row_y $lane]] -orientation MY -exact
  $inst setPlacementStatus FIRM
  dict incr slot $lane
}

# CONTEXT SRAM
# In the middle row east of lane 1's pair, so that the three lanes reach its
# port over about the same distance. Pins face east.
set context [insts_of_master fakeram7_128x64]
if {[llength $context] != 1} {
  utl::error FLW 802 "found [llength $context] context SRAMs, not 1"
}
set context_y [expr {round((($core_ly + $core_uy - $context_height) / 2) / $track) * $track}]
place_macro -macro_name [[lindex $context 0] getName] -location [list [slot_x 2 $core_lx $strip $channel $ram_width $site] $context_y] -orientation MY -exact
[lindex $context 0] setPlacementStatus FIRM

# KEEP-OUTS
# Soft blockages over the pin-side channels keep the global placer from
# filling them, while repair may still put buffers there.
foreach inst [concat [lmap entry $replay { lindex $entry 2 }] $context] {
  set box [$inst getBBox]
  create_blockage -soft -region [list [um [$box xMax]] [um [$box yMin]] [expr {[um [$box xMax]] + $channel}] [um [$box yMax]]]
}

# MACRO LEGALITY
# Stop here on a macro outside the core, off the site and row grid, over the
# Wi-Fi corridor or over another macro, because every later stage would build
# on it.
source [file join [file dirname [info script]] .. check_macros.tcl]
