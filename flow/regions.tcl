source [file join [file dirname [info script]] common.tcl]

lassign [die_box] die_lx die_ly die_ux die_uy
lassign [core_box] core_lx core_ly core_ux core_uy
set block [ord::get_db_block]

# The placer closes a region that holds cells to every other cell, port,
# repair and tree buffers included, whatever its type. Regions are therefore
# kept to small groups with a hard rule (the Wi-Fi stages and the output
# port), and each leaves a channel to the core edge for the port buffers.
# The lanes are not fenced: their SRAMs and pins place them.
proc make_region {name boxes insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
  foreach inst $insts {
    $region addInst $inst
  }
  utl::info FLW 810 "region $name: [llength $insts] cells"
}

proc leaf_cells {cells} {
  set block [ord::get_db_block]
  lmap cell $cells { $block findInst [get_full_name $cell] }
}

# Each cell joins the first region that claims it. The flow sources this
# file inside a proc, so the record is a global.
set ::claimed {}
proc claim {insts} {
  set fresh {}
  foreach inst $insts {
    if {![dict exists $::claimed [$inst getName]]} {
      dict set ::claimed [$inst getName] 1
      lappend fresh $inst
    }
  }
  return $fresh
}

# WI-FI CORRIDOR
# The 193 pins per edge take 193 x 0.144 um. Stage 1 registers lie within
# 10 um of the south edge and stage 2 within 10 um of the north edge.
lassign [wifi_corridor] corridor_lx corridor_ux
set edge_reach 9.5
set stage1 [leaf_cells [get_fanout -from [get_ports wifi_in_*] -endpoints_only -only_cells]]
set stage2 [leaf_cells [get_fanin -to [get_ports wifi_out_*] -startpoints_only -only_cells]]
set buffer_channel 2.16
set stage1_box [list $corridor_lx [expr {$core_ly + $buffer_channel}] $corridor_ux [expr {$die_ly + $edge_reach}]]
set stage2_box [list $corridor_lx [expr {$die_uy - $edge_reach}] $corridor_ux [expr {$core_uy - $buffer_channel}]]
make_region wifi_stage1 [list $stage1_box] [claim $stage1]
make_region wifi_stage2 [list $stage2_box] [claim $stage2]

# OUTPUT PORT
# The arbiter and the lc_ port registers sit at the middle of the east edge.
set arbiter_width 20.0
set arbiter_height 30.0
set arbiter_ly [expr {($core_ly + $core_uy - $arbiter_height) / 2}]
set arbiter_ux [expr {$core_ux - $buffer_channel}]
set arbiter_box [list [expr {$arbiter_ux - $arbiter_width}] $arbiter_ly $arbiter_ux [expr {$arbiter_ly + $arbiter_height}]]
set output_regs [concat \
  [leaf_cells [get_fanin -to [get_ports {lc_valid lc_tag* lc_bits* lc_count* lc_soft* lc_status*}] -startpoints_only -only_cells]] \
  [leaf_cells [get_fanout -from [get_ports lc_ready] -endpoints_only -only_cells]]]
set arbiter {}
foreach inst [$block getInsts] {
  if {[string match *out_arb* [$inst getName]]} { lappend arbiter $inst }
}
make_region output_port [list $arbiter_box] [claim [concat $output_regs $arbiter]]
