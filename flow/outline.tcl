# Writes DIE_AREA and CORE_AREA for the floorplan from the synthesized netlist.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# AREA
set cell_area 0.0
set macro_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE
# The height is a whole number of 8 rows (2.16 um), which is also a whole
# number of M4 tracks, so that SRAMs flush with the north edge stay on track.
set utilization 0.54
set aspect 1.6
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row_block 2.16
set core_height [expr {round(sqrt($core_area / $aspect) / $row_block) * $row_block}]
set site 0.054
set core_width [expr {round($aspect * $core_height / $site) * $site}]

# DIE
# Margins keep the die at 1.6 to 1. The core's corner must be on the row grid
# (0.27) and on the M4 tracks (0.048), and its x on the sites (0.054).
set margin_y 2.16
set margin_x [expr {round($aspect * $margin_y / $site) * $site}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set out [open $::env(OUTLINE) w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts $out [format "# cells %.1f um2, macros %.1f um2, core %.1f x %.1f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $out
