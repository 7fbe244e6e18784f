source [file join [file dirname [info script]] common.tcl]

# SCAN ORDER AFTER THE TREE
# Each chain keeps its flops and ports, but is ordered again so that flops on
# one clock leaf net follow each other. A link inside a leaf sees almost no
# skew and meets hold at FF without a buffer; only the links between leaves
# are left to the hold repair.

set block [ord::get_db_block]

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# Scan inputs reached from a net, through buffers and inverters.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match scan_out_buffer_* [$inst getName]]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      }
    }
  }
  return $found
}

# Flops of one chain in their present order, and the scan_out buffer.
proc chain_members {chain} {
  set block [ord::get_db_block]
  set buffer [$block findInst scan_in_buffer_$chain]
  set net [[$buffer findITerm Y] getNet]
  set flops {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 833 "chain $chain branches or stops after [llength $flops] flops"
    }
    set inst [[lindex $loads 0] getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} {
      return [list $flops $inst]
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

# Position on the loop of the first stitch: westward along the upper half of
# the stripe, then eastward along the lower half.
proc loop_key {x y split} {
  expr {$y >= $split ? -$x : 1.0e6 + $x}
}

proc reorder {flops} {
  set ys [lsort -real [lmap inst $flops { lindex [$inst getLocation] 1 }]]
  set split [lindex $ys [expr {[llength $ys] / 2}]]
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  foreach leaf [dict keys $groups] {
    set members [dict get $groups $leaf]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    set upper [expr {$sum_y / $count >= $split}]
    set order [lsort -real -index 1 [lmap inst $members {
      list $inst [expr {$upper ? -[lindex [$inst getLocation] 0] : [lindex [$inst getLocation] 0]}]
    }]]
    lappend keyed [list [loop_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $split] [lmap entry $order { lindex $entry 0 }]]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend ordered {*}[lindex $entry 1]
  }
  return $ordered
}

# Buffers and inverters that drove only scan inputs are left without loads.
proc remove_idle_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$out ne "NULL" && [llength [$out getITerms]] == 0} { odb::dbNet_destroy $out }
      incr removed
      set again 1
    }
  }
  return $removed
}

proc leaf_links {flops} {
  set links 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} { incr links }
  }
  return $links
}

# RESTITCH
set chains [expr {$::env(SCAN_CHAINS_DSP) + 1}]
set before 0
set after 0
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [chain_members $chain] flops out_buffer
  set ordered [reorder $flops]
  incr before [leaf_links $flops]
  incr after [leaf_links $ordered]

  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  [$out_buffer findITerm A] disconnect

  set net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  foreach inst $ordered {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  [$out_buffer findITerm A] connect $net
}
set removed [remove_idle_buffers]
utl::info FLW 834 "scan chains ordered by clock leaf: $before links between leaves before, $after after; $removed idle buffers removed"
