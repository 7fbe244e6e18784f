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

# FLAT TIMING
# As in check_view_timing.tcl, with every data port probed at once: zero
# external delay and zero load, ideal slew, both data edges.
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

set stream [open $::env(LIBERTY_FILE)]
set text [read $stream]
close $stream

# A reset port's bound ignores the clock latency, which the view's setup arc
# counts, so the two do not compare.
set stream [open $::env(VIEWS_SDC)]
set bounded {}
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_max_delay\s+.*-ignore_clock_latency\s+-from\s+\[get_ports\s+([^]]+)\]} $line -> name]} {
    lappend bounded [string trim $name "{} "]
  }
}
close $stream

# The clock of each port is the related pin of its arcs in the view.
set clocks [lmap clock [all_clocks] {get_property $clock name}]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set probes {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} { continue }
  if {$name in $bounded} {
    puts "port $name: bounded without clock latency, not compared"
    continue
  }
  set related ""
  foreach clock $clocks {
    if {[string first "related_pin : \"$clock\"" [pin_text $text $name]] >= 0} { lappend related $clock }
  }
  if {[llength $related] != 1} {
    puts "port $name: arcs related to [llength $related] clocks in the view, not compared"
    continue
  }
  set clock [lindex $related 0]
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

# COMPARISON
# Every table of the view that the first entry stands for, against flat
# timing. A table without a flat figure, or a flat figure without a table,
# fails too.
set tolerance $::env(TOLERANCE)
set compared 0
set apart {}
set unmatched {}
set largest 0.0
set largest_what ""
# An unconstrained edge reads as a slack of about 1e30.
proc timed {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e6}
}

proc compare {what view flat} {
  if {$view eq "" && ![timed $flat]} { return }
  if {$view eq "" || ![timed $flat]} {
    lappend ::unmatched "$what (view '$view', flat '$flat')"
    return
  }
  incr ::compared
  set difference [expr {$view - $flat}]
  if {abs($difference) > abs($::largest)} {
    set ::largest $difference
    set ::largest_what $what
  }
  if {abs($difference) > $::tolerance} {
    lappend ::apart $what
    puts [format "apart %-44s view %9.2f  flat %9.2f  difference %6.2f ps" $what $view $flat $difference]
  }
}

foreach {name clock direction} $probes {
  set period [get_property [get_clocks $clock] period]
  set port [get_ports $name]
  set related "related_pin : \"$clock\""
  foreach edge {rise fall} {
    set max [get_property $port slack_max_$edge]
    set min [get_property $port slack_min_$edge]
    if {$direction eq "input"} {
      set setup [expr {[timed $max] ? $period - $max : "none"}]
      set hold [expr {[timed $min] ? -$min : "none"}]
      compare "$name setup, $edge" [table_value $text $name [list $related {timing_type : setup_rising}] {} ${edge}_constraint] $setup
      compare "$name hold, $edge" [table_value $text $name [list $related {timing_type : hold_rising}] {} ${edge}_constraint] $hold
    } else {
      set late [expr {[timed $max] ? $period - $max : "none"}]
      compare "$name clock to output late, $edge" [table_value $text $name [list $related {timing_type : rising_edge}] {sdf_cond} cell_$edge] $late
      compare "$name clock to output early, $edge" [table_value $text $name [list $related {timing_type : rising_edge} sdf_cond] {} cell_$edge] $min
    }
  }
}

puts [format "compared %d tables of %d ports, largest difference %.2f ps (%s)" $compared [expr {[llength $probes] / 3}] $largest $largest_what]
foreach what [lrange $unmatched 0 9] { puts "unmatched $what" }
check [expr {$compared > 0}] "tables compared"
check [expr {![llength $unmatched]}] "every timed port edge has its table in [file tail $::env(LIBERTY_FILE)] and every table a flat figure ([llength $unmatched] do not)"
check [expr {![llength $apart]}] "every port table of [file tail $::env(LIBERTY_FILE)] equals flat timing within $tolerance ps at its first entry ([llength $apart] apart)"

if {$failures} {
  puts "VIEW PORTS CHECK FAILED: $failures"
  exit 1
}
puts "VIEW PORTS CHECK PASSED"
