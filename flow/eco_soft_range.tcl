source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]
proc note {text} {
  puts $::report $text
  puts $text
}

# TIMING BEFORE
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast} {
  note [format "before: %s setup %.1f hold %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# SOFT-VALUE REGISTERS
# The slicer's output registers hold three 8-bit soft values a lane. A value
# of -128 (8'h80) must become -127, so only bit 0 changes: it is set when bit 7
# is set and bits 6 to 1 are clear.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.u_carrier\.u_slicer\.out_soft\[(\d+)\]\$_DFF_P_$} $name -> lane index]} {
    dict set registers $lane [expr {$index / 8}] [expr {$index % 8}] $inst
  }
}
set values 0
dict for {lane bytes} $registers {
  dict for {byte bits} $bytes {
    if {[dict size $bits] != 8} {
      error "lane $lane soft value $byte has [dict size $bits] registers, not 8"
    }
    incr values
  }
}
if {$values != 6} {
  error "found $values soft values, not the six of two lanes"
}
note "soft values found: $values"

# FREE SITES
# The rows are filled with filler and decap cells. A new cell takes the run
# of them nearest its target whose free width fits it, and the rest of the
# run is filled again afterwards. Only filler and decap cells give way.
set step [[[lindex [$block getRows] 0] getSite] getWidth]
set filler_rows [dict create]
foreach inst [$block getInsts] {
  if {![string match {FILLER_*} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend filler_rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

proc place_near {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set reach 20000
  set best {}
  dict for {row_y runs} $::filler_rows {
    if {abs($row_y - $y) > $reach} continue
    set start {}
    set end {}
    set cells {}
    foreach run [concat [lsort -integer -index 0 $runs] [list {-1 -1 {}}]] {
      lassign $run run_start run_end candidate
      if {$start ne {} && $run_start == $end} {
        set end $run_end
        lappend cells $run
        continue
      }
      if {$start ne {} && $end - $start >= $width && abs($start - $x) < 2 * $reach} {
        set origin [expr {$x - $width / 2}]
        set origin [expr {max($start, min($origin, $end - $width))}]
        set origin [expr {$start + (($origin - $start) / $::step) * $::step}]
        if {$origin + $width > $end} {
          set origin [expr {$origin - $::step}]
        }
        set cost [expr {abs($origin + $width / 2 - $x) + abs($row_y - $y)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $origin $row_y $cells]
        }
      }
      set start $run_start
      set end $run_end
      set cells [list $run]
    }
  }
  if {$best eq {}} {
    error "no free run of [$master getName] width within [expr {$reach / 1000.0}] um of [$inst getName]"
  }
  lassign $best cost origin row_y cells
  set removed 0
  set kept {}
  foreach run [dict get $::filler_rows $row_y] {
    lassign $run left right candidate
    if {$right > $origin && $left < $origin + $width} {
      odb::dbInst_destroy $candidate
      incr removed
    } else {
      lappend kept $run
    }
  }
  dict set ::filler_rows $row_y $kept
  set orient [dict get $::row_orient $row_y]
  $inst setOrient $orient
  $inst setLocation $origin $row_y
  $inst setPlacementStatus PLACED
  note [format "placed %s (%s) at (%.3f, %.3f) %s, %.2f um from its target, %d filler cells removed" \
    [$inst getName] [$master getName] [expr {$origin / 1000.0}] [expr {$row_y / 1000.0}] $orient \
    [expr {$cost / 1000.0}] $removed]
}

# Centre of the pins on the nets a new cell joins.
proc target {nets} {
  set x 0
  set y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "NONE"} continue
      lassign [$iterm getAvgXY] found px py
      if {!$found} continue
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# NETLIST CHANGE
# Three cells a value: two NOR3 find bits 6 to 1 clear, and an AO31 sets
# bit 0 when bit 7 is set as well. The nets they join are routed again.
global_route -start_incremental

set touched {}
set added {}
dict for {lane bytes} $registers {
  dict for {byte bits} $bytes {
    set nets {}
    for {set bit 0} {$bit < 8} {incr bit} {
      set net [[[dict get $bits $bit] findITerm D] getNet]
      if {$net eq "NULL"} {
        error "register [[dict get $bits $bit] getName] has no D net"
      }
      lappend nets $net
    }
    set flop [dict get $bits 0]
    set stem "eco1_lane${lane}_soft${byte}"

    set low [odb::dbInst_create $block [$db findMaster NOR3x1_ASAP7_75t_L] ${stem}_nor_low]
    set high [odb::dbInst_create $block [$db findMaster NOR3x1_ASAP7_75t_L] ${stem}_nor_high]
    set set_low [odb::dbInst_create $block [$db findMaster AO31x2_ASAP7_75t_L] ${stem}_set_bit0]
    set low_net [odb::dbNet_create $block ${stem}_low_clear]
    set high_net [odb::dbNet_create $block ${stem}_high_clear]
    set bit0_net [odb::dbNet_create $block ${stem}_bit0_next]

    [$low findITerm A] connect [lindex $nets 1]
    [$low findITerm B] connect [lindex $nets 2]
    [$low findITerm C] connect [lindex $nets 3]
    [$low findITerm Y] connect $low_net
    [$high findITerm A] connect [lindex $nets 4]
    [$high findITerm B] connect [lindex $nets 5]
    [$high findITerm C] connect [lindex $nets 6]
    [$high findITerm Y] connect $high_net
    [$set_low findITerm A1] connect [lindex $nets 7]
    [$set_low findITerm A2] connect $low_net
    [$set_low findITerm A3] connect $high_net
    [$set_low findITerm B] connect [lindex $nets 0]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $bit0_net
    [$set_low findITerm Y] connect $bit0_net

    # The AO31 goes next to the register, the NOR3s between it and their inputs.
    lassign [target [list $bit0_net [lindex $nets 0]]] x y
    place_near $set_low $x $y
    lassign [target [lrange $nets 1 3]] x y
    place_near $low [expr {($x + [lindex [[$set_low findITerm Y] getAvgXY] 1]) / 2}] \
      [expr {($y + [lindex [[$set_low findITerm Y] getAvgXY] 2]) / 2}]
    lassign [target [lrange $nets 4 6]] x y
    place_near $high [expr {($x + [lindex [[$set_low findITerm Y] getAvgXY] 1]) / 2}] \
      [expr {($y + [lindex [[$set_low findITerm Y] getAvgXY] 2]) / 2}]

    lappend added $low $high $set_low
    foreach net [concat $nets [list $low_net $high_net $bit0_net]] {
      lappend touched $net
    }
  }
}
global_connect
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
note "cells added: [llength $added], nets touched: [llength $touched]"

# ROUTING
# The touched nets lose their wires and are routed again from new guides; the
# gaps left beside the new cells are filled first.
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
check_placement -verbose
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "the ECO left nets unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# TIMING OF THE NEW CELLS
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
foreach inst $added {
  set pin [get_pins [$inst getName]/Y]
  foreach corner {slow fast} {
    set late [lindex [find_timing_paths -through $pin -corner $corner -path_delay max] 0]
    set early [lindex [find_timing_paths -through $pin -corner $corner -path_delay min] 0]
    note [format "%s %s setup %.1f hold %.1f ps" [$inst getName] $corner \
      [get_property $late slack] [get_property $early slack]]
  }
}
foreach corner {slow fast} {
  note [format "after: %s setup %.1f hold %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
