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

# OUTLINE AND UTILIZATION
# The die is 1.6 to 1, long side east-west. Placed cells, taps and macros over
# the core start from 54% at the floorplan; scan, buffers and repair may add
# up to 10 points by placement.
set aspect [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
verdict outline [expr {abs($aspect - 1.6) < 0.01}] [format "die %.3f x %.3f um, aspect %.3f" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $aspect]

set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} { incr unplaced }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization >= 50 && $utilization <= 64}] [format "%.1f%% of %.0f um2 (cells %.0f, macros %.0f)" $utilization $core_area $cell_area $macro_area]
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# SRAM ROWS
# Two replay SRAMs a lane, lanes found by name. Taken in lane order, the first
# half stand flush with the north core edge and the second half flush with
# the south edge, all west of the Wi-Fi corridor and east of the 8 um input
# strip; the context SRAM between the rows near the west edge. All mirrored
# so pins face east.
set corridor_lx [expr {($die_lx + $die_ux) / 2 - 14.0}]
set corridor_ux [expr {($die_lx + $die_ux) / 2 + 14.0}]
set replay {}
set context 0
set misplaced {}
set sram_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] lx ly ux uy
  lappend sram_boxes [list $lx $ly $ux $uy]
  set where ""
  if {[$inst getOrient] ne "MY"} { set where "orientation [$inst getOrient]" }
  if {$lx < $core_lx + 8.0 - 0.005} { set where "inside the input strip" }
  if {$ux > $corridor_lx && $lx < $corridor_ux} { set where "in the Wi-Fi corridor" }
  if {$master eq "fakeram_256x64"} {
    if {![regexp {lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
      set where "in no lane"
      set lane -1
    }
    lappend replay [list $lane [$inst getName] $ly $uy]
  } elseif {$master eq "fakeram7_128x64"} {
    incr context
    if {$ly < $core_ly + 42.0 || $uy > $core_uy - 42.0 || $lx > $core_lx + 30.0} { set where "not in the middle band at the west edge" }
  } else {
    set where "an unknown macro"
  }
  if {$where ne ""} { lappend misplaced "[$inst getName] $where" }
}
set replay [lsort -integer -index 0 [lsort -index 1 $replay]]
set lanes [llength [lsort -unique [lmap entry $replay { lindex $entry 0 }]]]
set north 0
set south 0
set index 0
foreach entry $replay {
  lassign $entry lane name ly uy
  if {$index < $lanes} {
    if {[near $uy $core_uy]} { incr north } else { lappend misplaced "$name (lane $lane) not flush with the north edge" }
  } else {
    if {[near $ly $core_ly]} { incr south } else { lappend misplaced "$name (lane $lane) not flush with the south edge" }
  }
  incr index
}
verdict sram_rows [expr {$lanes > 0 && [llength $replay] == 2 * $lanes && $north == $lanes && $south == $lanes && $context == 1}] \
  "$lanes lanes, [llength $replay] replay SRAMs: north $north, south $south; context $context"
verdict sram_places [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [join $misplaced "; "] : "all mirrored (pins east), outside the strip and corridor"}]

# KEEP-OUTS
# Each SRAM has an 8 um channel on its pin side, held by a blockage, and no
# standard cell overlaps an SRAM.
set channels 0
foreach sram $sram_boxes {
  lassign $sram lx ly ux uy
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[near [um [$box xMin]] $ux 0.01] && [um [$box xMax]] >= $ux + 8.0 - 0.01 && [near [um [$box yMin]] $ly 0.01] && [near [um [$box yMax]] $uy 0.01]} {
      incr channels
      break
    }
  }
}
verdict channels [expr {$channels == [llength $sram_boxes]}] "$channels of [llength $sram_boxes] SRAMs have an 8 um channel on the pin side"
set overlaps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach sram $sram_boxes {
    lassign $sram lx ly ux uy
    if {[um [$box xMax]] > $lx && [um [$box xMin]] < $ux && [um [$box yMax]] > $ly && [um [$box yMin]] < $uy} { incr overlaps }
  }
}
verdict keep_out [expr {$overlaps == 0}] "$overlaps cells overlap an SRAM"

