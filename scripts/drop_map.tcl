# INPUTS
set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(DROP_DEF)
set out_dir $::env(DROP_OUT)
set grid_script [expr {[info exists ::env(DROP_GRID)] ? $::env(DROP_GRID) : ""}]
set power_table $::env(DROP_POWER)
set power_scale [expr {[info exists ::env(DROP_SCALE)] ? $::env(DROP_SCALE) : 1.0}]
set positions $::env(DROP_POSITIONS)
set nets [expr {[info exists ::env(DROP_NETS)] ? $::env(DROP_NETS) : {VDD VSS}}]
set tile 20.0
set supply 0.7
file mkdir $out_dir

# LIBRARY AND LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# INSTANCE POWER
# Each cell takes its total power from release 1.1's sign-off power table,
# scaled for the clock, and each SRAM gets the specification's estimate on top
# of its table entry, as the sign-off drop check adds it.
set sram_estimate {fakeram_256x64 1.1e-3 fakeram7_128x64 0.5e-3}
set watts [dict create]
set table [open $power_table]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  set power [expr {$total * $power_scale}]
  if {[dict exists $sram_estimate $cell]} {
    set power [expr {$power + [dict get $sram_estimate $cell]}]
  }
  dict set watts $name $power
}
close $table

# Cells without power only split the rails into more nodes, so they go.
set total_power 0.0
set removed 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set power [expr {[dict exists $watts $name] ? [dict get $watts $name] : 0.0}]
  if {$power == 0.0 && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
    incr removed
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total_power [expr {$total_power + $power}]
}
puts [format "POWER %.2f mW on %d instances (scale %.3f), %d cells without power removed" \
  [expr {$total_power * 1e3}] [llength [$block getInsts]] $power_scale $removed]

# GRID UNDER TEST
# Signal wiring goes as well, so that the grid is built as on a fresh floorplan.
if {$grid_script ne ""} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
      foreach port [$net getBTerms] {
        foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
      }
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $grid_script
  pdngen
  puts "GRID $grid_script"
} else {
  puts "GRID from $def_file"
}

# ROUTING TRACKS UNDER THE GRID
# A track is lost where a minimum-width wire on it would come closer to a strap
# than the wide-wire spacing, over the strap's length. The sum is given in
# whole-die tracks.
proc grid_tracks {layer_name spacing} {
  global block tech dbu
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [lsort -integer -unique [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
  set die [$block getDieArea]
  set span [expr {$vertical ? [$die dy] : [$die dx]}]
  set reach [expr {round($spacing * $dbu) + [$layer getWidth] / 2}]
  set lost [dict create]
  set straps 0
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE"} continue
        if {$vertical} {
          lassign [list [$box xMin] [$box xMax] [$box getDY]] low high length
        } else {
          lassign [list [$box yMin] [$box yMax] [$box getDX]] low high length
        }
        incr straps
        set first [lsearch -sorted -integer -bisect $tracks [expr {$low - $reach}]]
        for {set index [expr {max($first, 0)}]} {$index < [llength $tracks]} {incr index} {
          set track [lindex $tracks $index]
          if {$track <= $low - $reach} continue
          if {$track >= $high + $reach} break
          if {![dict exists $lost $track] || [dict get $lost $track] < $length} {
            dict set lost $track $length
          }
        }
      }
    }
  }
  set total 0.0
  foreach length [dict values $lost] {
    set total [expr {$total + double($length) / $span}]
  }
  puts [format "TRACKS %s %d straps, %.0f of %d tracks (%.1f%%)" $layer_name $straps $total \
    [llength $tracks] [expr {100.0 * $total / [llength $tracks]}]]
}

foreach layer {M5 M6 M7} {
  grid_tracks $layer 0.072
}

