# UNCONSTRAINED ENDPOINTS
# Run once the scan chains are stitched, since scan inputs are open before.
# The timer's own check also lists endpoints that only a set_max_delay from
# an unclocked port reaches (the reset synchronizers), so each listed
# endpoint is looked up: it counts only if it has no finite setup slack.
# Unclocked registers always count, and so does a line of the report that
# is neither a heading nor one of its pins.
set report [file join $::env(REPORTS_DIR) unconstrained.txt]
check_setup -unconstrained_endpoints -no_clock -verbose > $report
set stream [open $report]
set lines [split [string trimright [read $stream]] \n]
close $stream

set faults {}
set timed 0
set section ""
foreach line $lines {
  if {[regexp {^Warning: There (?:are|is) \d+ unconstrained endpoints?\.$} $line]} {
    set section endpoints
  } elseif {[regexp {^Warning: There (?:are|is) \d+ unclocked register/latch pins?\.$} $line]} {
    set section unclocked
  } elseif {$section ne "" && [string match "  *" $line]} {
    set name [string trim $line]
    if {$section eq "unclocked"} {
      lappend faults "unclocked $name"
      continue
    }
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} { set object [get_ports -quiet $name] }
    if {[llength $object] == 0} {
      utl::error FLW 874 "$report names $name, which is neither a pin nor a port"
    }
    if {[get_property $object slack_max] eq "INF"} {
      lappend faults "unconstrained $name"
    } else {
      incr timed
    }
  } elseif {[string trim $line] ne ""} {
    utl::error FLW 872 "unparsed line in $report: $line"
  }
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 9] { utl::warn FLW 871 $fault }
  utl::error FLW 873 "[llength $faults] endpoints unconstrained or unclocked (list in $report)"
}
utl::info FLW 870 "every endpoint is constrained and every register clocked ($timed by a path exception alone)"
