set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  expr {double($value) / $::dbu}
}

proc verdict {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

proc near {a b {tolerance 0.005}} {
  expr {abs($a - $b) <= $tolerance}
}

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_lx die_ly die_ux die_uy
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_lx core_ly core_ux core_uy
set lanes $::env(LANES)

# SRAM ROWS
# One row of replay SRAMs a lane, lanes found by name: the first lane's pair
# flush with the north core edge, the last lane's flush with the south edge,
# the others centred on the core's middle with the context SRAM beside them,
# east of their channel and closer than one SRAM width to it. Every SRAM is
# mirrored (pins east), east of the 8 um input strip and west of the Wi-Fi
# corridor. Centred means within one cell row (0.27 um), since the rows sit
# on the M4 track grid.
set middle_y [expr {($core_ly + $core_uy) / 2}]
set corridor_lx [expr {($die_lx + $die_ux) / 2 - 14.0}]
set corridor_ux [expr {($die_lx + $die_ux) / 2 + 14.0}]
set replay {}
set contexts {}
set misplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set place [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lassign $place name lx ly ux uy
  if {[$inst getOrient] ne "MY"} { lappend misplaced "$name orientation [$inst getOrient]" }
  if {$lx < $core_lx + 8.0 - 0.005} { lappend misplaced "$name inside the input strip" }
  if {$ux > $corridor_lx && $lx < $corridor_ux} { lappend misplaced "$name in the Wi-Fi corridor" }
  switch [$master getName] {
    fakeram_256x64 {
      if {[regexp {lane\\?\[(\d+)\\?\]} $name -> lane]} {
        dict lappend replay $lane $place
      } else {
        lappend misplaced "$name in no lane"
      }
    }
    fakeram7_128x64 { lappend contexts $place }
    default { lappend misplaced "$name an unknown macro" }
  }
}

set row_faults {}
set placed_in {north 0 middle 0 south 0}
set middle_east ""
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pair [expr {[dict exists $replay $lane] ? [dict get $replay $lane] : {}}]
  if {[llength $pair] != 2} {
    lappend row_faults "lane $lane has [llength $pair] replay SRAMs"
    continue
  }
  set row [expr {$lane == 0 ? "north" : $lane == $lanes - 1 ? "south" : "middle"}]
  foreach place $pair {
    lassign $place name lx ly ux uy
    set ok [expr {$row eq "north" ? [near $uy $core_uy] : $row eq "south" ? [near $ly $core_ly] : [near [expr {($ly + $uy) / 2}] $middle_y 0.27]}]
    if {$ok} {
      dict incr placed_in $row
    } else {
      lappend row_faults [format "%s (lane %d) not in the %s row, y %.3f to %.3f" $name $lane $row $ly $uy]
    }
    if {$row eq "middle" && ($middle_east eq "" || $ux > $middle_east)} { set middle_east $ux }
  }
}
if {[llength $contexts] != 1} { lappend row_faults "[llength $contexts] context SRAMs" }
foreach place $contexts {
  lassign $place name lx ly ux uy
  if {![near [expr {($ly + $uy) / 2}] $middle_y 0.27]} {
    lappend row_faults [format "%s not centred on the core middle, y %.3f to %.3f" $name $ly $uy]
  } elseif {$middle_east eq "" || $lx < $middle_east + 8.0 - 0.005 || $lx > $middle_east + 8.0 + 16.72} {
    lappend row_faults [format "%s at x %.3f, not beside the middle row's channel" $name $lx]
  }
}
set replay_count [tcl::mathop::+ 0 {*}[lmap {lane pair} $replay { llength $pair }]]
if {$replay_count != 2 * $lanes} { lappend row_faults "$replay_count replay SRAMs, not [expr {2 * $lanes}]" }
verdict sram_rows [expr {[llength $row_faults] == 0}] [expr {[llength $row_faults] ? [join [lrange $row_faults 0 4] "; "] : \
  "$lanes lanes, $replay_count replay SRAMs (north [dict get $placed_in north], middle [dict get $placed_in middle], south [dict get $placed_in south]), context SRAM beside the middle row"}]
verdict sram_places [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] "; "] : "all [expr {$replay_count + [llength $contexts]}] mirrored (pins east), outside the strip and corridor"}]

