source [file join [file dirname [info script]] common.tcl]

lassign [die_box] die_lx die_ly die_ux die_uy

# East and west pins are on M4, whose tracks run east-west at 0.048 um.
proc place_column {ports x y_center pitch} {
  set count [llength $ports]
  set y [expr {$y_center - ($count - 1) * $pitch / 2}]
  foreach port $ports {
    place_pin -pin_name $port -layer M4 -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} { lappend bits "$name\[$bit\]" }
  return $bits
}

# WEST EDGE
# Each lane's channelizer port sits in the middle of its band.
set lanes [llength [get_ports chan_valid*]]
set band [expr {($die_uy - $die_ly) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set ports [list chan_valid\[$lane\] chan_ready\[$lane\]]
  for {set bit 3} {$bit >= 0} {incr bit -1} { lappend ports chan_tag\[[expr {4 * $lane + $bit}]\] }
  for {set bit 23} {$bit >= 0} {incr bit -1} { lappend ports chan_data\[[expr {24 * $lane + $bit}]\] }
  place_column $ports $die_lx [expr {$die_uy - ($lane + 0.5) * $band}] 0.192
}

# EAST EDGE
# From north to south: the ring and its clock and reset, the link controller
# port with dsp_clk and dsp_rst_n at the middle, then scan.
set middle [expr {($die_ly + $die_uy) / 2}]
set link [concat lc_valid lc_ready [bus lc_tag 4] [bus lc_bits 3] [bus lc_count 2] [bus lc_soft 24] [bus lc_status 8]]
set link [concat [lrange $link 0 21] dsp_clk dsp_rst_n [lrange $link 22 end]]
place_column $link $die_ux $middle 0.192
set ring [concat ring_clk ring_rst_n ring_in_frame [bus ring_in_data 8] ring_out_frame [bus ring_out_data 8]]
place_column $ring $die_ux [expr {$middle + 18.0}] 0.192
set scan [list scan_en]
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend scan scan_in\[$chain\] scan_out\[$chain\]
}
place_column $scan $die_ux [expr {$middle - 18.0}] 0.192

# WI-FI CORRIDOR
# Bit i of wifi_out_data lies at the same x as bit i of wifi_in_data, three
# M5 tracks (0.144 um) apart, with the valids after bit 191. M5 tracks sit at
# 0.012 + n x 0.048 um.
set wifi_pitch 0.144
set wifi_count 193
set wifi_lx [expr {($die_lx + $die_ux - ($wifi_count - 1) * $wifi_pitch) / 2}]
set wifi_lx [expr {0.012 + round(($wifi_lx - 0.012) / 0.048) * 0.048}]
for {set bit 0} {$bit < $wifi_count} {incr bit} {
  set x [expr {$wifi_lx + $bit * $wifi_pitch}]
  if {$bit < 192} {
    set south wifi_in_data\[$bit\]
    set north wifi_out_data\[$bit\]
  } else {
    set south wifi_in_valid
    set north wifi_out_valid
  }
  place_pin -pin_name $south -layer M5 -location [list $x $die_ly] -force_to_die_boundary
  place_pin -pin_name $north -layer M5 -location [list $x $die_uy] -force_to_die_boundary
}
