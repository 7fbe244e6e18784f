set failures 0
proc check {pass text} {
  if {$pass} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# STANDALONE TEXT
# The file must read without the sign-off command's helper or any other file.
set stream [open $::env(HANDOFF_SDC)]
set text [read $stream]
close $stream
set foreign {}
set number 0
foreach line [split $text \n] {
  incr number
  if {[regexp {^\s*#} $line]} continue
  if {[regexp {(^|[;\[]\s*)source\s|/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built|-reference_pin|::env\(} $line]} {
    lappend foreign "$number: [string trim $line]"
  }
}
puts "constraints: [file tail $::env(HANDOFF_SDC)], [llength $foreign] lines that need a file or helper outside it [lrange $foreign 0 2]"
check [expr {[llength $foreign] == 0}] "the constraints stand alone"

# LIBRARIES AND LAYOUT
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# HAND-OFF CONSTRAINTS
# Read as a top would read them, with no setting of this session's own.
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  puts "read_sdc: $message"
  check 0 "the constraints read without error"
} else {
  check 1 "the constraints read without error"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# READ-BACK
# Every port's worst setup and hold slack must equal the slack under the
# project's own constraints, taken in the session that wrote the file.
set reference {}
set stream [open $::env(SLACK_FILE)]
while {[gets $stream line] >= 0} {
  lassign $line port setup hold
  dict set reference $port [list $setup $hold]
}
close $stream

# The summary leaves out the clock ports and the ports that the constraints
# hold constant, whose pin slack names no path of their own.
set quiet {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend quiet [get_full_name $source] }
}
foreach {-> pattern} [regexp -all -inline -line {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+(.+)\]\s*$} $text] {
  foreach port [get_ports [string trim $pattern "{}"]] { lappend quiet [get_full_name $port] }
}

set tolerance $::env(TOLERANCE)
set timed 0
set mismatched {}
set largest 0.0
set worst {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $reference $name]} {
    lappend mismatched "$name (not in the project's session)"
    continue
  }
  set project [dict get $reference $name]
  set handoff [list [get_property $port slack_max] [get_property $port slack_min]]
  foreach side {setup hold} a $project b $handoff {
    if {$a eq "INF" || $b eq "INF"} {
      if {$a ne $b} { lappend mismatched "$name $side $a against $b" }
      continue
    }
    incr timed
    set difference [expr {abs($a - $b)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > $tolerance} { lappend mismatched [format "%s %s %.3f against %.3f" $name $side $a $b] }
    if {$name in $quiet} continue
    if {![dict exists $worst $side] || $a < [lindex [dict get $worst $side] 1]} {
      dict set worst $side [list $name $a $b]
    }
  }
}
set ports [llength [get_ports *]]
puts "leaving out of the summary: [lsort -unique $quiet]"
foreach side {setup hold} {
  if {![dict exists $worst $side]} { error "no timed port for $side" }
  lassign [dict get $worst $side] name a b
  puts [format "read-back %s %s %s: worst port %s, %.3f ps with the project's constraints, %.3f ps with the hand-off constraints" \
    $::env(MODE) $::env(CORNER) $side $name $a $b]
}
puts [format "read-back %s %s: %d ports, %d slacks timed, largest difference %.4f ps" $::env(MODE) $::env(CORNER) $ports $timed $largest]
check [expr {$ports == [dict size $reference] && $timed > 0}] "both sessions list the same $ports ports and time some of them"
check [expr {[llength $mismatched] == 0}] "every port's setup and hold slack is within $tolerance ps of the project's [lrange $mismatched 0 4]"

if {$failures} {
  puts "READ-BACK CHECK FAILED: $failures"
  exit 1
}
puts "READ-BACK CHECK PASSED"