# PIN BANDS
# Each lane's channelizer pins in its own third of the west edge, lane 0 at
# the north; the link controller pins in the middle third of the east edge.
proc pin_y {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { return "" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { return [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}] }
  }
  return ""
}
set band [expr {($die_uy - $die_ly) / $lanes}]
set band_faults {}
set chan_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^chan_(valid|ready|tag|data)\[(\d+)\]$} $name -> field bit]} continue
  incr chan_pins
  set lane [expr {$field eq "tag" ? $bit / 4 : $field eq "data" ? $bit / 24 : $bit}]
  set y [pin_y $name]
  set top [expr {$die_uy - $lane * $band}]
  if {$y eq "" || $y > $top || $y < $top - $band} { lappend band_faults "$name (lane $lane) at y [expr {$y eq {} ? {none} : [format %.3f $y]}]" }
}
if {$chan_pins != 30 * $lanes} { lappend band_faults "$chan_pins channelizer pins, not [expr {30 * $lanes}]" }
verdict chan_bands [expr {[llength $band_faults] == 0}] [expr {[llength $band_faults] ? [join [lrange $band_faults 0 3] "; "] : "$chan_pins pins, each lane in its third of the west edge"}]

set link_faults {}
set link_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match lc_* $name]} continue
  incr link_pins
  set y [pin_y $name]
  if {$y eq "" || abs($y - ($die_ly + $die_uy) / 2) > ($die_uy - $die_ly) / 6} { lappend link_faults "$name at y [expr {$y eq {} ? {none} : [format %.3f $y]}]" }
}
if {$link_pins == 0} { lappend link_faults "no lc_ pins" }
verdict link_pins [expr {[llength $link_faults] == 0}] [expr {[llength $link_faults] ? [join [lrange $link_faults 0 3] "; "] : "$link_pins pins in the middle third of the east edge"}]

# SCAN CHAINS
# scan_in[k] to scan_out[k] through SI and QN (across buffers and inverters),
# each chain on the clock that SCAN_CLOCKS gives it, each flop in one chain.
# Only synchronizer stages stay plain flip-flops.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Next scan input or scan_out port on a net, through buffers and inverters.
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set expected_clock {}
foreach entry $::env(SCAN_CLOCKS) {
  lassign [split $entry =] clock range
  lassign [split $range -] first last
  if {$last eq ""} { set last $first }
  for {set chain $first} {$chain <= $last} {incr chain} { dict set expected_clock $chain $clock }
}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} { incr chain_count }
}

set chain_faults {}
set all_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} { lappend all_chains $chain }
if {[lsort -integer [dict keys $expected_clock]] ne $all_chains} {
  lappend chain_faults "$chain_count scan_in ports, clocks given for chains [lsort -integer [dict keys $expected_clock]]"
}
set in_chain {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains {}
  set ended ""
  while {$ended eq ""} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      set ended "branches or stops after $length flops"
      break
    }
    lassign [lindex $next 0] kind what
    if {$kind eq "port"} {
      set ended $what
      break
    }
    if {[dict exists $in_chain [$what getName]]} {
      set ended "meets [$what getName] twice"
      break
    }
    dict set in_chain [$what getName] $chain
    dict set domains [clock_port [$what findITerm CLK]] 1
    incr length
    set net [[$what findITerm QN] getNet]
    if {$net eq "NULL"} {
      set ended "QN of [$what getName] unconnected"
      break
    }
  }
  set want [expr {[dict exists $expected_clock $chain] ? [dict get $expected_clock $chain] : "none"}]
  if {$ended ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain: $ended" }
  if {[dict keys $domains] ne [list $want]} { lappend chain_faults "chain $chain: clocks {[dict keys $domains]}, expected $want" }
  dict lappend lengths $want $length
}
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    if {![dict exists $in_chain [$inst getName]]} { lappend chain_faults "[$inst getName] in no chain" }
  } elseif {[string match DFF* $master] && ![regexp {\.(sync_meta|sync_hold|rst_delay)} [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} { lappend chain_faults "[llength $plain] plain flip-flops outside synchronizers, such as [lindex $plain 0]" }
set length_text [join [lmap {clock counts} $lengths { format "%s %d to %d" $clock [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] }] ", "]
verdict scan_chains [expr {$chain_count > 0 && [llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] "; "] : "$scan_flops flops in $chain_count chains, lengths $length_text"}]
foreach {clock counts} $lengths {
  puts "chain lengths on $clock: $counts"
}

# ROUTING LAYERS
# Signals on M2 to M7, as the flow's settings give them (ROUTING_LAYERS, read
# from the derivative's configuration by make); the supply pins on M8 and M9.
lassign $::env(ROUTING_LAYERS) min_layer max_layer
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict set supply_layers [[$box getTechLayer] getName] 1 }
  }
}
set layers_ok [expr {$min_layer eq "M2" && $max_layer eq "M7" && [lsort [dict keys $supply_layers]] eq {M8 M9}}]
verdict routing_layers $layers_ok "signals [expr {$min_layer eq {} ? {?} : $min_layer}] to [expr {$max_layer eq {} ? {?} : $max_layer}], supply pins on [lsort [dict keys $supply_layers]]"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
