source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
source $::env(TIMER_SETTINGS)

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]
proc note {text} {
  puts $::report $text
  puts $text
}

# The stage is judged in the functional mode as signed off, scan_en held at 0,
# and with the router's multi-input switching delay counted. The flow timed
# the grade with scan_en free, where the router finds almost none of it.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

proc timing_case {scan_en switching} {
  if {$scan_en eq "held"} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    unset_case_analysis [get_ports scan_en]
  }
  count_switching_delay [expr {$switching eq "with"}]
}

proc report_cases {stage} {
  foreach scan_en {held free} {
    foreach switching {with without} {
      timing_case $scan_en $switching
      note [format "%s: scan_en %s, %s switching delay: slow setup %.2f, fast hold %.2f ps" $stage \
        $scan_en $switching [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
    }
  }
}

# Every instance whose output the path passes, after the startpoint.
proc path_cells {path} {
  set cells {}
  set last_arrival {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $last_arrival ne ""} {
      lappend cells [list [get_cells -of_objects $pin] [expr {$arrival - $last_arrival}]]
    }
    set last_arrival $arrival
  }
  return $cells
}

# The SLVT twin of an LVT or RVT logic cell, or nothing. Registers, clock
# gates and latches stay LVT, as the plan's Vt rule asks.
proc slvt_twin {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master_name -> base]} {
    return {}
  }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|DECAP|FILLER|TAP)} $base]} {
    return {}
  }
  set twin [$::db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return {}
  }
  return $twin
}

proc slvt_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

report_cases before
set slvt_before [slvt_count]

# SWAPS
# The paths below the margin start at lane 1's CORDIC, where the first gates
# take x_stage[0][0] and y_stage[0][0], two registers loaded from the same
# input bits. The router times their inputs as switching together and adds
# about 54 ps along the path on OR2, MAJ and FA cells that are SLVT already and
# have no stronger size of the same footprint. The delay is won back on the
# LVT cells of the same paths instead: each round swaps, on every path below
# the margin, its slowest LVT or RVT logic cell for the SLVT twin. The twins
# have the same footprint and pins, so no cell moves and no wire changes.
timing_case held with
set swapped [dict create]
for {set round 1} {$round <= 40} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  if {[llength $paths] == 0} {
    break
  }
  set picks [dict create]
  foreach path $paths {
    set best {}
    foreach entry [path_cells $path] {
      lassign $entry cell delay
      set name [get_full_name $cell]
      if {[dict exists $swapped $name] || [dict exists $picks $name]} continue
      set inst [$block findInst $name]
      if {[slvt_twin [[$inst getMaster] getName]] eq ""} continue
      if {$best eq {} || $delay > [lindex $best 1]} {
        set best [list $name $delay]
      }
    }
    if {$best ne {}} {
      dict set picks [lindex $best 0] [list [get_full_name [get_property $path endpoint]] \
        [get_property $path slack] [lindex $best 1]]
    }
  }
  if {[dict size $picks] == 0} {
    note "round $round: [llength $paths] paths below $setup_margin ps and no LVT or RVT logic cell left on them"
    break
  }
  dict for {name reason} $picks {
    lassign $reason endpoint slack delay
    set inst [$block findInst $name]
    set from [[$inst getMaster] getName]
    set twin [slvt_twin $from]
    $inst swapMaster $twin
    dict set swapped $name [list $from [$twin getName]]
    note [format "round %d: %s %s -> %s (%.1f ps on the path to %s at %.2f ps)" $round $name $from \
      [$twin getName] $delay $endpoint $slack]
  }
}

# HOLD
# A faster cell shortens the early paths through it as well. A swap whose
# paths fall below the hold margin at the fast corner is taken back.
dict for {name masters} $swapped {
  set inst [$block findInst $name]
  set worst {}
  foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set path [lindex [find_timing_paths -through $output -corner fast -path_delay min] 0]
    if {$path eq ""} continue
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    error "no hold path through $name"
  }
  if {$worst < $hold_margin} {
    $inst swapMaster [$db findMaster [lindex $masters 0]]
    dict unset swapped $name
    note [format "taken back: %s, fast hold %.2f ps" $name $worst]
  }
}

note "cells swapped to SLVT: [dict size $swapped]"
note "SLVT cells: $slvt_before before, [slvt_count] after"
report_cases after

# Endpoints still below the margin, if any, for the run record.
timing_case held with
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $setup_margin] {
  note [format "below margin: %s %.2f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

if {![design_is_routed]} {
  error "the database is not routed"
}
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
