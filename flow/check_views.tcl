source [file join [file dirname [info script]] liberty_arcs.tcl]

set failures 0
proc check {pass text} {
  if {$pass} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# NETLIST AND PARASITICS
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design bdm_top
set block [ord::get_db_block]
set ports [llength [$block getBTerms]]
set instances [llength [$block getInsts]]
set scan_flops [llength [get_cells -filter "ref_name =~ SDFH*" *]]
puts "netlist: $ports ports, $instances instances, $scan_flops scan flip-flops"
check [expr {$scan_flops > 0}] "the netlist holds the scan flip-flops"

# A driver whose net has no load has no wire, so it has no parasitics either.
read_spef $::env(SPEF_FILE)
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} { error "no count of unannotated drivers" }
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} { error "no count of partially unannotated drivers" }
set loaded {}
set listed 0
foreach line [split $text \n] {
  set line [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set listed [expr {$partly eq ""}]
    continue
  }
  if {!$listed || $line eq ""} continue
  set driver [get_pins $line]
  set net [get_nets -of_objects $driver]
  if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0} {
    lappend loaded [get_full_name $driver]
  }
}
puts "parasitics: $unannotated drivers without parasitics, $partial partly covered, [llength $loaded] with loads [lrange $loaded 0 3]"
check [expr {[llength $loaded] == 0 && $partial == 0}] "the parasitics cover every net that has a load"

# ABSTRACT
# The outline and pin count of the routed layout come from its DEF's header.
set def [open $::env(DEF_FILE)]
while {[gets $def line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x0 die_y0 die_x1 die_y1
  if {[regexp {^PINS (\d+)} $line -> def_pins]} break
}
close $def
set def_width [expr {double($die_x1 - $die_x0) / $def_units}]
set def_height [expr {double($die_y1 - $die_y0) / $def_units}]

read_lef $::env(LEF_FILE)
set master [[ord::get_db] findMaster bdm_top]
check [expr {$master ne "NULL" && $master ne ""}] "the abstract holds the block bdm_top"
set lef_units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set lef_width [expr {double([$master getWidth]) / $lef_units}]
set lef_height [expr {double([$master getHeight]) / $lef_units}]
set lef_pins [llength [$master getMTerms]]
puts "abstract: class [$master getType], $lef_width x $lef_height um, $lef_pins pins"
puts "routed layout: $def_width x $def_height um, $def_pins pins"
check [expr {[$master getType] eq "BLOCK"}] "the abstract is of class BLOCK"
check [expr {abs($lef_width - $def_width) < 0.0005 && abs($lef_height - $def_height) < 0.0005}] "the abstract has the routed outline"
check [expr {$lef_pins == $def_pins}] "the abstract has every pin of the routed layout"

# PIN ORDER
# Each row of the order file gives a Wi-Fi bit's south and north pins with
# their centres, which must be where the abstract has them.
set rows 0
set misplaced {}
set order [open $::env(ORDER_FILE)]
while {[gets $order line] >= 0} {
  if {![regexp {^\d+,} $line]} continue
  lassign [split $line ,] bit south north x south_y north_y layer
  foreach port [list $south $north] y [list $south_y $north_y] {
    set placed 0
    set mterm [$master findMTerm $port]
    if {$mterm ne "NULL" && $mterm ne ""} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $lef_units}]
          set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $lef_units}]
          if {abs($centre_x - $x) < 0.0005 && abs($centre_y - $y) < 0.0005
              && [[$box getTechLayer] getName] eq $layer} { set placed 1 }
        }
      }
    }
    if {!$placed} { lappend misplaced $port }
  }
  incr rows
}
close $order
puts "pin order: $rows rows, [llength $misplaced] pins away from their place in the abstract [lrange $misplaced 0 3]"
check [expr {$rows > 0 && [llength $misplaced] == 0}] "every pin of the order file stands at its place in the abstract"

# CONSTRAINTS
# Each hand-off SDC must read without any file or helper outside the views.
foreach path $::env(SDC_FILES) {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set foreign {}
  foreach line [split $text \n] {
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {(^|[;\[]\s*)source\s|/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built|-reference_pin|::env\(} $line]} {
      lappend foreign [string trim $line]
    }
  }
  puts "constraints: [file tail $path], [regexp -all -line {^\s*set_(input|output)_delay\s} $text] port delays, [llength $foreign] lines that need a file or helper [lrange $foreign 0 1]"
  check [expr {[llength $foreign] == 0}] "[file tail $path] stands alone"
}