# PINS
# Edge and layer by interface: channelizer west, link controller, ring, scan,
# clocks and resets east (M4); Wi-Fi in south and out north (M5).
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}] [[$box getTechLayer] getName]]
    }
  }
  return {}
}
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  switch -glob $name {
    chan_* { set want {west M4} }
    wifi_in_* { set want {south M5} }
    wifi_out_* { set want {north M5} }
    default { set want {east M4} }
  }
  set place [pin_place $bterm]
  if {$place eq ""} {
    lappend wrong "$name unplaced"
    continue
  }
  lassign $place x y layer
  set edge [expr {[near $x $die_lx 0.1] ? "west" : [near $x $die_ux 0.1] ? "east" : [near $y $die_ly 0.1] ? "south" : [near $y $die_uy 0.1] ? "north" : "inside"}]
  if {[list $edge $layer] ne $want} { lappend wrong "$name $edge $layer" }
}
verdict pin_sides [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join [lrange $wrong 0 5] "; "] : "$pins pins on their edges and layers"}]

# WI-FI PIN ORDER
# Bit i of wifi_out_data at the same x as bit i of wifi_in_data, in bit order
# at 0.144 um, the valids after bit 191, all inside the corridor, and every
# pin where the committed pin order file puts it.
set order_faults {}
set previous ""
for {set bit 0} {$bit < 193} {incr bit} {
  set south [expr {$bit < 192 ? "wifi_in_data\[$bit\]" : "wifi_in_valid"}]
  set north [expr {$bit < 192 ? "wifi_out_data\[$bit\]" : "wifi_out_valid"}]
  set south_place [pin_place [$block findBTerm $south]]
  set north_place [pin_place [$block findBTerm $north]]
  if {$south_place eq "" || $north_place eq ""} {
    lappend order_faults "$south or $north missing"
    continue
  }
  set x [lindex $south_place 0]
  dict set wifi_pins $bit [list $south $north $x [lindex $south_place 1] [lindex $north_place 1] [lindex $south_place 2]]
  if {![near $x [lindex $north_place 0] 0.001]} { lappend order_faults [format "bit %d: x %.3f south, %.3f north" $bit [lindex $south_place 0] [lindex $north_place 0]] }
  if {$previous ne "" && ![near [expr {$x - $previous}] 0.144 0.001]} { lappend order_faults [format "bit %d: pitch %.3f" $bit [expr {$x - $previous}]] }
  if {$x < $corridor_lx || $x > $corridor_ux} { lappend order_faults "bit $bit: outside the corridor" }
  set previous $x
}
verdict wifi_order [expr {[llength $order_faults] == 0}] [expr {[llength $order_faults] ? [join [lrange $order_faults 0 4] "; "] : "193 matched pairs at 0.144 um"}]

set order_file $::env(ORDER)
set file_faults {}
set rows 0
if {![file exists $order_file]} {
  lappend file_faults "$order_file is missing"
} else {
  set stream [open $order_file]
  set text [read $stream]
  close $stream
  foreach line [split [string trim $text] \n] {
    if {[string match "#*" $line] || [string match "bit,*" $line]} continue
    set fields [split $line ,]
    if {[llength $fields] != 7 || ![string is integer -strict [lindex $fields 0]]} {
      lappend file_faults "unparsed line: $line"
      continue
    }
    lassign $fields bit south north x south_y north_y layer
    incr rows
    if {![dict exists $wifi_pins $bit]} {
      lappend file_faults "bit $bit is not in the layout"
      continue
    }
    lassign [dict get $wifi_pins $bit] placed_south placed_north placed_x placed_south_y placed_north_y placed_layer
    if {$south ne $placed_south || $north ne $placed_north || ![near $x $placed_x 0.001] || ![near $south_y $placed_south_y 0.001] || ![near $north_y $placed_north_y 0.001] || $layer ne $placed_layer} {
      lappend file_faults [format "bit %s: file %s %s at %s %s, layout %s %s at %.3f %s" $bit $south $north $x $layer $placed_south $placed_north $placed_x $placed_layer]
    }
  }
  if {$rows != 193} { lappend file_faults "$rows rows, not 193" }
}
verdict wifi_order_file [expr {[llength $file_faults] == 0}] [expr {[llength $file_faults] ? [join [lrange $file_faults 0 2] "; "] : "$rows rows of $order_file match the layout"}]

