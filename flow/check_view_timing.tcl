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

# VIEW CONSTRAINTS
# The view must be written without the block's OCV derates, its clock
# uncertainty and the ports' driving cell, so that a top adds each once.
set stream [open $::env(VIEWS_SDC)]
set constraints [read $stream]
close $stream
set left {}
foreach line [split $constraints \n] {
  if {[regexp {^\s*(set_clock_uncertainty|set_driving_cell)\s} $line]
      || ([regexp {^\s*set_timing_derate\s} $line] && ![regexp {get_lib_cells|get_cells} $line])} {
    lappend left [string trim $line]
  }
}
puts "view constraints: [file tail $::env(VIEWS_SDC)], [llength $left] lines of uncertainty, OCV derate or driving cell [lrange $left 0 2]"
check [expr {[llength $left] == 0}] "the view's constraints carry no uncertainty, OCV derate or driving cell"

# FLAT TIMING
# The block's own netlist and parasitics under the same constraints, with
# zero external delay, zero load and ideal slew at the probed ports, which is
# where the first entry of each table of the view stands.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design bdm_top
read_spef $::env(SPEF_FILE)
read_sdc $::env(VIEWS_SDC)

set probes {}
foreach probe $::env(PROBES) {
  lassign [split $probe :] name clock
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay -clock $clock -max 0 $port
    set_input_delay -clock $clock -min 0 $port
  } else {
    set_output_delay -clock $clock -max 0 $port
    set_output_delay -clock $clock -min 0 $port
    set_load 0 $port
  }
  lappend probes $name $clock [get_property $port direction]
}
report_worst_slack -max -digits 3

set stream [open $::env(LIBERTY_FILE)]
set text [read $stream]
close $stream
# The least periods get a wider bound. Before the view sessions left out the
# router's multi-input switching delay, its least periods lay up to 27 ps
# above OpenROAD's. The OCV derates moved the least period at SS by 64 ps.
set tolerance $::env(TOLERANCE)
set period_tolerance $::env(PERIOD_TOLERANCE)
set figures 0
set apart {}
proc compare {what view flat {bound ""}} {
  if {$bound eq ""} { set bound $::tolerance }
  incr ::figures
  set difference [expr {$view - $flat}]
  puts [format "figure %-38s view %9.2f  flat %9.2f  difference %6.2f ps" $what $view $flat $difference]
  if {abs($difference) > $bound} { lappend ::apart $what }
}

# CLOCK TREES AND LEAST PERIODS
foreach clock [lsort -unique [lmap {name clock direction} $probes {set clock}]] {
  set period [get_property [get_clocks $clock] period]
  set pins [all_registers -clock $clock -clock_pins]
  set early {}
  set late {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_min_rise]
    if {[string is double -strict $arrival]} { lappend early $arrival }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} { lappend late $arrival }
  }
  if {![llength $early] || ![llength $late]} { error "no clock arrival at the registers of $clock" }
  set related "related_pin : \"$clock\""
  compare "$clock tree, earliest register" [arc_value $text $clock {{timing_type : min_clock_tree_path}} {}] [tcl::mathfunc::min {*}$early]
  compare "$clock tree, latest register" [arc_value $text $clock {{timing_type : max_clock_tree_path}} {}] [tcl::mathfunc::max {*}$late]

  set ends [find_timing_paths -from $pins -to [all_registers -clock $clock -data_pins] -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { error "no register path on $clock" }
  compare "$clock least period" [arc_value $text $clock [list $related {timing_type : minimum_period}] {}] \
    [expr {$period - [get_property [lindex $ends 0] slack]}] $period_tolerance
}

# PORTS
# Rising data at the port: setup and hold of an input, and the early and late
# clock to output of an output.
foreach {name clock direction} $probes {
  set period [get_property [get_clocks $clock] period]
  set port [get_ports $name]
  set related "related_pin : \"$clock\""
  if {$direction eq "input"} {
    compare "$name setup" [arc_value $text $name [list $related {timing_type : setup_rising}] {}] \
      [expr {$period - [get_property $port slack_max_rise]}]
    compare "$name hold" [arc_value $text $name [list $related {timing_type : hold_rising}] {}] \
      [expr {-[get_property $port slack_min_rise]}]
  } else {
    compare "$name clock to output, early" [arc_value $text $name [list $related {timing_type : rising_edge} sdf_cond] {}] \
      [get_property $port slack_min_rise]
    compare "$name clock to output, late" [arc_value $text $name [list $related {timing_type : rising_edge}] {sdf_cond}] \
      [expr {$period - [get_property $port slack_max_rise]}]
  }
}

check [expr {$figures > 0 && ![llength $apart]}] "$figures figures of [file tail $::env(LIBERTY_FILE)] equal flat timing within $tolerance ps, least periods within $period_tolerance ps [lrange $apart 0 3]"

if {$failures} {
  puts "VIEW TIMING CHECK FAILED: $failures"
  exit 1
}
puts "VIEW TIMING CHECK PASSED"
