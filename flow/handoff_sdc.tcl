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

# PROJECT CONSTRAINTS
set stream [open $::env(PROJECT_SDC)]
set source [split [read $stream] \n]
close $stream

# SCAN ENABLE AT ITS LOADS
# OpenROAD passes no rising edge through a clock gate whose test enable is
# held at 1, which leaves the registers behind it unclocked. Where the
# project's file holds scan_en at 1 at the port, the session holds each load
# of the scan_en network at the value that the port gives it instead, and
# leaves the clock gates' test enable free.
set held_port {^\s*set_case_analysis\s+1\s+\[get_ports\s+scan_en\]\s*$}
set held_lines [lsearch -all -regexp $source $held_port]
if {[llength $held_lines] > 1} { error "scan_en is held more than once in $::env(PROJECT_SDC)" }
if {[llength $held_lines] == 1} {
  set held_index [lindex $held_lines 0]
  set port_value 1

  # Through buffers and inverters to every other pin.
  set scan_flop_pins {}
  set gate_pins {}
  set logic_pins {0 {} 1 {}}
  set front [list [get_nets scan_en] $port_value]
  while {[llength $front]} {
    set next {}
    foreach {net value} $front {
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
          set out_value [expr {[get_property $master is_inverter] ? 1 - $value : $value}]
          foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next [get_nets -of_objects $out] $out_value
          }
        } elseif {[string match ICG* [get_property $cell ref_name]]} {
          lappend gate_pins [get_full_name $pin]
        } elseif {[string match SDFH* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "SE"} {
          if {$value != 1} { error "[get_full_name $pin] would see scan_en at $value" }
          lappend scan_flop_pins [get_full_name $pin]
        } else {
          dict lappend logic_pins $value [get_full_name $pin]
        }
      }
    }
    set front $next
  }

  # The scan flip-flops' enables by query, checked against the walk.
  set flop_query {get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"}
  set queried {}
  foreach pin [eval $flop_query] {
    lappend queried [get_full_name $pin]
  }
  if {[lsort $queried] ne [lsort $scan_flop_pins]} {
    error "the query finds [llength $queried] scan flip-flop enables, the scan_en network reaches [llength $scan_flop_pins]"
  }
  puts "scan_en loads: [llength $scan_flop_pins] scan flip-flop enables, [llength [dict get $logic_pins 0]] logic pins at 0,\
    [llength [dict get $logic_pins 1]] at 1, [llength $gate_pins] clock gate test enables left free"

  set replacement [list \
    "# Held at its loads rather than at the port, so that the clock gates' test" \
    "# enable stays free and OpenROAD clocks the registers behind them." \
    "set_case_analysis $port_value \[$flop_query\]"]
  foreach value {0 1} {
    if {[llength [dict get $logic_pins $value]]} {
      lappend replacement "set_case_analysis $value \[get_pins {[lsort [dict get $logic_pins $value]]}\]"
    }
  }
  set source [concat [lrange $source 0 [expr {$held_index - 1}]] $replacement [lrange $source [expr {$held_index + 1}] end]]
}

# With the tree marked as built, the port budgets take a register near the
# mean clock arrival as their reference pin.
set session_sdc $::env(SLACK_FILE).project.sdc
set stream [open $session_sdc w]
puts $stream [join $source \n]
close $stream
set ::clock_tree_built 1
read_sdc $session_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Worst setup and hold slack of every port, for the read-back.
set slacks [open $::env(SLACK_FILE) w]
foreach port [get_ports *] {
  puts $slacks "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $slacks

# REFERENCE PINS
# The constraints as applied name the reference pin of every port delay.
set applied $::env(SLACK_FILE).applied.sdc
write_sdc -digits 6 $applied
set stream [open $applied]
set lines [split [string map {"\\\n" " "} [read $stream]] \n]
close $stream
set references {}
foreach line $lines {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  if {![regexp {\-clock \[get_clocks (\{[^\}]+\}|\S+)\]} $line -> clock]} { error "no clock in: $line" }
  if {![regexp {\-reference_pin \[get_pins (\{[^\}]+\}|\S+)\]} $line -> pin]} { error "no reference pin in: $line" }
  set clock [string trim $clock "{}"]
  set pin [string trim $pin "{}"]
  dict set references $clock $pin 1
}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} { error "$clock has [dict size $pins] reference pins: [dict keys $pins]" }
}