# WI-FI STAGES
# Stage-1 registers within 10 um of the south edge, stage-2 within 10 um of
# the north edge. Stage 1 loads from wifi_in_*, stage 2 drives wifi_out_*.
# The trace passes up to 16 cells, since hold repair puts buffer chains on
# the inputs of a routed layout.
proc registers_behind {bterm direction} {
  set found {}
  set nets [list [$bterm getNet]]
  for {set level 0} {$level < 16 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$direction eq "in" && [$iterm isInputSignal] || $direction eq "out" && [$iterm isOutputSignal]} {
          if {[string match *DF* $master]} {
            lappend found $inst
          } else {
            foreach other [$inst getITerms] {
              if {($direction eq "in" && [$other isOutputSignal]) || ($direction eq "out" && [$other isInputSignal])} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}
set stage_faults {}
set stage_counts {0 0}
foreach {prefix direction edge} {wifi_in_ in south wifi_out_ out north} {
  set seen {}
  foreach bterm [$block getBTerms] {
    if {![string match $prefix* [$bterm getName]]} continue
    foreach inst [registers_behind $bterm $direction] {
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set y [expr {([um [[$inst getBBox] yMin]] + [um [[$inst getBBox] yMax]]) / 2}]
      set reach [expr {$edge eq "south" ? $y - $die_ly : $die_uy - $y}]
      if {$reach > 10.0} { lappend stage_faults "[$inst getName] [format %.1f $reach] um from the $edge edge" }
    }
  }
  lappend stage_report "$edge [dict size $seen]"
}
verdict wifi_stages [expr {[llength $stage_faults] == 0 && ![string match "*south 0*" $stage_report] && ![string match "*north 0*" $stage_report]}] \
  [expr {[llength $stage_faults] ? "[llength $stage_faults] far: [join [lrange $stage_faults 0 2] {; }]" : "registers by edge: [join $stage_report {, }]"}]

# SCAN CHAINS
# scan_in[k] to scan_out[k] through SI and QN (across buffers and inverters),
# 16 chains on dsp_clk and one on ring_clk, each flop in one chain, one clock
# domain per chain. Only synchronizer stages stay plain flip-flops.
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
set chain_faults {}
set in_chain {}
set domains_seen {}
set lengths {}
for {set chain 0} {$chain < 17} {incr chain} {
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
  if {$ended ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain: $ended" }
  if {[dict size $domains] != 1} { lappend chain_faults "chain $chain: domains [dict keys $domains]" }
  dict lappend domains_seen [lindex [dict keys $domains] 0] $chain
  lappend lengths $length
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
set dsp_chains [expr {[dict exists $domains_seen dsp_clk] ? [llength [dict get $domains_seen dsp_clk]] : 0}]
set ring_chains [expr {[dict exists $domains_seen ring_clk] ? [llength [dict get $domains_seen ring_clk]] : 0}]
if {$dsp_chains != 16 || $ring_chains != 1} { lappend chain_faults "$dsp_chains chains on dsp_clk, $ring_chains on ring_clk" }
verdict scan_chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] "; "] : "$scan_flops flops in 17 chains, lengths [join $lengths { }]"}]

# ROUTING LAYERS
# Signals on M2 to M7; the supply pins on M8 and M9.
set config [open flow/config.mk]
set settings [read $config]
close $config
regexp {MIN_ROUTING_LAYER\s*=\s*(\S+)} $settings -> min_layer
regexp {MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> max_layer
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict set supply_layers [[$box getTechLayer] getName] 1 }
  }
}
set layers_ok [expr {[info exists min_layer] && [info exists max_layer] && $min_layer eq "M2" && $max_layer eq "M7" && [lsort [dict keys $supply_layers]] eq {M8 M9}}]
verdict routing_layers $layers_ok "signals [expr {[info exists min_layer] ? $min_layer : {?}}] to [expr {[info exists max_layer] ? $max_layer : {?}}], supply pins on [lsort [dict keys $supply_layers]]"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
