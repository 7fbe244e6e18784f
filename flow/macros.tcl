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
# Lanes are found from the SRAM names. Taken in lane order, the first half of
# the SRAMs fill the north row from the west and the second half the south
# row from the east end back, so the lanes of the north half sit north, those
# of the south half south, and at an odd count the middle lane has one SRAM
# in each row. All are mirrored (MY), so pins face east.
set replay {}
foreach inst [insts_of_master fakeram_256x64] {
  set lane [lane_of [$inst getName]]
  if {$lane < 0} {
    utl::error FLW 803 "replay SRAM [$inst getName] belongs to no lane"
  }
  lappend replay [list $lane [$inst getName] $inst]
}
set replay [lsort -integer -index 0 [lsort -index 1 $replay]]
set lanes [llength [lsort -unique [lmap entry $replay { lindex $entry 0 }]]]
if {[llength $replay] != 2 * $lanes} {
  utl::error FLW 801 "[llength $replay] replay SRAMs for $lanes lanes, not two a lane"
}
utl::info FLW 800 "$lanes lanes, [llength $replay] replay SRAMs"

set rams [lmap entry $replay { lindex $entry 2 }]
set north [lrange $rams 0 [expr {$lanes - 1}]]
set south [lreverse [lrange $rams $lanes end]]
foreach row {north south} {
  set y [expr {$row eq "north" ? $core_uy - $ram_height : $core_ly}]
  set slot 0
  foreach inst [set $row] {
    place_macro -macro_name [$inst getName] -location [list [slot_x $slot $core_lx $strip $channel $ram_width $site] $y] -orientation MY -exact
    $inst setPlacementStatus FIRM
    incr slot
  }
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
foreach inst [concat $rams $context] {
  set box [$inst getBBox]
  create_blockage -soft -region [list [um [$box xMax]] [um [$box yMin]] [expr {[um [$box xMax]] + $channel}] [um [$box yMax]]]
}

# MACRO LEGALITY
# Stop here on a macro outside the core, off the site and row grid, over the
# Wi-Fi corridor or over another macro, because every later stage would build
# on it.
source [file join [file dirname [info script]] check_macros.tcl]
