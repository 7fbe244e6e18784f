# Geometry and naming helpers shared by the floorplan and scan hooks.

proc um {dbu_value} {
  expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {um_value} {
  expr {round($um_value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Core box {xmin ymin xmax ymax} in um.
proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]
}

# Lane index from an instance name such as gen_lane[1].u_lane.x, else -1.
# odb keeps the escapes of the netlist (gen_lane\[1\]).
proc lane_of {name} {
  if {[regexp {^[^.]*lane[^.]*?\\?\[(\d+)\\?\]} $name -> lane]} { return $lane }
  if {[regexp {^[^.]*lane_?(\d+)} $name -> lane]} { return $lane }
  return -1
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

# Wi-Fi corridor {xmin xmax} in um, 28 um wide at the middle of the die.
proc wifi_corridor {} {
  lassign [die_box] die_lx die_ly die_ux die_uy
  set width 28.0
  set lx [expr {($die_lx + $die_ux - $width) / 2}]
  list $lx [expr {$lx + $width}]
}