# TIMING VIEWS
# Corners of a mode run from slow to fast, so every delay of the clock tree
# and every clock-to-output time must fall from one view to the next.
set outline [expr {$def_width * $def_height}]
set previous {}
foreach {mode corner path} $::env(VIEWS) {
  read_liberty $path
  set view [open $path]
  set text [read $view]
  close $view
  if {![regexp {library \(([^)]+)\)} $text -> library]} { error "$path names no library" }
  check [expr {[llength [get_lib_cells -quiet $library/bdm_top]] == 1}] "$mode $corner view: the library $library holds the cell bdm_top"
  if {![regexp {nom_voltage : ([0-9.]+)} $text -> voltage]
      || ![regexp {nom_temperature : (-?[0-9.]+)} $text -> temperature]} { error "$path has no operating point" }
  if {![regexp {cell \("?bdm_top"?\) \{\s*area : ([0-9.]+);} $text -> area]} { error "$path gives bdm_top no area" }
  check [expr {abs($area - $outline) < 0.01}] "$mode $corner view: the area of bdm_top is the outline's, [format %.3f $area] against [format %.3f $outline] um2"

  set clock {{related_pin : "dsp_clk"}}
  set figures($mode,$corner) [list \
    [arc_value $text dsp_clk {{timing_type : min_clock_tree_path}} {}] \
    [arc_value $text dsp_clk {{timing_type : max_clock_tree_path}} {}] \
    [arc_value $text dsp_clk [concat $clock {{timing_type : minimum_period}}] {}] \
    [arc_value $text lc_valid [concat $clock {{timing_type : rising_edge} sdf_cond}] {}] \
    [arc_value $text lc_valid [concat $clock {{timing_type : rising_edge}}] {sdf_cond}] \
    [arc_value $text {scan_out[0]} [concat $clock {{timing_type : rising_edge} sdf_cond}] {}] \
    [arc_value $text {scan_out[0]} [concat $clock {{timing_type : rising_edge}}] {sdf_cond}] \
    [arc_value $text {chan_data[0]} [concat $clock {{timing_type : setup_rising}}] {}] \
    [arc_value $text {chan_data[0]} [concat $clock {{timing_type : hold_rising}}] {}] \
    [arc_value $text {scan_in[0]} [concat $clock {{timing_type : setup_rising}}] {}] \
    [arc_value $text {scan_in[0]} [concat $clock {{timing_type : hold_rising}}] {}]]
  lassign $figures($mode,$corner) tree_early tree_late period output_early output_late scan_early scan_late setup hold scan_setup scan_hold
  puts [format "%s %s view (%s V, %s C): dsp_clk tree %.1f to %.1f ps, least period %.1f ps, clock to output %.1f to %.1f (lc_valid) %.1f to %.1f (scan_out\[0\]) ps, setup and hold %.1f %.1f (chan_data\[0\]) %.1f %.1f (scan_in\[0\]) ps" \
    $mode $corner $voltage $temperature $tree_early $tree_late $period $output_early $output_late $scan_early $scan_late $setup $hold $scan_setup $scan_hold]

  # The compared ports' arcs do not depend on the mode, so a view of another
  # mode must give the same figures as the functional one. The least period
  # follows the internal paths that the mode enables, so it gets the wider
  # bound of the flat check.
  if {$mode ne "func"} {
    if {![info exists figures(func,$corner)]} { error "no functional view at $corner to hold the $mode view to" }
    set apart {}
    foreach name {{tree early} {tree late} period {lc_valid early} {lc_valid late} {scan_out[0] early} {scan_out[0] late}
                  {chan_data[0] setup} {chan_data[0] hold} {scan_in[0] setup} {scan_in[0] hold}} \
            value $figures($mode,$corner) functional $figures(func,$corner) {
      set bound [expr {$name eq "period" ? $::env(PERIOD_TOLERANCE) : $::env(TOLERANCE)}]
      if {abs($value - $functional) > $bound} { lappend apart "$name [format %.2f $value] against [format %.2f $functional]" }
    }
    check [expr {[llength $apart] == 0}] "$mode $corner view: every figure within $::env(TOLERANCE) ps of the functional view, the least period within $::env(PERIOD_TOLERANCE) ps [lrange $apart 0 2]"
  }

  if {[lindex $previous 0] eq $mode} {
    set slow [lindex $previous 1]
    lassign $figures($mode,$slow) slow_tree_early slow_tree_late - slow_output_early slow_output_late slow_scan_early slow_scan_late
    check [expr {$tree_early < $slow_tree_early && $tree_late < $slow_tree_late}] "$mode $corner view: the clock tree is faster than at $slow"
    check [expr {$output_early < $slow_output_early && $output_late < $slow_output_late
                 && $scan_early < $slow_scan_early && $scan_late < $slow_scan_late}] "$mode $corner view: clock to output is faster than at $slow"
  }
  set previous [list $mode $corner]
}

if {$failures} {
  puts "VIEWS CHECK FAILED: $failures"
  exit 1
}
puts "VIEWS CHECK PASSED"
