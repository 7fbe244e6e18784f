source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
lassign [core_box] core_lx core_ly core_ux core_uy
lassign [wifi_corridor] corridor_lx corridor_ux
set grid [[ord::get_db_tech] getManufacturingGrid]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_x [[$block getCoreArea] xMin]

set faults {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
  if {[um $lx] < $core_lx - 1e-6 || [um $ly] < $core_ly - 1e-6 || [um $ux] > $core_ux + 1e-6 || [um $uy] > $core_uy + 1e-6} {
    lappend faults "$name lies outside the core"
  }
  if {$lx % $grid || $ly % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {($lx - $core_x) % $site_width} {
    lappend faults "$name is off the site grid"
  }
  if {[um $ux] > $corridor_lx && [um $lx] < $corridor_ux} {
    lappend faults "$name stands in the Wi-Fi corridor"
  }
  foreach other $boxes {
    lassign $other other_name olx oly oux ouy
    if {$lx < $oux && $ux > $olx && $ly < $ouy && $uy > $oly} {
      lappend faults "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $lx $ly $ux $uy]
}

if {[llength $boxes] == 0} {
  utl::error FLW 841 "no macro found"
}
if {[llength $faults]} {
  foreach fault $faults { utl::warn FLW 842 $fault }
  utl::error FLW 843 "[llength $faults] illegal macro placements"
}
utl::info FLW 840 "[llength $boxes] macros legal"