# SIGN-OFF RESISTANCE
foreach {layer ohms} {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

# BUMP FEEDS
# The solver feeds a net at all of its pins, so the supply pins become plain
# wire and each bump point becomes a 1.6 um square pin on M9.
proc read_sources {config net} {
  set handle [open $config]
  set text [read $handle]
  close $handle
  set start [string first "sources.$net " $text]
  if {$start < 0} {
    error "no sources of $net in $config"
  }
  set end [string first "sources." $text [expr {$start + 8}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  return [regexp -all -inline {\["(M\d)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $body]
}

proc feed_at {net config} {
  global block tech dbu
  set net_object [$block findNet $net]
  foreach port [$net_object getBTerms] {
    foreach pin [$port getBPins] {
      if {[$port getName] ne "${net}_bumps"} {
        set wire [odb::dbSWire_create $net_object ROUTED]
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [$block findBTerm ${net}_bumps]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net_object ${net}_bumps]
  }
  set pin [odb::dbBPin_create $port]
  set half [expr {round(0.8 * $dbu)}]
  set count 0
  foreach {match layer x y} [read_sources $config $net] {
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] \
      [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
    incr count
  }
  $pin setPlacementStatus FIRM
  return $count
}

# DROP MAP
# The worst drop of each 20 um tile comes from the cells' terminal voltages.
proc drop_map {net file} {
  global supply tile
  set worst -1.0
  set tiles [dict create]
  set handle [open $file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
    set key [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]]
    if {![dict exists $tiles $key] || [dict get $tiles $key] < $drop} {
      dict set tiles $key $drop
    }
    if {$drop > $worst} {
      set worst $drop
      set where [list $inst $x $y]
    }
  }
  close $handle
  return [list $worst $where $tiles]
}

proc print_tiles {tiles} {
  global supply tile
  set columns 0
  set rows 0
  foreach key [dict keys $tiles] {
    set columns [expr {max($columns, [lindex $key 0] + 1)}]
    set rows [expr {max($rows, [lindex $key 1] + 1)}]
  }
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "  y%4.0f" [expr {$row * $tile}]]
    for {set column 0} {$column < $columns} {incr column} {
      set key [list $column $row]
      if {[dict exists $tiles $key]} {
        append line [format " %5.2f" [expr {100.0 * [dict get $tiles $key] / $supply}]]
      } else {
        append line "     -"
      }
    }
    puts $line
  }
}

# A layer's share is how much the worst cell's drop falls when that layer's
# (or those cut layers') resistance is taken to nearly zero.
proc cell_drop {net file inst} {
  global supply
  set handle [open $file]
  gets $handle
  set drop ""
  while {[gets $handle line] >= 0} {
    if {[string equal -length [string length $inst] $inst $line]} {
      lassign [split $line ,] name terminal layer x y volts
      if {$name eq $inst} {
        set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
        break
      }
    }
  }
  close $handle
  return $drop
}

proc layer_shares {net inst worst} {
  global tech out_dir supply
  set shares {}
  foreach group $::env(DROP_SHARES) {
    set layers [split $group ,]
    foreach layer $layers {
      set nominal($layer) [[$tech findLayer $layer] getResistance]
      [$tech findLayer $layer] setResistance [expr {$nominal($layer) * 1e-3}]
    }
    set file $out_dir/share.$net.voltage.csv
    analyze_power_grid -net $net -voltage_file $file
    set drop [cell_drop $net $file $inst]
    foreach layer $layers {
      [$tech findLayer $layer] setResistance $nominal($layer)
    }
    lappend shares [format "%s %.2f" $group [expr {100.0 * ($worst - $drop) / $supply}]]
  }
  return [join $shares ", "]
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach position $positions {
  lassign [split $position =] position_name config
  foreach net $nets {
    set count [feed_at $net $config]
    set file $out_dir/$position_name.$net.voltage.csv
    analyze_power_grid -net $net -voltage_file $file
    lassign [drop_map $net $file] worst where tiles
    lassign $where inst x y
    puts [format "DROP %s %s %.3f %% (%.2f mV) at %s (%.2f, %.2f), %d feed points" \
      $position_name $net [expr {100.0 * $worst / $supply}] [expr {1e3 * $worst}] $inst $x $y $count]
    if {[info exists ::env(DROP_SHARES)]} {
      puts "SHARES $position_name $net (points of % at $inst) [layer_shares $net $inst $worst]"
    }
    puts "MAP $position_name $net, worst drop per $tile um tile in % of $supply V, north at top"
    print_tiles $tiles
  }
}