# The clock's arrival at each reference pin, late for -max and early for -min.
set arrival {}
dict for {clock pins} $references {
  set pin [get_pins [lindex [dict keys $pins] 0]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  dict set arrival $clock [list [get_full_name $pin] $late $early]
  puts [format "reference %s %s late %.3f early %.3f" $clock [get_full_name $pin] $late $early]
}

# HAND-OFF CONSTRAINTS
# The project's file as this session read it, line by line, with each budget
# turned into a delay from the clock's edge at the block pin.
set outside {}
set text {}
set held 0
set count [llength $source]
for {set index 0} {$index < $count} {incr index} {
  set line [lindex $source $index]
  if {[regexp {^\s*source\s} $line]} continue
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} {
    if {![dict exists $arrival $clock]} { error "$clock has no reference pin in the applied constraints" }
    dict set outside $name $clock
    continue
  }

  # A block that the flow enables by environment is kept in its default form.
  if {[regexp {^\s*if\s+\{!\[info exists ::env\(\w+\)\]\}\s+\{\s*$} $line]} {
    set held 1
    continue
  }
  if {$held && [regexp {^\s*\}\s*$} $line]} {
    set held 0
    continue
  }
  if {$held} { set line [regsub {^  } $line ""] }

  if {[regexp {^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(min|max)\s+(\S+)\s+(.*)$} $line -> indent direction name side budget objects]} {
    if {![dict exists $outside $name]} { error "no clock behind \$$name" }
    set clock [dict get $outside $name]
    lassign [dict get $arrival $clock] pin late early
    set reference [expr {$side eq "max" ? $late : $early}]
    set delay [expr {$direction eq "input" ? $budget + $reference : $budget - $reference}]
    set line [format "%sset_%s_delay -clock %s -%s %.3f %s" $indent $direction $clock $side $delay $objects]
  } elseif {[regexp {\{\*\}\$(\w+)} $line -> name] && [dict exists $outside $name]} {
    error "unhandled use of \$$name: $line"
  }
  lappend text $line

  # The routed block's clocks are propagated.
  if {[regexp {^\s*create_clock\s} $line] && ![regexp {^\s*create_clock\s} [lindex $source [expr {$index + 1}]]]} {
    lappend text "set_propagated_clock \[all_clocks\]"
  }
}
if {$held} { error "unterminated environment block in $::env(PROJECT_SDC)" }

set mode $::env(MODE)
set corner $::env(CORNER)
set header [list \
  "# Hand-off constraints of bdm_top, $mode mode, $corner corner, written by make handoff" \
  "# (flow/handoff_sdc.tcl) from $::env(PROJECT_SDC) on the routed layout of $::env(RUN)." \
  "#" \
  "# Port delays count from the clock's edge at the block's clock pin. The" \
  "# project's budgets count from the clock's arrival at a register near the" \
  "# mean of the tree, so that arrival at this corner, with the block's derates," \
  "# is folded into each delay: input delays add it and output delays subtract" \
  "# it, the late arrival for -max and the early one for -min." \
  "#"]
dict for {clock values} $arrival {
  lassign $values pin late early
  lappend header [format "#   %-8s late %8.3f ps, early %8.3f ps, at %s" $clock $late $early $pin]
}
lappend header ""

set stream [open $::env(HANDOFF_SDC) w]
puts $stream [string trimright [join [concat $header $text] \n]]
close $stream
puts "wrote $::env(HANDOFF_SDC)"
