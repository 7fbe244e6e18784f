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
set die [$block getDieArea]
proc um {value} { expr {double($value) / $::dbu} }

# SIGNAL PINS
# Each pin goes to the edge that its shape touches and to a group named by
# its port prefix, so that a pin on a wrong edge or layer shows as a group of
# its own.
proc group_of {name} {
  foreach {pattern group} {
    chan_* chan_ lc_* lc_ ring_clk clock dsp_clk clock *_rst_n reset ring_* ring_
    scan_* scan_ wifi_in_* wifi_in_ wifi_out_* wifi_out_
  } {
    if {[string match $pattern $name]} { return $group }
  }
  return other
}

set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
  if {[llength $boxes] != 1} {
    puts "FAULT [$bterm getName] has [llength $boxes] shapes"
    exit 1
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } else {
    puts "FAULT [$bterm getName] is on no edge"
    exit 1
  }
  set shape [format "%.3f x %.3f" [um [$box getDX]] [um [$box getDY]]]
  dict lappend groups [list $edge $layer [group_of [$bterm getName]] $shape] $along
}

# A group whose pins lie apart (the lanes' channelizer ports) prints one line
# for each run of pins.
puts [format "%-6s %-5s %-9s %5s  %-15s %-21s %s" edge layer group pins shape "extent (um)" "least pitch (um)"]
foreach key [lsort [dict keys $groups]] {
  lassign $key edge layer group shape
  set runs {}
  set run {}
  foreach place [lsort -integer [dict get $groups $key]] {
    if {[llength $run] && $place - [lindex $run end] > [expr {$dbu}]} {
      lappend runs $run
      set run {}
    }
    lappend run $place
  }
  lappend runs $run
  foreach run $runs {
    set pitch {}
    foreach a [lrange $run 0 end-1] b [lrange $run 1 end] {
      if {$pitch eq "" || $b - $a < $pitch} { set pitch [expr {$b - $a}] }
    }
    puts [format "%-6s %-5s %-9s %5d  %-15s %9.3f to %9.3f  %s" $edge $layer $group [llength $run] $shape \
      [um [lindex $run 0]] [um [lindex $run end]] [expr {$pitch eq "" ? "-" : [format %.3f [um $pitch]]}]]
  }
}

# SUPPLY PINS
# Straps of one layer, west to east or south to north, with their nets.
foreach layer_name {M8 M9} {
  set straps {}
  foreach net_name {VDD VSS} {
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        set vertical [expr {[$box getDY] > [$box getDX]}]
        set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        set width [expr {$vertical ? [$box getDX] : [$box getDY]}]
        set span [expr {$vertical ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
        lappend straps [list $centre $net_name $width {*}$span $vertical]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  foreach net_name {VDD VSS} {
    set mine [lsearch -all -inline -index 1 $straps $net_name]
    if {![llength $mine]} continue
    lassign [lindex $mine 0] first - width low high vertical
    set second [lindex $mine 1 0]
    puts [format "supply %s %s: %d %s straps %.3f um wide, centres %.3f to %.3f um, pitch %s um, spanning %.3f to %.3f um" \
      $layer_name $net_name [llength $mine] [expr {$vertical ? "vertical" : "horizontal"}] [um $width] \
      [um $first] [um [lindex $mine end 0]] [expr {$second eq "" ? "-" : [format %.3f [um [expr {$second - $first}]]]}] \
      [um $low] [um $high]]
  }
  puts "supply $layer_name order: [join [lmap strap $straps { lindex $strap 1 }] { }]"
}
puts "PINS REPORTED: [tcl::mathop::+ {*}[lmap places [dict values $groups] { llength $places }]] signal pins"
