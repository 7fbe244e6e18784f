source [file join [file dirname [info script]] .. common.tcl]

set block [ord::get_db_block]

# Clock port behind a register's clock pin, through clock gates and buffers.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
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

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Orders a stripe of flops as a loop that starts and ends on the east side:
# westward along its upper half, then eastward along its lower half.
proc loop_order {flops} {
  set by_y [lsort -integer -decreasing -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] }]]
  set half [expr {[llength $by_y] / 2}]
  set upper [lsort -integer -decreasing -index 2 [lrange $by_y 0 [expr {$half - 1}]]]
  set lower [lsort -integer -increasing -index 2 [lrange $by_y $half end]]
  lmap entry [concat $upper $lower] { lindex $entry 0 }
}

# Each scan port gets its own buffer at the core edge beside its pin, since the
# ports were buffered before the chains existed.
proc port_buffer {name port} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  lassign [core_box] core_lx core_ly core_ux core_uy
  set pin [[lindex [$port getBPins] 0] getBBox]
  set y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set y [expr {min(max($y, $core_ly), $core_uy - 0.27)}]
  $buffer setLocation [dbu [expr {$core_ux - 1.0}]] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc stitch {chain flops} {
  set block [ord::get_db_block]
  # The port keeps a net of its own name. A netlist written from the layout
  # leaves an input port unread when its net is named otherwise.
  set port [$block findBTerm scan_in\[$chain\]]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$port getName]]
    $port connect $port_net
  } elseif {[llength [$port_net getITerms]]} {
    utl::error FLW 832 "scan_in\[$chain\] already drives [llength [$port_net getITerms]] pins"
  }
  set buffer [port_buffer scan_in_buffer_$chain $port]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block scan_in_${chain}_buffered]
  [$buffer findITerm Y] connect $net
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [net_of [$inst findITerm QN] scan_chain${chain}_[$inst getId]]
  }

  # The RTL ties scan_out low; its tie cell goes once the port is rewired.
  set port [$block findBTerm scan_out\[$chain\]]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
  }
  set buffer [port_buffer scan_out_buffer_$chain $port]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block scan_out_$chain]
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  utl::info FLW 830 "scan chain $chain: [llength $flops] flops"
}

# DOMAINS
set domains {}
foreach inst [insts_of_master SDFH*] {
  dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}
foreach port [dict keys $domains] {
  if {$port ni {dsp_clk ring_clk}} {
    utl::error FLW 831 "[llength [dict get $domains $port]] scan flops clocked from '$port'"
  }
}

# DSP_CLK CHAINS
# Equal stripes from north to south, one chain each.
set chains $::env(SCAN_CHAINS_DSP)
set flops [lsort -integer -decreasing -index 1 [lmap inst [dict get $domains dsp_clk] { list $inst [lindex [$inst getLocation] 1] }]]
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  stitch $chain [loop_order [lmap entry [lrange $flops $first $last] { lindex $entry 0 }]]
}

# RING_CLK CHAINS
# Equal stripes from north to south, after the dsp_clk chains.
set ring_chains $::env(SCAN_CHAINS_RING)
if {![dict exists $domains ring_clk]} {
  utl::error FLW 836 "no scan flops on ring_clk"
}
set flops [lsort -integer -decreasing -index 1 [lmap inst [dict get $domains ring_clk] { list $inst [lindex [$inst getLocation] 1] }]]
set count [llength $flops]
for {set ring 0} {$ring < $ring_chains} {incr ring} {
  set first [expr {$ring * $count / $ring_chains}]
  set last [expr {($ring + 1) * $count / $ring_chains - 1}]
  stitch [expr {$chains + $ring}] [loop_order [lmap entry [lrange $flops $first $last] { lindex $entry 0 }]]
}
